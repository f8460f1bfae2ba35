# =============================================================================
# block.mk : sculptor_tfe synthesis, floorplan, placement and checks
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

# The tile enters the block as its abstract and slow timing view.
BLOCK_TILE_LEF ?= $(BUILD)/tfe_tile/views/tfe_tile.lef
BLOCK_TILE_LIB ?= $(BUILD)/tfe_tile/views/tfe_tile_ss.lib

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

# $(call block_run,script,input,output base)
block_run = $(block_env) STAGE_IN='$(2)' STAGE_OUT='$(3)' $(call pnr_run,$(BLOCK_SCRIPTS)/$(1),$(3).log)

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
BLOCK_COMMON    := $(BLOCK_SCRIPTS)/load.tcl $(BLOCK_SDC) $(BLOCK_TILE_LEF)

# $(call block_step,stage,script,input file,more inputs)
define block_step
$(BLOCK_STAMP)/$(1): $(BLOCK)/$(3) $(BLOCK_SCRIPTS)/$(2) $(BLOCK_COMMON) $(4) FORCE
	$$(call stamp,$$(call block_run,$(2),$(BLOCK)/$(3),$(BLOCK)/$(1)))

$(BLOCK)/$(1).odb: $(BLOCK_STAMP)/$(1)
	@echo "layout: $(1)"
	@start=$$$$(date +%s); $$(call block_run,$(2),$(BLOCK)/$(3),$(BLOCK)/$(1)); \
	 echo "layout: $(1) $$$$(( $$$$(date +%s) - start )) s"

$(BLOCK)/$(1).def: $(BLOCK)/$(1).odb
	@test -f $$@
endef

$(eval $(call block_step,2_floorplan,floorplan.tcl,1_synth.v,$(BLOCK_FLOORPLAN)))
$(eval $(call block_step,3_place,place.tcl,2_floorplan.odb,$(BLOCK_SCRIPTS)/report.tcl))

.PHONY: synth-block floorplan-block place-block
synth-block: $(BLOCK)/1_synth.v
floorplan-block: $(BLOCK)/2_floorplan.odb
place-block: $(BLOCK)/3_place.odb

# -----------------------------------------------------------------------------
# Floorplan checks: row channel trial route and undriven tile inputs
# -----------------------------------------------------------------------------
$(BLOCK)/r3/trial_route.log: $(BLOCK)/2_floorplan.odb $(BLOCK_SCRIPTS)/trial_route.tcl
	@mkdir -p $(BLOCK)/r3
	$(block_env) STAGE_IN='$<' STAGE_OUT='$(BLOCK)/r3/trial_route' $(call pnr_run,$(BLOCK_SCRIPTS)/trial_route.tcl,$@)
	@grep "^trial route" $@

$(BLOCK)/undriven.rpt: $(BLOCK)/3_place.odb $(BLOCK_SCRIPTS)/undriven.tcl
	$(block_env) STAGE_IN='$<' STAGE_OUT='$(BLOCK)/undriven' $(call pnr_run,$(BLOCK_SCRIPTS)/undriven.tcl,$(BLOCK)/undriven.log)
	@cat $@

.PHONY: trial-route-block undriven-block
trial-route-block: $(BLOCK)/r3/trial_route.log
undriven-block: $(BLOCK)/undriven.rpt

# -----------------------------------------------------------------------------
# Layout picture
# -----------------------------------------------------------------------------
$(BLOCK)/sculptor_tfe.png: $(BLOCK)/3_place.def $(BLOCK_SCRIPTS)/picture.tcl
	KIT_TECH_LEF='$(KIT_TECH_LEF)' KIT_CELL_LEFS='$(KIT_CELL_LEFS)' SRAM_LEF='$(SRAM_LEF)' \
	    TILE_LEF='$(BLOCK_TILE_LEF)' STAGE_IN='$<' STAGE_OUT='$@' \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -log $(BLOCK)/picture.log \
	    $(BLOCK_SCRIPTS)/picture.tcl > /dev/null

.PHONY: picture-block
picture-block: $(BLOCK)/sculptor_tfe.png

ALL_TARGETS += place-block picture-block

# -----------------------------------------------------------------------------
# CI checks
# -----------------------------------------------------------------------------
.PHONY: early-block bench-block
early-block: $(BLOCK)/3_place.def
	$(SIGNOFF) run $(BLOCK_CONFIG) --early $<

bench-block:
	$(SIGNOFF) run $(BLOCK_CONFIG) --only lock,design,bench

TEST_TARGETS += early-block undriven-block trial-route-block
