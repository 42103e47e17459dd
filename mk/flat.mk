# ============================================================================
# flat.mk : flat timing across both levels and the partition's own checks
# ============================================================================

.PHONY: flat-timing flat-skew flat-views check-utilization flat-timing-fails flat-skew-fails \
        check-utilization-fails flat-checks

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The databases of both levels. The top may be placed or routed: a level
# without wires is timed on estimated parasitics.
FLAT_DIR        := $(BUILD)/flat
TOP_DB          ?= $(TOP_DIR)/4_placed.odb
ENGINE_DB       ?= $(ENGINE_DIR)/7_droute.odb
FLAT_BUDGETS    ?= signoff/fsp_engine.toml
FLAT_MODES      := func shift
FLAT_CORNERS    := slow fast
FLAT_THREADS    ?= 2
FLAT_RUNS       := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# Skew limits of sign-off's clock rule: a register within the larger of a
# share of the period and a floor, an SRAM within a wider one
SKEW_PCT        ?= 2
SKEW_NS         ?= 0.3
SKEW_MACRO_PCT  ?= 3
SKEW_MACRO_NS   ?= 0.5

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
# Both levels are written from their databases, one session each.
FLAT_VIEWS := $(FLAT_DIR)/esposende_fsp.spef $(FLAT_DIR)/fsp_engine.spef

$(FLAT_DIR)/esposende_fsp.spef: FLAT_LEVEL_DB = $(TOP_DB)
$(FLAT_DIR)/fsp_engine.spef:    FLAT_LEVEL_DB = $(ENGINE_DB)

$(FLAT_DIR)/%.spef: FORCE
	@test -n "$(PNR)" || { echo "flat: PNR is empty; tools/tools.mk or the make command must name the router" >&2; exit 1; }
	@test -f $(FLAT_LEVEL_DB) || { echo "flat: no database $(FLAT_LEVEL_DB)" >&2; exit 1; }
	@mkdir -p $(FLAT_DIR)
	@FLAT_STEP=views FLAT_LEVEL=$* FLAT_DB=$(FLAT_LEVEL_DB) FLAT_DIR=$(FLAT_DIR) \
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) THREADS=$(FLAT_THREADS) \
	/usr/bin/time -f "views_$* %e s %M kB" -o $(FLAT_DIR)/views_$*.time \
	    nice $(PNR) -exit flow/flat_timing.tcl > $(FLAT_DIR)/views_$*.log 2>&1 \
	    || { tail -20 $(FLAT_DIR)/views_$*.log; echo "flat: views of $* failed, see $(FLAT_DIR)/views_$*.log" >&2; exit 1; }
	@grep '^views:' $(FLAT_DIR)/views_$*.log

flat-views: $(FLAT_VIEWS)

# ----------------------------------------------------------------------------
# Flat timing, one session for each mode and corner
# ----------------------------------------------------------------------------
# A run's log ends in flat: PASS or flat: FAIL; the four run side by side.
$(FLAT_DIR)/%.log: $(FLAT_VIEWS) FORCE
	@mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	FLAT_STEP=timing MODE=$$mode CORNER=$$corner SDC=constraints/esposende_fsp_$$mode.sdc \
	REPORT=$(FLAT_DIR)/$*.rpt BUDGETS=$(FLAT_BUDGETS) FLAT_DIR=$(FLAT_DIR) \
	SKEW_PCT=$(SKEW_PCT) SKEW_NS=$(SKEW_NS) SKEW_MACRO_PCT=$(SKEW_MACRO_PCT) SKEW_MACRO_NS=$(SKEW_MACRO_NS) \
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) THREADS=$(FLAT_THREADS) \
	/usr/bin/time -f "$* %e s %M kB" -o $(FLAT_DIR)/$*.time \
	    nice $(PNR) -exit flow/flat_timing.tcl > $@.new 2>&1; \
	mv $@.new $@; cat $(FLAT_DIR)/$*.time

FLAT_LOGS := $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).log)

# Every run must end in a verdict: a crash or a missing line fails
define flat_verdict
status=0; \
for run in $(FLAT_RUNS); do \
    log=$(FLAT_DIR)/$$run.log; \
    echo "== $$run"; \
    grep -E '$(1)' $$log || true; \
    grep -q '^$(2): PASS$$' $$log || { grep -q '^$(2): FAIL$$' $$log || tail -5 $$log; status=1; }; \
done; \
exit $$status
endef

flat-timing: $(FLAT_LOGS)
	@$(call flat_verdict,^(flat|parasitics|clocks|slack|boundary|clock|budget):,flat)

flat-skew: $(FLAT_LOGS)
	@$(call flat_verdict,^skew:,skew)
