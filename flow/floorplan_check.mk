# =============================================================================
# floorplan_check.mk : tile utilization and block floorplan checks
# =============================================================================

# -----------------------------------------------------------------------------
# Good databases
# -----------------------------------------------------------------------------
# The tile's starting utilization on its floorplan, and the placed block's
# SRAMs, keep-outs, pins, routing layers and chains. A run that stops before
# its verdict fails.
FLOORPLAN_TILE_INPUTS  := $(TILE_SCRIPTS)/check_floorplan.tcl $(TILE_SCRIPTS)/settings.tcl flow/spares.tcl
FLOORPLAN_BLOCK_INPUTS := $(BLOCK_SCRIPTS)/check.tcl $(BLOCK_SCRIPTS)/settings.tcl $(TILE_SCRIPTS)/settings.tcl \
                          $(BLOCK_TILE_LEF)

# $(call floorplan_result,log,name,status)
floorplan_result = grep -E "^(Cells|Spares|Core|Utilization|Strip|SRAM|Ports|Routing|Scan|CHECK)" $(1) || true; \
    if [ $(3) -ne 0 ] || ! grep -q "^CHECK PASS$$" $(1); then echo "CHECK FAIL: $(2), see $(1)"; exit 1; fi

.PHONY: floorplan-check-tile floorplan-check-block
floorplan-check-tile: $(TILE)/2_1_floorplan.odb $(FLOORPLAN_TILE_INPUTS)
	@mkdir -p $(TILE)/ci
	@rm -f $(TILE)/ci/floorplan.log
	@status=0; $(call tile_run,check_floorplan.tcl,$<,$(TILE)/ci/floorplan) || status=1; \
	 $(call floorplan_result,$(TILE)/ci/floorplan.log,tile floorplan check,$$status)

floorplan-check-block: $(BLOCK)/3_3_place.odb $(FLOORPLAN_BLOCK_INPUTS)
	@mkdir -p $(BLOCK)/ci
	@rm -f $(BLOCK)/ci/floorplan.log
	@status=0; $(call block_run,check.tcl,$<,$(BLOCK)/ci/floorplan) || status=1; \
	 $(call floorplan_result,$(BLOCK)/ci/floorplan.log,block floorplan check,$$status)

TEST_TARGETS += floorplan-check-tile floorplan-check-block

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
# Each faulty copy is made from the good database and must fail for its own
# fault, named by the first words of a failure line.
FLOORPLAN_BAD := $(BUILD)/floorplan_bad

# $(call floorplan_copy,database,fault,copy)
floorplan_copy = rm -f $(3).odb; BAD_FAULT=$(2) STAGE_IN='$(1)' STAGE_OUT='$(3)' \
    $(call pnr_run,scripts/floorplan_bad.tcl,$(3).log) || { echo "CHECK FAIL: no $(2) copy, see $(3).log"; missed=1; }

# $(call floorplan_expect,name,check command,log,failure)
floorplan_expect = rm -f $(3); \
    if $(2); then echo "CHECK FAIL: the floorplan check passed $(1)"; missed=1; \
    elif grep -qE '^CHECK FAIL: $(4)' $(3); then echo "$(1) fails:"; grep "^CHECK FAIL" $(3) | head -3 | sed 's/^/    /'; \
    else echo "CHECK FAIL: the floorplan check stopped on $(1) for another reason"; tail -3 $(3) | sed 's/^/    /'; missed=1; fi

# $(call floorplan_bad_tile,fault,failure)
floorplan_bad_tile = $(call floorplan_copy,$(TILE)/2_1_floorplan.odb,$(1),$(FLOORPLAN_BAD)/tile_$(1)); \
    $(call floorplan_expect,the tile $(1) copy,$(call tile_run,check_floorplan.tcl,$(FLOORPLAN_BAD)/tile_$(1).odb,$(FLOORPLAN_BAD)/tile_$(1)_check),$(FLOORPLAN_BAD)/tile_$(1)_check.log,$(2))

# $(call floorplan_bad_block,fault,failure)
floorplan_bad_block = $(call floorplan_copy,$(BLOCK)/3_3_place.odb,$(1),$(FLOORPLAN_BAD)/block_$(1)); \
    $(call floorplan_expect,the block $(1) copy,$(call block_run,check.tcl,$(FLOORPLAN_BAD)/block_$(1).odb,$(FLOORPLAN_BAD)/block_$(1)_check),$(FLOORPLAN_BAD)/block_$(1)_check.log,$(2))

.PHONY: floorplan-check-bad
floorplan-check-bad: floorplan-check-tile floorplan-check-block scripts/floorplan_bad.tcl
	@mkdir -p $(FLOORPLAN_BAD)
	@missed=0; \
	 $(call floorplan_bad_tile,wide_core,utilization [0-9.]+% is outside); \
	 $(call floorplan_bad_tile,more_cells,utilization [0-9.]+% is outside); \
	 $(call floorplan_expect,a missing tile database,$(call tile_run,check_floorplan.tcl,$(FLOORPLAN_BAD)/absent.odb,$(FLOORPLAN_BAD)/tile_absent_check),$(FLOORPLAN_BAD)/tile_absent_check.log,no database); \
	 $(call floorplan_bad_block,sram_rotated,SRAM .* is MY where R0 is planned); \
	 $(call floorplan_bad_block,no_srams,0 SRAMs where 7 are planned); \
	 $(call floorplan_bad_block,row_in_keep_out,row ROW_KEEP_OUT lies in the keep-out); \
	 $(call floorplan_bad_block,cell_in_keep_out,cell scan_in_buffer_16 lies in the keep-out); \
	 $(call floorplan_bad_block,port_edge,port rst_n is on M[0-9] at .* at the west edge); \
	 $(call floorplan_bad_block,port_layer,port pt_in\[0\] is on M5 at); \
	 $(call floorplan_bad_block,port_unplanned,port debug_out belongs to no side); \
	 $(call floorplan_bad_block,signal_on_m8,shapes above M7 on the wire of scan_en); \
	 $(call floorplan_bad_block,strip_chain_cut,chain 1[6-9] has 0 links); \
	 $(call floorplan_bad_block,tile_chain_cut,chain 5 has 0 links); \
	 $(call floorplan_expect,a missing block database,$(call block_run,check.tcl,$(FLOORPLAN_BAD)/absent.odb,$(FLOORPLAN_BAD)/block_absent_check),$(FLOORPLAN_BAD)/block_absent_check.log,no database); \
	 if [ $$missed -ne 0 ]; then exit 1; fi; echo "CHECK PASS: every faulty floorplan copy fails its check"
