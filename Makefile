# ============================================================================
# Makefile : build, test and sign-off of esposende-fsp
# ============================================================================

SHELL      := /bin/bash
BUILD      := build
THREADS    ?= 4

# Main clock period of the functional mode, set once in the constraints
MAIN_PERIOD_NS := $(shell sed -n 's/^set main_period_ns[[:space:]]*\([0-9.]*\).*/\1/p' constraints/main_period.sdc)
ifeq ($(MAIN_PERIOD_NS),)
$(error no main period found in constraints/main_period.sdc)
endif

# A period that every timing check must fail, nine tenths of the main one
MAIN_PERIOD_FAULT_NS := $(shell awk 'BEGIN {printf "%.3f", 0.9 * $(MAIN_PERIOD_NS)}')

.PHONY: all test ci ci-function ci-layout ci-equiv clean

all: place

# Tool commands and their recipes
include $(sort $(wildcard tools/*.mk))

# Area fragments
include $(sort $(wildcard mk/*.mk))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Sign-off's function checks at both levels, then the flow at full size
# through detailed routing at both levels, held to the floorplan targets and
# early sign-off, to no rule or antenna violation and to no negative routed
# slack that signoff/pending does not list, the spare cells held to their
# rules, and the routed netlists proved equal to the RTL.
CI_DIR     := $(BUILD)/ci
CI_CHECKS  ?= lock,design,bench,mutants,coverage

ci-function:
	$(MAKE) --no-print-directory check-period
	signoff run signoff/fsp_engine.toml -j $(THREADS) --only $(CI_CHECKS) --out $(CI_DIR)/fsp_engine
	signoff run signoff/esposende_fsp.toml -j $(THREADS) --only $(CI_CHECKS) --out $(CI_DIR)/esposende_fsp
	$(MAKE) --no-print-directory check-clock-gates
	$(MAKE) --no-print-directory check-px-ready
	$(MAKE) --no-print-directory check-port-trace

ci-layout:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory early-placed
	$(MAKE) --no-print-directory route timing-engine-routed timing-top-routed
	$(MAKE) --no-print-directory check-spares
	$(MAKE) --no-print-directory check-unloaded
	@status=0; \
	for level in fsp_engine esposende_fsp; do \
	    dir=$(BUILD)/layout/$$level; \
	    grep -q '^droute: 0 rule violations' $$dir/7_droute.log \
	        || { echo "ci: $$level has router rule violations" >&2; status=1; }; \
	    grep -q '^droute: 0 antenna violations' $$dir/7_droute.log \
	        || { echo "ci: $$level has antenna violations" >&2; status=1; }; \
	    for corner in slow fast; do \
	        line=$$(grep '^figure routed .* setup ' $$dir/8_timing_$$corner.log) \
	            || { echo "ci: $$level has no routed slack at the $$corner corner" >&2; status=1; continue; }; \
	        echo "ci: $$level $$line"; \
	        if echo "$$line" | awk '{ exit !($$5 < 0 || $$9 < 0) }'; then \
	            grep -q "^routed_slack_$$level " signoff/pending \
	                && echo "ci: $$level negative routed slack at the $$corner corner, listed in signoff/pending" \
	                || { echo "ci: $$level negative routed slack at the $$corner corner" >&2; status=1; }; \
	        fi; \
	    done; \
	done; \
	exit $$status

# Both routed netlists must be proved equal to the RTL, the write-back
# queue's index, on which the partition's proof rests, proved in range, and
# the surviving credit mutant proved equal to the RTL.
ci-equiv:
	$(MAKE) --no-print-directory equiv-routed-top
	$(MAKE) --no-print-directory equiv-routed-engine
	$(MAKE) --no-print-directory index-proof
	$(MAKE) --no-print-directory credit-survivor-proof

ci: ci-function ci-layout ci-equiv

test: ci

clean:
	rm -rf $(BUILD)/*
