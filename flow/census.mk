# =============================================================================
# census.mk : clock arrivals and hold cells at the tile boundaries
# =============================================================================

CENSUS         ?= $(BUILD)/census
CENSUS_SCRIPTS := flow/flat
CENSUS_SDC     := constraints/sculptor_tfe.func.sdc

# The layouts default to the build's final ones, extracted by the flat
# timing rules. Other layouts are named by their final base and their
# extracted files, which no rule makes, so no layout flow is started.
CENSUS_TILE_FINAL    ?= $(abspath $(BUILD)/tfe_tile)/6_final
CENSUS_BLOCK_FINAL   ?= $(abspath $(BUILD)/sculptor_tfe)/6_final
CENSUS_TILE_SPEF     ?= $(FLAT)/tfe_tile.spef
CENSUS_TILE_NETLIST  ?= $(FLAT)/tfe_tile.v
CENSUS_BLOCK_SPEF    ?= $(FLAT)/sculptor_tfe.spef
CENSUS_BLOCK_NETLIST ?= $(FLAT)/sculptor_tfe.v
CENSUS_INPUTS         = $(CENSUS_TILE_SPEF) $(CENSUS_TILE_NETLIST) $(CENSUS_BLOCK_SPEF) $(CENSUS_BLOCK_NETLIST)

# -----------------------------------------------------------------------------
# Clock census, one session a corner
# -----------------------------------------------------------------------------
census_env = CENSUS_CORNER='$(1)' CENSUS_LIBS='$(KIT_LIBS_$(1)) $(SRAM_LIB)' CENSUS_SDC='$(CENSUS_SDC)' \
    CENSUS_TILE_NETLIST='$(CENSUS_TILE_NETLIST)' CENSUS_BLOCK_NETLIST='$(CENSUS_BLOCK_NETLIST)' \
    CENSUS_TILE_SPEF='$(CENSUS_TILE_SPEF)' CENSUS_BLOCK_SPEF='$(CENSUS_BLOCK_SPEF)' \
    CENSUS_RAW='$(CENSUS)/$(1).raw.part'

$(CENSUS)/%.raw: $(CENSUS_INPUTS) $(CENSUS_SCRIPTS)/census.tcl $(CENSUS_SCRIPTS)/link.tcl $(CENSUS_SDC)
	@mkdir -p $(CENSUS)
	@echo "census: clock $*"
	@start=$$(date +%s); \
	 $(call census_env,$*) $(call pnr_run,$(CENSUS_SCRIPTS)/census.tcl,$(CENSUS)/$*.log,4) || \
	     { grep -E "^(Error|\[ERROR)" $(CENSUS)/$*.log | tail -5; \
	       echo "census: the $* session stopped, see $(CENSUS)/$*.log"; exit 1; }; \
	 mv $(CENSUS)/$*.raw.part $@; \
	 echo "census: clock $* $$(( $$(date +%s) - start )) s"

# One heavy session at a time
$(CENSUS)/FF.raw: | $(CENSUS)/SS.raw

.PHONY: census-clock
census-clock: $(CENSUS)/SS.raw $(CENSUS)/FF.raw scripts/census_clock.py
	python3 scripts/census_clock.py --raw SS=$(CENSUS)/SS.raw --raw FF=$(CENSUS)/FF.raw \
	    --out $(CENSUS)/clock.rst

# -----------------------------------------------------------------------------
# Hold and delay cells
# -----------------------------------------------------------------------------
.PHONY: census-cells
census-cells: $(CENSUS_TILE_FINAL).v $(CENSUS_BLOCK_FINAL).v $(CENSUS_TILE_FINAL).def $(CENSUS_BLOCK_FINAL).def
	@mkdir -p $(CENSUS)
	python3 scripts/census_cells.py --tile-netlist $(CENSUS_TILE_FINAL).v --block-netlist $(CENSUS_BLOCK_FINAL).v \
	    --tile-def $(CENSUS_TILE_FINAL).def --block-def $(CENSUS_BLOCK_FINAL).def --out $(CENSUS)/cells

# -----------------------------------------------------------------------------
# Goals of release 1.2
# -----------------------------------------------------------------------------
# Flat placed cells, hold cells, and their area at most half of census 02's
# 6,345.5 um2. The placed cells take in the spare cells, which are never
# hold cells.
CENSUS_GOALS ?= flat_cells=580000 flat_hold_cells=48000 flat_hold_um2=3172.7

census_goals = python3 scripts/census_cells.py --tile-netlist $(CENSUS_TILE_FINAL).v \
    --block-netlist $(CENSUS_BLOCK_FINAL).v --tile-def $(CENSUS_TILE_FINAL).def \
    --block-def $(CENSUS_BLOCK_FINAL).def --out $(1) $(foreach goal,$(2),--goal $(goal))

.PHONY: census-goals census-goals-bad
census-goals: $(CENSUS_TILE_FINAL).v $(CENSUS_BLOCK_FINAL).v $(CENSUS_TILE_FINAL).def $(CENSUS_BLOCK_FINAL).def
	@mkdir -p $(CENSUS)
	@$(call census_goals,$(CENSUS)/goals,$(CENSUS_GOALS)) | grep -E "^census"

# Each goal set just under its figure must fail
census-goals-bad: $(CENSUS_TILE_FINAL).v $(CENSUS_BLOCK_FINAL).v $(CENSUS_TILE_FINAL).def $(CENSUS_BLOCK_FINAL).def
	@mkdir -p $(CENSUS)/goals_bad
	@missed=0; \
	 for goal in flat_cells flat_hold_cells flat_hold_um2; do \
	   if $(call census_goals,$(CENSUS)/goals_bad,$$goal=1) > $(CENSUS)/goals_bad/$$goal.log 2>&1; then \
	     echo "CHECK FAIL: census goals passed $$goal=1"; missed=1; \
	   elif ! grep -q "goals missed: $$goal" $(CENSUS)/goals_bad/$$goal.log; then \
	     echo "CHECK FAIL: census goals stopped on $$goal=1 for another reason"; missed=1; \
	   fi; \
	 done; \
	 if [ $$missed -ne 0 ]; then exit 1; fi; echo "CHECK PASS: each census goal fails when set under its figure"
