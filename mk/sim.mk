# ============================================================================
# sim.mk : top-level bench, case generation and read-latency check
# ============================================================================

TB_DIR       := $(BUILD)/tb_top
TB_DESIGN    := designs/esposende_fsp.json
TB_BINARY    := $(TB_DIR)/obj/Vesposende_fsp_tb
TB_SRAM      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TB_CASES     := tests/cases

# File lists from the design description, so the targets and sign-off agree
TB_RTL       = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TB_DESIGN)"))["files"]))')
TB_BENCH     = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TB_DESIGN)"))["bench"]["files"]))')
TB_MODELS    = $(TB_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(TB_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(TB_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
               $(TB_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               $(TB_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
               tb/fsp_tb_cells.v
TB_VERILATOR = verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
               -DFUNCTIONAL --timescale 1ns/1ps

LATENCY_BINARY := $(TB_DIR)/latency/Vfsp_read_latency_check

.PHONY: cases bench check-bench-checker check-latency check-latency-fails bench-signoff model-self-test

# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

model-self-test:
	python3 model/fsp_model.py --self-test
	@mkdir -p $(TB_DIR); if python3 model/fsp_model.py --self-test --fault tie_last > $(TB_DIR)/model-fault.log 2>&1; \
	  then echo "FAIL the self-test passed a model with the tie rule flipped"; exit 1; \
	  else echo "PASS the self-test fails with the tie rule flipped"; fi

cases:
	python3 model/fsp_cases.py --out $(TB_CASES)

# ----------------------------------------------------------------------------
# Top-level bench
# ----------------------------------------------------------------------------

$(TB_BINARY): $(TB_DESIGN) $(TB_RTL) $(TB_BENCH) tb/fsp_tb_cells.v
	mkdir -p $(TB_DIR)
	$(TB_VERILATOR) --top-module esposende_fsp_tb --Mdir $(TB_DIR)/obj -o Vesposende_fsp_tb \
	    $(TB_MODELS) $(TB_RTL) $(TB_BENCH) \
	    > $(TB_DIR)/build.log 2>&1 || { tail -30 $(TB_DIR)/build.log; exit 1; }

# Every run of the design description; a run passes when its last line is BENCH PASS
bench: $(TB_BINARY)
	@python3 -c 'import json; print("\n".join(json.load(open("$(TB_DESIGN)"))["bench"]["plusargs"]))' \
	  | { failed=0; total_start=$$(date +%s.%N); while read -r args; do \
	      name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	      start=$$(date +%s.%N); \
	      $(TB_BINARY) $$args +verilator+quiet +period_ns=6.666 > $(TB_DIR)/$$name.log 2>&1; \
	      seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	      if [ "$$(grep -v '^- ' $(TB_DIR)/$$name.log | tail -n 1)" = "BENCH PASS" ]; then status=PASS; \
	      elif grep -q "^esposende_fsp:bench:run/$$name " tb/pending 2>/dev/null; then status=MISS; \
	      else status=FAIL; failed=$$((failed + 1)); fi; \
	      printf "%-4s %-24s %6.2f s\n" $$status $$name $$seconds; \
	      grep -h '^FIGURE\|^BENCH FAIL' $(TB_DIR)/$$name.log | head -3 | sed 's/^/     /'; \
	    done; \
	    echo "total $$(echo "$$(date +%s.%N) - $$total_start" | bc | cut -c1-6) s"; [ $$failed -eq 0 ]; }

# The protocol checker must fail on a read burst moved across a 4 KB boundary,
# the frame-store checks on a buffer overwritten before it is read, the
# set-against-clear watch on a window shorter than any design can meet, the
# input start checks on frame-done pulses seen 64 cycles late, and the address
# check on an expected BASE of 0xA1000000 where 0xA5A00000 is programmed
check-bench-checker: $(TB_BINARY)
	@$(TB_BINARY) +test=workload +inject=cross4k +verilator+quiet +period_ns=6.666 > $(TB_DIR)/inject.log 2>&1; \
	  if grep -q '^BENCH FAIL.*crosses a 4 KB boundary' $(TB_DIR)/inject.log && \
	     ! grep -q '^BENCH PASS' $(TB_DIR)/inject.log; \
	  then grep -m 1 '^BENCH FAIL' $(TB_DIR)/inject.log; echo "PASS the injected 4 KB crossing fails the bench"; \
	  else echo "FAIL the injected 4 KB crossing was not caught"; exit 1; fi
	@$(TB_BINARY) +test=workload +inject=overwrite +verilator+quiet +period_ns=6.666 > $(TB_DIR)/overwrite.log 2>&1; \
	  if grep -q '^BENCH FAIL.*finds data of tag' $(TB_DIR)/overwrite.log && \
	     ! grep -q '^BENCH PASS' $(TB_DIR)/overwrite.log; \
	  then grep -m 1 '^BENCH FAIL' $(TB_DIR)/overwrite.log; echo "PASS the injected overwrite of a buffer still to be read fails the bench"; \
	  else echo "FAIL the injected overwrite was not caught"; exit 1; fi
	@$(TB_BINARY) +test=pixel_errors +inject=short_watch +keep_going +all_failures +verilator+quiet +period_ns=6.666 > $(TB_DIR)/short_watch.log 2>&1; \
	  if grep -q 'never reached status_error' $(TB_DIR)/short_watch.log; \
	  then grep -m 1 'never reached status_error' $(TB_DIR)/short_watch.log; echo "PASS a one-cycle window fails the set-against-clear watch"; \
	  else echo "FAIL the set-against-clear watch did not fail with a one-cycle window"; exit 1; fi
	@$(TB_BINARY) +test=workload +inject=late_done +keep_going +all_failures +verilator+quiet +period_ns=6.666 > $(TB_DIR)/late_done.log 2>&1; \
	  if grep -q 'started in cycle .* before frame-done' $(TB_DIR)/late_done.log; \
	  then grep -m 1 'started in cycle' $(TB_DIR)/late_done.log; echo "PASS late frame-done pulses fail the input start checks"; \
	  else echo "FAIL the input start checks did not fail with late frame-done pulses"; exit 1; fi
	@$(TB_BINARY) +test=reset_apb +inject=base +verilator+quiet +period_ns=6.666 > $(TB_DIR)/base.log 2>&1; \
	  if grep -q '^BENCH FAIL.*outside the frame store at the BASE of every frame in flight' $(TB_DIR)/base.log && \
	     ! grep -q '^BENCH PASS' $(TB_DIR)/base.log; \
	  then grep -m 1 '^BENCH FAIL' $(TB_DIR)/base.log; echo "PASS a BASE other than the programmed one fails the address check"; \
	  else echo "FAIL the address check did not fail with a BASE other than the programmed one"; exit 1; fi

bench-signoff:
	signoff run signoff/esposende_fsp.toml --only design,bench --out $(TB_DIR)/signoff

# ----------------------------------------------------------------------------
# Read-beat latency
# ----------------------------------------------------------------------------

$(LATENCY_BINARY): $(TB_DESIGN) $(TB_RTL) $(TB_BENCH) tb/fsp_read_latency_check.sv tb/fsp_tb_cells.v
	mkdir -p $(TB_DIR)/latency
	$(TB_VERILATOR) --top-module fsp_read_latency_check --Mdir $(TB_DIR)/latency -o Vfsp_read_latency_check \
	    $(TB_MODELS) $(TB_RTL) $(TB_BENCH) tb/fsp_read_latency_check.sv \
	    > $(TB_DIR)/latency/build.log 2>&1 || { tail -30 $(TB_DIR)/latency/build.log; exit 1; }

check-latency: $(LATENCY_BINARY)
	@$(LATENCY_BINARY) +test=motion +keep_going +verilator+quiet +period_ns=6.666 > $(TB_DIR)/latency.log 2>&1; \
	  grep -h '^latency\|^BENCH' $(TB_DIR)/latency.log; \
	  [ "$$(grep -v '^- ' $(TB_DIR)/latency.log | tail -n 1)" = "BENCH PASS" ]

# The check must fail when its bound is set below what the design needs. The
# design writes a beat 3 edges after its transfer edge, so a bound of 2 fails.
check-latency-fails: $(LATENCY_BINARY)
	@$(LATENCY_BINARY) +test=motion +keep_going +bound=2 +verilator+quiet +period_ns=6.666 > $(TB_DIR)/latency-fails.log 2>&1; \
	  if grep -q '^BENCH FAIL' $(TB_DIR)/latency-fails.log && ! grep -q '^BENCH PASS' $(TB_DIR)/latency-fails.log; \
	  then grep -m 1 '^BENCH FAIL' $(TB_DIR)/latency-fails.log; echo "PASS a bound of 2 edges fails"; \
	  else echo "FAIL a bound of 2 edges was not seen to fail"; exit 1; fi
