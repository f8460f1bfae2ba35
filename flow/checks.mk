# =============================================================================
# checks.mk : four-state reset and scan shift simulations
# =============================================================================

CHECKS    := $(BUILD)/checks
CHECKS_TB := tb/checks

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# The kit's cell models are read where they lie. They name only the RVT cells,
# so the clock gate of the RTL needs the sequential file and the primitives
# that it uses, and the tile netlist takes them all.
CELL_MODEL_DIR  := $(KIT_DIR)/verilog/stdcell
CELL_MODELS_RTL := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                   $(CELL_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
CELL_MODELS     := $(CELL_MODELS_RTL) \
                   $(CELL_MODEL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
                   $(CELL_MODEL_DIR)/asap7sc7p5t_OA_RVT_TT_201020.v \
                   $(CELL_MODEL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                   $(CELL_MODEL_DIR)/empty.v

# The block's RTL with the SRAM model, as sign-off reads them
FOURSTATE_RTL ?= $(shell python3 -c 'import json; d = json.load(open("designs/sculptor_tfe.json")); \
                   print(" ".join(d["files"] + [f for m in d["macros"] for f in m.get("model", [])]))')

# The placed tile, written with its DEF from one read of the database
CHECKS_TILE_PLACE   := $(CHECKS)/tfe_tile_place
CHECKS_TILE_NETLIST ?= $(CHECKS_TILE_PLACE).sim.v

# $(call check_result,log,pass line,name,simulator status)
check_result = grep -E "^(fourstate|scan):" $(1) || true; \
    if [ $(4) -eq 0 ] && grep -q "^$(2)$$" $(1); then echo "CHECK PASS: $(3)"; \
    else grep -E "ERROR|error:" $(1) | head -20; echo "CHECK FAIL: $(3), see $(1)"; exit 1; fi

# -----------------------------------------------------------------------------
# Placed tile netlist
# -----------------------------------------------------------------------------
# The LVT and SLVT cells share the RVT cells' function, so the copy for
# simulation takes the RVT names that the models give.
$(CHECKS_TILE_PLACE).v $(CHECKS_TILE_PLACE).def &: $(TILE)/3_5_place.odb scripts/sim_netlist.tcl
	@mkdir -p $(CHECKS)
	@$(TILE_LOCK) STAGE_IN='$(TILE)/3_5_place.odb' STAGE_OUT='$(CHECKS_TILE_PLACE)' \
	    $(call pnr_run,scripts/sim_netlist.tcl,$(CHECKS_TILE_PLACE).log)

$(CHECKS_TILE_PLACE).sim.v: $(CHECKS_TILE_PLACE).v
	@sed -E 's/^(\s*[A-Za-z0-9_]+_ASAP7_75t_)(L|SL) /\1R /' $< > $@

# -----------------------------------------------------------------------------
# Four-state reset
# -----------------------------------------------------------------------------
# The block runs twice: with both resets at their shortest, so that the core
# leaves reset while the ring is still in it, and with the core held until
# the ring reset has ended.
.PHONY: fourstate fourstate-block fourstate-tile
fourstate: fourstate-block fourstate-tile

fourstate-block:
	@mkdir -p $(CHECKS)
	@status=0; $(call sim_run,tfe_fourstate_tb,$(FOURSTATE_RTL) $(CHECKS_TB)/tfe_fourstate_tb.sv,$(CELL_MODELS_RTL),$(CHECKS)/fourstate_block.log) || status=1; \
	 $(call check_result,$(CHECKS)/fourstate_block.log,FOURSTATE PASS,fourstate block with the shortest resets,$$status)
	@status=0; $(call sim_run,tfe_fourstate_tb,$(FOURSTATE_RTL) $(CHECKS_TB)/tfe_fourstate_tb.sv,$(CELL_MODELS_RTL),$(CHECKS)/fourstate_block_late.log,+core_reset_cycles=100) || status=1; \
	 $(call check_result,$(CHECKS)/fourstate_block_late.log,FOURSTATE PASS,fourstate block with the core reset past the ring reset,$$status)

fourstate-tile: $(CHECKS_TILE_NETLIST)
	@status=0; $(call sim_run,tfe_tile_fourstate_tb,$(CHECKS_TILE_NETLIST) $(CHECKS_TB)/tfe_tile_fourstate_tb.sv,$(CELL_MODELS),$(CHECKS)/fourstate_tile.log) || status=1; \
	 $(call check_result,$(CHECKS)/fourstate_tile.log,FOURSTATE PASS,fourstate placed tile,$$status)

# -----------------------------------------------------------------------------
# Settings copy against a ring reset
# -----------------------------------------------------------------------------
# The core is released at every clk edge around the ring edges at which a
# ring reset asserts and ends, with the toggle low and high, the settings
# unknown for 1 ns after each change and the toggle on time or 0.9 ns late.
RACE_RTL    ?= $(FOURSTATE_RTL)
RACE_DELAYS := 0.0 0.9

.PHONY: settings-race
settings-race:
	@mkdir -p $(CHECKS)
	@for delay in $(RACE_DELAYS); do \
	   status=0; $(call sim_run,tfe_settings_race_tb,$(RACE_RTL) $(CHECKS_TB)/tfe_settings_race_tb.sv,$(CELL_MODELS_RTL),$(CHECKS)/settings_race_$$delay.log,+toggle_delay_ns=$$delay) || status=1; \
	   grep -E "^race:" $(CHECKS)/settings_race_$$delay.log | head -12 || true; \
	   if [ $$status -ne 0 ] || ! grep -q "^RACE PASS$$" $(CHECKS)/settings_race_$$delay.log; then \
	       echo "CHECK FAIL: settings copy against a ring reset, toggle $$delay ns late, see $(CHECKS)/settings_race_$$delay.log"; exit 1; fi; \
	   echo "CHECK PASS: settings copy against a ring reset, toggle $$delay ns late"; \
	 done

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------
# The tile RTL is dumped after two edges with rst_n low and again with rst_n
# high. The chain map takes a flop as reset where rst_n low makes its register
# known and rst_n high leaves it unknown or of the other value.
$(CHECKS)/tile_reset_%.vcd: $(TILE_RTL) $(CHECKS_TB)/tfe_tile_reset_tb.sv
	@mkdir -p $(CHECKS)
	@status=0; $(call sim_run,tfe_tile_reset_tb,$(TILE_RTL) $(CHECKS_TB)/tfe_tile_reset_tb.sv,$(CELL_MODELS_RTL),$(CHECKS)/tile_reset_$*.log,$(if $(filter free,$*),+free),$@) || status=1; \
	 if [ $$status -ne 0 ] || ! grep -q "^RESET DUMP DONE$$" $(CHECKS)/tile_reset_$*.log; then \
	     cat $(CHECKS)/tile_reset_$*.log; rm -f $@; echo "CHECK FAIL: tile reset dump"; exit 1; fi

# Spare flops join the chains with no register of the RTL, and are known
# only by their name and their D on their group's tie.
CHECKS_MAP_DEF  ?= $(CHECKS_TILE_PLACE).def
CHECKS_MAP_DIR  ?= $(CHECKS)
CHECKS_SCAN_MAP := $(CHECKS_MAP_DIR)/tfe_tile_scan_chains_pkg.sv $(CHECKS_MAP_DIR)/tfe_tile_scan_map.sv

$(CHECKS_SCAN_MAP) &: $(CHECKS_MAP_DEF) $(CHECKS)/tile_reset_low.vcd $(CHECKS)/tile_reset_free.vcd scripts/scan_map.py
	@mkdir -p $(CHECKS_MAP_DIR)
	@python3 scripts/scan_map.py --def $(CHECKS_MAP_DEF) \
	    --vcd-reset $(CHECKS)/tile_reset_low.vcd --vcd-free $(CHECKS)/tile_reset_free.vcd \
	    --vcd-dut tfe_tile_reset_tb.dut --chains 4 --dut tfe_tile_scan_tb.dut \
	    --package tfe_tile_scan_chains_pkg --module tfe_tile_scan_map \
	    --package-out $(CHECKS_MAP_DIR)/tfe_tile_scan_chains_pkg.sv --module-out $(CHECKS_MAP_DIR)/tfe_tile_scan_map.sv \
	    --report $(CHECKS_MAP_DIR)/scan_map.rpt | grep -v "^  reset"

.PHONY: scan-shift-tile
scan-shift-tile: $(CHECKS_TILE_NETLIST) $(CHECKS_SCAN_MAP)
	@status=0; $(call sim_run,tfe_tile_scan_tb,$(CHECKS_TILE_NETLIST) $(CHECKS_SCAN_MAP) $(CHECKS_TB)/tfe_tile_scan_tb.sv,$(CELL_MODELS),$(CHECKS)/scan_shift_tile.log) || status=1; \
	 $(call check_result,$(CHECKS)/scan_shift_tile.log,SCAN PASS,scan shift placed tile,$$status)

TEST_TARGETS += fourstate settings-race scan-shift-tile bench-tile-quad

# -----------------------------------------------------------------------------
# Tile quad bench
# -----------------------------------------------------------------------------
# Four tiles wired as one quad run on the tile RTL against the reference
# model, with the broadcast driven as the strip launches it. Each of the four
# quads runs once, since inner and outer rows and mate sides differ among
# them; the four runs take a few seconds.
TILE_QUAD_TB     := tb/tile_quad_tb.sv
TILE_QUAD_RTL    ?= $(TILE_RTL)
TILE_QUAD_LOG    ?= $(CHECKS)/tile_quad
TILE_QUAD_GROUPS ?= 4000
TILE_QUAD_QUADS  ?= 0 1 2 3

# One log per quad, $(TILE_QUAD_LOG)_<quad>.log; the first failing quad stops the run.
.PHONY: bench-tile-quad
bench-tile-quad:
	@mkdir -p $(dir $(TILE_QUAD_LOG))
	@for quad in $(TILE_QUAD_QUADS); do \
	   status=0; $(call sim_run,tile_quad_tb,$(TILE_QUAD_RTL) model/tfe_model_pkg.sv $(TILE_QUAD_TB),$(CELL_MODELS_RTL),$(TILE_QUAD_LOG)_$$quad.log,+quad=$$quad +groups=$(TILE_QUAD_GROUPS) +seed=1) || status=1; \
	   grep -E "^(quad [0-9]|checked [0-9]+ groups)" $(TILE_QUAD_LOG)_$$quad.log || true; \
	   $(call check_result,$(TILE_QUAD_LOG)_$$quad.log,BENCH PASS,tile quad bench on quad $$quad,$$status); \
	 done

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
# Each check runs again on faulty copies of its input and must fail on each.
# The runs overwrite the checks' own logs. Of the spare copies, the netlist
# ties a spare flop's D high, and the DEFs move its D to a register's D net
# or give a register a spare flop's name, which the chain map must refuse.
CHECKS_BAD    := $(CHECKS)/bad
BAD_BLOCK_RTL  = $(subst rtl/strip/tfe_credits.sv,$(CHECKS_BAD)/tfe_credits.sv,$(FOURSTATE_RTL))
BAD_RACE_RTL   = $(subst rtl/strip/tfe_ring.sv,$(CHECKS_BAD)/tfe_ring.sv,$(FOURSTATE_RTL))

# $(call expect_fail,name,make arguments)
expect_fail = if $(MAKE) --no-print-directory $(2) > $(CHECKS_BAD)/$(1).log 2>&1; then \
        echo "CHECK FAIL: the checks passed $(1)"; missed=1; \
    else echo "$(1) fails:"; \
        { grep -E "^(fourstate: .*unknown in|scan: chain [0-9]:|scan: [A-Za-z ,]+: chain|scan_map: |ERROR edge [0-9]+:|checked [0-9]+ groups|BENCH FAIL: [0-9]+ errors|race: [0-9]+ groups)" $(CHECKS_BAD)/$(1).log || true; } | head -3 | sed 's/^/    /'; fi

# $(call expect_reason,name,line) after expect_fail, for a check that could
# also stop on another fault
expect_reason = if ! grep -qE "$(2)" $(CHECKS_BAD)/$(1).log; then \
        echo "CHECK FAIL: the checks stopped on $(1) for another reason, see $(CHECKS_BAD)/$(1).log"; missed=1; fi

# The tile copy takes the LOD bias and clamps at stage 23, one edge before
# the strip launches them. The quad bench must stop there on its own verdict,
# not on a build error.
TILE_QUAD_BAD      := tile_quad_lod_early
TILE_QUAD_BAD_TILE := $(CHECKS_BAD)/tfe_tile_lod_early.sv
BAD_TILE_QUAD_RTL   = $(subst rtl/tile/tfe_tile.sv,$(TILE_QUAD_BAD_TILE),$(TILE_RTL))

$(TILE_QUAD_BAD_TILE): rtl/tile/tfe_tile.sv
	@mkdir -p $(@D)
	@sed -E '/^\s*always_ff @\(posedge stage_clk\[24\]\)$$/{N;s/stage_clk\[24\](\)\n\s*lod_settings_q24 <=)/stage_clk[23]\1/}' $< > $@
	@if cmp -s $< $@; then rm -f $@; echo "CHECK FAIL: no LOD settings register of stage 24 in $<"; exit 1; fi

# The ring copy loads its settings in the ring reset as well, where the toggle
# does not flip, as the ring of release 1.3 did.
$(CHECKS_BAD)/tfe_ring.sv: rtl/strip/tfe_ring.sv
	@mkdir -p $(@D)
	@sed -E 's/^(\s*)if \(publish\) begin$$/\1if (publish | ~ring_sync_rst_n) begin/' $< > $@
	@if cmp -s $< $@; then rm -f $@; echo "CHECK FAIL: no settings load on publish in $<"; exit 1; fi

# $(call tile_quad_bad) in a recipe that counts misses in missed
tile_quad_bad = rm -f $(CHECKS_BAD)/$(TILE_QUAD_BAD)_sim_*.log; \
    $(call expect_fail,$(TILE_QUAD_BAD),bench-tile-quad TILE_QUAD_RTL='$(BAD_TILE_QUAD_RTL)' \
        TILE_QUAD_LOG=$(CHECKS_BAD)/$(TILE_QUAD_BAD)_sim); \
    if ! grep -qhE "^BENCH FAIL: [0-9]+ errors$$" $(CHECKS_BAD)/$(TILE_QUAD_BAD)_sim_*.log 2>/dev/null; then \
        echo "CHECK FAIL: the tile quad bench stopped on the $(TILE_QUAD_BAD) copy for another reason"; missed=1; fi

.PHONY: bench-tile-quad-bad
bench-tile-quad-bad: $(TILE_QUAD_BAD_TILE)
	@missed=0; $(tile_quad_bad); \
	 if [ $$missed -ne 0 ]; then exit 1; fi; echo "CHECK PASS: the tile quad bench fails on LOD settings taken a stage early"

.PHONY: checks-bad-inputs
checks-bad-inputs: $(CHECKS_TILE_PLACE).sim.v $(CHECKS_SCAN_MAP) scripts/bad_copies.py $(TILE_QUAD_BAD_TILE) $(CHECKS_BAD)/tfe_ring.sv
	@python3 scripts/bad_copies.py --credits-rtl rtl/strip/tfe_credits.sv --netlist $(CHECKS_TILE_PLACE).sim.v \
	    --def $(CHECKS_TILE_PLACE).def --map $(CHECKS)/tfe_tile_scan_map.sv --out $(CHECKS_BAD)
	@rm -rf $(CHECKS_BAD)/spare_live $(CHECKS_BAD)/spare_renamed
	@missed=0; \
	 $(call expect_fail,block_credit_reset,fourstate-block FOURSTATE_RTL='$(BAD_BLOCK_RTL)'); \
	 $(call expect_fail,ring_reset_untoggled,settings-race RACE_RTL='$(BAD_RACE_RTL)'); \
	 $(call expect_reason,ring_reset_untoggled,^race: [0-9]+ groups accepted on a torn copy); \
	 $(call expect_fail,tile_no_reset,fourstate-tile CHECKS_TILE_NETLIST=$(CHECKS_BAD)/tfe_tile_no_reset.v); \
	 $(call expect_fail,tile_swapped,scan-shift-tile CHECKS_TILE_NETLIST=$(CHECKS_BAD)/tfe_tile_swapped.v); \
	 $(call expect_fail,tile_crossed,scan-shift-tile CHECKS_TILE_NETLIST=$(CHECKS_BAD)/tfe_tile_crossed.v); \
	 $(call expect_fail,tile_short,scan-shift-tile CHECKS_TILE_NETLIST=$(CHECKS_BAD)/tfe_tile_short.v); \
	 $(call expect_fail,tile_extra_reset,scan-shift-tile CHECKS_TILE_NETLIST=$(CHECKS_BAD)/tfe_tile_extra_reset.v); \
	 $(call expect_reason,tile_extra_reset,^scan: reset where the RTL has none: chain); \
	 $(call expect_fail,tile_spare_high,scan-shift-tile CHECKS_TILE_NETLIST=$(CHECKS_BAD)/tfe_tile_spare_high.v); \
	 $(call expect_reason,tile_spare_high,^scan: capture with reset, spare: chain); \
	 $(call expect_fail,tile_spare_live,scan-shift-tile CHECKS_MAP_DEF=$(CHECKS_BAD)/tfe_tile_spare_live.def \
	     CHECKS_MAP_DIR=$(CHECKS_BAD)/spare_live); \
	 $(call expect_reason,tile_spare_live,^scan_map: spare_[0-9]+_[0-9]+_flop is named as a spare flop, but its D net); \
	 $(call expect_fail,tile_spare_renamed,scan-shift-tile CHECKS_MAP_DEF=$(CHECKS_BAD)/tfe_tile_spare_renamed.def \
	     CHECKS_MAP_DIR=$(CHECKS_BAD)/spare_renamed); \
	 $(call expect_reason,tile_spare_renamed,^scan_map: spare_[0-9]+_[0-9]+_flop is named as a spare flop, but its D net); \
	 $(tile_quad_bad); \
	 if [ $$missed -ne 0 ]; then exit 1; fi; echo "CHECK PASS: every bad input fails its check"

# -----------------------------------------------------------------------------
# Pass-through pin order
# -----------------------------------------------------------------------------
# The shader cluster's owner takes the bus order from doc/passthrough_pins.csv,
# which is written again from the block's floorplan.
.PHONY: pin-order
pin-order: $(BLOCK)/2_floorplan.def scripts/pin_order.py
	python3 scripts/pin_order.py $< doc/passthrough_pins.csv

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------
# The specification allows SLVT on at most 35% of the cells, counted flat.
.PHONY: vt-share
vt-share: $(TILE)/6_final.def $(BLOCK)/6_final.def scripts/vt_share.py
	python3 scripts/vt_share.py --tile $(TILE)/6_final.def --block $(BLOCK)/6_final.def

# -----------------------------------------------------------------------------
# Tile cover
# -----------------------------------------------------------------------------
# No top-level signal shape may lie over a tile, except on the tile's own pin
# of its net. The faulty copies add an M5 wire across tile r1c1 and a via to
# M7 at its centre, and each must fail on exactly those shapes.
TILE_COVER      ?= $(BLOCK)/tile_cover
TILE_COVER_TILE := u_tile_r1c1
TILE_COVER_VIA  := M6 1, M7 1

# $(call tile_cover,def,log stem)
tile_cover = python3 scripts/tile_cover.py --def $(1) --lef $(KIT_TECH_LEF) --lef $(BLOCK_TILE_LEF) \
    --tiles 16 --report $(2).rpt > $(2).log

# $(call tile_cover_bad,name,layer misses,tile misses)
tile_cover_bad = if $(call tile_cover,$(TILE_COVER)/bad/$(1).def,$(TILE_COVER)/bad/$(1)); then \
        echo "CHECK FAIL: the tile cover check passed the $(1) copy"; missed=1; \
    elif grep -q "^tile cover: misses by layer: $(2)$$" $(TILE_COVER)/bad/$(1).log && \
         grep -q "^tile cover: misses by tile: $(TILE_COVER_TILE) $(3)$$" $(TILE_COVER)/bad/$(1).log; then \
        echo "$(1) copy fails:"; grep -E "^(tile cover: miss |CHECK)" $(TILE_COVER)/bad/$(1).log | sed 's/^/    /'; \
    else grep -E "^(tile cover: miss|CHECK)" $(TILE_COVER)/bad/$(1).log | head -5; \
        echo "CHECK FAIL: the tile cover check stopped on the $(1) copy for another reason"; missed=1; fi

.PHONY: tile-cover-block tile-cover-block-bad
tile-cover-block: $(BLOCK)/6_final.def $(BLOCK_TILE_LEF) scripts/tile_cover.py
	@mkdir -p $(TILE_COVER)
	@$(call tile_cover,$<,$(TILE_COVER)/tile_cover) || status=$$?; \
	 grep -E "^(tile cover|CHECK)" $(TILE_COVER)/tile_cover.log; exit $${status:-0}

tile-cover-block-bad: $(BLOCK)/6_final.def $(BLOCK_TILE_LEF) scripts/tile_cover.py scripts/tile_cover_bad.py
	@mkdir -p $(TILE_COVER)/bad
	@python3 scripts/tile_cover_bad.py --def $< --lef $(BLOCK_TILE_LEF) --tile $(TILE_COVER_TILE) --out $(TILE_COVER)/bad
	@if ! $(call tile_cover,$<,$(TILE_COVER)/bad/good); then \
	   grep -E "^(tile cover|CHECK)" $(TILE_COVER)/bad/good.log | tail -3; \
	   echo "CHECK FAIL: the tile cover check fails on the good DEF"; exit 1; fi; \
	 grep "^CHECK" $(TILE_COVER)/bad/good.log | sed 's/^/good DEF: /'; \
	 missed=0; \
	 $(call tile_cover_bad,wire,M5 1,1); \
	 $(call tile_cover_bad,via,$(TILE_COVER_VIA),2); \
	 if [ $$missed -ne 0 ]; then exit 1; fi; \
	 echo "CHECK PASS: the tile cover check fails on a wire across a tile and on a via inside one"
