# =============================================================================
# tile.mk : tfe_tile synthesis, floorplan, placement and checks
# =============================================================================

TILE_TOP     := tfe_tile
TILE_DESIGN  := designs/tfe_tile.json
TILE_CONFIG  := signoff/tfe_tile.toml
TILE         ?= $(BUILD)/tfe_tile
TILE_STAMP   := $(TILE)/stamp
TILE_SCRIPTS := flow/tile
TILE_SDC     := constraints/tfe_tile.func.sdc

# The RTL file list is the one that sign-off reads.
TILE_RTL     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TILE_DESIGN)"))["files"]))')
TILE_INCLUDE ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TILE_DESIGN)"))["inc"]))')

# Resizing may use the scan flops of other sizes, but no other cell that
# synthesis is barred from.
KIT_DONT_USE_PNR := $(filter-out SDF*,$(KIT_DONT_USE)) SDFL*

tile_env = KIT_LIBS='$(KIT_LIBS_SS)' KIT_TECH_LEF='$(KIT_TECH_LEF)' \
    KIT_CELL_LEFS='$(KIT_CELL_LEFS)' KIT_RC_TCL='$(KIT_RC_TCL)' \
    KIT_TRACKS_TCL='$(KIT_DIR)/openRoad/make_tracks.tcl' KIT_SITE='$(KIT_SITE)' \
    KIT_TAP_CELL='$(KIT_TAP_CELL)' KIT_DONT_USE='$(KIT_DONT_USE_PNR)' \
    TILE_TOP='$(TILE_TOP)' TILE_SDC='$(TILE_SDC)'

# Runs in the tile folder take a lock, because the block's build may start
# tile stages while the tile's own build runs.
TILE_LOCK = flock $(TILE)/.lock env

# $(call tile_run,script,input,output base[,more environment[,threads]])
tile_run = $(TILE_LOCK) $(tile_env) $(4) STAGE_IN='$(2)' STAGE_OUT='$(3)' $(call pnr_run,$(TILE_SCRIPTS)/$(1),$(3).log,$(5))

# Behind the clock tree the stages read the fast corner too, for hold, and
# time the port delays from the mean clock arrival.
tile_tree_env = KIT_LIBS_FAST='$(KIT_LIBS_FF)' CLOCK_TREE_BUILT=1

# Routed stages extract their wires with the platform's rules
tile_route_env = $(tile_tree_env) KIT_RCX_RULES='$(KIT_DIR)/rcx_patterns.rules'

TILE_COMMON := $(TILE_SCRIPTS)/load.tcl $(TILE_SCRIPTS)/settings.tcl flow/ports.tcl flow/stage.tcl flow/spares.tcl $(TILE_SDC)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
tile_synth = $(call synth_run,$(TILE_TOP),$(TILE_RTL),$(TILE_INCLUDE),$(TILE_SDC),$(TILE)/synth,rst_n)

$(TILE_STAMP)/1_synth: $(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) FORCE
	$(call stamp,$(tile_synth))

$(TILE)/1_synth.v: $(TILE_STAMP)/1_synth
	@mkdir -p $(TILE)/synth
	@echo "synthesis: $(TILE_TOP)"
	@start=$$(date +%s); $(TILE_LOCK) $(tile_synth); echo "synthesis: $$(( $$(date +%s) - start )) s"
	@cp $(TILE)/synth/synth.v $@
	@grep -E "^(cells|registers|area|worst|total)" $(TILE)/synth/results.rpt || true
	@echo "slvt $$(grep -c '_ASAP7_75t_SL ' $@) of $$(grep -c '_ASAP7_75t_[A-Z]* ' $@) cells" | tee $(TILE)/synth/slvt.rpt

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
# $(call tile_step,stage,script,input file,more inputs[,more environment[,threads]])
define tile_step
$(TILE_STAMP)/$(1): $(TILE)/$(3) $(TILE_SCRIPTS)/$(2) $(TILE_COMMON) $(4) FORCE
	$$(call stamp,$$(call tile_run,$(2),$(TILE)/$(3),$(TILE)/$(1),$(5),$(6)))

$(TILE)/$(1).odb: $(TILE_STAMP)/$(1)
	@echo "layout: $(1)"
	@start=$$$$(date +%s); $$(call tile_run,$(2),$(TILE)/$(3),$(TILE)/$(1),$(5),$(6)); \
	 echo "layout: $(1) $$$$(( $$$$(date +%s) - start )) s"

$(TILE)/$(1).def: $(TILE)/$(1).odb
	@test -f $$@
endef

$(eval $(call tile_step,2_1_floorplan,floorplan.tcl,1_synth.v))
$(eval $(call tile_step,2_2_pins,pins.tcl,2_1_floorplan.odb))
$(eval $(call tile_step,2_3_pdn,pdn.tcl,2_2_pins.odb))
$(eval $(call tile_step,2_4_scan,scan_swap.tcl,2_3_pdn.odb))
$(eval $(call tile_step,3_1_gplace,gplace.tcl,2_4_scan.odb))
$(eval $(call tile_step,3_2_stitch,stitch.tcl,3_1_gplace.odb))
$(eval $(call tile_step,3_3_repair,repair.tcl,3_2_stitch.odb))
$(eval $(call tile_step,3_4_tplace,tplace.tcl,3_3_repair.odb))
$(eval $(call tile_step,3_5_place,dplace.tcl,3_4_tplace.odb,$(TILE_SCRIPTS)/report.tcl))
$(eval $(call tile_step,4_1_cts,cts.tcl,3_5_place.odb,$(TILE_SCRIPTS)/report.tcl $(TILE_SCRIPTS)/scan_order.tcl $(TILE_SCRIPTS)/clock_gates.tcl,$(tile_tree_env)))
$(eval $(call tile_step,5_1_grt,groute.tcl,4_1_cts.odb,$(TILE_SCRIPTS)/report.tcl,$(tile_tree_env)))
$(eval $(call tile_step,5_2_route,route.tcl,5_1_grt.odb,$(TILE_SCRIPTS)/report.tcl,$(tile_route_env),$(PNR_ROUTE_THREADS)))
$(eval $(call tile_step,5_3_eco,eco.tcl,5_2_route.odb,$(TILE_SCRIPTS)/report.tcl,$(tile_route_env),$(PNR_ROUTE_THREADS)))
$(eval $(call tile_step,6_final,final.tcl,5_3_eco.odb,$(TILE_SCRIPTS)/report.tcl,$(tile_route_env)))

.PHONY: synth-tile floorplan-tile place-tile cts-tile grt-tile route-tile final-tile
synth-tile: $(TILE)/1_synth.v
floorplan-tile: $(TILE)/2_4_scan.odb
place-tile: $(TILE)/3_5_place.odb
cts-tile: $(TILE)/4_1_cts.odb
grt-tile: $(TILE)/5_1_grt.odb
route-tile: $(TILE)/5_3_eco.odb
final-tile: $(TILE)/6_final.odb

# -----------------------------------------------------------------------------
# GDS: the final DEF merged with the kit's cell layouts
# -----------------------------------------------------------------------------
TILE_CELL_GDS := $(foreach flavor,L SL R,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
TILE_LYT      := $(KIT_DIR)/KLayout/asap7.lyt

$(TILE_STAMP)/gds: $(TILE)/6_final.def $(TILE_SCRIPTS)/gds.py FORCE
	$(call stamp,$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(TILE_CELL_GDS) $(TILE_LYT))

# $(call tile_gds,def,gds,log)
tile_gds = klayout -zz -r $(TILE_SCRIPTS)/gds.py -rd top='$(TILE_TOP)' -rd design_def='$(1)' \
    -rd tech='$(TILE_LYT)' -rd lefs='$(KIT_TECH_LEF) $(KIT_CELL_LEFS)' \
    -rd cells='$(TILE_CELL_GDS)' -rd out='$(2)' > $(3) 2>&1 || { tail -20 $(3); exit 1; }

$(TILE)/6_final.gds: $(TILE_STAMP)/gds
	@echo "gds: $(TILE_TOP)"
	@$(call tile_gds,$(TILE)/6_final.def,$@,$(TILE)/gds.log)

.PHONY: gds-tile
gds-tile: $(TILE)/6_final.gds

# -----------------------------------------------------------------------------
# Views for the block: LEF abstract and one Liberty view a corner
# -----------------------------------------------------------------------------
TILE_VIEWS := $(TILE)/views
upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# The views are written from the final database, with the tree propagated and
# the wires extracted.
tile_view_env = TILE_VIEWS=1 CLOCK_TREE_BUILT=1 KIT_RCX_RULES='$(KIT_DIR)/rcx_patterns.rules'

$(TILE_STAMP)/views: $(TILE)/6_final.odb $(TILE_SCRIPTS)/views.tcl $(TILE_COMMON) FORCE
	$(call stamp,$(tile_env) $(tile_view_env) $(KIT_LIBS_TT) $(KIT_LIBS_FF))

# Each corner is written in a session of its own, with only its libraries,
# so that no view takes another corner's clock-to-output. The LEF comes from
# the slow corner's session.
# $(call tile_view,folder,corner)
tile_view = $(call tile_run,views.tcl,$(TILE)/6_final.odb,$(1)/tfe_tile_$(2),$(tile_view_env) \
    KIT_LIBS='$(KIT_LIBS_$(call upper,$(2)))' $(if $(filter ss,$(2)),VIEW_LEF='$(1)/tfe_tile.lef'))

$(TILE_VIEWS)/tfe_tile.lef $(TILE_VIEWS)/tfe_tile_ss.lib &: $(TILE_STAMP)/views
	@mkdir -p $(TILE_VIEWS)
	@$(call tile_view,$(TILE_VIEWS),ss)

$(TILE_VIEWS)/tfe_tile_%.lib: $(TILE_STAMP)/views
	@mkdir -p $(TILE_VIEWS)
	@$(call tile_view,$(TILE_VIEWS),$*)

.PHONY: views-tile
views-tile: $(TILE_VIEWS)/tfe_tile.lef $(foreach corner,ss tt ff,$(TILE_VIEWS)/tfe_tile_$(corner).lib)

# -----------------------------------------------------------------------------
# Layout picture
# -----------------------------------------------------------------------------
$(TILE_STAMP)/picture: $(TILE)/6_final.def $(TILE_SCRIPTS)/picture.tcl FORCE
	$(call stamp,$(KIT_TECH_LEF) $(KIT_CELL_LEFS))

$(TILE)/tfe_tile.png: $(TILE_STAMP)/picture
	@KIT_TECH_LEF='$(KIT_TECH_LEF)' KIT_CELL_LEFS='$(KIT_CELL_LEFS)' STAGE_IN='$(TILE)/6_final.def' STAGE_OUT='$@' \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -log $(TILE)/picture.log \
	    $(TILE_SCRIPTS)/picture.tcl > /dev/null

.PHONY: picture-tile
picture-tile: $(TILE)/tfe_tile.png

ALL_TARGETS += gds-tile views-tile picture-tile

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# The full run renews the record of figures; the release run, made after it
# in the same build, compares the figures with that record.
.PHONY: signoff-tile release-tile
signoff-tile: $(TILE)/1_synth.v $(TILE)/6_final.def $(TILE)/6_final.gds
	$(SIGNOFF) run $(TILE_CONFIG) -j $(SIGNOFF_JOBS) --record

release-tile: $(TILE)/1_synth.v $(TILE)/6_final.def $(TILE)/6_final.gds
	$(SIGNOFF) run $(TILE_CONFIG) -j $(SIGNOFF_JOBS) --release

# -----------------------------------------------------------------------------
# CI checks
# -----------------------------------------------------------------------------
# The flow through timing-driven global placement, held in each mode to its
# constraints, macros and supplies. STA warnings for objects that match
# nothing fail too.
TILE_MODES := func scan_shift

$(TILE_STAMP)/ci_%: $(TILE)/3_4_tplace.odb $(TILE_SCRIPTS)/check.tcl $(TILE_COMMON) constraints/tfe_tile.%.sdc FORCE
	$(call stamp,$(tile_env))

$(TILE)/ci/%.pass: $(TILE_STAMP)/ci_%
	@mkdir -p $(TILE)/ci
	@status=0; $(call tile_run,check.tcl,$(TILE)/3_4_tplace.odb,$(TILE)/ci/$*,TILE_SDC=constraints/tfe_tile.$*.sdc) || status=1; \
	 grep "CHECK FAIL" $(TILE)/ci/$*.log || true; \
	 if grep -E "\[WARNING STA-[0-9]+\].*(not found|does nothing)" $(TILE)/ci/$*.log; then \
	     echo "CHECK FAIL: a constraint matches nothing"; status=1; fi; \
	 [ $$status -eq 0 ] && echo "CHECK PASS: $*"
	@touch $@

# The placed netlist against the RTL, in functional mode: scan outputs off
# and scan_en held at 0.
$(TILE)/ci/func.v: $(TILE)/ci/func.pass
	@test -f $@

$(TILE_STAMP)/equiv: $(TILE)/ci/func.v $(TILE_RTL) $(TOOLS_DIR)/equiv.sh FORCE
	$(call stamp,$(call equiv_run,$(TILE_TOP),$(TILE_RTL),$(TILE)/ci/func.v,$(TILE)/ci/equiv,clk,scan_out,scan_en=0))

$(TILE)/ci/equiv.pass: $(TILE_STAMP)/equiv
	@$(call equiv_run,$(TILE_TOP),$(TILE_RTL),$(TILE)/ci/func.v,$(TILE)/ci/equiv,clk,scan_out,scan_en=0)
	@touch $@

.PHONY: ci-tile equiv-tile early-tile bench-tile
ci-tile: $(foreach mode,$(TILE_MODES),$(TILE)/ci/$(mode).pass)
equiv-tile: $(TILE)/ci/equiv.pass

early-tile: $(TILE)/3_4_tplace.def
	$(SIGNOFF) run $(TILE_CONFIG) --early $<

# The mutants are drawn in the tile's modules and judged by the block bench
bench-tile:
	$(SIGNOFF) run $(TILE_CONFIG) --only lock,design,bench,mutants

TEST_TARGETS += bench-tile ci-tile equiv-tile early-tile
