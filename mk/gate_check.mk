# ============================================================================
# gate_check.mk : clock gates watched in both benches
# ============================================================================

.PHONY: check-clock-gates check-clock-gates-fails

GATE_CHECK_DIR     := $(BUILD)/gate_check
GATE_CHECK_ENGINE  := designs/fsp_engine.json
GATE_CHECK_TOP     := designs/esposende_fsp.json
GATE_CHECK_MONITOR := tb/fsp_tb_gate_monitor.sv
GATE_CHECK_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
GATE_CHECK_MODELS  := $(GATE_CHECK_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                      $(GATE_CHECK_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                      $(GATE_CHECK_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                      $(GATE_CHECK_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                      $(GATE_CHECK_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                      tb/fsp_tb_cells.v
GATE_CHECK_VERILATOR := verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
                        -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps

# File lists from the design descriptions, so the check and sign-off agree
gate_check_field = $(shell python3 -c 'import json; d = json.load(open("$(1)")); print(" ".join($(2)) if isinstance($(2), list) else $(2))')

GATE_CHECK_ENGINE_RTL   := $(call gate_check_field,$(GATE_CHECK_ENGINE),d["files"])
GATE_CHECK_ENGINE_BENCH := $(call gate_check_field,$(GATE_CHECK_ENGINE),d["bench"]["files"])
GATE_CHECK_ENGINE_TB    := $(call gate_check_field,$(GATE_CHECK_ENGINE),d["bench"]["top"])
GATE_CHECK_TOP_RTL      := $(call gate_check_field,$(GATE_CHECK_TOP),d["files"])
GATE_CHECK_TOP_BENCH    := $(call gate_check_field,$(GATE_CHECK_TOP),d["bench"]["files"])
GATE_CHECK_TOP_TB       := $(call gate_check_field,$(GATE_CHECK_TOP),d["bench"]["top"])

# Kit clock gates in the RTL. Each engine holds 17. The top adds 181 of its
# own, 111 of them one per FIFO entry.
GATE_CHECK_ENGINE_GATES := 17
GATE_CHECK_TOP_GATES    := 249

# Runs in which every gate closes, and their time limits. The reset runs
# reset the design while it works, the top's once in scan mode.
GATE_CHECK_ENGINE_RUNS    := +test=interior +test=stalls +test=reset
GATE_CHECK_TOP_RUNS       := +test=workload +test=axi_stress +test=reset_both
GATE_CHECK_ENGINE_SECONDS := 60
GATE_CHECK_TOP_SECONDS    := 120

# ----------------------------------------------------------------------------
# Benches with the monitor
# ----------------------------------------------------------------------------
# Sign-off's benches may watch only the design's ports, so the monitor, which
# is bound to every clock gate cell, is built into benches of its own here.
# Arguments: folder, bench top, design description, RTL and bench files
define gate_check_build
$(1)/obj/V$(2): $(GATE_CHECK_MODELS) $(GATE_CHECK_MONITOR) $(3)
	@mkdir -p $(1)
	@echo "verilator: $(2) in $(1)"
	@$(GATE_CHECK_VERILATOR) --top-module $(2) --Mdir $(1)/obj -o V$(2) \
	    $(GATE_CHECK_MODELS) $(filter-out %.json,$(3)) $(GATE_CHECK_MONITOR) \
	    > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

GATE_CHECK_ENGINE_FILES := $(GATE_CHECK_ENGINE) $(GATE_CHECK_ENGINE_RTL) $(GATE_CHECK_ENGINE_BENCH)
GATE_CHECK_TOP_FILES    := $(GATE_CHECK_TOP) $(GATE_CHECK_TOP_RTL) $(GATE_CHECK_TOP_BENCH)

$(eval $(call gate_check_build,$(GATE_CHECK_DIR)/fsp_engine,$(GATE_CHECK_ENGINE_TB),$(GATE_CHECK_ENGINE_FILES)))
$(eval $(call gate_check_build,$(GATE_CHECK_DIR)/esposende_fsp,$(GATE_CHECK_TOP_TB),$(GATE_CHECK_TOP_FILES)))

# ----------------------------------------------------------------------------
# Verdict of one level
# ----------------------------------------------------------------------------
# A run passes when it ends by itself within its limit with BENCH PASS and no
# error, and prints one line for each expected gate. The level passes when no
# edge passed a closed gate and every gate closed in at least one cycle.
# Arguments: name, folder, ENGINE or TOP
define gate_check_judge
ulimit -c 0; failed=0; logs=; start=$$(date +%s.%N); \
for args in $(GATE_CHECK_$(3)_RUNS); do \
  name=$$(echo $$args | sed 's/^+test=//; s/[^A-Za-z0-9_]/_/g'); log=$(2)/$$name.log; logs="$$logs $$log"; \
  status=0; timeout $(GATE_CHECK_$(3)_SECONDS) $(2)/obj/V$(GATE_CHECK_$(3)_TB) $$args +verilator+quiet +period_ns=$(MAIN_PERIOD_NS) \
      > $$log 2>&1 || status=$$?; \
  if [ $$status = 124 ]; then echo "FAIL $(1) $$name: no end within $(GATE_CHECK_$(3)_SECONDS) s"; failed=1; \
  elif [ $$status != 0 ]; then echo "FAIL $(1) $$name: exit $$status"; failed=1; fi; \
  if grep -q '%Error' $$log; then grep -m 3 '%Error' $$log | sed "s/^/FAIL $(1) $$name: /"; failed=1; fi; \
  if ! grep -qx 'BENCH PASS' $$log || grep -q '^BENCH FAIL' $$log; then \
      echo "FAIL $(1) $$name: no BENCH PASS"; failed=1; fi; \
  lines=$$(grep -c '^gate ' $$log); \
  parsed=$$(grep -cE '^gate [^ ]+: [0-9]+ of [1-9][0-9]* functional cycles closed, [0-9]+ edges passed while closed$$' $$log); \
  if [ $$lines != $$parsed ]; then echo "FAIL $(1) $$name: $$((lines - parsed)) gate lines not understood"; failed=1; fi; \
  if [ $$parsed != $(GATE_CHECK_$(3)_GATES) ]; then \
      echo "FAIL $(1) $$name: $$parsed of $(GATE_CHECK_$(3)_GATES) gates reported"; failed=1; fi; \
done; \
set -- $$(cat $$logs | awk '/^gate / { closed[$$2] += $$3; passed += $$9 } \
    END { least = -1; for (g in closed) { gates++; if (least < 0 || closed[g] < least) least = closed[g] } \
          printf "%d %d %d\n", gates, (gates ? least : 0), passed }'); \
if [ "$$1" != $(GATE_CHECK_$(3)_GATES) ] || [ "$$2" -lt 1 ] || [ "$$3" != 0 ]; then failed=1; fi; \
printf "%s %s: %d of %d clock gates watched in %s, closed in at least %d functional cycles each, %d edges passed while closed, %.1f s\n" \
    $$([ $$failed = 0 ] && echo PASS || echo FAIL) $(1) "$$1" $(GATE_CHECK_$(3)_GATES) \
    "$$(echo $(GATE_CHECK_$(3)_RUNS) | sed 's/+test=//g; s/ /, /g')" "$$2" "$$3" "$$(echo "$$(date +%s.%N) - $$start" | bc)"; \
[ $$failed = 0 ]
endef

check-clock-gates: $(GATE_CHECK_DIR)/fsp_engine/obj/V$(GATE_CHECK_ENGINE_TB) $(GATE_CHECK_DIR)/esposende_fsp/obj/V$(GATE_CHECK_TOP_TB)
	@$(call gate_check_judge,fsp_engine,$(GATE_CHECK_DIR)/fsp_engine,ENGINE)
	@$(call gate_check_judge,esposende_fsp,$(GATE_CHECK_DIR)/esposende_fsp,TOP)

# ----------------------------------------------------------------------------
# The check on planted faults in the minimum stage's gate
# ----------------------------------------------------------------------------
# In a copy of the minimum stage the gate's test enable is inverted, so the
# gate stays open in every functional cycle, and in another its enable is
# tied high. The partition run must fail on the first with the test enable or
# an edge through the closed gate, and on the second as a gate never closed.
# Arguments: name, sed expression, message looked for
define gate_check_fault
.PHONY: check-clock-gates-fails-$(1)

$(GATE_CHECK_DIR)/$(1)/fsp_sad_minimum.v: rtl/fsp_sad_minimum.v
	@mkdir -p $(GATE_CHECK_DIR)/$(1)
	@sed "$(2)" $$< > $$@.new
	@test "$$$$(diff $$< $$@.new | grep -c '^[<>]')" = 2 \
	    || { echo "FAIL $(1): the line to change is not found once in $$<"; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@

$(call gate_check_build,$(GATE_CHECK_DIR)/$(1),$(GATE_CHECK_ENGINE_TB),$(GATE_CHECK_ENGINE) $(filter-out rtl/fsp_sad_minimum.v,$(GATE_CHECK_ENGINE_RTL)) $(GATE_CHECK_DIR)/$(1)/fsp_sad_minimum.v $(GATE_CHECK_ENGINE_BENCH))

check-clock-gates-fails-$(1): $(GATE_CHECK_DIR)/$(1)/obj/V$(GATE_CHECK_ENGINE_TB)
	@verdict=0; { $$(call gate_check_judge,$(1),$(GATE_CHECK_DIR)/$(1),ENGINE); } > $(GATE_CHECK_DIR)/$(1)/verdict.log 2>&1 \
	    || verdict=$$$$?; \
	  if [ $$$$verdict != 0 ] && grep -q '^FAIL $(1) .*%Error.*\($(3)\)' $(GATE_CHECK_DIR)/$(1)/verdict.log; \
	  then grep -m 1 '%Error.*\($(3)\)' $(GATE_CHECK_DIR)/$(1)/verdict.log; echo "PASS $(1): the check fails"; \
	  else cat $(GATE_CHECK_DIR)/$(1)/verdict.log; echo "FAIL $(1): the check did not fail on it"; exit 1; fi
endef

$(eval $(call gate_check_fault,sce_inverted,s/\.test_enable (scan_mode)/.test_enable (~scan_mode)/,test enable high\|passed a closed gate))
$(eval $(call gate_check_fault,gate_open,s/\.enable      (capture | scanning)/.enable      (1'b1)/,never closed))

check-clock-gates-fails: check-clock-gates-fails-sce_inverted check-clock-gates-fails-gate_open
