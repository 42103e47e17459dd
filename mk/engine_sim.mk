# ============================================================================
# engine_sim.mk : partition testbench targets
# ============================================================================

ENGINE_SIM_DIR    := $(BUILD)/tb_engine
ENGINE_SIM_DESIGN := designs/fsp_engine.json
ENGINE_SIM_BINARY := $(ENGINE_SIM_DIR)/obj/Vfsp_engine_tb
ENGINE_SIM_SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# File lists from the design description, so the targets and sign-off agree
ENGINE_SIM_RTL    = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ENGINE_SIM_DESIGN)"))["files"]))')
ENGINE_SIM_BENCH  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ENGINE_SIM_DESIGN)"))["bench"]["files"]))')
ENGINE_SIM_MODELS = $(ENGINE_SIM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(ENGINE_SIM_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                    $(ENGINE_SIM_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                    tb/fsp_tb_cells.v

.PHONY: sim-engine sim-engine-fault sim-engine-signoff

$(ENGINE_SIM_BINARY): $(ENGINE_SIM_DESIGN) $(ENGINE_SIM_RTL) $(ENGINE_SIM_BENCH) tb/fsp_tb_cells.v
	mkdir -p $(ENGINE_SIM_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	    -DFUNCTIONAL --timescale 1ns/1ps --top-module fsp_engine_tb $(ENGINE_SIM_FLAGS) \
	    --Mdir $(ENGINE_SIM_DIR)/obj -o Vfsp_engine_tb \
	    $(ENGINE_SIM_MODELS) $(ENGINE_SIM_RTL) $(ENGINE_SIM_BENCH) \
	    > $(ENGINE_SIM_DIR)/build.log 2>&1 || { tail -30 $(ENGINE_SIM_DIR)/build.log; exit 1; }

# Every run of the design description; a run passes when its last line is BENCH PASS
sim-engine: $(ENGINE_SIM_BINARY)
	@python3 -c 'import json; print("\n".join(json.load(open("$(ENGINE_SIM_DESIGN)"))["bench"]["plusargs"]))' \
	  | { failed=0; while read -r args; do \
	      name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	      start=$$(date +%s.%N); \
	      $(ENGINE_SIM_BINARY) $$args +period_ns=$(MAIN_PERIOD_NS) > $(ENGINE_SIM_DIR)/$$name.log 2>&1; \
	      seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	      last=$$(grep -v '^- \|^%Error\|^Aborting' $(ENGINE_SIM_DIR)/$$name.log | tail -n 1); \
	      if [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $(ENGINE_SIM_DIR)/$$name.log; then status=PASS; \
	      else status=FAIL; failed=$$((failed + 1)); fi; \
	      printf "%-4s %-24s %6.2f s\n" $$status $$name $$seconds; \
	      grep -h '^FIGURE\|^search cycles' $(ENGINE_SIM_DIR)/$$name.log | sed 's/^/     /'; \
	    done; [ $$failed -eq 0 ]; }

# The reference self-test must fail on a spoiled hand-worked value
sim-engine-fault: $(ENGINE_SIM_BINARY)
	@$(ENGINE_SIM_BINARY) +test=interior +wrong_expectation +period_ns=$(MAIN_PERIOD_NS) > $(ENGINE_SIM_DIR)/fault.log 2>&1; \
	  if grep -q '^BENCH FAIL' $(ENGINE_SIM_DIR)/fault.log && ! grep -q '^BENCH PASS' $(ENGINE_SIM_DIR)/fault.log; \
	  then grep '^BENCH FAIL' $(ENGINE_SIM_DIR)/fault.log; echo "PASS the spoiled expectation fails"; \
	  else echo "FAIL the spoiled expectation was not caught"; exit 1; fi

sim-engine-signoff:
	signoff run signoff/fsp_engine.toml --only design,bench --out $(ENGINE_SIM_DIR)/signoff
