# =============================================================================
# scan_block.mk : block scan shift simulation through every chain
# =============================================================================

SCAN_BLOCK        := $(BUILD)/checks_block
SCAN_BLOCK_LAYOUT ?= place

# -----------------------------------------------------------------------------
# Layouts
# -----------------------------------------------------------------------------
# The placed layouts by default, the final ones with SCAN_BLOCK_LAYOUT=final.
# Each layout has a folder of its own.
SCAN_BLOCK_DB_place := $(BLOCK)/3_3_place.odb
SCAN_BLOCK_DB_final := $(BLOCK)/6_final.odb
SCAN_TILE_DB_place  := $(TILE)/3_5_place.odb
SCAN_TILE_DB_final  := $(TILE)/6_final.odb

SCAN_BLOCK_DB  ?= $(SCAN_BLOCK_DB_$(SCAN_BLOCK_LAYOUT))
SCAN_TILE_DB   ?= $(SCAN_TILE_DB_$(SCAN_BLOCK_LAYOUT))
SCAN_BLOCK_DIR ?= $(SCAN_BLOCK)/$(SCAN_BLOCK_LAYOUT)

# The databases are taken as they stand and never built from here, since
# the layouts have rules of their own. A run in progress may rewrite them,
# so each is copied with its time and kept only if the source did not change
# while it was read. The tile's copy also waits for the tile folder's lock.
# A copy of the same size and time as its source is left alone.
# $(call scan_copy,source,copy[,lock])
define scan_copy
@mkdir -p $(@D)
@test -f $(1) || { echo "CHECK FAIL: scan shift block, no layout $(1)"; exit 1; }
@if [ -f $(2) ] && [ "$$(stat -c '%s %Y' $(1))" = "$$(stat -c '%s %Y' $(2))" ]; then exit 0; fi; \
 for attempt in 1 2 3 4 5 6 7 8 9 10; do \
     before=$$(stat -c '%s %Y' $(1)); \
     $(3) cp -p $(1) $(2).part; \
     if [ "$$before" = "$$(stat -c '%s %Y' $(1))" ] && cmp -s $(1) $(2).part; then \
         mv $(2).part $(2); echo "scan block: copied $(1)"; exit 0; fi; \
     echo "scan block: $(1) changed while copied, again in a minute"; sleep 60; \
 done; rm -f $(2).part; echo "CHECK FAIL: scan shift block, $(1) kept changing"; exit 1
endef

$(SCAN_BLOCK_DIR)/sculptor_tfe.odb: FORCE
	$(call scan_copy,$(SCAN_BLOCK_DB),$@)

$(SCAN_BLOCK_DIR)/tfe_tile.odb: FORCE
	$(call scan_copy,$(SCAN_TILE_DB),$@,$(TILE_LOCK))

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
# Netlist and DEF of each copy come from one read. The simulation copy takes
# the RVT names of the cell models, as the tile's own check does.
$(SCAN_BLOCK_DIR)/%.v $(SCAN_BLOCK_DIR)/%.def &: $(SCAN_BLOCK_DIR)/%.odb scripts/sim_netlist.tcl
	@STAGE_IN='$<' STAGE_OUT='$(SCAN_BLOCK_DIR)/$*' $(call pnr_run,scripts/sim_netlist.tcl,$(SCAN_BLOCK_DIR)/$*.log)
	@test -s $(SCAN_BLOCK_DIR)/$*.v && test -s $(SCAN_BLOCK_DIR)/$*.def

$(SCAN_BLOCK_DIR)/%.sim.v: $(SCAN_BLOCK_DIR)/%.v
	@sed -E 's/^(\s*[A-Za-z0-9_]+_ASAP7_75t_)(L|SL) /\1R /' $< > $@

SCAN_BLOCK_NETLIST ?= $(SCAN_BLOCK_DIR)/sculptor_tfe.sim.v
SCAN_TILE_NETLIST  ?= $(SCAN_BLOCK_DIR)/tfe_tile.sim.v
SCAN_BLOCK_DEF     ?= $(SCAN_BLOCK_DIR)/sculptor_tfe.def
SCAN_TILE_DEF      ?= $(SCAN_BLOCK_DIR)/tfe_tile.def

.PHONY: scan-block-netlists
scan-block-netlists: $(SCAN_BLOCK_NETLIST) $(SCAN_TILE_NETLIST)

# -----------------------------------------------------------------------------
# Chain map
# -----------------------------------------------------------------------------
# The chains are traced in the DEFs: the strip's flops and the tiles' lanes,
# hop by hop, to the bench's package and a map of every flop's QN.
SCAN_BLOCK_MAP_DIR ?= $(SCAN_BLOCK_DIR)
SCAN_BLOCK_MAP     := $(SCAN_BLOCK_MAP_DIR)/tfe_block_scan_chains_pkg.sv $(SCAN_BLOCK_MAP_DIR)/tfe_block_scan_map.sv

$(SCAN_BLOCK_MAP) &: $(SCAN_BLOCK_DEF) $(SCAN_TILE_DEF) scripts/block_scan_map.py scripts/scan_map.py
	@mkdir -p $(SCAN_BLOCK_MAP_DIR)
	@python3 scripts/block_scan_map.py --block-def $(SCAN_BLOCK_DEF) --tile-def $(SCAN_TILE_DEF) \
	    --dut tfe_block_scan_tb.dut --package tfe_block_scan_chains_pkg --module tfe_block_scan_map \
	    --package-out $(SCAN_BLOCK_MAP_DIR)/tfe_block_scan_chains_pkg.sv \
	    --module-out $(SCAN_BLOCK_MAP_DIR)/tfe_block_scan_map.sv \
	    --report $(SCAN_BLOCK_MAP_DIR)/scan_map.rpt || { echo "CHECK FAIL: scan shift block, chain map"; exit 1; }

# -----------------------------------------------------------------------------
# Shift
# -----------------------------------------------------------------------------
# The block netlist runs with the tile netlist for all 16 instances and the
# SRAM model that sign-off reads.
SCAN_SRAM_MODEL ?= $(shell python3 -c 'import json; d = json.load(open("$(BLOCK_DESIGN)")); \
                     print(" ".join(f for m in d["macros"] for f in m.get("model", [])))')
SCAN_BLOCK_LOG  ?= $(SCAN_BLOCK_DIR)/scan_shift_block.log

.PHONY: scan-shift-block
scan-shift-block: $(SCAN_BLOCK_NETLIST) $(SCAN_TILE_NETLIST) $(SCAN_BLOCK_MAP)
	@start=$$(date +%s); status=0; \
	 $(call sim_run,tfe_block_scan_tb,$(SCAN_BLOCK_NETLIST) $(SCAN_TILE_NETLIST) $(SCAN_SRAM_MODEL) $(SCAN_BLOCK_MAP) $(CHECKS_TB)/tfe_block_scan_tb.sv,$(CELL_MODELS),$(SCAN_BLOCK_LOG)) || status=1; \
	 echo "scan shift block: $(SCAN_BLOCK_LAYOUT) layouts, simulation $$(( $$(date +%s) - start )) s"; \
	 $(call check_result,$(SCAN_BLOCK_LOG),SCAN PASS,scan shift block,$$status)

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
# The check runs again on faulty copies and must fail on each, for the fault
# given: two strip flops traded, a tile lane cut at its hop from the west,
# the core reset synchronizer's first stage taken out of its chain or cut
# from rst_n, a DEF whose ring chain ends on the ring reset synchronizer's
# first stage, a strip spare flop's D tied high, and a DEF where that D is
# on a register's D net, which the chain map must refuse as a spare.
SCAN_BLOCK_BAD := $(SCAN_BLOCK_DIR)/bad

# The faulty runs read a snapshot of the good inputs, so that a layout
# rewritten meanwhile reaches none of them. Each run then replaces one input
# with its faulty copy.
SCAN_BAD_INPUTS := SCAN_BLOCK_DEF=$(SCAN_BLOCK_BAD)/sculptor_tfe.def SCAN_TILE_DEF=$(SCAN_BLOCK_BAD)/tfe_tile.def \
                   SCAN_BLOCK_NETLIST=$(SCAN_BLOCK_BAD)/sculptor_tfe.sim.v \
                   SCAN_TILE_NETLIST=$(SCAN_BLOCK_BAD)/tfe_tile.sim.v SCAN_BLOCK_MAP_DIR=$(SCAN_BLOCK_BAD)/map

# $(call scan_expect_fail,name,expected line,make arguments)
scan_expect_fail = if $(MAKE) --no-print-directory scan-shift-block $(SCAN_BAD_INPUTS) $(3) \
        SCAN_BLOCK_LOG=$(SCAN_BLOCK_BAD)/$(1).sim.log > $(SCAN_BLOCK_BAD)/$(1).log 2>&1; then \
        echo "CHECK FAIL: scan shift block passed $(1)"; missed=1; \
    elif ! grep -Eq "$(2)" $(SCAN_BLOCK_BAD)/$(1).log; then \
        echo "CHECK FAIL: scan shift block failed $(1) without the fault, see $(SCAN_BLOCK_BAD)/$(1).log"; missed=1; \
    else echo "$(1) fails:"; grep -E "$(2)" $(SCAN_BLOCK_BAD)/$(1).log | head -3 | sed 's/^/    /'; fi

.PHONY: scan-shift-block-bad
scan-shift-block-bad: $(SCAN_BLOCK_NETLIST) $(SCAN_TILE_NETLIST) $(SCAN_BLOCK_DEF) $(SCAN_TILE_DEF) $(SCAN_BLOCK_MAP) \
                      scripts/block_bad_copies.py
	@rm -rf $(SCAN_BLOCK_BAD); mkdir -p $(SCAN_BLOCK_BAD)/map
	@cp $(SCAN_BLOCK_DEF) $(SCAN_BLOCK_BAD)/sculptor_tfe.def; cp $(SCAN_TILE_DEF) $(SCAN_BLOCK_BAD)/tfe_tile.def
	@cp $(SCAN_BLOCK_NETLIST) $(SCAN_BLOCK_BAD)/sculptor_tfe.sim.v; cp $(SCAN_TILE_NETLIST) $(SCAN_BLOCK_BAD)/tfe_tile.sim.v
	@cp $(SCAN_BLOCK_MAP) $(SCAN_BLOCK_BAD)/map/
	@python3 scripts/block_bad_copies.py --netlist $(SCAN_BLOCK_BAD)/sculptor_tfe.sim.v --def $(SCAN_BLOCK_BAD)/sculptor_tfe.def \
	    --map $(SCAN_BLOCK_BAD)/map/tfe_block_scan_map.sv --out $(SCAN_BLOCK_BAD)
	@missed=0; start=$$(date +%s); \
	 $(call scan_expect_fail,strip_swapped,^scan: chain 17: in [0-9]+ cycles a flop did not hold,SCAN_BLOCK_NETLIST=$(SCAN_BLOCK_BAD)/strip_swapped.v); \
	 $(call scan_expect_fail,tile_hop_cut,^scan: chain 6: stream not returned,SCAN_BLOCK_NETLIST=$(SCAN_BLOCK_BAD)/tile_hop_cut.v); \
	 $(call scan_expect_fail,sync_bypassed,^scan: synchronizer u_core_reset_sync.stage1.* does not shift,SCAN_BLOCK_NETLIST=$(SCAN_BLOCK_BAD)/sync_bypassed.v); \
	 $(call scan_expect_fail,sync_pin_lost,^scan: capture. synchronizer: chain [0-9]+ position [0-9]+ .u_core_reset_sync.stage1,SCAN_BLOCK_NETLIST=$(SCAN_BLOCK_BAD)/sync_pin_lost.v); \
	 $(call scan_expect_fail,sync_at_end,^fault: chain 20 ends on the synchronizer first stage,\
	     SCAN_BLOCK_DEF=$(SCAN_BLOCK_BAD)/sync_at_end.def SCAN_BLOCK_MAP_DIR=$(SCAN_BLOCK_BAD)/sync_at_end); \
	 $(call scan_expect_fail,spare_high,^scan: capture. spare: chain 1[6-9] position [0-9]+ .spare_[0-9]+_[0-9]+_flop,\
	     SCAN_BLOCK_NETLIST=$(SCAN_BLOCK_BAD)/spare_high.v); \
	 $(call scan_expect_fail,spare_live,^fault: strip: spare_[0-9]+_[0-9]+_flop is named as a spare flop. but its D net,\
	     SCAN_BLOCK_DEF=$(SCAN_BLOCK_BAD)/spare_live.def SCAN_BLOCK_MAP_DIR=$(SCAN_BLOCK_BAD)/spare_live); \
	 echo "scan shift block bad inputs: $$(( $$(date +%s) - start )) s"; \
	 if [ $$missed -ne 0 ]; then exit 1; fi; echo "CHECK PASS: every bad input fails the block scan shift"
