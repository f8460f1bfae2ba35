# =============================================================================
# handoff.mk : views and layouts for the integrating team
# =============================================================================

HANDOFF := $(BUILD)/handoff

# Each file, from where the flow leaves it to its name in the hand-off
HANDOFF_FILES := \
    $(BLOCK)/6_final.gds:sculptor_tfe/sculptor_tfe.gds \
    $(BLOCK)/6_final.def:sculptor_tfe/sculptor_tfe.def \
    $(BLOCK)/6_final.v:sculptor_tfe/sculptor_tfe.v \
    $(BLOCK)/6_final.spef:sculptor_tfe/sculptor_tfe.spef \
    constraints/sculptor_tfe.func.sdc:sculptor_tfe/sculptor_tfe.func.sdc \
    constraints/sculptor_tfe.scan_shift.sdc:sculptor_tfe/sculptor_tfe.scan_shift.sdc \
    $(TILE)/6_final.gds:tfe_tile/tfe_tile.gds \
    $(TILE)/6_final.v:tfe_tile/tfe_tile.v \
    $(TILE)/6_final.spef:tfe_tile/tfe_tile.spef \
    $(TILE_VIEWS)/tfe_tile.lef:tfe_tile/tfe_tile.lef \
    $(TILE_VIEWS)/tfe_tile_ss.lib:tfe_tile/tfe_tile_ss.lib \
    $(TILE_VIEWS)/tfe_tile_tt.lib:tfe_tile/tfe_tile_tt.lib \
    $(TILE_VIEWS)/tfe_tile_ff.lib:tfe_tile/tfe_tile_ff.lib \
    constraints/tfe_tile.func.sdc:tfe_tile/tfe_tile.func.sdc \
    constraints/tfe_tile.scan_shift.sdc:tfe_tile/tfe_tile.scan_shift.sdc \
    doc/interface.rst:doc/interface.rst \
    doc/passthrough_pins.csv:doc/passthrough_pins.csv \
    runs/signoff.csv:doc/signoff.csv

HANDOFF_SOURCES := $(foreach pair,$(HANDOFF_FILES),$(firstword $(subst :, ,$(pair))))

# The hand-off names the commit it was built from and the hash of every file.
# A file that is missing stops it, and a tree with changes not committed is
# written down in the manifest.
.PHONY: handoff
handoff: $(HANDOFF_SOURCES)
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@for pair in $(HANDOFF_FILES); do \
	   from=$${pair%%:*}; to=$(HANDOFF)/$${pair#*:}; \
	   mkdir -p $$(dirname $$to); cp $$from $$to; done
	@{ echo "commit $$(git rev-parse HEAD)"; \
	   git diff --quiet HEAD -- && echo "tree clean" || echo "tree with uncommitted changes"; \
	   cd $(HANDOFF) && find . -type f ! -name MANIFEST -printf '%P\n' | sort | xargs sha256sum; } > $(HANDOFF)/MANIFEST
	@tar -czf $(BUILD)/sculptor_tfe_handoff.tar.gz -C $(BUILD) handoff
	@echo "handoff: $$(grep -c . $(HANDOFF)/MANIFEST) lines in $(HANDOFF)/MANIFEST, $(BUILD)/sculptor_tfe_handoff.tar.gz"
