# =============================================================================
# repeat.mk : views and layouts written twice and compared
# =============================================================================

REPEAT       ?= $(BUILD)/repeat
REPEAT_PARTS ?= tile-final tile-gds tile-views block-final block-gds

# -----------------------------------------------------------------------------
# Parts
# -----------------------------------------------------------------------------
# The final stages run again from the ECO databases, and the GDS and the
# tile's views are written from the final DEF and database. Each part writes
# into the pass folder alone and reads the levels' files as they stand, so
# that no layout run starts and no file of either level is written.
REPEAT_INPUTS_tile-final  := $(TILE)/5_3_eco.odb
REPEAT_INPUTS_tile-gds    := $(TILE)/6_final.def
REPEAT_INPUTS_tile-views  := $(TILE)/6_final.odb
REPEAT_INPUTS_block-final := $(BLOCK)/5_3_eco.odb $(BLOCK_TILE_LEF) $(BLOCK_TILE_LIB) $(BLOCK_TILE_LIB_FF)
REPEAT_INPUTS_block-gds   := $(BLOCK)/6_final.def $(BLOCK_TILE_LEF) $(BLOCK_TILE_GDS)

REPEAT_FILES_tile-final  := tile/6_final.def tile/6_final.v tile/6_final.spef
REPEAT_FILES_tile-gds    := tile/tfe_tile.gds
REPEAT_FILES_tile-views  := tile/tfe_tile.lef tile/tfe_tile_ss.lib tile/tfe_tile_tt.lib tile/tfe_tile_ff.lib
REPEAT_FILES_block-final := block/6_final.def block/6_final.v block/6_final.spef
REPEAT_FILES_block-gds   := block/sculptor_tfe.gds

REPEAT_INPUTS := $(foreach part,$(REPEAT_PARTS),$(REPEAT_INPUTS_$(part)))
REPEAT_FILES  := $(foreach part,$(REPEAT_PARTS),$(REPEAT_FILES_$(part)))

repeat_part = $(if $(filter $(1),$(REPEAT_PARTS)),$(2))

# $(call repeat_pass,folder)
define repeat_pass
@rm -rf $(1) && mkdir -p $(1)/tile $(1)/block && echo "views-repeat: $(REPEAT_PARTS) into $(1)"
$(call repeat_part,tile-final,@$(call tile_run,final.tcl,$(TILE)/5_3_eco.odb,$(1)/tile/6_final,$(tile_route_env)))
$(call repeat_part,tile-gds,@$(call tile_gds,$(TILE)/6_final.def,$(1)/tile/tfe_tile.gds,$(1)/tile/gds.log))
$(call repeat_part,tile-views,@$(call tile_view,$(1)/tile,ss))
$(call repeat_part,tile-views,@$(call tile_view,$(1)/tile,tt))
$(call repeat_part,tile-views,@$(call tile_view,$(1)/tile,ff))
$(call repeat_part,block-final,@$(call block_run,final.tcl,$(BLOCK)/5_3_eco.odb,$(1)/block/6_final,$(block_route_env)))
$(call repeat_part,block-gds,@$(call block_gds,$(BLOCK)/6_final.def,$(1)/block/sculptor_tfe.gds,$(1)/block/gds.log))
endef

# -----------------------------------------------------------------------------
# Two passes, compared
# -----------------------------------------------------------------------------
.PHONY: views-repeat views-repeat-bad
views-repeat:
	@for file in $(REPEAT_INPUTS); do test -s $$file || { echo "views-repeat: $$file missing"; exit 1; }; done
	$(call repeat_pass,$(REPEAT)/first)
	$(call repeat_pass,$(REPEAT)/second)
	@status=0; \
	 for file in $(REPEAT_FILES); do \
	   first=$(REPEAT)/first/$$file; second=$(REPEAT)/second/$$file; \
	   if [ ! -s $$first ] || [ ! -s $$second ]; then \
	     echo "views-repeat: $$file missing"; status=1; \
	   elif cmp -s $$first $$second; then \
	     echo "views-repeat: same     $$(sha256sum < $$first | cut -c1-16)  $$file"; \
	   else \
	     echo "views-repeat: DIFFERS  $$file, $$(cmp $$first $$second | sed 's/.*differ: //')"; status=1; \
	   fi; \
	 done; \
	 if [ $$status -ne 0 ]; then echo "CHECK FAIL: a view or layout differs between two writes"; exit 1; fi; \
	 echo "CHECK PASS: every view and layout written twice is the same"

# The tile's GDS from a copy of its scripts whose writer keeps the write time,
# where the comparison must fail on that file.
REPEAT_BAD := $(REPEAT)/bad

views-repeat-bad:
	@rm -rf $(REPEAT_BAD) && mkdir -p $(REPEAT_BAD) && cp -r $(TILE_SCRIPTS) $(REPEAT_BAD)/scripts
	@sed -i 's/gds2_write_timestamps = False/gds2_write_timestamps = True/' $(REPEAT_BAD)/scripts/gds.py
	@grep -q "gds2_write_timestamps = True" $(REPEAT_BAD)/scripts/gds.py || \
	     { echo "CHECK FAIL: no timestamp option to turn on in $(TILE_SCRIPTS)/gds.py"; exit 1; }
	@if $(MAKE) --no-print-directory views-repeat REPEAT='$(REPEAT_BAD)' TILE_SCRIPTS='$(REPEAT_BAD)/scripts' \
	     REPEAT_PARTS=tile-gds > $(REPEAT_BAD)/repeat.log 2>&1; then \
	   cat $(REPEAT_BAD)/repeat.log; echo "CHECK FAIL: views-repeat passed a GDS with its write time"; exit 1; fi
	@grep -E "^(views-repeat: DIFFERS|CHECK)" $(REPEAT_BAD)/repeat.log
	@grep -q "^views-repeat: DIFFERS  tile/tfe_tile.gds" $(REPEAT_BAD)/repeat.log || \
	     { echo "CHECK FAIL: views-repeat failed on the GDS with its write time for another reason"; exit 1; }
	@echo "CHECK PASS: views-repeat fails on a GDS written with its write time"
