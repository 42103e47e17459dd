# ============================================================================
# four_state.mk : four-state reset simulation of the top level
# ============================================================================

.PHONY: sim-4state sim-4state-fails sim-random-start sim-bypass-fails

FOUR_STATE_DIR    := $(BUILD)/four_state
FOUR_STATE_BENCH  := tb/fsp_reset_x_tb.sv
FOUR_STATE_ORDERS := together main_first apb_first

# ----------------------------------------------------------------------------
# Unknown control outputs after reset
# ----------------------------------------------------------------------------
# The top's RTL from X, with the SRAMs' behavioural models and the bench's
# clock-gate cell as mk/sim.mk lists them. Each order releases the resets
# together, or one of them 40 clk cycles after the other.
# Arguments: log name, RTL files, plusargs
define four_state_run
	nice $(POPPY) sim --threads $(THREADS) -DFUNCTIONAL --timescale 1ns/1ps $(TB_MODELS) $(2) \
	    $(FOUR_STATE_BENCH) --top fsp_reset_x_tb $(3) +period_ns=$(MAIN_PERIOD_NS) > $(FOUR_STATE_DIR)/$(1).log 2>&1
endef

sim-4state:
	@mkdir -p $(FOUR_STATE_DIR)
	@failed=0; for order in $(FOUR_STATE_ORDERS); do \
	  status=0; $(call four_state_run,$$order,$(TB_RTL),+order=$$order) || status=$$?; \
	  if [ $$status = 0 ] && [ "$$(tail -n 1 $(FOUR_STATE_DIR)/$$order.log)" = "RESET X PASS" ]; \
	  then echo "PASS $$order"; else echo "FAIL $$order (exit $$status)"; failed=1; \
	       grep -m 3 'ERROR' $(FOUR_STATE_DIR)/$$order.log; fi; \
	  grep -h '^reset: .* checked' $(FOUR_STATE_DIR)/$$order.log | sed 's/^/     /'; \
	done; [ $$failed = 0 ]

# ----------------------------------------------------------------------------
# The check on RTL with one reset removed
# ----------------------------------------------------------------------------
# status_surge of the top and busy of each engine's write-address counter
# lose their reset in a copy of their file. status_surge then holds X until
# the first frame-done, and busy makes aw_valid unknown, so each run must fail
# and name that output.
# Arguments: name, RTL file, line removed, output named
define four_state_fault
	@mkdir -p $(FOUR_STATE_DIR)/$(1)
	@grep -v -F "$(3)" $(2) > $(FOUR_STATE_DIR)/$(1)/$(notdir $(2))
	@test $$(diff $(2) $(FOUR_STATE_DIR)/$(1)/$(notdir $(2)) | grep -c '^<') = 1 \
	    || { echo "FAIL $(1): the line to remove is not found once in $(2)"; exit 1; }
	@status=0; $(call four_state_run,$(1),$(filter-out %/$(notdir $(2)),$(TB_RTL)) $(FOUR_STATE_DIR)/$(1)/$(notdir $(2)),) \
	    || status=$$?; \
	  if [ $$status != 0 ] && grep -q 'ERROR.*$(4) is .*unknown' $(FOUR_STATE_DIR)/$(1).log \
	     && ! grep -q '^RESET X PASS' $(FOUR_STATE_DIR)/$(1).log; \
	  then grep -m 1 -A1 'ERROR.*$(4) is' $(FOUR_STATE_DIR)/$(1).log; echo "PASS $(1): the check fails (exit $$status)"; \
	  else echo "FAIL $(1): the check did not report $(4)"; exit 1; fi
endef

sim-4state-fails:
	$(call four_state_fault,no_surge_reset,rtl/fsp_status.v,status_surge      <= 1'b0;,status_surge)
	$(call four_state_fault,no_busy_reset,rtl/fsp_engine_write_address.v,busy     <= 1'b0;,aw_valid)

# ----------------------------------------------------------------------------
# Reset runs of the top bench from a random start state
# ----------------------------------------------------------------------------
# Every register and memory of the top level starts at a random value, in
# two states, and the result is compared with a four-state run.
RANDOM_START_RUNS  := reset_main reset_apb reset_both
RANDOM_START_SEEDS := 1 2

sim-random-start:
	@mkdir -p $(FOUR_STATE_DIR)
	@failed=0; for run in $(RANDOM_START_RUNS); do for seed in $(RANDOM_START_SEEDS); do \
	  log=$(FOUR_STATE_DIR)/random_$${run}_$$seed.log; status=0; \
	  nice $(POPPY) sim --threads $(THREADS) -DFUNCTIONAL --timescale 1ns/1ps $(TB_MODELS) $(TB_RTL) $(TB_BENCH) \
	      --top esposende_fsp_tb --two-state=random:$$seed --two-state-module esposende_fsp \
	      +test=$$run +period_ns=$(MAIN_PERIOD_NS) > $$log 2>&1 || status=$$?; \
	  if [ $$status = 0 ] && [ "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ]; \
	  then echo "PASS $$run seed $$seed"; else echo "FAIL $$run seed $$seed (exit $$status)"; failed=1; \
	       grep -m 3 'ERROR\|^BENCH FAIL' $$log; fi; \
	done; done; [ $$failed = 0 ]

# ----------------------------------------------------------------------------
# Scan-mode reset bypass on RTL without it
# ----------------------------------------------------------------------------
# The top bench's reset_both run resets both domains once in scan mode. With
# the synchronizers' bypass taken out of a copy of their file, m_axi_bready
# rises two cycles late there, which the run must report.
BYPASS_DIR := $(FOUR_STATE_DIR)/no_bypass

sim-bypass-fails:
	@mkdir -p $(BYPASS_DIR)
	@sed 's/scan_mode ? rst_n_in : stage_2;/stage_2;/' rtl/fsp_reset_sync.v > $(BYPASS_DIR)/fsp_reset_sync.v
	@! cmp -s rtl/fsp_reset_sync.v $(BYPASS_DIR)/fsp_reset_sync.v \
	    || { echo "FAIL no_bypass: the bypass is not found in rtl/fsp_reset_sync.v"; exit 1; }
	@status=0; nice $(POPPY) sim --threads $(THREADS) -DFUNCTIONAL --timescale 1ns/1ps $(TB_MODELS) \
	    $(filter-out %/fsp_reset_sync.v,$(TB_RTL)) $(BYPASS_DIR)/fsp_reset_sync.v $(TB_BENCH) \
	    --top esposende_fsp_tb +test=reset_both +period_ns=$(MAIN_PERIOD_NS) > $(BYPASS_DIR).log 2>&1 || status=$$?; \
	  if grep -q 'synchronizer is not bypassed' $(BYPASS_DIR).log && ! grep -q '^BENCH PASS' $(BYPASS_DIR).log; \
	  then grep -m 1 'not bypassed' $(BYPASS_DIR).log; echo "PASS no_bypass: the run fails"; \
	  else echo "FAIL no_bypass: the run did not report the missing bypass"; exit 1; fi
