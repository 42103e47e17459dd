# ============================================================================
# period.mk : main period held equal in every description
# ============================================================================

.PHONY: check-period check-period-fails

# ----------------------------------------------------------------------------
# Descriptions and limits
# ----------------------------------------------------------------------------
# The design descriptions are JSON and cannot read the constraints, so they
# are held to the period that the constraints set, as are the limits.
PERIOD_FAULT_DIR := $(BUILD)/period_fault
PERIOD_CHECK      = python3 flow/period_check.py --period $(MAIN_PERIOD_NS)
PERIOD_SOURCES   := --design designs/fsp_engine.json --design designs/esposende_fsp.json \
                    --limits signoff/fsp_engine.limits.toml --limits signoff/esposende_fsp.limits.toml

check-period:
	$(PERIOD_CHECK) $(PERIOD_SOURCES)

# A copy of the top's description with the faulty period must fail
check-period-fails:
	@mkdir -p $(PERIOD_FAULT_DIR)
	@sed 's/"period_ns": $(MAIN_PERIOD_NS),/"period_ns": $(MAIN_PERIOD_FAULT_NS),/' designs/esposende_fsp.json \
	    > $(PERIOD_FAULT_DIR)/esposende_fsp.json
	@! cmp -s designs/esposende_fsp.json $(PERIOD_FAULT_DIR)/esposende_fsp.json \
	    || { echo "period: no main period found to change" >&2; exit 1; }
	@if $(PERIOD_CHECK) --design $(PERIOD_FAULT_DIR)/esposende_fsp.json > $(PERIOD_FAULT_DIR)/check.log; then \
	    cat $(PERIOD_FAULT_DIR)/check.log; echo "period: the check passed a faulty period" >&2; exit 1; fi
	@grep 'FAIL  .* period_ns [0-9.]* ns, the constraints' $(PERIOD_FAULT_DIR)/check.log \
	    || { cat $(PERIOD_FAULT_DIR)/check.log; echo "period: the check failed for another reason" >&2; exit 1; }
	@echo "period: the check fails on a faulty period, as it must"
