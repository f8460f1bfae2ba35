# =============================================================================
# block.mk : sculptor_tfe synthesis, layout to GDS and checks
# =============================================================================

BLOCK_TOP     := sculptor_tfe
BLOCK_DESIGN  := designs/sculptor_tfe.json
BLOCK_CONFIG  := signoff/sculptor_tfe.toml
BLOCK         ?= $(BUILD)/sculptor_tfe
BLOCK_STAMP   := $(BLOCK)/stamp
BLOCK_SCRIPTS := flow/block
BLOCK_SDC     := constraints/sculptor_tfe.func.sdc
BLOCK_SDCS    := constraints/sculptor_tfe.func.sdc constraints/sculptor_tfe.scan_shift.sdc

SRAM_LEF      := $(KIT_LEF)/fakeregfile_128x64.lef
SRAM_LIB      := $(KIT_LIB)/fakeregfile_128x64.lib

# The tile enters the block as its abstract, its timing views and its GDS,
# taken from the tile's build into a folder of the block's own.
BLOCK_TILE_VIEWS  := $(BLOCK)/tile_views
BLOCK_TILE_LEF    ?= $(BLOCK_TILE_VIEWS)/tfe_tile.lef
BLOCK_TILE_LIB    ?= $(BLOCK_TILE_VIEWS)/tfe_tile_ss.lib
BLOCK_TILE_LIB_FF ?= $(BLOCK_TILE_VIEWS)/tfe_tile_ff.lib
BLOCK_TILE_GDS    ?= $(BLOCK_TILE_VIEWS)/tfe_tile.gds

# Synthesis reads the block's RTL without the tile's own files, so the tile
# stays one cell of its timing view.
BLOCK_RTL       ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BLOCK_DESIGN)"))["files"]))')
BLOCK_SYNTH_RTL  = $(filter-out rtl/tile/%,$(BLOCK_RTL))

BLOCK_DONT_USE := $(filter-out SDF*,$(KIT_DONT_USE)) SDFL*

block_env = KIT_LIBS='$(KIT_LIBS_SS)' KIT_TECH_LEF='$(KIT_TECH_LEF)' \
    KIT_CELL_LEFS='$(KIT_CELL_LEFS)' KIT_RC_TCL='$(KIT_RC_TCL)' \
    KIT_TRACKS_TCL='$(KIT_DIR)/openRoad/make_tracks.tcl' KIT_SITE='$(KIT_SITE)' \
    KIT_TAP_CELL='$(KIT_TAP_CELL)' KIT_DONT_USE='$(BLOCK_DONT_USE)' \
    SRAM_LEF='$(SRAM_LEF)' SRAM_LIB='$(SRAM_LIB)' \
    TILE_LEF='$(BLOCK_TILE_LEF)' TILE_LIB='$(BLOCK_TILE_LIB)' BLOCK_SDC='$(BLOCK_SDC)'

# $(call block_run,script,input,output base[,more environment[,threads]])
block_run = $(block_env) $(4) STAGE_IN='$(2)' STAGE_OUT='$(3)' $(call pnr_run,$(BLOCK_SCRIPTS)/$(1),$(3).log,$(5))

# Behind the clock tree the stages read the fast corner too, for hold, time
# the port delays from the mean clock arrival, and repair shift hold in the
# scan mode's constraints.
block_tree_env = KIT_LIBS_FAST='$(KIT_LIBS_FF)' TILE_LIB_FAST='$(BLOCK_TILE_LIB_FF)' \
    CLOCK_TREE_BUILT=1 SCAN_SDC='constraints/sculptor_tfe.scan_shift.sdc'

# Routed stages extract their wires with the platform's rules
block_route_env = $(block_tree_env) KIT_RCX_RULES='$(KIT_DIR)/rcx_patterns.rules'

# -----------------------------------------------------------------------------
# Tile views
# -----------------------------------------------------------------------------
# The tile's views and GDS are copied as they stand in the tile's build. The
# copy is made once and renewed only by tile-views-block, so that a tile run
# in progress never moves the block, and a file is copied only where its
# content differs. manifest.txt records the hashes of the copy.
BLOCK_TILE_FILES := $(BLOCK_TILE_LEF) $(BLOCK_TILE_LIB) $(BLOCK_TILE_VIEWS)/tfe_tile_tt.lib \
                    $(BLOCK_TILE_LIB_FF) $(BLOCK_TILE_GDS)
TILE_RELEASE     := $(TILE)/views/tfe_tile.lef $(TILE)/views/tfe_tile_ss.lib \
                    $(TILE)/views/tfe_tile_tt.lib $(TILE)/views/tfe_tile_ff.lib $(TILE)/6_final.gds

# The tile is built by a block target only where neither the block's copy nor
# the tile's files exist, as on a clean checkout, and then by the tile's own
# rules in the same make. A second make started from the block's rule had
# written the tile's GDS twice in a parallel build (block-13).
BLOCK_TILE_MISSING := $(filter-out $(wildcard $(BLOCK_TILE_FILES)),$(BLOCK_TILE_FILES))
TILE_MISSING       := $(filter-out $(wildcard $(TILE_RELEASE)),$(TILE_RELEASE))

define take_tile_views
@mkdir -p $(BLOCK_TILE_VIEWS)
@for file in $(TILE_RELEASE); do test -s $$file || { echo "tile views: $$file missing, build the tile first"; exit 1; }; done
@set -- $(BLOCK_TILE_FILES); for file in $(TILE_RELEASE); do cmp -s $$file $$1 || cp -p $$file $$1; shift; done
@cd $(BLOCK_TILE_VIEWS) && sha256sum $(notdir $(BLOCK_TILE_FILES)) > manifest.txt
@echo "tile views: taken from $(TILE)"; cat $(BLOCK_TILE_VIEWS)/manifest.txt
endef

$(BLOCK_TILE_FILES) &: | $(if $(BLOCK_TILE_MISSING),$(if $(TILE_MISSING),$(TILE_RELEASE)))
	$(take_tile_views)

.PHONY: tile-views-block
tile-views-block:
	$(take_tile_views)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The macros' views follow the kit's libraries, so the first sets the units.
block_synth = SYNTH_TOP='$(BLOCK_TOP)' SYNTH_FILES='$(BLOCK_SYNTH_RTL)' SYNTH_INCLUDE='' \
    SYNTH_SDC='$(BLOCK_SDC)' SYNTH_SDC_DIR='$(SIGNOFF_DIR)' SYNTH_OUT='$(BLOCK)/synth' \
    SYNTH_RESETS='rst_n ring_rst_n' SYNTH_THREADS='$(SYNTH_THREADS)' \
    SYNTH_LIBS='$(KIT_LIBS_SS) $(SRAM_LIB) $(BLOCK_TILE_LIB)' SYNTH_TECH_LEF='$(KIT_TECH_LEF)' \
    SYNTH_CELL_LEFS='$(KIT_CELL_LEFS)' SYNTH_DONT_USE='$(KIT_DONT_USE)' \
    $(SYNTH) $(SYNTH_SCRIPT) > $(BLOCK)/synth/synth.log 2>&1

$(BLOCK_STAMP)/1_synth: $(BLOCK_SYNTH_RTL) $(BLOCK_SDC) $(BLOCK_TILE_LIB) $(SYNTH_SCRIPT) FORCE
	$(call stamp,$(block_synth))

$(BLOCK)/1_synth.v: $(BLOCK_STAMP)/1_synth
	@mkdir -p $(BLOCK)/synth
	@echo "synthesis: $(BLOCK_TOP)"
	@start=$$(date +%s); $(block_synth); echo "synthesis: $$(( $$(date +%s) - start )) s"
	@cp $(BLOCK)/synth/synth.v $@
	@grep -E "^(cells|registers|area|worst|total)" $(BLOCK)/synth/results.rpt || true

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
BLOCK_FLOORPLAN := $(addprefix $(BLOCK_SCRIPTS)/,read.tcl floorplan.tcl pins.tcl pdn.tcl scan_swap.tcl)
BLOCK_COMMON    := $(BLOCK_SCRIPTS)/load.tcl $(BLOCK_SCRIPTS)/settings.tcl $(BLOCK_SCRIPTS)/ports.tcl flow/ports.tcl flow/stage.tcl $(BLOCK_SDC) $(BLOCK_TILE_LEF)
BLOCK_TREE      := $(BLOCK_SCRIPTS)/regions.tcl $(BLOCK_SCRIPTS)/report.tcl $(BLOCK_SCRIPTS)/means.tcl $(BLOCK_TILE_LIB_FF) \
                   constraints/sculptor_tfe.scan_shift.sdc

# $(call block_step,stage,script,input file,more inputs[,more environment[,threads]])
define block_step
$(BLOCK_STAMP)/$(1): $(BLOCK)/$(3) $(BLOCK_SCRIPTS)/$(2) $(BLOCK_COMMON) $(4) FORCE
	$$(call stamp,$$(call block_run,$(2),$(BLOCK)/$(3),$(BLOCK)/$(1),$(5),$(6)))

$(BLOCK)/$(1).odb: $(BLOCK_STAMP)/$(1)
	@echo "layout: $(1)"
	@start=$$$$(date +%s); $$(call block_run,$(2),$(BLOCK)/$(3),$(BLOCK)/$(1),$(5),$(6)); \
	 echo "layout: $(1) $$$$(( $$$$(date +%s) - start )) s"

$(BLOCK)/$(1).def: $(BLOCK)/$(1).odb
	@test -f $$@
endef

$(eval $(call block_step,2_floorplan,floorplan.tcl,1_synth.v,$(BLOCK_FLOORPLAN)))
$(eval $(call block_step,3_1_gplace,gplace.tcl,2_floorplan.odb))
$(eval $(call block_step,3_2_stitch,stitch.tcl,3_1_gplace.odb,flow/spares.tcl))
$(eval $(call block_step,3_3_place,place.tcl,3_2_stitch.odb,$(BLOCK_SCRIPTS)/regions.tcl $(BLOCK_SCRIPTS)/report.tcl))
$(eval $(call block_step,4_1_cts,cts.tcl,3_3_place.odb,$(BLOCK_TREE) $(BLOCK_SCRIPTS)/scan_order.tcl flow/tile/clock_gates.tcl,$(block_tree_env)))
$(eval $(call block_step,5_1_grt,groute.tcl,4_1_cts.odb,$(BLOCK_TREE),$(block_tree_env)))
$(eval $(call block_step,5_2_route,route.tcl,5_1_grt.odb,$(BLOCK_TREE),$(block_route_env),$(PNR_ROUTE_THREADS)))
$(eval $(call block_step,5_3_eco,eco.tcl,5_2_route.odb,$(BLOCK_TREE),$(block_route_env),$(PNR_ROUTE_THREADS)))
$(eval $(call block_step,6_final,final.tcl,5_3_eco.odb,$(BLOCK_TREE),$(block_route_env)))

.PHONY: synth-block floorplan-block place-block cts-block grt-block route-block final-block
synth-block: $(BLOCK)/1_synth.v
floorplan-block: $(BLOCK)/2_floorplan.odb
place-block: $(BLOCK)/3_3_place.odb
cts-block: $(BLOCK)/4_1_cts.odb
grt-block: $(BLOCK)/5_1_grt.odb
route-block: $(BLOCK)/5_3_eco.odb
final-block: $(BLOCK)/6_final.odb

# -----------------------------------------------------------------------------
# GDS: the final DEF merged with the kit's cells and the tile
# -----------------------------------------------------------------------------
BLOCK_CELL_GDS := $(foreach flavor,L SL R,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
BLOCK_LYT      := $(KIT_DIR)/KLayout/asap7.lyt

$(BLOCK_STAMP)/gds: $(BLOCK)/6_final.def $(BLOCK_SCRIPTS)/gds.py $(BLOCK_TILE_GDS) FORCE
	$(call stamp,$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SRAM_LEF) $(BLOCK_TILE_LEF) $(BLOCK_CELL_GDS) $(BLOCK_LYT))

# $(call block_gds,def,gds,log)
block_gds = klayout -zz -r $(BLOCK_SCRIPTS)/gds.py -rd top='$(BLOCK_TOP)' -rd design_def='$(1)' \
    -rd tech='$(BLOCK_LYT)' -rd lefs='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SRAM_LEF) $(BLOCK_TILE_LEF)' \
    -rd cells='$(BLOCK_CELL_GDS)' -rd macros='$(BLOCK_TILE_GDS)' -rd black_box='fakeregfile_128x64' \
    -rd out='$(2)' > $(3) 2>&1 || { tail -20 $(3); exit 1; }

$(BLOCK)/6_final.gds: $(BLOCK_STAMP)/gds
	@echo "gds: $(BLOCK_TOP)"
	@$(call block_gds,$(BLOCK)/6_final.def,$@,$(BLOCK)/gds.log)
	@tail -3 $(BLOCK)/gds.log

.PHONY: gds-block
gds-block: $(BLOCK)/6_final.gds

# -----------------------------------------------------------------------------
# Floorplan checks: row channel trial route and undriven tile inputs
# -----------------------------------------------------------------------------
$(BLOCK)/r3/trial_route.log: $(BLOCK)/2_floorplan.odb $(BLOCK_SCRIPTS)/trial_route.tcl
	@mkdir -p $(BLOCK)/r3
	$(block_env) STAGE_IN='$<' STAGE_OUT='$(BLOCK)/r3/trial_route' $(call pnr_run,$(BLOCK_SCRIPTS)/trial_route.tcl,$@)
	@grep "^trial route" $@

$(BLOCK)/undriven.rpt: $(BLOCK)/3_3_place.odb $(BLOCK_SCRIPTS)/undriven.tcl
	$(block_env) STAGE_IN='$<' STAGE_OUT='$(BLOCK)/undriven' $(call pnr_run,$(BLOCK_SCRIPTS)/undriven.tcl,$(BLOCK)/undriven.log)
	@cat $@

.PHONY: trial-route-block undriven-block
trial-route-block: $(BLOCK)/r3/trial_route.log
undriven-block: $(BLOCK)/undriven.rpt

# -----------------------------------------------------------------------------
# Nets on tile pins, at most 20 um
# -----------------------------------------------------------------------------
# The check runs on the final layout, and once more on it with a reset feed
# buffer moved 60 um away, where it must fail.
.PHONY: net-length-block net-length-block-bad
net-length-block: $(BLOCK)/6_final.odb $(BLOCK_SCRIPTS)/net_length.tcl
	@STAGE_IN='$<' STAGE_OUT='$(BLOCK)/net_length' \
	    $(call pnr_run,$(BLOCK_SCRIPTS)/net_length.tcl,$(BLOCK)/net_length.log) || status=$$?; \
	 grep -E "^(net length|CHECK)" $(BLOCK)/net_length.log; exit $${status:-0}

net-length-block-bad: $(BLOCK)/6_final.odb $(BLOCK_SCRIPTS)/net_length.tcl
	@if STAGE_IN='$<' STAGE_OUT='$(BLOCK)/net_length_bad' NET_LENGTH_MOVE='feed_r1c0_rst_n*' \
	    $(call pnr_run,$(BLOCK_SCRIPTS)/net_length.tcl,$(BLOCK)/net_length_bad.log); then \
	   echo "CHECK FAIL: the net length check passed a feed buffer moved by 60 um"; exit 1; fi; \
	 grep -E "^net length: (feed_r1c0_rst_n.* moved|feed_r1c0_rst_n)" $(BLOCK)/net_length_bad.log | head -3; \
	 if ! grep -q "^CHECK FAIL: [0-9]* nets on tile pins over" $(BLOCK)/net_length_bad.log; then \
	   echo "CHECK FAIL: the net length check stopped on the moved feed buffer for another reason"; exit 1; fi; \
	 echo "CHECK PASS: the net length check fails on a moved feed buffer"

# -----------------------------------------------------------------------------
# Layout picture
# -----------------------------------------------------------------------------
$(BLOCK_STAMP)/picture: $(BLOCK)/6_final.def $(BLOCK_SCRIPTS)/picture.tcl FORCE
	$(call stamp,$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SRAM_LEF) $(BLOCK_TILE_LEF))

$(BLOCK)/sculptor_tfe.png: $(BLOCK_STAMP)/picture
	@KIT_TECH_LEF='$(KIT_TECH_LEF)' KIT_CELL_LEFS='$(KIT_CELL_LEFS)' SRAM_LEF='$(SRAM_LEF)' \
	    TILE_LEF='$(BLOCK_TILE_LEF)' STAGE_IN='$(BLOCK)/6_final.def' STAGE_OUT='$@' \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -log $(BLOCK)/picture.log \
	    $(BLOCK_SCRIPTS)/picture.tcl > /dev/null

.PHONY: picture-block
picture-block: $(BLOCK)/sculptor_tfe.png

ALL_TARGETS += gds-block picture-block

# -----------------------------------------------------------------------------
# CI checks
# -----------------------------------------------------------------------------
.PHONY: early-block bench-block
early-block: $(BLOCK)/3_3_place.def
	$(SIGNOFF) run $(BLOCK_CONFIG) --early $<

# Coverage and the mutants of every module are judged on the block's bench
bench-block:
	$(SIGNOFF) run $(BLOCK_CONFIG) --only lock,design,bench,coverage,mutants

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Between layouts only slack and electrical checks run, into a folder of
# their own.
.PHONY: signoff-block release-block slack-block
signoff-block: $(BLOCK)/1_synth.v $(BLOCK)/6_final.def $(BLOCK)/6_final.gds
	$(SIGNOFF) run $(BLOCK_CONFIG) -j $(SIGNOFF_JOBS) --record

release-block: $(BLOCK)/1_synth.v $(BLOCK)/6_final.def $(BLOCK)/6_final.gds
	$(SIGNOFF) run $(BLOCK_CONFIG) -j $(SIGNOFF_JOBS) --release

slack-block: $(BLOCK)/1_synth.v $(BLOCK)/6_final.def
	$(SIGNOFF) run $(BLOCK_CONFIG) -j $(SIGNOFF_JOBS) --only slack,electrical --out $(BUILD)/signoff/block_slack

TEST_TARGETS += bench-block early-block undriven-block trial-route-block
