# =============================================================================
# flat.mk : block and tiles timed flat from the final layouts
# =============================================================================

FLAT         ?= $(BUILD)/flat
FLAT_STAMP   := $(FLAT)/stamp
FLAT_SCRIPTS := flow/flat
FLAT_SDC     := constraints/sculptor_tfe.func.sdc

# The final layouts are named by their full paths, which no rule makes, so
# that this check reads them as they stand and never starts a layout flow.
FLAT_TILE_FINAL  ?= $(abspath $(BUILD)/tfe_tile)/6_final
FLAT_BLOCK_FINAL ?= $(abspath $(BUILD)/sculptor_tfe)/6_final

# Review R10
FLAT_SKEW_LIMIT        := 100
# Loaded drivers without parasitics and nets annotated in part, together
FLAT_UNANNOTATED_LIMIT := 10

# Neighbor clock bounds in ps, from the hold budget between tiles
# (specification, section 7.2): clock pins of two neighbor tiles at most 20 ps
# apart, and a launching register at most 10 ps ahead of its tile's mean, so
# at most 30 ps ahead of the capturing tile's mean. A tile times
# its strip inputs from its own mean with no hold budget, so the strip's
# launch registers may lead a tile's mean by at most the least clock-to-output
# of a strip register at FF, early derated (25 ps of 27.2, census 01). Across
# a strip-tile boundary the registers stay within 60 ps, inside the core
# domain's 100 ps. The paths themselves are timed too.
FLAT_PIN_PAIR_LIMIT_VERTICAL      := 20
FLAT_PIN_PAIR_LIMIT_HORIZONTAL    := 20
FLAT_PIN_PAIR_LIMIT_CENTRE        := 20
FLAT_STRIP_PAIR_LIMIT             := 25
FLAT_BOUNDARY_LIMIT_VERTICAL      := 30
FLAT_BOUNDARY_LIMIT_HORIZONTAL    := 30
FLAT_BOUNDARY_LIMIT_CENTRE        := 30
FLAT_BOUNDARY_LIMIT_STRIP_TO_TILE := 60
FLAT_BOUNDARY_LIMIT_TILE_TO_STRIP := 60

# -----------------------------------------------------------------------------
# Extraction, one run a level
# -----------------------------------------------------------------------------
# The rules file holds one corner, so one SPEF serves both. The database and
# netlist are copied once they have settled, and the tile's under its lock,
# so that the SPEF and the netlist come from one run of the final stage.
flat_extract_env = KIT_RCX_RULES='$(KIT_DIR)/rcx_patterns.rules' KIT_RC_TCL='$(KIT_RC_TCL)'

# $(call flat_level,level,final base,lock)
define flat_level
$(FLAT_STAMP)/$(1): $(2).odb $(2).v $(FLAT_SCRIPTS)/extract.tcl scripts/flat_take.py FORCE
	$$(call stamp,$$(flat_extract_env))

$(FLAT)/$(1).spef $(FLAT)/$(1).v &: $(FLAT_STAMP)/$(1)
	@echo "flat: extraction $(1)"
	@start=$$$$(date +%s); \
	 $(3) python3 scripts/flat_take.py --database $(2).odb --netlist $(2).v --out $(FLAT)/$(1); \
	 $$(flat_extract_env) FLAT_DB='$(FLAT)/$(1).odb' FLAT_SPEF='$(FLAT)/$(1).spef' \
	     $$(call pnr_run,$(FLAT_SCRIPTS)/extract.tcl,$(FLAT)/$(1).extract.log,4) || \
	     { tail -5 $(FLAT)/$(1).extract.log; echo "CHECK FAIL: flat timing, extraction of $(1) stopped"; exit 1; }; \
	 echo "flat: extraction $(1) $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call flat_level,tfe_tile,$(FLAT_TILE_FINAL),$(TILE_LOCK)))
$(eval $(call flat_level,sculptor_tfe,$(FLAT_BLOCK_FINAL)))

# -----------------------------------------------------------------------------
# Flat timing, one session a corner
# -----------------------------------------------------------------------------
# Bad inputs are timed with their own files into folders of their own.
FLAT_RUN           ?= $(FLAT)
FLAT_TILE_SPEF     ?= $(FLAT)/tfe_tile.spef
FLAT_TILE_NETLIST  ?= $(FLAT)/tfe_tile.v
FLAT_BLOCK_SPEF    ?= $(FLAT)/sculptor_tfe.spef
FLAT_BLOCK_NETLIST ?= $(FLAT)/sculptor_tfe.v
FLAT_INPUTS         = $(FLAT_TILE_SPEF) $(FLAT_TILE_NETLIST) $(FLAT_BLOCK_SPEF) $(FLAT_BLOCK_NETLIST)

# The block's port budgets, from its sign-off configuration and the
# configuration's include
FLAT_BUDGET_CONFIG  ?= signoff/sculptor_tfe.toml
FLAT_BUDGET_INCLUDE ?= signoff/sculptor_tfe.limits.toml
FLAT_BUDGETS         = $(FLAT_RUN)/budgets.txt

# An input named from elsewhere that is missing stops the check by its name
$(filter-out $(FLAT)/tfe_tile.spef $(FLAT)/tfe_tile.v $(FLAT)/sculptor_tfe.spef $(FLAT)/sculptor_tfe.v,$(FLAT_INPUTS)):
	@echo "CHECK FAIL: flat timing, $@ missing"; exit 1

# The SRAM has a typical view only, which both corners read
flat_timing_env = FLAT_CORNER='$(1)' FLAT_LIBS='$(KIT_LIBS_$(1)) $(SRAM_LIB)' FLAT_SDC='$(FLAT_SDC)' \
    FLAT_TILE_NETLIST='$(FLAT_TILE_NETLIST)' FLAT_BLOCK_NETLIST='$(FLAT_BLOCK_NETLIST)' \
    FLAT_TILE_SPEF='$(FLAT_TILE_SPEF)' FLAT_BLOCK_SPEF='$(FLAT_BLOCK_SPEF)' \
    FLAT_REPORT='$(FLAT_RUN)/$(1).rpt' FLAT_PATHS='$(FLAT_RUN)/$(1).paths.rpt' FLAT_BUDGETS='$(FLAT_BUDGETS)'

$(FLAT_RUN)/stamp/timing_%: $(FLAT_INPUTS) $(FLAT_SCRIPTS)/timing.tcl $(FLAT_SCRIPTS)/link.tcl $(FLAT_SDC) \
                            $(FLAT_BUDGET_CONFIG) $(FLAT_BUDGET_INCLUDE) scripts/flat_check.py FORCE
	$(call stamp,$(call flat_timing_env,$*))

$(FLAT_RUN)/%.rpt: $(FLAT_RUN)/stamp/timing_%
	@echo "flat: timing $*"
	@rm -f $(FLAT_RUN)/$*.paths.rpt
	@python3 scripts/flat_check.py --budgets-from $(FLAT_BUDGET_CONFIG) --mode func --budgets-out $(FLAT_BUDGETS)
	@start=$$(date +%s); \
	 $(call flat_timing_env,$*) $(call pnr_run,$(FLAT_SCRIPTS)/timing.tcl,$(FLAT_RUN)/$*.log,4) || \
	     { grep -E "^(Error|\[ERROR)" $(FLAT_RUN)/$*.log | tail -5; \
	       echo "CHECK FAIL: flat timing, the $* session stopped, see $(FLAT_RUN)/$*.log"; exit 1; }; \
	 echo "flat: timing $* $$(( $$(date +%s) - start )) s"

# One heavy session at a time
$(FLAT_RUN)/FF.rpt: | $(FLAT_RUN)/SS.rpt

flat_check = python3 scripts/flat_check.py --report SS=$(1)/SS.rpt --report FF=$(1)/FF.rpt \
    --skew-limit $(FLAT_SKEW_LIMIT) --unannotated-limit $(FLAT_UNANNOTATED_LIMIT) \
    --pin-pair-limit vertical=$(FLAT_PIN_PAIR_LIMIT_VERTICAL) \
    --pin-pair-limit horizontal=$(FLAT_PIN_PAIR_LIMIT_HORIZONTAL) \
    --pin-pair-limit centre=$(FLAT_PIN_PAIR_LIMIT_CENTRE) \
    --strip-pair-limit $(FLAT_STRIP_PAIR_LIMIT) \
    --boundary-limit vertical=$(FLAT_BOUNDARY_LIMIT_VERTICAL) \
    --boundary-limit horizontal=$(FLAT_BOUNDARY_LIMIT_HORIZONTAL) \
    --boundary-limit centre=$(FLAT_BOUNDARY_LIMIT_CENTRE) \
    --boundary-limit strip-to-tile=$(FLAT_BOUNDARY_LIMIT_STRIP_TO_TILE) \
    --boundary-limit tile-to-strip=$(FLAT_BOUNDARY_LIMIT_TILE_TO_STRIP)

# A block laid out on other views than those beside the tile's final layout
# is noted, since its tree and repairs were then made for another tile.
FLAT_TILE_VIEW  = $(dir $(FLAT_TILE_FINAL))views/tfe_tile_ss.lib
FLAT_BLOCK_VIEW = $(dir $(FLAT_BLOCK_FINAL))tile_views/manifest.txt

.PHONY: flat-timing
flat-timing: $(FLAT_RUN)/SS.rpt $(FLAT_RUN)/FF.rpt scripts/flat_check.py
	@for level in tfe_tile sculptor_tfe; do sed "s/^/flat: input /" $(FLAT)/$$level.manifest; done
	@if [ -f $(FLAT_TILE_VIEW) ] && [ -f $(FLAT_BLOCK_VIEW) ]; then \
	     view=$$(sha256sum < $(FLAT_TILE_VIEW) | cut -c1-64); \
	     grep -q "^$$view  tfe_tile_ss.lib" $(FLAT_BLOCK_VIEW) || \
	         echo "flat: note, the block was laid out on other tile views than $(FLAT_TILE_VIEW)"; \
	 fi
	@$(call flat_check,$(FLAT_RUN)) | tee $(FLAT_RUN)/check.txt

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
# Each bad input must fail the check for a reason that the good input does
# not give: u_tile_r1c1's clock pin behind 5 kohm and 30 fF, one net in 20
# of the block left out, a tile SPEF that is missing, a tile netlist whose
# module has another name, a pt_in budget of 990 ps, and empty reports.
FLAT_BAD := $(FLAT)/bad

# $(call flat_expect_fail,name,make arguments)
flat_expect_fail = \
    if $(MAKE) --no-print-directory flat-timing FLAT_RUN=$(FLAT_BAD)/$(1) $(2) > $(FLAT_BAD)/$(1).log 2>&1; then \
        echo "CHECK FAIL: flat timing passed bad input $(1)"; missed=1; \
    else \
        why=$$(grep -E "^miss: " $(FLAT_BAD)/$(1).log | grep -vxF -f $(FLAT_BAD)/good.txt | head -3 || true); \
        [ -n "$$why" ] || why=$$(grep -E "^Error|CHECK FAIL|No rule to make target" $(FLAT_BAD)/$(1).log | grep -v "CHECK FAIL: flat timing, [0-9]* misses" | head -2 || true); \
        if [ -n "$$why" ]; then echo "$(1) fails:"; echo "$$why" | sed 's/^/    /'; \
        else echo "CHECK FAIL: bad input $(1) fails only as the good input does"; missed=1; fi; \
    fi

.PHONY: flat-timing-bad
flat-timing-bad: $(FLAT)/SS.rpt $(FLAT)/FF.rpt $(FLAT)/sculptor_tfe.spef $(FLAT)/tfe_tile.v scripts/flat_bad.py scripts/flat_check.py
	@mkdir -p $(FLAT_BAD)
	@{ $(call flat_check,$(FLAT)) || true; } | grep "^miss: " > $(FLAT_BAD)/good.txt || true
	@python3 scripts/flat_bad.py --spef $(FLAT)/sculptor_tfe.spef --out $(FLAT_BAD)/clock.spef --slow-clock u_tile_r1c1/clk
	@python3 scripts/flat_bad.py --spef $(FLAT)/sculptor_tfe.spef --out $(FLAT_BAD)/dropped.spef --drop-every 20
	@sed 's/^module tfe_tile\b/module tfe_tile_renamed/' $(FLAT)/tfe_tile.v > $(FLAT_BAD)/unlinked.v
	@mkdir -p $(FLAT_BAD)/empty && : > $(FLAT_BAD)/empty/SS.rpt && : > $(FLAT_BAD)/empty/FF.rpt
	@sed 's|^include *=.*|include = "$(FLAT_BAD)/budget.limits.toml"|' $(FLAT_BUDGET_CONFIG) > $(FLAT_BAD)/budget.toml
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	     new = re.sub(r"(name = \"pt_\*\"\n(?:.*\n)*?input_ns = )\[0\.0, 0\.55\]", r"\1[0.0, 0.99]", text, count=1); \
	     sys.exit("flat bad: no pt_* input budget of 0.55 ns") if new == text else open(sys.argv[2], "w").write(new)' \
	     $(FLAT_BUDGET_INCLUDE) $(FLAT_BAD)/budget.limits.toml
	@missed=0; \
	 $(call flat_expect_fail,clock,FLAT_BLOCK_SPEF=$(FLAT_BAD)/clock.spef); \
	 $(call flat_expect_fail,dropped,FLAT_BLOCK_SPEF=$(FLAT_BAD)/dropped.spef); \
	 $(call flat_expect_fail,missing,FLAT_TILE_SPEF=$(FLAT_BAD)/missing.spef); \
	 $(call flat_expect_fail,unlinked,FLAT_TILE_NETLIST=$(FLAT_BAD)/unlinked.v); \
	 $(call flat_expect_fail,budget,FLAT_BUDGET_CONFIG=$(FLAT_BAD)/budget.toml FLAT_BUDGET_INCLUDE=$(FLAT_BAD)/budget.limits.toml); \
	 if $(call flat_check,$(FLAT_BAD)/empty) > $(FLAT_BAD)/empty.log 2>&1; then \
	     echo "CHECK FAIL: flat timing passed empty reports"; missed=1; \
	 else echo "empty fails:"; grep "^miss: " $(FLAT_BAD)/empty.log | head -2 | sed 's/^/    /'; fi; \
	 if [ $$missed -ne 0 ]; then exit 1; fi; echo "CHECK PASS: every bad input fails the flat timing check"
