# ============================================================================
# sim.mk : top-level bench, cases, read-latency and px_ready checks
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

.PHONY: cases check-cases check-cases-fails bench bench-reset-sweeps check-bench-checker \
        check-latency check-latency-fails check-px-ready check-px-ready-fails bench-signoff model-self-test

# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

model-self-test:
	python3 model/fsp_model.py --self-test
	@mkdir -p $(TB_DIR); if python3 model/fsp_model.py --self-test --fault tie_last > $(TB_DIR)/model-fault.log 2>&1; \
	  then echo "FAIL the self-test passed a model with the tie rule flipped"; exit 1; \
	  else echo "PASS the self-test fails with the tie rule flipped"; fi

cases:
	python3 model/fsp_cases.py --out $(TB_CASES) --period-ns $(MAIN_PERIOD_NS)

# Every case written again and compared with the committed files
CASES_CHECK_DIR := $(BUILD)/cases_check
CASES_REFERENCE ?= $(TB_CASES)

check-cases:
	@rm -rf $(CASES_CHECK_DIR)/cases; mkdir -p $(CASES_CHECK_DIR)
	@python3 model/fsp_cases.py --out $(CASES_CHECK_DIR)/cases --period-ns $(MAIN_PERIOD_NS) \
	    > $(CASES_CHECK_DIR)/generate.log 2>&1 || { cat $(CASES_CHECK_DIR)/generate.log; echo "FAIL the case generator failed"; exit 1; }
	@if diff -r -q $(CASES_CHECK_DIR)/cases $(CASES_REFERENCE) > $(CASES_CHECK_DIR)/diff.log; then \
	    echo "PASS $$(ls $(CASES_CHECK_DIR)/cases | wc -l) cases written again equal $(CASES_REFERENCE)"; \
	  else cat $(CASES_CHECK_DIR)/diff.log; echo "FAIL the cases written again differ from $(CASES_REFERENCE)"; exit 1; fi

# The comparison must fail on a copy of the cases with one program line changed
CASES_FAULT_DIR := $(BUILD)/cases_fault

check-cases-fails:
	@rm -rf $(CASES_FAULT_DIR); mkdir -p $(CASES_FAULT_DIR)
	@cp -r $(TB_CASES) $(CASES_FAULT_DIR)/reference
	@sed -i '3y/0123456789abcdef/123456789abcdef0/' $(CASES_FAULT_DIR)/reference/reset_main_sweep/program.hex
	@if $(MAKE) --no-print-directory check-cases CASES_REFERENCE=$(CASES_FAULT_DIR)/reference \
	      CASES_CHECK_DIR=$(CASES_FAULT_DIR) > $(CASES_FAULT_DIR)/check.log 2>&1; then \
	    cat $(CASES_FAULT_DIR)/check.log; echo "FAIL the comparison passed a changed case file"; exit 1; fi
	@grep 'reset_main_sweep/program.hex differ' $(CASES_FAULT_DIR)/check.log \
	  || { cat $(CASES_FAULT_DIR)/check.log; echo "FAIL the comparison failed for another reason"; exit 1; }
	@echo "PASS the comparison fails on a changed line of reset_main_sweep/program.hex"

# ----------------------------------------------------------------------------
# Top-level bench
# ----------------------------------------------------------------------------

$(TB_BINARY): $(TB_DESIGN) $(TB_RTL) $(TB_BENCH) tb/fsp_tb_cells.v
	mkdir -p $(TB_DIR)
	$(TB_VERILATOR) --top-module esposende_fsp_tb --Mdir $(TB_DIR)/obj -o Vesposende_fsp_tb \
	    $(TB_MODELS) $(TB_RTL) $(TB_BENCH) \
	    > $(TB_DIR)/build.log 2>&1 || { tail -30 $(TB_DIR)/build.log; exit 1; }

# Runs each line of plusargs on its input. A run passes when its last line is BENCH PASS.
TB_RUN_EACH  = { failed=0; runs=0; total_start=$$(date +%s.%N); while read -r args; do \
	      [ -n "$$args" ] || continue; runs=$$((runs + 1)); \
	      name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	      start=$$(date +%s.%N); \
	      $(TB_BINARY) $$args +verilator+quiet +period_ns=$(MAIN_PERIOD_NS) > $(TB_DIR)/$$name.log 2>&1; \
	      seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	      if [ "$$(grep -v '^- ' $(TB_DIR)/$$name.log | tail -n 1)" = "BENCH PASS" ]; then status=PASS; \
	      elif grep -q "^esposende_fsp:bench:run/$$name " tb/pending 2>/dev/null; then status=MISS; \
	      else status=FAIL; failed=$$((failed + 1)); fi; \
	      printf "%-4s %-24s %6.2f s\n" $$status $$name $$seconds; \
	      grep -h '^FIGURE\|^BENCH FAIL' $(TB_DIR)/$$name.log | head -3 | sed 's/^/     /'; \
	    done; \
	    echo "total $$(echo "$$(date +%s.%N) - $$total_start" | bc | cut -c1-6) s"; \
	    [ $$runs -gt 0 ] || echo "FAIL no runs"; [ $$runs -gt 0 ] && [ $$failed -eq 0 ]; }

# Every run of the design description
bench: $(TB_BINARY)
	@python3 -c 'import json; print("\n".join(json.load(open("$(TB_DESIGN)"))["bench"]["plusargs"]))' \
	  | $(TB_RUN_EACH)

# The reset sweep cases at the main period, the runs of sign-off's extra bench
# of the top, which must name the bench files of the design description
TB_SIGNOFF   := signoff/esposende_fsp.toml

bench-reset-sweeps: $(TB_BINARY)
	@python3 -c 'import json, tomllib; bench = json.load(open("$(TB_DESIGN)"))["bench"]; \
	    extra = [b for b in tomllib.load(open("$(TB_SIGNOFF)", "rb")).get("extra_bench", []) if b["top"] == bench["top"]]; \
	    assert all(b["files"] == bench["files"] for b in extra), "the extra bench names other files than the design"; \
	    print("\n".join(a for b in extra for a in b["plusargs"]))' \
	  | $(TB_RUN_EACH)

# The protocol checker must fail on a read burst moved across a 4 KB boundary,
# the frame-store checks on a buffer overwritten before it is read, the
# set-against-clear watch on a window shorter than any design can meet, the
# input start checks on frame-done pulses seen 64 cycles late, and the address
# check on an expected BASE of 0xA1000000 where 0xA5A00000 is programmed
check-bench-checker: $(TB_BINARY)
	@$(TB_BINARY) +test=workload +inject=cross4k +verilator+quiet +period_ns=$(MAIN_PERIOD_NS) > $(TB_DIR)/inject.log 2>&1; \
	  if grep -q '^BENCH FAIL.*crosses a 4 KB boundary' $(TB_DIR)/inject.log && \
	     ! grep -q '^BENCH PASS' $(TB_DIR)/inject.log; \
	  then grep -m 1 '^BENCH FAIL' $(TB_DIR)/inject.log; echo "PASS the injected 4 KB crossing fails the bench"; \
	  else echo "FAIL the injected 4 KB crossing was not caught"; exit 1; fi
	@$(TB_BINARY) +test=workload +inject=overwrite +verilator+quiet +period_ns=$(MAIN_PERIOD_NS) > $(TB_DIR)/overwrite.log 2>&1; \
	  if grep -q '^BENCH FAIL.*finds data of tag' $(TB_DIR)/overwrite.log && \
	     ! grep -q '^BENCH PASS' $(TB_DIR)/overwrite.log; \
	  then grep -m 1 '^BENCH FAIL' $(TB_DIR)/overwrite.log; echo "PASS the injected overwrite of a buffer still to be read fails the bench"; \
	  else echo "FAIL the injected overwrite was not caught"; exit 1; fi
	@$(TB_BINARY) +test=pixel_errors +inject=short_watch +keep_going +all_failures +verilator+quiet +period_ns=$(MAIN_PERIOD_NS) > $(TB_DIR)/short_watch.log 2>&1; \
	  if grep -q 'never reached status_error' $(TB_DIR)/short_watch.log; \
	  then grep -m 1 'never reached status_error' $(TB_DIR)/short_watch.log; echo "PASS a one-cycle window fails the set-against-clear watch"; \
	  else echo "FAIL the set-against-clear watch did not fail with a one-cycle window"; exit 1; fi
	@$(TB_BINARY) +test=workload +inject=late_done +keep_going +all_failures +verilator+quiet +period_ns=$(MAIN_PERIOD_NS) > $(TB_DIR)/late_done.log 2>&1; \
	  if grep -q 'started in cycle .* before frame-done' $(TB_DIR)/late_done.log; \
	  then grep -m 1 'started in cycle' $(TB_DIR)/late_done.log; echo "PASS late frame-done pulses fail the input start checks"; \
	  else echo "FAIL the input start checks did not fail with late frame-done pulses"; exit 1; fi
	@$(TB_BINARY) +test=reset_apb +inject=base +verilator+quiet +period_ns=$(MAIN_PERIOD_NS) > $(TB_DIR)/base.log 2>&1; \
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
	@$(LATENCY_BINARY) +test=motion +keep_going +verilator+quiet +period_ns=$(MAIN_PERIOD_NS) > $(TB_DIR)/latency.log 2>&1; \
	  grep -h '^latency\|^BENCH' $(TB_DIR)/latency.log; \
	  [ "$$(grep -v '^- ' $(TB_DIR)/latency.log | tail -n 1)" = "BENCH PASS" ]

# The check must fail when its bound is set below what the design needs. The
# design writes a beat 3 edges after its transfer edge, so a bound of 2 fails.
check-latency-fails: $(LATENCY_BINARY)
	@$(LATENCY_BINARY) +test=motion +keep_going +bound=2 +verilator+quiet +period_ns=$(MAIN_PERIOD_NS) > $(TB_DIR)/latency-fails.log 2>&1; \
	  if grep -q '^BENCH FAIL' $(TB_DIR)/latency-fails.log && ! grep -q '^BENCH PASS' $(TB_DIR)/latency-fails.log; \
	  then grep -m 1 '^BENCH FAIL' $(TB_DIR)/latency-fails.log; echo "PASS a bound of 2 edges fails"; \
	  else echo "FAIL a bound of 2 edges was not seen to fail"; exit 1; fi

# ----------------------------------------------------------------------------
# px_ready causes
# ----------------------------------------------------------------------------

PX_READY_DIR    := $(TB_DIR)/px_ready
PX_READY_BINARY := $(PX_READY_DIR)/obj/Vesposende_fsp_tb
PX_READY_TESTS  := workload motion pixel_errors reconfig restart_window
PX_READY_PLANT  := $(TB_DIR)/px_ready_plant

# Arguments: folder, RTL files
define px_ready_build
	mkdir -p $(1)
	$(TB_VERILATOR) --top-module esposende_fsp_tb --Mdir $(1)/obj -o Vesposende_fsp_tb \
	    $(TB_MODELS) $(2) $(TB_BENCH) tb/fsp_px_ready_check.sv \
	    > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

# A run passes when its last line before the summary is BENCH PASS and the
# summary finds no unexplained cycle. Arguments: folder, test
define px_ready_run
$(1)/obj/Vesposende_fsp_tb +test=$(2) +verilator+quiet +period_ns=$(MAIN_PERIOD_NS) > $(1)/$(2).log 2>&1; \
	[ "$$(grep -v '^- \|^px_ready: ' $(1)/$(2).log | tail -n 1)" = "BENCH PASS" ] && \
	[ "$$(grep -c '^px_ready: ' $(1)/$(2).log)" = 1 ] && \
	grep -q '^px_ready: [0-9]* low cycles, .*, 0 unexplained$$' $(1)/$(2).log
endef

$(PX_READY_BINARY): $(TB_DESIGN) $(TB_RTL) $(TB_BENCH) tb/fsp_px_ready_check.sv tb/fsp_tb_cells.v
	$(call px_ready_build,$(PX_READY_DIR),$(TB_RTL))

check-px-ready: $(PX_READY_BINARY)
	@failed=0; for test in $(PX_READY_TESTS); do \
	  start=$$(date +%s.%N); \
	  if $(call px_ready_run,$(PX_READY_DIR),$$test); then status=PASS; else status=FAIL; failed=$$((failed + 1)); fi; \
	  printf "%-4s %-16s %7.2f s\n" $$status $$test $$(echo "$$(date +%s.%N) - $$start" | bc); \
	  grep -h '^px_ready: \|^BENCH\|%Error' $(PX_READY_DIR)/$$test.log | head -4 | sed 's/^/     /'; \
	done; [ $$failed -eq 0 ]

# The check must fail on a copy of the pixel input that drops px_ready for a
# cycle after each accepted pixel with px_power[5:0] equal to 5
PX_READY_PLANT_RTL = $(patsubst rtl/fsp_pixel_in.v,$(PX_READY_PLANT)/rtl/fsp_pixel_in.v,$(TB_RTL))

$(PX_READY_PLANT)/rtl/fsp_pixel_in.v: rtl/fsp_pixel_in.v mk/sim.mk
	@mkdir -p $(@D)
	@sed 's/px_ready <= ready_next;/px_ready <= ready_next \&\& !(accept \&\& px_power[5:0] == 6'"'"'d5);/' $< > $@
	@test "$$(diff $< $@ | grep -c '^[<>]')" = 2 \
	    || { rm -f $@; echo "FAIL the line to change is not found once in rtl/fsp_pixel_in.v"; exit 1; }

$(PX_READY_PLANT)/obj/Vesposende_fsp_tb: $(TB_DESIGN) $(TB_RTL) $(TB_BENCH) $(PX_READY_PLANT)/rtl/fsp_pixel_in.v \
                                         tb/fsp_px_ready_check.sv tb/fsp_tb_cells.v
	$(call px_ready_build,$(PX_READY_PLANT),$(PX_READY_PLANT_RTL))

check-px-ready-fails: $(PX_READY_PLANT)/obj/Vesposende_fsp_tb
	@if $(call px_ready_run,$(PX_READY_PLANT),workload); then \
	    grep -h '^px_ready: \|^BENCH' $(PX_READY_PLANT)/workload.log; echo "FAIL the check passed the planted px_ready drop"; exit 1; fi
	@grep -m 1 '^px_ready: unexplained low cycle' $(PX_READY_PLANT)/workload.log \
	  || { tail -20 $(PX_READY_PLANT)/workload.log; echo "FAIL the planted run failed for another reason"; exit 1; }
	@echo "PASS the check fails on the planted px_ready drop"
