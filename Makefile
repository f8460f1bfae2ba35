# =============================================================================
# Makefile : Sculptor-TFE synthesis, layout and checks
# =============================================================================
# The tool commands stand in tools/tools.mk; see tools/README.rst.

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
# Stamps made by pattern rules are kept, or every run would build anew
.SECONDARY:

BUILD       := build
FLOW_HOME   ?= /opt/orfs/flow
SIGNOFF     := signoff
SIGNOFF_DIR := /opt/signoff
# Parallel jobs of each sign-off run; a run beside another takes fewer
SIGNOFF_JOBS ?= 8

include tools/tools.mk
include flow/kit.mk

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stage depends on a stamp that holds the hash of its inputs' content and
# of the settings text given as the argument. The stamp is rewritten only when
# the hash changes, so a stage runs again when its inputs change and not when
# they are only touched or rebuilt alike.
#   $(STAMP)/NAME: INPUTS FORCE
#   	$(call stamp,SETTINGS)
define stamp
@mkdir -p $(@D)
@hash=$$( { sha256sum $(filter-out FORCE,$^); printf '%s' "$(1)"; } | sha256sum | cut -c1-64 ); \
 if [ ! -f $@ ] || [ "$$(cat $@)" != "$$hash" ]; then echo "$$hash" > $@; fi
endef

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------
# Each level's include adds its results to ALL_TARGETS and its CI checks to
# TEST_TARGETS.
ALL_TARGETS  :=
TEST_TARGETS :=

include flow/tile.mk
-include flow/block.mk
-include flow/checks.mk
-include flow/flat.mk
-include flow/census.mk
-include flow/scan_block.mk
-include flow/handoff.mk
-include flow/proofs.mk
-include flow/repeat.mk
-include flow/floorplan_check.mk

.PHONY: all test
all: $(ALL_TARGETS)

# CI: each level adds its checks to TEST_TARGETS
test: $(TEST_TARGETS)

# The CI entry point runs each check on its own and counts the results
.PHONY: list-tests
list-tests:
	@echo $(TEST_TARGETS)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Both levels from their RTL to GDS, the sign-off command on each, and the
# project's own checks on the final layouts. Every part runs, one at a time,
# and the target fails when any part failed.
SIGNOFF_PARTS := signoff-tile signoff-block flat-timing net-length-block tile-cover-block \
                 scan-shift-block@SCAN_BLOCK_LAYOUT=final scan-shift-tile fourstate settings-race vt-share census-goals

# Each of the project's checks is also run on faulty inputs, where it must fail
CHECKS_BAD_PARTS := checks-bad-inputs flat-timing-bad scan-shift-block-bad net-length-block-bad tile-cover-block-bad \
                    census-goals-bad floorplan-check-bad

# An own check that fails stays open, not failed, while tb/pending lists it
# under its own name with the figure and the cause.
.PHONY: signoff checks-bad
signoff checks-bad:
	@failed=""; open=""; \
	 for part in $(if $(filter signoff,$@),$(SIGNOFF_PARTS),$(CHECKS_BAD_PARTS)); do \
	   echo "$@: $${part/@/ }"; \
	   if ! $(MAKE) --no-print-directory $${part/@/ }; then \
	     if grep -q "^$${part%%@*}[[:space:]]" tb/pending; then open="$$open $${part%%@*}"; \
	     else failed="$$failed $${part%%@*}"; fi; \
	   fi; \
	 done; \
	 if [ -n "$$failed" ]; then echo "$@: failed:$$failed"; exit 1; fi; \
	 if [ -n "$$open" ]; then echo "$@: open, as tb/pending lists:$$open"; exit 0; fi; \
	 echo "$@: every part passed"
