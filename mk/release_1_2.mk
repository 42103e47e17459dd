# ============================================================================
# release_1_2.mk : release 1.2, a metal-only change on release 1.1
# ============================================================================

.PHONY: eco-rtl

# ----------------------------------------------------------------------------
# Changed RTL
# ----------------------------------------------------------------------------
# rtl/ stays as release 1.1 froze it, so that the flow rebuilds the base
# layout. The change is a patch that is applied to a copy of every RTL file,
# and the copy is made again only when the content of either changes.
ECO_DIR       := eco/release_1_2
ECO_PATCH     := $(ECO_DIR)/rtl.patch
ECO_BUILD     := $(BUILD)/eco
ECO_RTL_DIR   := $(TOP_RTL_DIR)

$(ECO_RTL_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCH) $(sort $(wildcard rtl/*.v)) > $(@D)/inputs.new
	@if cmp -s $(@D)/inputs.new $@ && [ -f $(@D)/patched.stamp ]; then rm $(@D)/inputs.new; \
	else \
	    rm -f $(@D)/*.v $(@D)/patched.stamp; \
	    cp rtl/*.v $(@D)/; \
	    patch --quiet --no-backup-if-mismatch -d $(@D) -p2 < $(ECO_PATCH) \
	        || { echo "eco: $(ECO_PATCH) does not apply to rtl/" >&2; rm -f $(@D)/inputs.new; exit 1; }; \
	    touch $(@D)/patched.stamp; \
	    mv $(@D)/inputs.new $@; \
	    echo "eco: RTL of release 1.2 in $(@D)"; \
	fi

eco-rtl: $(ECO_RTL_DIR)/inputs.sha256

# ----------------------------------------------------------------------------
# Metal-only change of the routed top
# ----------------------------------------------------------------------------
# The edit finds the logic and the nearest free spares by query on release
# 1.1's routed top and must find what the committed records hold. The
# touched nets are routed with every other wire held, their routes are
# spliced into the patched DEF, and the result is read back, checked and
# timed. Only the touched nets may differ from the base in the end.
.PHONY: eco-record check-eco-fails

ECO_SCRIPTS   := $(ECO_DIR)/edit.tcl $(ECO_DIR)/route.tcl $(ECO_DIR)/splice.py $(ECO_DIR)/finish.tcl $(ECO_DIR)/held.py
ECO_RECORDS   := $(ECO_DIR)/spares_used.txt $(ECO_DIR)/connections.txt
ECO_ENV        = LEVEL=esposende_fsp LAYOUT_DIR=$(TOP_DIR) SDC=$(TOP_SDC) \
                 PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(LAYOUT_THREADS) \
                 BASE_DB=$(TOP_BASE_DIR)/7_droute.odb \
                 ECO_RECORD=$(TOP_DIR)/eco_spares_used.txt ECO_CHANGES=$(TOP_DIR)/eco_connections.txt \
                 ECO_TOUCHED=$(TOP_DIR)/eco_touched.txt ECO_DONT_TOUCH=$(TOP_DIR)/eco_dont_touch.txt \
                 ECO_PATCHED_DEF=$(TOP_DIR)/eco_patched.def ECO_ROUTED_DEF=$(TOP_DIR)/eco_routed.def \
                 ECO_DEF=$(TOP_DIR)/eco_spliced.def

$(TOP_DIR)/7_droute.stamp: $(TOP_BASE_DIR)/7_droute.stamp FORCE
	@test -n "$(PNR)" || { echo "layout: PNR is empty" >&2; exit 1; }
	@mkdir -p $(@D)
	@set -o pipefail; \
	hash=$$({ $(PNR) --version; cat $(ECO_SCRIPTS) $(ECO_RECORDS) $(TOP_FLOW) $(TOP_CONSTRAINTS) $<; } | sha256sum | cut -d' ' -f1) || exit 1; \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$hash" ] && [ -f $(TOP_DIR)/7_droute.def ]; then \
	    echo "layout: esposende_fsp metal-only change unchanged"; \
	else \
	    rm -f $@; \
	    echo "layout: esposende_fsp metal-only change on $(TOP_BASE_DIR)"; \
	    $(ECO_ENV) nice $(PNR) -exit $(ECO_DIR)/edit.tcl > $(TOP_DIR)/7_eco_edit.log 2>&1 \
	        || { tail -5 $(TOP_DIR)/7_eco_edit.log; echo "eco: edit failed, see $(TOP_DIR)/7_eco_edit.log" >&2; exit 1; }; \
	    grep '^eco:' $(TOP_DIR)/7_eco_edit.log | tail -4; \
	    for record in spares_used connections; do \
	        diff -u $(ECO_DIR)/$$record.txt $(TOP_DIR)/eco_$$record.txt \
	            || { echo "eco: the edit found other cells or nets than $(ECO_DIR)/$$record.txt holds" >&2; exit 1; }; \
	    done; \
	    $(ECO_ENV) nice $(PNR) -exit $(ECO_DIR)/route.tcl > $(TOP_DIR)/7_eco_route.log 2>&1 \
	        || { tail -5 $(TOP_DIR)/7_eco_route.log; echo "eco: route failed, see $(TOP_DIR)/7_eco_route.log" >&2; exit 1; }; \
	    python3 $(ECO_DIR)/splice.py --patched $(TOP_DIR)/eco_patched.def --routed $(TOP_DIR)/eco_routed.def \
	        --touched $(TOP_DIR)/eco_touched.txt --out $(TOP_DIR)/eco_spliced.def || exit 1; \
	    $(ECO_ENV) /usr/bin/time -f "7_droute %e s %M kB" -o $(TOP_DIR)/7_droute.time \
	        nice $(PNR) -exit $(ECO_DIR)/finish.tcl > $(TOP_DIR)/7_droute.log 2>&1 \
	        || { tail -5 $(TOP_DIR)/7_droute.log; echo "eco: finish failed, see $(TOP_DIR)/7_droute.log" >&2; exit 1; }; \
	    grep -E '^(droute:|figure eco|eco:)' $(TOP_DIR)/7_droute.log; \
	    python3 $(ECO_DIR)/held.py --base $(TOP_BASE_DIR)/7_droute.def --changed $(TOP_DIR)/7_droute.def \
	        --touched $(TOP_DIR)/eco_touched.txt | tee -a $(TOP_DIR)/7_droute.log || exit 1; \
	    echo $$hash > $@; \
	fi

# The records are written by the edit alone, and are committed after review
eco-record: $(TOP_BASE_DIR)/7_droute.stamp
	@mkdir -p $(ECO_BUILD)/record
	$(subst $(TOP_DIR)/eco_,$(ECO_BUILD)/record/,$(ECO_ENV)) LAYOUT_DIR=$(ECO_BUILD)/record \
	    $(PNR) -exit $(ECO_DIR)/edit.tcl > $(ECO_BUILD)/record/edit.log 2>&1 \
	    || { tail -5 $(ECO_BUILD)/record/edit.log; exit 1; }
	cp $(ECO_BUILD)/record/spares_used.txt $(ECO_DIR)/spares_used.txt
	cp $(ECO_BUILD)/record/connections.txt $(ECO_DIR)/connections.txt

# ----------------------------------------------------------------------------
# Checks of the change seen to fail
# ----------------------------------------------------------------------------
# The edit must stop on a base whose weight term is wired otherwise, and the
# comparison with the base must fail on a changed DEF in which one untouched
# net has moved. The target passes only when both fail as expected.
ECO_FAULT_DIR := $(ECO_BUILD)/fails

check-eco-fails: $(TOP_DIR)/7_droute.stamp
	@mkdir -p $(ECO_FAULT_DIR)
	@$(ECO_ENV) LAYOUT_DIR=$(ECO_FAULT_DIR) FAULT_DB=$(ECO_FAULT_DIR)/fault.odb \
	    $(PNR) -exit $(ECO_DIR)/fault.tcl > $(ECO_FAULT_DIR)/fault.log 2>&1 || { tail -5 $(ECO_FAULT_DIR)/fault.log; exit 1; }
	@grep '^fault:' $(ECO_FAULT_DIR)/fault.log
	@if $(subst $(TOP_DIR)/eco_,$(ECO_FAULT_DIR)/,$(ECO_ENV)) LAYOUT_DIR=$(ECO_FAULT_DIR) BASE_DB=$(ECO_FAULT_DIR)/fault.odb \
	    $(PNR) -exit $(ECO_DIR)/edit.tcl > $(ECO_FAULT_DIR)/edit.log 2>&1; then \
	    echo "eco: the edit passed a base with a rewired weight term" >&2; exit 1; \
	fi
	@grep '^eco: FAIL' $(ECO_FAULT_DIR)/edit.log
	@grep -q '^eco: FAIL  weight\[5\] has 0 pins on quotient\[5\]' $(ECO_FAULT_DIR)/edit.log \
	    || { echo "eco: the edit failed for another reason" >&2; exit 1; }
	@echo "eco: the edit stops on the rewired base, as it must"
	@awk 'moved && /ROUTED/ { match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	     $$0 = substr($$0, 1, RSTART + 1) (x + 480) substr($$0, RSTART + RLENGTH - 1); moved = 0 } \
	     /^    - u_statistics.quotient\\\[2\\\] / { moved = 1 } { print }' \
	    $(TOP_DIR)/7_droute.def > $(ECO_FAULT_DIR)/moved_net.def
	@if python3 $(ECO_DIR)/held.py --base $(TOP_BASE_DIR)/7_droute.def --changed $(ECO_FAULT_DIR)/moved_net.def \
	    --touched $(TOP_DIR)/eco_touched.txt > $(ECO_FAULT_DIR)/held.log 2>&1; then \
	    echo "eco: the comparison passed a DEF with an untouched net changed" >&2; exit 1; \
	fi
	@cat $(ECO_FAULT_DIR)/held.log
	@grep -q '^held: FAIL  1 untouched nets differ: u_statistics.quotient\\\[2\\\]' $(ECO_FAULT_DIR)/held.log \
	    || { echo "eco: the comparison failed for another reason" >&2; exit 1; }
	@echo "eco: the comparison fails on an untouched net that moved, as it must"

# Every file of the copy comes from the patch step, for the benches and
# checks that read the top's RTL from its design description
$(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(sort $(wildcard rtl/*.v))): $(ECO_RTL_DIR)/inputs.sha256
	@test -f $@

sim-4state sim-4state-fails sim-random-start sim-bypass-fails: eco-rtl
