# ============================================================================
# handoff.mk : hand-off parasitics and constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The router command comes from tools/handoff.mk and the layout folders from
# mk/layout.mk.
HANDOFF_DIR       := $(BUILD)/handoff
HANDOFF_LOGS      := $(BUILD)/handoff_logs
HANDOFF_LEVELS    := fsp_engine esposende_fsp
HANDOFF_MODES     := func shift
HANDOFF_CORNERS   := slow typ fast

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
