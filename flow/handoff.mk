# =============================================================================
# handoff.mk : views and layouts for the integrating team
# =============================================================================

HANDOFF         ?= $(BUILD)/handoff
HANDOFF_WORK    ?= $(BUILD)/handoff_work
HANDOFF_STAMP   := $(HANDOFF_WORK)/stamp
HANDOFF_SCRIPTS := flow/handoff

# The final layouts are named by their full paths, which no rule makes, so
# that the hand-off takes them as they stand and never starts a layout flow.
HANDOFF_TILE  ?= $(abspath $(BUILD)/tfe_tile)
HANDOFF_BLOCK ?= $(abspath $(BUILD)/sculptor_tfe)

# Largest difference between the block's timing view and flat timing, in ps
HANDOFF_COMPARE_LIMIT := 5

HANDOFF_CORNERS := ss tt ff
HANDOFF_RULES   := $(KIT_DIR)/rcx_patterns.rules

HANDOFF_INPUTS := $(addprefix $(HANDOFF_TILE)/,6_final.odb 6_final.def 6_final.gds views/tfe_tile.lef \
                      $(foreach corner,$(HANDOFF_CORNERS),views/tfe_tile_$(corner).lib)) \
                  $(addprefix $(HANDOFF_BLOCK)/,6_final.odb 6_final.def 6_final.gds \
                      gds.log tile_views/tfe_tile_ss.lib tile_views/manifest.txt)

$(HANDOFF_INPUTS):
	@echo "CHECK FAIL: handoff, $@ missing"; exit 1

# -----------------------------------------------------------------------------
# Parasitics, netlists, abstract and constraints, one session a level
# -----------------------------------------------------------------------------
# The block's constraints are resolved on its own layout, with the tile as
# the timing view that the block was built on.
HANDOFF_TILE_OUT  := $(HANDOFF_WORK)/tfe_tile/tfe_tile
HANDOFF_BLOCK_OUT := $(HANDOFF_WORK)/sculptor_tfe/sculptor_tfe
HANDOFF_LAYOUT    := spef v pg.v func.sdc scan_shift.sdc

handoff_layout_env = HANDOFF_DB='$(2)/6_final.odb' HANDOFF_OUT='$(HANDOFF_WORK)/$(1)/$(1)' \
    HANDOFF_SDCS='constraints/$(1).func.sdc constraints/$(1).scan_shift.sdc' HANDOFF_LIBS='$(3)' \
    KIT_RC_TCL='$(KIT_RC_TCL)' KIT_RCX_RULES='$(HANDOFF_RULES)' $(4)

# $(call handoff_layout,level,final folder,libraries[,more environment[,more outputs]])
define handoff_layout
$(HANDOFF_STAMP)/layout_$(1): $(2)/6_final.odb $(HANDOFF_SCRIPTS)/layout.tcl \
        constraints/$(1).func.sdc constraints/$(1).scan_shift.sdc FORCE
	$$(call stamp,$$(call handoff_layout_env,$(1),$(2),$(3),$(4)))

$(foreach suffix,$(HANDOFF_LAYOUT) $(5),$(HANDOFF_WORK)/$(1)/$(1).$(suffix)) &: $(HANDOFF_STAMP)/layout_$(1)
	@mkdir -p $(HANDOFF_WORK)/$(1)
	@echo "handoff: layout views of $(1)"
	@start=$$$$(date +%s); \
	 $$(call handoff_layout_env,$(1),$(2),$(3),$(4)) \
	     $$(call pnr_run,$(HANDOFF_SCRIPTS)/layout.tcl,$(HANDOFF_WORK)/$(1)/layout.log,4) || \
	     { tail -5 $(HANDOFF_WORK)/$(1)/layout.log; echo "CHECK FAIL: handoff, the layout session of $(1) stopped"; exit 1; }; \
	 echo "handoff: layout views of $(1) $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call handoff_layout,tfe_tile,$(HANDOFF_TILE),$(KIT_LIBS_SS)))
$(eval $(call handoff_layout,sculptor_tfe,$(HANDOFF_BLOCK),$(KIT_LIBS_SS) $(SRAM_LIB) \
    $(HANDOFF_BLOCK)/tile_views/tfe_tile_ss.lib,HANDOFF_LEF='$(HANDOFF_BLOCK_OUT).lef',lef))

# -----------------------------------------------------------------------------
# The block's timing view, one session a corner
# -----------------------------------------------------------------------------
# The view is written flat, from the tiles' netlists and parasitics rather
# than their timing views, so that its arcs rest on the same cells and wires
# as flat timing and carry no second model's error. A driving cell in the
# constraints would be counted into every arc, so the view's copy has none.
HANDOFF_VIEW_SDC := $(HANDOFF_WORK)/sculptor_tfe.view.sdc
HANDOFF_FLAT     := $(HANDOFF_TILE_OUT).v $(HANDOFF_TILE_OUT).spef $(HANDOFF_BLOCK_OUT).v $(HANDOFF_BLOCK_OUT).spef

$(HANDOFF_VIEW_SDC): $(BLOCK_SDC)
	@mkdir -p $(@D)
	@grep -v '^ *set_driving_cell' $< > $@

# The SRAM has a typical view only, which every corner reads
handoff_flat_env = HANDOFF_LIBS='$(KIT_LIBS_$(call upper,$(1))) $(SRAM_LIB)' \
    HANDOFF_TILE_NETLIST='$(HANDOFF_TILE_OUT).v' HANDOFF_BLOCK_NETLIST='$(HANDOFF_BLOCK_OUT).v' \
    HANDOFF_TILE_SPEF='$(HANDOFF_TILE_OUT).spef' HANDOFF_BLOCK_SPEF='$(HANDOFF_BLOCK_OUT).spef'

handoff_liberty_env = $(call handoff_flat_env,$(1)) HANDOFF_SDC='$(HANDOFF_VIEW_SDC)' \
    HANDOFF_LIB_NAME='sculptor_tfe_$(1)' HANDOFF_LIB='$(HANDOFF_WORK)/sculptor_tfe_$(1).lib'

$(HANDOFF_STAMP)/liberty_%: $(HANDOFF_FLAT) $(HANDOFF_VIEW_SDC) $(HANDOFF_SCRIPTS)/liberty.tcl \
        $(HANDOFF_SCRIPTS)/flat.tcl flow/flat/link.tcl FORCE
	$(call stamp,$(call handoff_liberty_env,$*))

$(HANDOFF_WORK)/sculptor_tfe_%.lib: $(HANDOFF_STAMP)/liberty_%
	@echo "handoff: timing view $*"
	@start=$$(date +%s); \
	 $(call handoff_liberty_env,$*) $(call pnr_run,$(HANDOFF_SCRIPTS)/liberty.tcl,$(HANDOFF_WORK)/liberty_$*.log,4) || \
	     { tail -5 $(HANDOFF_WORK)/liberty_$*.log; echo "CHECK FAIL: handoff, the $* view session stopped"; exit 1; }; \
	 echo "handoff: timing view $* $$(( $$(date +%s) - start )) s"

# One heavy session at a time
$(HANDOFF_WORK)/sculptor_tfe_tt.lib: | $(HANDOFF_WORK)/sculptor_tfe_ss.lib
$(HANDOFF_WORK)/sculptor_tfe_ff.lib: | $(HANDOFF_WORK)/sculptor_tfe_tt.lib

# -----------------------------------------------------------------------------
# View against flat timing, at SS and FF
# -----------------------------------------------------------------------------
# The same port paths are timed on the flat block and on a wrapper around
# its view, under one set of constraints, and their slacks compared.
HANDOFF_CHECKS  := $(HANDOFF_WORK)/checks
HANDOFF_COMPARE := $(HANDOFF_WORK)/compare
HANDOFF_WRAPPER := $(HANDOFF_WORK)/wrapper.v

$(HANDOFF_WRAPPER): $(HANDOFF_BLOCK_OUT).v scripts/handoff_smoke.py
	@python3 scripts/handoff_smoke.py wrapper --netlist $< --out $@

handoff_compare_env = HANDOFF_CORNER='$(call upper,$(1))' HANDOFF_COMPARE_SDC='$(HANDOFF_SCRIPTS)/compare.sdc' \
    HANDOFF_REPORT='$(2)'

$(HANDOFF_COMPARE)/flat_%.rpt: $(HANDOFF_FLAT) $(HANDOFF_BLOCK_OUT).func.sdc $(HANDOFF_SCRIPTS)/compare.tcl \
        $(HANDOFF_SCRIPTS)/compare.sdc $(HANDOFF_SCRIPTS)/flat.tcl flow/flat/link.tcl | $(HANDOFF_WORK)/sculptor_tfe_ff.lib
	@mkdir -p $(@D)
	@$(call handoff_compare_env,$*,$@.part) $(call handoff_flat_env,$*) HANDOFF_SIDE=flat \
	     HANDOFF_BLOCK_SDC='$(HANDOFF_BLOCK_OUT).func.sdc' \
	     $(call pnr_run,$(HANDOFF_SCRIPTS)/compare.tcl,$(@D)/flat_$*.log,4) || \
	     { tail -5 $(@D)/flat_$*.log; echo "CHECK FAIL: handoff, the flat $* session stopped"; exit 1; }
	@mv $@.part $@

$(HANDOFF_COMPARE)/flat_ff.rpt: | $(HANDOFF_COMPARE)/flat_ss.rpt

# $(call handoff_view_compare,report,view,corner)
handoff_view_compare = mkdir -p $(dir $(1)) && \
    $(call handoff_compare_env,$(3),$(1).part) HANDOFF_SIDE=view HANDOFF_BLOCK_LIB='$(2)' \
    HANDOFF_WRAPPER='$(HANDOFF_WRAPPER)' $(call pnr_run,$(HANDOFF_SCRIPTS)/compare.tcl,$(1).log,4) && \
    mv $(1).part $(1)

$(HANDOFF_COMPARE)/view_%.rpt: $(HANDOFF_WORK)/sculptor_tfe_%.lib $(HANDOFF_WRAPPER) \
        $(HANDOFF_SCRIPTS)/compare.tcl $(HANDOFF_SCRIPTS)/compare.sdc
	@$(call handoff_view_compare,$@,$<,$*) || \
	     { tail -5 $@.log; echo "CHECK FAIL: handoff, the view $* session stopped"; exit 1; }

handoff_compare_check = python3 scripts/handoff_compare.py check --limit $(HANDOFF_COMPARE_LIMIT) \
    --flat $(HANDOFF_COMPARE)/flat_ss.rpt --flat $(HANDOFF_COMPARE)/flat_ff.rpt

$(HANDOFF_CHECKS)/compare.txt: $(foreach corner,ss ff,$(HANDOFF_COMPARE)/flat_$(corner).rpt $(HANDOFF_COMPARE)/view_$(corner).rpt) \
        scripts/handoff_compare.py
	@mkdir -p $(@D)
	@$(handoff_compare_check) --model $(HANDOFF_COMPARE)/view_ss.rpt --model $(HANDOFF_COMPARE)/view_ff.rpt \
	     > $(@D)/compare.log || { cat $(@D)/compare.log; exit 1; }
	@cp $(@D)/compare.log $@ && cat $@

# -----------------------------------------------------------------------------
# Pass-through pin order from the final layout
# -----------------------------------------------------------------------------
HANDOFF_PINS := $(HANDOFF_WORK)/sculptor_tfe.pass_through.csv

handoff_pins = python3 scripts/handoff_pins.py check --def $(1) --tile-lef $(HANDOFF_TILE)/views/tfe_tile.lef

$(HANDOFF_CHECKS)/pins.txt: $(HANDOFF_BLOCK)/6_final.def $(HANDOFF_TILE)/views/tfe_tile.lef scripts/handoff_pins.py
	@mkdir -p $(@D)
	@$(call handoff_pins,$<) --out $(HANDOFF_PINS) > $(@D)/pins.log || { cat $(@D)/pins.log; exit 1; }
	@cp $(@D)/pins.log $@ && cat $@

$(HANDOFF_PINS): $(HANDOFF_CHECKS)/pins.txt
	@test -f $@

# -----------------------------------------------------------------------------
# Smoke test: two units from their views, chained on the pass-through
# -----------------------------------------------------------------------------
# Every port of the netlist must stand in the LEF and in each Liberty view
# with an arc. The views are of functional mode, where scan_en is held low
# and so has none.
HANDOFF_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/sculptor_tfe_$(corner).lib)
HANDOFF_CHAIN := $(HANDOFF_WORK)/chain.v

handoff_views = python3 scripts/handoff_smoke.py views --netlist $(HANDOFF_BLOCK_OUT).v --lef $(1) \
    $(addprefix --liberty ,$(HANDOFF_VIEWS)) --no-arc scan_en

$(HANDOFF_CHECKS)/views.txt: $(HANDOFF_BLOCK_OUT).v $(HANDOFF_BLOCK_OUT).lef $(HANDOFF_VIEWS) scripts/handoff_smoke.py
	@mkdir -p $(@D)
	@$(call handoff_views,$(HANDOFF_BLOCK_OUT).lef) > $(@D)/views.log || { cat $(@D)/views.log; exit 1; }
	@cp $(@D)/views.log $@ && cat $@

$(HANDOFF_CHAIN): $(HANDOFF_BLOCK_OUT).v scripts/handoff_smoke.py
	@python3 scripts/handoff_smoke.py chain --netlist $< --out $@

# Port delays are the block's budgets plus the latency of their reference
# register, as flat timing gives it at the corner.
$(HANDOFF_WORK)/smoke_%.sdc: $(HANDOFF_BLOCK_OUT).func.sdc $(HANDOFF_COMPARE)/flat_%.rpt scripts/handoff_smoke.py
	@python3 scripts/handoff_smoke.py sdc --netlist $(HANDOFF_BLOCK_OUT).v --sdc $< \
	     --latency $(call upper,$*)=$(HANDOFF_COMPARE)/flat_$*.rpt --out $@

handoff_smoke_env = HANDOFF_CORNER='$(call upper,$(1))' KIT_TECH_LEF='$(KIT_TECH_LEF)' \
    HANDOFF_BLOCK_LEF='$(HANDOFF_BLOCK_OUT).lef' HANDOFF_BLOCK_LIB='$(HANDOFF_WORK)/sculptor_tfe_$(1).lib' \
    HANDOFF_CHAIN='$(HANDOFF_CHAIN)' HANDOFF_SMOKE_SDC='$(HANDOFF_WORK)/smoke_$(1).sdc' \
    HANDOFF_REPORT='$(HANDOFF_CHECKS)/smoke_$(1).log'

$(HANDOFF_CHECKS)/smoke_%.txt: $(HANDOFF_WORK)/smoke_%.sdc $(HANDOFF_CHAIN) $(HANDOFF_BLOCK_OUT).lef \
        $(HANDOFF_WORK)/sculptor_tfe_%.lib $(HANDOFF_SCRIPTS)/smoke.tcl
	@mkdir -p $(@D)
	@$(call handoff_smoke_env,$*) $(call pnr_run,$(HANDOFF_SCRIPTS)/smoke.tcl,$(HANDOFF_WORK)/smoke_$*.log,4) || \
	     { tail -5 $(HANDOFF_WORK)/smoke_$*.log; echo "CHECK FAIL: handoff, the smoke $* session stopped"; exit 1; }
	@if grep -q "^smoke: $(call upper,$*) 0 failures$$" $(@D)/smoke_$*.log; then \
	     cp $(@D)/smoke_$*.log $@; cat $@; echo "CHECK PASS: handoff smoke test $(call upper,$*)" | tee -a $@; \
	 else cat $(@D)/smoke_$*.log; echo "CHECK FAIL: handoff smoke test $(call upper,$*)"; exit 1; fi

# -----------------------------------------------------------------------------
# Hand-off folder and manifest
# -----------------------------------------------------------------------------
# Each file, from where it is made to its name in the hand-off
HANDOFF_FILES := \
    $(HANDOFF_TILE)/6_final.gds:tfe_tile/tfe_tile.gds \
    $(HANDOFF_TILE)/6_final.def:tfe_tile/tfe_tile.def \
    $(HANDOFF_TILE)/views/tfe_tile.lef:tfe_tile/tfe_tile.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/views/tfe_tile_$(corner).lib:tfe_tile/tfe_tile_$(corner).lib) \
    $(foreach suffix,$(HANDOFF_LAYOUT),$(HANDOFF_TILE_OUT).$(suffix):tfe_tile/tfe_tile.$(suffix)) \
    $(HANDOFF_BLOCK)/6_final.gds:sculptor_tfe/sculptor_tfe.gds \
    $(HANDOFF_BLOCK)/6_final.def:sculptor_tfe/sculptor_tfe.def \
    $(HANDOFF_BLOCK_OUT).lef:sculptor_tfe/sculptor_tfe.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/sculptor_tfe_$(corner).lib:sculptor_tfe/sculptor_tfe_$(corner).lib) \
    $(foreach suffix,$(HANDOFF_LAYOUT),$(HANDOFF_BLOCK_OUT).$(suffix):sculptor_tfe/sculptor_tfe.$(suffix)) \
    $(HANDOFF_PINS):sculptor_tfe/sculptor_tfe.pass_through.csv \
    $(foreach check,compare pins views smoke_ss smoke_ff,$(HANDOFF_CHECKS)/$(check).txt:checks/$(check).txt) \
    doc/interface.rst:doc/interface.rst \
    doc/integration.rst:doc/integration.rst \
    runs/signoff.csv:doc/signoff.csv

HANDOFF_SOURCES := $(foreach pair,$(HANDOFF_FILES),$(firstword $(subst :, ,$(pair))))

# The notes say what the files alone do not
define handoff_notes
echo "tile    $(HANDOFF_TILE)"; \
echo "block   $(HANDOFF_BLOCK)"; \
echo; \
echo "note: the SRAMs ($$(grep -c '^ *fakeregfile_128x64 ' $(HANDOFF_BLOCK_OUT).v) fakeregfile_128x64) stand in sculptor_tfe.gds as empty black boxes, since the kit gives them no layout"; \
grep -h "black boxes" $(HANDOFF_BLOCK)/gds.log | sed "s/^/note: /"; \
echo "note: extraction has one rules file of one corner, so each level's one SPEF serves SS, TT and FF"; \
echo "note: NAME.v leaves out the physical-only cells, NAME.pg.v holds every cell with its supplies"; \
grep -qh "^handoff: physical-only .*DECAP" $(HANDOFF_WORK)/tfe_tile/layout.log $(HANDOFF_WORK)/sculptor_tfe/layout.log || \
    echo "note: no decap cells are placed"; \
grep -h "^handoff: physical-only" $(HANDOFF_WORK)/tfe_tile/layout.log | sed "s/^handoff: /note: tfe_tile /"; \
grep -h "^handoff: physical-only" $(HANDOFF_WORK)/sculptor_tfe/layout.log | sed "s/^handoff: /note: sculptor_tfe /"; \
echo "note: the SDC of each mode is written by the timer from constraints/NAME.MODE.sdc on the final layout, with each budget's reference register named"; \
echo "note: the timing views are of functional mode, one session a corner; the block's is written flat from the tiles' netlists and SPEFs, without set_driving_cell"; \
sram=$$(cat $(HANDOFF_COMPARE)/flat_ss.rpt $(HANDOFF_COMPARE)/flat_ff.rpt | grep -c "^compare: .* sram " || true); \
paths=$$(cat $(HANDOFF_COMPARE)/flat_ss.rpt $(HANDOFF_COMPARE)/flat_ff.rpt | grep -c "^compare: "); \
echo "note: the SRAM has a typical view only, read at every corner with a 10% derate, so a figure that rests on it is an estimate; $$sram of the $$paths port paths compared start or end at an SRAM"; \
grep -h "^latency: " $(HANDOFF_COMPARE)/flat_ss.rpt $(HANDOFF_COMPARE)/flat_ff.rpt | \
    sed "s/^latency: \([A-Z]*\) \([a-z_]*\) \([0-9.]*\) \(.*\)/note: port budgets of \2 count from \4, \3 ps after the \2 pin at \1/"; \
if sha256sum < $(HANDOFF_TILE)/views/tfe_tile_ss.lib | cut -c1-64 | grep -qf - $(HANDOFF_BLOCK)/tile_views/manifest.txt; then \
    echo "note: the block was laid out on the tile views handed off"; \
else echo "note: the block was laid out on other tile views than those handed off"; fi; \
grep -h "^CHECK" $(foreach check,compare pins views smoke_ss smoke_ff,$(HANDOFF_CHECKS)/$(check).txt) | sed "s/^/check: /"
endef

.PHONY: handoff
handoff: $(HANDOFF_SOURCES) $(HANDOFF_BLOCK)/gds.log $(HANDOFF_BLOCK)/tile_views/manifest.txt scripts/handoff_manifest.py
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@for pair in $(HANDOFF_FILES); do \
	   from=$${pair%%:*}; to=$(HANDOFF)/$${pair#*:}; \
	   mkdir -p $$(dirname $$to); cp $$from $$to; done
	@{ $(handoff_notes); } > $(HANDOFF_WORK)/notes.txt
	@python3 scripts/handoff_manifest.py --root $(HANDOFF) --commit $$(git rev-parse HEAD) \
	     --changes $$(git status --porcelain | wc -l) --notes $(HANDOFF_WORK)/notes.txt

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
# Each check must fail on its bad input, for the fault put in: a view whose
# pt_out[64] arcs are 20 ps slower, a DEF with two neighboring pt_out pins
# exchanged, and a LEF without pt_out[5].
HANDOFF_BAD := $(HANDOFF_WORK)/bad

.PHONY: handoff-bad
handoff-bad: $(HANDOFF_CHECKS)/compare.txt $(HANDOFF_CHECKS)/pins.txt $(HANDOFF_CHECKS)/views.txt
	@mkdir -p $(HANDOFF_BAD)
	@python3 scripts/handoff_compare.py edit --liberty $(HANDOFF_WORK)/sculptor_tfe_ff.lib --pin 'pt_out[64]' \
	     --add 20 --out $(HANDOFF_BAD)/edited_ff.lib
	@$(call handoff_view_compare,$(HANDOFF_BAD)/edited_ff.rpt,$(HANDOFF_BAD)/edited_ff.lib,ff)
	@python3 scripts/handoff_pins.py swap --def $(HANDOFF_BLOCK)/6_final.def --out $(HANDOFF_BAD)/swapped.def \
	     'pt_out[5]' 'pt_out[6]'
	@awk '$$1 == "PIN" && $$2 == "pt_out[5]" { skip = 1 } !skip { print } \
	      $$1 == "END" && $$2 == "pt_out[5]" { skip = 0 }' $(HANDOFF_BLOCK_OUT).lef > $(HANDOFF_BAD)/pinless.lef
	@missed=0; \
	 if $(handoff_compare_check) --model $(HANDOFF_COMPARE)/view_ss.rpt --model $(HANDOFF_BAD)/edited_ff.rpt \
	     > $(HANDOFF_BAD)/edited.log; then echo "CHECK FAIL: the comparison passed an edited arc"; missed=1; \
	 elif grep -q "FF pt_out\[64\] max" $(HANDOFF_BAD)/edited.log; then \
	     echo "edited arc fails:"; grep "^handoff compare:\|^CHECK" $(HANDOFF_BAD)/edited.log | sed 's/^/    /'; \
	 else echo "CHECK FAIL: the comparison failed an edited arc for another reason"; missed=1; fi; \
	 if $(call handoff_pins,$(HANDOFF_BAD)/swapped.def) > $(HANDOFF_BAD)/swapped.log; then \
	     echo "CHECK FAIL: the pin order check passed two exchanged pins"; missed=1; \
	 elif grep -q "bit 5: \|bit 6: " $(HANDOFF_BAD)/swapped.log; then \
	     echo "exchanged pins fail:"; grep "^handoff pins: bit\|^handoff pins: pt\|^CHECK" $(HANDOFF_BAD)/swapped.log | sed 's/^/    /'; \
	 else echo "CHECK FAIL: the pin order check failed two exchanged pins for another reason"; missed=1; fi; \
	 if $(call handoff_views,$(HANDOFF_BAD)/pinless.lef) > $(HANDOFF_BAD)/pinless.log; then \
	     echo "CHECK FAIL: the view check passed a LEF without pt_out[5]"; missed=1; \
	 elif grep -q "pt_out\[5\] is in the netlist only" $(HANDOFF_BAD)/pinless.log; then \
	     echo "missing pin fails:"; grep "pt_out\[5\]\|^CHECK" $(HANDOFF_BAD)/pinless.log | sed 's/^/    /'; \
	 else echo "CHECK FAIL: the view check failed a LEF without pt_out[5] for another reason"; missed=1; fi; \
	 if [ $$missed -ne 0 ]; then exit 1; fi; echo "CHECK PASS: every bad input fails its hand-off check"
