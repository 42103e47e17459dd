# ============================================================================
# handoff.mk : hand-off parasitics, constraints and their timing check
# ============================================================================

.PHONY: check-handoff-timing check-handoff-timing-fails

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The router command comes from tools/handoff.mk, the layout folders from
# mk/layout.mk and the flat timing logs from mk/flat.mk.
HANDOFF_DIR       := $(BUILD)/handoff
HANDOFF_LOGS      := $(BUILD)/handoff_logs
HANDOFF_LEVELS    := fsp_engine esposende_fsp
HANDOFF_MODES     := func shift
HANDOFF_CORNERS   := slow typ fast
HANDOFF_TOLERANCE ?= 0.010

# Settings of every hand-off session
HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(THREADS) \
              HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_LOGS)

# ----------------------------------------------------------------------------
# Steps of make handoff
# ----------------------------------------------------------------------------
# Each level is extracted once and written at every corner, after the
# netlists. Each level, mode and corner then gets constraints in numbers,
# which must time as the project's constraints did in the session that
# wrote them, to the picosecond.
define handoff_parasitics
@for level in $(HANDOFF_LEVELS); do \
    echo "handoff: parasitics of $$level"; \
    LEVEL=$$level LAYOUT_DIR=$(LAYOUT)/$$level $(HANDOFF_ENV) \
        $(call handoff_session,flow/handoff_spef.tcl) > $(HANDOFF_LOGS)/spef_$$level.log 2>&1 \
        || { tail -n 5 $(HANDOFF_LOGS)/spef_$$level.log; echo "handoff: no parasitics of $$level" >&2; exit 1; }; \
    for corner in $(HANDOFF_CORNERS); do \
        test -s $(HANDOFF_DIR)/$${level}_$$corner.spef || { echo "handoff: no $${level}_$$corner.spef" >&2; exit 1; }; \
    done; \
done
endef

define handoff_constraints
@for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
    name=$${level}_$${mode}_$$corner; \
    LEVEL=$$level LAYOUT_DIR=$(LAYOUT)/$$level MODE=$$mode CORNER=$$corner SDC=constraints/$${level}_$$mode.sdc $(HANDOFF_ENV) \
        $(call handoff_session,flow/handoff_sdc.tcl) > $(HANDOFF_LOGS)/sdc_$$name.log 2>&1 \
        || { tail -n 5 $(HANDOFF_LOGS)/sdc_$$name.log; echo "handoff: no constraints $$name" >&2; exit 1; }; \
    grep '^handoff:' $(HANDOFF_LOGS)/sdc_$$name.log; \
    if grep -n -e 'reference_pin' -e '^ *source ' $(HANDOFF_DIR)/$$name.sdc; then \
        echo "handoff: $$name.sdc still refers to a pin or sources a file" >&2; exit 1; \
    fi; \
done; done; done
endef

define handoff_read_back
@status=0; \
for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
    name=$${level}_$${mode}_$$corner; \
    LEVEL=$$level MODE=$$mode CORNER=$$corner HANDOFF_SDC=$(HANDOFF_DIR)/$$name.sdc \
    REFERENCE=$(HANDOFF_LOGS)/$$name.slack TOLERANCE=0.001 $(HANDOFF_ENV) \
        $(call handoff_session,flow/handoff_timing.tcl) > $(HANDOFF_LOGS)/read_back_$$name.log 2>&1; \
    if grep -q '^handoff-timing: PASS$$' $(HANDOFF_LOGS)/read_back_$$name.log; then \
        echo "handoff: $$name.sdc reads back and times as the project's constraints"; \
    else \
        grep '^handoff' $(HANDOFF_LOGS)/read_back_$$name.log || tail -n 5 $(HANDOFF_LOGS)/read_back_$$name.log; \
        echo "handoff: $$name.sdc does not time as the project's constraints" >&2; status=1; \
    fi; \
done; done; done; \
exit $$status
endef

# ----------------------------------------------------------------------------
# Flat timing from the hand-off alone
# ----------------------------------------------------------------------------
# Both routed netlists, each level's parasitics at the corner, the top's
# constraints of the mode and corner and the kit's Liberty, timed flat, must
# give the worst slack of every path group that flat timing gives, within
# 10 ps. The hand-off netlists must be the ones flat timing read.
# Arguments: mode, corner, constraints, log
define handoff_timing_run
LEVEL=esposende_fsp MODE=$(1) CORNER=$(2) HANDOFF_SDC=$(3) REFERENCE=$(FLAT_DIR)/$(1)_$(2).log \
TOLERANCE=$(HANDOFF_TOLERANCE) $(HANDOFF_ENV) \
    $(call handoff_session,flow/handoff_timing.tcl) > $(4) 2>&1
endef

define handoff_inputs
@test -n "$(PNR)" || { echo "handoff: PNR is empty; tools/tools.mk or the make command must name the router" >&2; exit 1; }
@test -f $(HANDOFF_DIR)/MANIFEST.txt || { echo "handoff: no hand-off in $(HANDOFF_DIR), run make handoff" >&2; exit 1; }
@for level in $(HANDOFF_LEVELS); do \
    cmp -s $(HANDOFF_DIR)/$$level.v $(FLAT_DIR)/$$level.v \
        || { echo "handoff: $$level.v differs from the netlist that flat timing read, run make handoff flat-timing" >&2; exit 1; }; \
done
@mkdir -p $(HANDOFF_LOGS)
endef

check-handoff-timing:
	$(handoff_inputs)
	@status=0; \
	for mode in func shift; do for corner in slow fast; do \
	    log=$(HANDOFF_LOGS)/timing_$${mode}_$$corner.log; \
	    echo "== $$mode $$corner"; \
	    test -f $(FLAT_DIR)/$${mode}_$$corner.log \
	        || { echo "handoff: no flat timing log $(FLAT_DIR)/$${mode}_$$corner.log" >&2; status=1; continue; }; \
	    $(call handoff_timing_run,$${mode},$${corner},$(HANDOFF_DIR)/esposende_fsp_$${mode}_$${corner}.sdc,$$log); \
	    grep '^handoff' $$log || tail -n 5 $$log; \
	    grep -q '^handoff-timing: PASS$$' $$log || status=1; \
	done; done; \
	exit $$status

# The check must fail on a copy of the functional slow constraints with the
# main period cut to nine tenths, and on a copy of the shift slow ones
# with 5 ns added to the output delay of every scan output.
HANDOFF_FAILS := $(HANDOFF_LOGS)/fails

check-handoff-timing-fails:
	$(handoff_inputs)
	@mkdir -p $(HANDOFF_FAILS)
	@sed "s/^create_clock -name clk -period $$(printf '%.6f' $(MAIN_PERIOD_NS)) /create_clock -name clk -period $$(printf '%.6f' $(MAIN_PERIOD_FAULT_NS)) /" \
	    $(HANDOFF_DIR)/esposende_fsp_func_slow.sdc > $(HANDOFF_FAILS)/period.sdc
	@awk '/^set_output_delay .* -max \[get_ports \{scan_out\[[0-9]\]\}\]$$/ { $$2 = sprintf("%.6f", $$2 + 5); changed++ } \
	      { print } END { exit !changed }' \
	    $(HANDOFF_DIR)/esposende_fsp_shift_slow.sdc > $(HANDOFF_FAILS)/scan_out.sdc \
	    || { echo "handoff: no scan output delay found to change" >&2; exit 1; }
	@! cmp -s $(HANDOFF_DIR)/esposende_fsp_func_slow.sdc $(HANDOFF_FAILS)/period.sdc \
	    || { echo "handoff: no main clock of $(MAIN_PERIOD_NS) ns found to change" >&2; exit 1; }
	@$(call handoff_timing_run,func,slow,$(HANDOFF_FAILS)/period.sdc,$(HANDOFF_FAILS)/period.log) || true
	@$(call handoff_timing_run,shift,slow,$(HANDOFF_FAILS)/scan_out.sdc,$(HANDOFF_FAILS)/scan_out.log) || true
	@status=0; \
	for run in period scan_out; do \
	    echo "== $$run"; \
	    grep '^handoff: setup clk ' $(HANDOFF_FAILS)/$$run.log || tail -n 5 $(HANDOFF_FAILS)/$$run.log; \
	    grep -q '^handoff: setup clk .* FAIL$$' $(HANDOFF_FAILS)/$$run.log \
	        || { echo "handoff: the check passed the main clock's setup slack with the $$run change" >&2; status=1; }; \
	    grep -q '^handoff-timing: FAIL$$' $(HANDOFF_FAILS)/$$run.log \
	        || { echo "handoff: the check did not fail with the $$run change" >&2; status=1; }; \
	done; \
	if [ $$status = 0 ]; then echo "handoff: the check fails on both changed constraints, as it must"; fi; \
	exit $$status
