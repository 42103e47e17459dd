# ============================================================================
# flat.mk : flat timing across both levels and the partition's own checks
# ============================================================================

.PHONY: flat-timing flat-skew flat-views check-utilization flat-timing-fails flat-skew-fails flat-fails-parasitics \
        check-utilization-fails flat-checks

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The databases of both levels. The top may be placed or routed: a level
# without wires is timed on estimated parasitics.
FLAT_DIR        := $(BUILD)/flat
TOP_DB          ?= $(TOP_DIR)/7_droute.odb
ENGINE_DB       ?= $(ENGINE_DIR)/7_droute.odb
FLAT_BUDGETS    ?= signoff/fsp_engine.toml
FLAT_MODES      := func shift
FLAT_CORNERS    := slow fast
FLAT_THREADS    ?= 2
FLAT_RUNS       := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# Skew limits at port registers. Sign-off's clock rule allows a register the
# larger of 2% of the period and 0.3 ns. The project holds the top's port
# registers to 0.27 ns in both modes, so that margin stays under that rule.
# An SRAM keeps sign-off's wider limit.
SKEW_PCT        ?= 0
SKEW_NS         ?= 0.27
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
	@echo "views: $* database sha256 $$(sha256sum $(FLAT_LEVEL_DB) | cut -c1-16)" | tee -a $(FLAT_DIR)/views_$*.log

flat-views: $(FLAT_VIEWS)

# ----------------------------------------------------------------------------
# Flat timing, one session for each mode and corner
# ----------------------------------------------------------------------------
# A run's log ends in flat: PASS or flat: FAIL; the four run side by side.
# Arguments: log, mode, corner, constraints, budgets, skew share, skew floor
define flat_run
FLAT_STEP=timing MODE=$(2) CORNER=$(3) SDC=$(4) REPORT=$(1:.log=.rpt) BUDGETS=$(5) FLAT_DIR=$(FLAT_DIR) \
SKEW_PCT=$(6) SKEW_NS=$(7) SKEW_MACRO_PCT=$(SKEW_MACRO_PCT) SKEW_MACRO_NS=$(SKEW_MACRO_NS) \
PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) THREADS=$(FLAT_THREADS) \
/usr/bin/time -f "$(notdir $(1:.log=)) %e s %M kB" -o $(1:.log=.time) \
    nice $(PNR) -exit flow/flat_timing.tcl > $(1).new 2>&1; \
mv $(1).new $(1); cat $(1:.log=.time)
endef

$(FLAT_DIR)/%.log: $(FLAT_VIEWS) FORCE
	@$(call flat_run,$@,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),constraints/esposende_fsp_$(word 1,$(subst _, ,$*)).sdc,$(FLAT_BUDGETS),$(SKEW_PCT),$(SKEW_NS))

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

# ----------------------------------------------------------------------------
# Partition utilization
# ----------------------------------------------------------------------------
# Cells and macros over the core at placement, within the band about the
# specification's 66%. The figures after the scan swap and after routing are
# printed beside it.
UTIL_TARGET     ?= 0.66
UTIL_TOLERANCE  ?= 0.01
UTIL_SCAN_DEF   ?= $(ENGINE_DIR)/2_scan.def
UTIL_PLACED_DEF ?= $(ENGINE_DIR)/4_placed.def
UTIL_ROUTED_DEF ?= $(ENGINE_DIR)/7_droute.def

define utilization_run
UTIL_STAGE=$(1) UTIL_DEF=$(2) UTIL_TARGET=$(UTIL_TARGET) UTIL_TOLERANCE=$(UTIL_TOLERANCE) \
PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
    $(PNR) -exit flow/check_utilization.tcl > $(FLAT_DIR)/utilization_$(1).log 2>&1 \
    || { tail -5 $(FLAT_DIR)/utilization_$(1).log; exit 1; }; \
grep '^utilization:' $(FLAT_DIR)/utilization_$(1).log
endef

check-utilization:
	@test -n "$(PNR)" || { echo "flat: PNR is empty" >&2; exit 1; }
	@mkdir -p $(FLAT_DIR)
	@test -f $(UTIL_SCAN_DEF) || { echo "flat: no scan stage of the partition $(UTIL_SCAN_DEF)" >&2; exit 1; }
	@$(call utilization_run,scan,$(UTIL_SCAN_DEF))
	@if [ -f $(UTIL_PLACED_DEF) ]; then $(call utilization_run,placed,$(UTIL_PLACED_DEF)); \
	 else echo "utilization: placed  no placed partition"; fi
	@if [ -f $(UTIL_ROUTED_DEF) ]; then $(call utilization_run,routed,$(UTIL_ROUTED_DEF)); \
	 else echo "utilization: routed  no routed partition"; fi
	@grep -q '^utilization: target .* PASS$$' $(FLAT_DIR)/utilization_scan.log

# ----------------------------------------------------------------------------
# Each check on a bad input
# ----------------------------------------------------------------------------
# Flat timing must fail with the main period cut to nine tenths and with the
# partition's w_* output budget cut to 1.0 ns, skew with a limit of 0.1 ns
# at the slow corner, where the routed top's registers spread widest,
# flat timing also with a loaded net of the top without parasitics, and
# utilization on the placed partition judged as if it were the
# synthesized netlist, since placement's buffers take it past 67%. Each line that must turn is
# checked, since the normal runs can fail for other reasons.
FAILS_DIR := $(FLAT_DIR)/fails

# The top's slow parasitics with the first net's section left out, which
# drives loads: its driver must count as one with loads, and fail the run
flat-fails-parasitics:
	@$(call flat_run,$(FLAT_DIR)/../parasitics.log,func,slow,constraints/esposende_fsp_func.sdc,$(FLAT_BUDGETS),$(SKEW_PCT),$(SKEW_NS))

flat-timing-fails: $(FLAT_VIEWS)
	@mkdir -p $(FAILS_DIR)
	@cp constraints/esposende_fsp.sdc constraints/esposende_fsp_func.sdc $(FAILS_DIR)/
	@sed 's/^set main_period_ns .*/set main_period_ns $(MAIN_PERIOD_FAULT_NS)/' constraints/main_period.sdc > $(FAILS_DIR)/main_period.sdc
	@! cmp -s constraints/main_period.sdc $(FAILS_DIR)/main_period.sdc \
	    || { echo "flat: no main period found to cut" >&2; exit 1; }
	@sed '/^name = "w_\*"/,/^$$/ s/^output_ns = .*/output_ns = [-0.15, 1.0]/' $(FLAT_BUDGETS) > $(FAILS_DIR)/budgets.toml
	@$(call flat_run,$(FAILS_DIR)/period.log,func,slow,$(FAILS_DIR)/esposende_fsp_func.sdc,$(FLAT_BUDGETS),$(SKEW_PCT),$(SKEW_NS))
	@$(call flat_run,$(FAILS_DIR)/budget.log,func,slow,constraints/esposende_fsp_func.sdc,$(FAILS_DIR)/budgets.toml,$(SKEW_PCT),$(SKEW_NS))
	@$(call flat_run,$(FAILS_DIR)/skew.log,func,slow,constraints/esposende_fsp_func.sdc,$(FLAT_BUDGETS),0,0.1)
	@mkdir -p $(FAILS_DIR)/views
	@cp $(FLAT_DIR)/*.v $(FLAT_DIR)/*.source $(FLAT_DIR)/*_fast.spef $(FLAT_DIR)/fsp_engine_slow.spef $(FAILS_DIR)/views/
	@awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
	    $(FLAT_DIR)/esposende_fsp_slow.spef > $(FAILS_DIR)/views/esposende_fsp_slow.spef
	@$(MAKE) --no-print-directory FLAT_DIR=$(FAILS_DIR)/views flat-fails-parasitics
	@status=0; \
	grep -E '^slack: setup clk .* FAIL$$' $(FAILS_DIR)/period.log || { echo "flat: a $(MAIN_PERIOD_FAULT_NS) ns period passed setup" >&2; status=1; }; \
	grep -E '^budget: u_engine[0-3] +w_\* +out .* FAIL$$' $(FAILS_DIR)/budget.log || { echo "flat: a 1.0 ns w_* budget passed" >&2; status=1; }; \
	grep -E '^skew: [0-9]+ register .* [1-9][0-9]* over$$' $(FAILS_DIR)/skew.log || { echo "flat: a 0.1 ns skew limit passed" >&2; status=1; }; \
	grep -E '^parasitics: of those, .* [1-9][0-9]* with loads' $(FAILS_DIR)/parasitics.log || { echo "flat: a loaded net without parasitics passed" >&2; status=1; }; \
	for log in period budget parasitics; do grep -q '^flat: FAIL$$' $(FAILS_DIR)/$$log.log || { echo "flat: $$log run did not fail" >&2; status=1; }; done; \
	grep -q '^skew: FAIL$$' $(FAILS_DIR)/skew.log || status=1; \
	if $(MAKE) --no-print-directory check-utilization UTIL_SCAN_DEF=$(UTIL_PLACED_DEF) > $(FAILS_DIR)/utilization.log 2>&1; then \
	    echo "flat: utilization passed the placed partition, with the buffers of placement, as if it were the synthesized netlist" >&2; status=1; fi; \
	grep 'target' $(FAILS_DIR)/utilization.log; \
	if [ $$status = 0 ]; then echo "flat: every check fails on its bad input, as it must"; fi; \
	exit $$status
