# =============================================================================
# proofs.mk : checks behind the surviving mutants
# =============================================================================

PROOFS        := $(BUILD)/proofs
PROOFS_BAD    := $(PROOFS)/bad
PROOFS_FORMAL := tb/formal

# $(call proof_result,log,pass line,name,status)
proof_result = if [ $(4) -eq 0 ] && grep -q "^$(2)" $(1) && ! grep -q "FAIL" $(1); then \
        echo "CHECK PASS: $(3)"; \
    else grep -E "FAIL|^ratio: x|^valid: reset|[Aa]ssert failed" $(1) | head -12; \
        echo "CHECK FAIL: $(3), see $(1)"; exit 1; fi

# -----------------------------------------------------------------------------
# Sample-count ratio, every case
# -----------------------------------------------------------------------------
# The footprint unit against the model's ratio test, for every pair of
# normalized mantissas at every shift that the comparison takes.
RATIO_MODEL ?= model/tfe_model_pkg.sv
RATIO_RTL   ?= rtl/tile/tfe_tile_footprint.sv
RATIO_ROMS  := rtl/tile/tfe_log_rom.sv rtl/tile/tfe_log_count_rom.sv rtl/tile/tfe_step_scale_rom.sv
RATIO_LOG   ?= $(PROOFS)/ratio.log

.PHONY: proof-ratio
proof-ratio:
	@mkdir -p $(PROOFS)
	@status=0; $(call sim_run,tfe_footprint_ratio_tb,$(RATIO_MODEL) $(RATIO_ROMS) $(RATIO_RTL) tb/checks/tfe_footprint_ratio_tb.sv,,$(RATIO_LOG)) || status=1; \
	 grep -E "^ratio: [0-9]+ cases|^ratio: k = 14" $(RATIO_LOG) || true; \
	 $(call proof_result,$(RATIO_LOG),RATIO PASS,every sample-count ratio against the model,$$status)

# -----------------------------------------------------------------------------
# Tile valid chains after a core reset
# -----------------------------------------------------------------------------
# The block bench's reset runs, with a checker bound in that reads every
# tile's valid chain by name.
VALID_RTL   ?= $(shell python3 -c 'import json; d = json.load(open("designs/sculptor_tfe.json")); \
                 print(" ".join(d["files"] + [f for m in d["macros"] for f in m.get("model", [])]))')
VALID_BENCH  = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/sculptor_tfe.json"))["bench"]["files"]))') \
               tb/tfe_tb_valid_check.sv
VALID_TESTS := core_reset reset_race
VALID_LOG   ?= $(PROOFS)/valid

.PHONY: proof-valid-reset
proof-valid-reset:
	@mkdir -p $(PROOFS)
	@for test in $(VALID_TESTS); do \
	   status=0; $(call sim_run,sculptor_tfe_tb,$(VALID_RTL) $(VALID_BENCH),tb/cells/ICGx1_ASAP7_75t_R.v,$(VALID_LOG)_$$test.log,+test=$$test) || status=1; \
	   grep -E "^valid: tile r2c0|^VALID" $(VALID_LOG)_$$test.log || true; \
	   grep -q "^BENCH PASS" $(VALID_LOG)_$$test.log || status=1; \
	   $(call proof_result,$(VALID_LOG)_$$test.log,VALID PASS,tile valid chains cleared in $$test,$$status); \
	 done

# -----------------------------------------------------------------------------
# Formal proofs
# -----------------------------------------------------------------------------
# sync: the synchronizer's output is its input two edges late.
# settings: two settings copies from unrelated start states agree once a
# power-up reset has passed, whatever toggle edges they see before it.
# length: a nonzero footprint length has bit 11 of its mantissa set.
PROOF_TASKS  := sync settings length
PROOF_SBY    ?= $(PROOFS_FORMAL)/tfe_proofs.sby
PROOF_PREFIX ?= $(abspath $(PROOFS))/formal

.PHONY: proof-formal
proof-formal:
	@mkdir -p $(PROOFS)
	@failed=""; \
	 for task in $(PROOF_TASKS); do \
	   status=0; (cd $(dir $(PROOF_SBY)) && sby -f --prefix $(PROOF_PREFIX) $(notdir $(PROOF_SBY)) $$task) \
	       > $(PROOF_PREFIX)_$$task.log 2>&1 || status=1; \
	   grep -E "summary: engine_0|DONE" $(PROOF_PREFIX)_$$task.log | sed 's/^.*\] //' || true; \
	   if [ $$status -eq 0 ] && grep -q "DONE (PASS" $(PROOF_PREFIX)_$$task.log; then echo "CHECK PASS: proof $$task"; \
	   else grep -E "[Aa]ssert|rror" $(PROOF_PREFIX)_$$task.log | head -5; \
	       echo "CHECK FAIL: proof $$task, see $(PROOF_PREFIX)_$$task.log"; failed="$$failed $$task"; fi; \
	 done; \
	 [ -z "$$failed" ]

TEST_TARGETS += proof-ratio proof-valid-reset proof-formal

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
# Each check runs on scratch copies of its unit or model under build/. Those
# marked fail must fail. The mutants of 26 and of the toggle synchronizer are
# expected to pass the ratio and settings checks, as their arguments say.
PROOF_FILES := $(CURDIR)/$(PROOFS_FORMAL)

# $(call proof_copy,copy,source,sed program)
proof_copy = mkdir -p $(dir $(1)) && sed -e $(3) $(2) > $(1) && ! cmp -s $(1) $(2)

# $(call proof_sby,sby file,original,copy)
proof_sby = sed -e 's|^\.\./\.\./|$(CURDIR)/|' -e 's|^\.\./cells/|$(CURDIR)/tb/cells/|' \
    -e 's|^tfe_\(.*\)_proof\.sv|$(PROOF_FILES)/tfe_\1_proof.sv|' -e 's|^$(CURDIR)/$(2)$$|$(abspath $(3))|' \
    $(PROOF_SBY) > $(1)

# $(call proof_expect,name,fail or pass,make arguments)
proof_expect = if $(MAKE) --no-print-directory $(3) > $(PROOFS_BAD)/$(1).log 2>&1; then result=pass; else result=fail; fi; \
    if [ $$result = $(2) ]; then echo "$(1): $(2), as expected"; else echo "CHECK FAIL: $(1): $$result, expected $(2)"; missed=1; fi; \
    grep -E "^ratio: x|^valid: reset|^VALID|RATIO|CHECK|summary: (engine_0|failed)" $(PROOFS_BAD)/$(1).log | head -4 | sed 's/^/    /'

# Scratch copies, each a sed program on its original
PROOF_SED_MUTANT26  := "73s/> 20'(k \* k) \* 20'(shorter_mantissa_q22);/> (20'(k * k) * 20'(shorter_mantissa_q22) \& ((k == 14) ? ~20'h10 : ~20'h0));/"
PROOF_SED_BIT7      := "73s/> 20'(k \* k) \* 20'(shorter_mantissa_q22);/> (20'(k * k) * 20'(shorter_mantissa_q22) \& ((k == 14) ? ~20'h80 : ~20'h0));/"
PROOF_SED_STRICT    := "s/return lhs <= rhs;/return lhs < rhs;/"
PROOF_SED_MUTANT95  := "s/^      valid        <= '0;/      valid        <= (offset_x == 2'd0 \&\& offset_y == 2'd2) ? {valid[24:0], bcast[0]} : '0;/"
PROOF_SED_MUTANT20  := "s/sync_out <= stage1;/sync_out <= ~stage1;/"
PROOF_SED_MUTANT102 := "s/^  logic \[WIDTH-1:0\] stage1;/  logic [WIDTH-1:0] stage1;\n  logic [WIDTH-1:0] sync_q;\n\n  assign sync_out = ~sync_q;/;s/sync_out <= stage1;/sync_q   <= stage1;/"
PROOF_SED_GUARD     := "s/guard_count <= 5'd0;/guard_count <= guard_count;/"
PROOF_SED_EARLY     := "s/if (cycle >= 3'd2 \&\& cycle <= 3'd5)/if (cycle == 3'd1)/"
PROOF_SED_CARRY     := "s/mantissa <= rounded\[12\] ? 12'h800 : rounded\[11:0\];/mantissa <= rounded[11:0];/"

VALID_RTL_MUTANT95 = $(subst rtl/tile/tfe_tile.sv,$(PROOFS_BAD)/mutant95/tfe_tile.sv,$(VALID_RTL))

.PHONY: proofs-bad
proofs-bad:
	@mkdir -p $(PROOFS_BAD)
	@$(call proof_copy,$(PROOFS_BAD)/mutant26/tfe_tile_footprint.sv,rtl/tile/tfe_tile_footprint.sv,$(PROOF_SED_MUTANT26))
	@$(call proof_copy,$(PROOFS_BAD)/bit7/tfe_tile_footprint.sv,rtl/tile/tfe_tile_footprint.sv,$(PROOF_SED_BIT7))
	@$(call proof_copy,$(PROOFS_BAD)/strict/tfe_model_pkg.sv,model/tfe_model_pkg.sv,$(PROOF_SED_STRICT))
	@$(call proof_copy,$(PROOFS_BAD)/mutant95/tfe_tile.sv,rtl/tile/tfe_tile.sv,$(PROOF_SED_MUTANT95))
	@$(call proof_copy,$(PROOFS_BAD)/mutant20/tfe_sync.sv,rtl/tfe_sync.sv,$(PROOF_SED_MUTANT20))
	@$(call proof_copy,$(PROOFS_BAD)/mutant102/tfe_sync.sv,rtl/tfe_sync.sv,$(PROOF_SED_MUTANT102))
	@$(call proof_copy,$(PROOFS_BAD)/guard/tfe_settings_sync.sv,rtl/strip/tfe_settings_sync.sv,$(PROOF_SED_GUARD))
	@$(call proof_copy,$(PROOFS_BAD)/early/tfe_settings_sync_proof.sv,$(PROOFS_FORMAL)/tfe_settings_sync_proof.sv,$(PROOF_SED_EARLY))
	@$(call proof_copy,$(PROOFS_BAD)/carry/tfe_tile_length.sv,rtl/tile/tfe_tile_length.sv,$(PROOF_SED_CARRY))
	@$(call proof_sby,$(PROOFS_BAD)/mutant20.sby,rtl/tfe_sync.sv,$(PROOFS_BAD)/mutant20/tfe_sync.sv)
	@$(call proof_sby,$(PROOFS_BAD)/mutant102.sby,rtl/tfe_sync.sv,$(PROOFS_BAD)/mutant102/tfe_sync.sv)
	@$(call proof_sby,$(PROOFS_BAD)/guard.sby,rtl/strip/tfe_settings_sync.sv,$(PROOFS_BAD)/guard/tfe_settings_sync.sv)
	@$(call proof_sby,$(PROOFS_BAD)/early.sby,$(PROOFS_FORMAL)/tfe_settings_sync_proof.sv,$(PROOFS_BAD)/early/tfe_settings_sync_proof.sv)
	@$(call proof_sby,$(PROOFS_BAD)/carry.sby,rtl/tile/tfe_tile_length.sv,$(PROOFS_BAD)/carry/tfe_tile_length.sv)
	@missed=0; \
	 $(call proof_expect,ratio_mutant26,pass,proof-ratio RATIO_RTL=$(PROOFS_BAD)/mutant26/tfe_tile_footprint.sv RATIO_LOG=$(PROOFS_BAD)/ratio_mutant26.sim.log); \
	 $(call proof_expect,ratio_bit7,fail,proof-ratio RATIO_RTL=$(PROOFS_BAD)/bit7/tfe_tile_footprint.sv RATIO_LOG=$(PROOFS_BAD)/ratio_bit7.sim.log); \
	 $(call proof_expect,ratio_strict_model,fail,proof-ratio RATIO_MODEL=$(PROOFS_BAD)/strict/tfe_model_pkg.sv RATIO_LOG=$(PROOFS_BAD)/ratio_strict.sim.log); \
	 $(call proof_expect,valid_mutant95,fail,proof-valid-reset VALID_RTL='$(VALID_RTL_MUTANT95)' VALID_LOG=$(PROOFS_BAD)/valid_mutant95); \
	 $(call proof_expect,sync_mutant20,fail,proof-formal PROOF_TASKS=sync PROOF_SBY=$(PROOFS_BAD)/mutant20.sby PROOF_PREFIX=$(abspath $(PROOFS_BAD))/mutant20); \
	 $(call proof_expect,sync_mutant102,fail,proof-formal PROOF_TASKS=sync PROOF_SBY=$(PROOFS_BAD)/mutant102.sby PROOF_PREFIX=$(abspath $(PROOFS_BAD))/mutant102); \
	 $(call proof_expect,settings_mutant20,pass,proof-formal PROOF_TASKS=settings PROOF_SBY=$(PROOFS_BAD)/mutant20.sby PROOF_PREFIX=$(abspath $(PROOFS_BAD))/mutant20); \
	 $(call proof_expect,settings_mutant102,pass,proof-formal PROOF_TASKS=settings PROOF_SBY=$(PROOFS_BAD)/mutant102.sby PROOF_PREFIX=$(abspath $(PROOFS_BAD))/mutant102); \
	 $(call proof_expect,settings_guard_kept,fail,proof-formal PROOF_TASKS=settings PROOF_SBY=$(PROOFS_BAD)/guard.sby PROOF_PREFIX=$(abspath $(PROOFS_BAD))/guard); \
	 $(call proof_expect,settings_early_reset,fail,proof-formal PROOF_TASKS=settings PROOF_SBY=$(PROOFS_BAD)/early.sby PROOF_PREFIX=$(abspath $(PROOFS_BAD))/early); \
	 $(call proof_expect,length_carry,fail,proof-formal PROOF_TASKS=length PROOF_SBY=$(PROOFS_BAD)/carry.sby PROOF_PREFIX=$(abspath $(PROOFS_BAD))/carry); \
	 if [ $$missed -ne 0 ]; then exit 1; fi; echo "CHECK PASS: every bad input gave its expected result"
