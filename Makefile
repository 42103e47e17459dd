# ============================================================================
# Makefile : build, test and sign-off of esposende-fsp
# ============================================================================

SHELL      := /bin/bash
BUILD      := build
THREADS    ?= 4

.PHONY: all test ci ci-function ci-layout clean

all: place

# Tool commands and their recipes
include $(sort $(wildcard tools/*.mk))

# Area fragments
include $(sort $(wildcard mk/*.mk))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Sign-off's function checks at both levels, then the flow through placement
# at full size, held to the floorplan targets and to early sign-off, and the
# partition through detailed routing with no rule or antenna violation.
CI_DIR     := $(BUILD)/ci
CI_CHECKS  ?= lock,design,bench,mutants

ci-function:
	signoff run signoff/fsp_engine.toml -j $(THREADS) --only $(CI_CHECKS) --out $(CI_DIR)/fsp_engine
	signoff run signoff/esposende_fsp.toml -j $(THREADS) --only $(CI_CHECKS) --out $(CI_DIR)/esposende_fsp

ci-layout:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory early-placed
	$(MAKE) --no-print-directory route-engine
	@grep -q '^droute: 0 rule violations' $(BUILD)/layout/fsp_engine/7_droute.log \
	    || { echo "ci: the routed partition has rule violations" >&2; exit 1; }
	@grep -q '^droute: 0 antenna violations' $(BUILD)/layout/fsp_engine/7_droute.log \
	    || { echo "ci: the routed partition has antenna violations" >&2; exit 1; }

ci: ci-function ci-layout

test: ci

clean:
	rm -rf $(BUILD)/*
