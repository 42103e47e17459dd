# ============================================================================
# flat_power.mk : workload power of both levels, flat
# ============================================================================

.PHONY: flat-power flat-power-fails

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
FLAT_POWER_DIR       := $(BUILD)/flat_power
FLAT_POWER_VIEWS     := $(FLAT_POWER_DIR)/views
FLAT_POWER_TOP_DB    ?= $(BUILD)/layout/esposende_fsp/7_droute.odb
FLAT_POWER_ENGINE_DB ?= $(BUILD)/layout/fsp_engine/7_droute.odb
FLAT_POWER_SDC       ?= constraints/esposende_fsp_func.sdc
FLAT_POWER_CELL_LIB  ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
FLAT_POWER_MIN_PCT   ?= 95
FLAT_POWER_REPORT    ?= $(FLAT_POWER_DIR)/report.txt
FLAT_POWER_THREADS   ?= $(THREADS)
FLAT_POWER_DESIGN    := designs/esposende_fsp.json

# The bench, its files and the workload run's plusargs from the design
# description, so that this run and sign-off's agree
flat_power_field = $(shell python3 -c 'import json; d = json.load(open("$(FLAT_POWER_DESIGN)")); print($(1))')

FLAT_POWER_TB    := $(call flat_power_field,d["bench"]["top"])
FLAT_POWER_BENCH := $(call flat_power_field," ".join(d["bench"]["files"]))
FLAT_POWER_RUN   := $(call flat_power_field,next(a for a in d["bench"]["plusargs"] if a.split()[0] == "+test=workload"))
FLAT_POWER_SCOPE := $(FLAT_POWER_TB)/dut
FLAT_POWER_DATA  := $(wildcard tests/cases/workload/*)

FLAT_POWER_SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FLAT_POWER_MODELS := $(FLAT_POWER_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     $(FLAT_POWER_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                     $(FLAT_POWER_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                     $(FLAT_POWER_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                     $(FLAT_POWER_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                     tb/fsp_tb_cells.v
FLAT_POWER_DUMP   := tb/fsp_tb_saif_dump.vlt tb/fsp_tb_saif_dump.sv

# OpenROAD runs the analysis, as sign-off's power check does. The router's
# power read the partition's registers a third lower on the same inputs
# (49.7 mW against sign-off's 56.8 mW on the interior run's activity), so
# it serves only for comparison (FLAT_POWER_TOOL=$(PNR)).
FLAT_POWER_TOOL      ?= openroad -no_init
FLAT_POWER_YOSYS     ?= yosys
FLAT_POWER_VERILATOR ?= verilator --binary --timing -j $(FLAT_POWER_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
                        -DFUNCTIONAL --timescale 1ns/1ps --trace-saif --trace-underscore

flat_power_time = /usr/bin/time -f "time: $(1) %e s %M kB" -o $(FLAT_POWER_DIR)/$(1).time

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
# Each level is written and extracted as flat timing does it, in one session.
# A level is written again only when its database's content changes, since
# the netlists start a long bench build.
# Arguments: level, database
define flat_power_views
$(FLAT_POWER_VIEWS)/$(1).sha256: FORCE
	@test -f $(2) || { echo "flat power: no database $(2)" >&2; exit 1; }
	@mkdir -p $(FLAT_POWER_VIEWS)
	@sha256sum < $(2) > $$@.new
	@sha256sum flow/flat_timing.tcl >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLAT_POWER_VIEWS)/$(1).source: $(FLAT_POWER_VIEWS)/$(1).sha256
	@test -n "$$(PNR)" || { echo "flat power: PNR is empty; tools/tools.mk or the make command must name the router" >&2; exit 1; }
	@rm -f $$@
	@FLAT_STEP=views FLAT_LEVEL=$(1) FLAT_DB=$(2) FLAT_DIR=$(FLAT_POWER_VIEWS) \
	PLATFORM_DIR=$$(PLATFORM_DIR) SRAM_DIR=$$(SRAM_DIR) THREADS=$(FLAT_POWER_THREADS) \
	$(call flat_power_time,views_$(1)) nice $$(PNR) -exit flow/flat_timing.tcl > $(FLAT_POWER_VIEWS)/$(1).log 2>&1 \
	    || { tail -20 $(FLAT_POWER_VIEWS)/$(1).log; echo "flat power: views of $(1) failed" >&2; exit 1; }
	@rm -f $(FLAT_POWER_VIEWS)/$(1)_slow.spef $(FLAT_POWER_VIEWS)/$(1)_fast.spef
	@test -s $$@ || { echo "flat power: no views of $(1)" >&2; exit 1; }
	@grep '^views:' $(FLAT_POWER_VIEWS)/$(1).log
endef

$(eval $(call flat_power_views,esposende_fsp,$(FLAT_POWER_TOP_DB)))
$(eval $(call flat_power_views,fsp_engine,$(FLAT_POWER_ENGINE_DB)))

FLAT_POWER_SOURCES := $(FLAT_POWER_VIEWS)/esposende_fsp.source $(FLAT_POWER_VIEWS)/fsp_engine.source

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit's Verilog models take their inputs through the timing checks'
# delayed signals, which Verilator never drives, so the cells are built
# from the Liberty functions instead. The clock gate has a state table and
# no function there, so it is left out and comes from tb/fsp_tb_cells.v.
$(FLAT_POWER_DIR)/cells.v:
	@mkdir -p $(@D)
	@$(FLAT_POWER_YOSYS) -q -p "read_liberty -ignore_miss_func $(FLAT_POWER_CELL_LIB); write_verilog -noattr $@.new" \
	    > $(FLAT_POWER_DIR)/cells.log 2>&1 || { tail -5 $(FLAT_POWER_DIR)/cells.log; exit 1; }
	@! grep -q '^module sg13g2_slgcp_1\b' $@.new \
	    || { echo "flat power: the Liberty models hold a clock gate of their own" >&2; exit 1; }
	@mv $@.new $@

# ----------------------------------------------------------------------------
# Workload run on the netlists
# ----------------------------------------------------------------------------
# scan_mode is the bench's own, low in this run, and scan_en is tied low.
# The run must pass the bench's checks, or its activity is not used.
FLAT_POWER_BINARY := $(FLAT_POWER_DIR)/obj/V$(FLAT_POWER_TB)
FLAT_POWER_SAIF   := $(FLAT_POWER_DIR)/workload.saif

$(FLAT_POWER_BINARY): $(FLAT_POWER_DIR)/cells.v $(FLAT_POWER_SOURCES) $(FLAT_POWER_MODELS) $(FLAT_POWER_BENCH) \
                      $(FLAT_POWER_DUMP) $(FLAT_POWER_DESIGN)
	@echo "flat power: building the gate-level bench in $(FLAT_POWER_DIR)/obj"
	@$(call flat_power_time,build) $(FLAT_POWER_VERILATOR) --top-module $(FLAT_POWER_TB) \
	    --Mdir $(FLAT_POWER_DIR)/obj -o V$(FLAT_POWER_TB) \
	    $(filter %.vlt,$(FLAT_POWER_DUMP)) $(FLAT_POWER_DIR)/cells.v $(FLAT_POWER_MODELS) \
	    $(FLAT_POWER_VIEWS)/esposende_fsp.v $(FLAT_POWER_VIEWS)/fsp_engine.v \
	    $(FLAT_POWER_BENCH) $(filter %.sv,$(FLAT_POWER_DUMP)) > $(FLAT_POWER_DIR)/build.log 2>&1 \
	    || { tail -30 $(FLAT_POWER_DIR)/build.log; exit 1; }

# The run's words, rewritten only when they change, so that a new period or
# run takes a new activity
$(FLAT_POWER_DIR)/run.words: FORCE
	@mkdir -p $(@D)
	@echo '$(FLAT_POWER_RUN) +period_ns=$(MAIN_PERIOD_NS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLAT_POWER_SAIF): $(FLAT_POWER_BINARY) $(FLAT_POWER_DATA) $(FLAT_POWER_DIR)/run.words
	@test -n "$(FLAT_POWER_RUN)" || { echo "flat power: no workload run in $(FLAT_POWER_DESIGN)" >&2; exit 1; }
	@rm -f $@
	@echo "flat power: $(FLAT_POWER_RUN) on the netlists"
	@ulimit -c 0; status=0; \
	$(call flat_power_time,run) $(FLAT_POWER_BINARY) $(FLAT_POWER_RUN) +period_ns=$(MAIN_PERIOD_NS) +saif=$@.new \
	    > $(FLAT_POWER_DIR)/run.log 2>&1 || status=$$?; \
	grep -h '^workload:\|^FIGURE\|^BENCH' $(FLAT_POWER_DIR)/run.log; \
	if [ $$status != 0 ] || ! grep -qx 'BENCH PASS' $(FLAT_POWER_DIR)/run.log || grep -q '^BENCH FAIL' $(FLAT_POWER_DIR)/run.log; then \
	    echo "flat power: the workload run failed (exit $$status), see $(FLAT_POWER_DIR)/run.log" >&2; exit 1; fi; \
	test -s $@.new || { echo "flat power: the run wrote no activity" >&2; exit 1; }
	@mv $@.new $@

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Arguments: activity file, report, command before the tool or nothing
define flat_power_analysis
PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) VIEWS_DIR=$(FLAT_POWER_VIEWS) SDC=$(FLAT_POWER_SDC) \
SAIF=$(1) SAIF_SCOPE=$(FLAT_POWER_SCOPE) REPORT=$(2) MIN_ANNOTATED_PCT=$(FLAT_POWER_MIN_PCT) \
THREADS=$(FLAT_POWER_THREADS) $(3) nice $(FLAT_POWER_TOOL) -exit flow/flat_power.tcl > $(2:.txt=.log) 2>&1
endef

flat-power: $(FLAT_POWER_SAIF) $(FLAT_POWER_SOURCES)
	@rm -f $(FLAT_POWER_REPORT)
	@status=0; $(call flat_power_analysis,$(FLAT_POWER_SAIF),$(FLAT_POWER_REPORT),$(call flat_power_time,power)) \
	    || status=$$?; \
	if [ ! -s $(FLAT_POWER_REPORT) ]; then \
	    tail -5 $(FLAT_POWER_REPORT:.txt=.log); echo "flat power: no report, see $(FLAT_POWER_REPORT:.txt=.log)" >&2; exit 1; fi; \
	for step in views_esposende_fsp views_fsp_engine build run power; do \
	    if [ -f $(FLAT_POWER_DIR)/$$step.time ]; then cat $(FLAT_POWER_DIR)/$$step.time; fi; \
	done >> $(FLAT_POWER_REPORT); \
	grep '^activity:\|^power: .* by cell\|^flat power:\|^time:' $(FLAT_POWER_REPORT); \
	grep -qx 'flat power: PASS' $(FLAT_POWER_REPORT) && [ $$status = 0 ]

# ----------------------------------------------------------------------------
# Seen to fail
# ----------------------------------------------------------------------------
# The activity of u_engine3 is taken out of a copy of the run's file. Its
# pins, near a quarter of the design's, are then unannotated, and the run
# must fail on the annotation limit.
FLAT_POWER_FAILS := $(FLAT_POWER_DIR)/fails

flat-power-fails: $(FLAT_POWER_SAIF) $(FLAT_POWER_SOURCES)
	@mkdir -p $(FLAT_POWER_FAILS)
	@awk -v name=u_engine3 '!skip && $$0 ~ "^ *\\(INSTANCE " name "$$" { skip = 1; indent = substr($$0, 1, index($$0, "(") - 1); removed++; next } \
	    skip { if ($$0 == indent ")") skip = 0; next } { print } END { exit removed != 1 }' \
	    $(FLAT_POWER_SAIF) > $(FLAT_POWER_FAILS)/workload.saif \
	    || { echo "flat power: the activity of u_engine3 is not found once in $(FLAT_POWER_SAIF)" >&2; exit 1; }
	@rm -f $(FLAT_POWER_FAILS)/report.txt
	@status=0; $(call flat_power_analysis,$(FLAT_POWER_FAILS)/workload.saif,$(FLAT_POWER_FAILS)/report.txt) || status=$$?; \
	grep -h '^activity:\|^flat power:' $(FLAT_POWER_FAILS)/report.txt; \
	if [ $$status != 0 ] && grep -q '^activity: .* under the limit' $(FLAT_POWER_FAILS)/report.txt \
	    && grep -qx 'flat power: FAIL' $(FLAT_POWER_FAILS)/report.txt; \
	then echo "flat power: fails without the activity of u_engine3, as it must"; \
	else echo "flat power: passed without the activity of u_engine3" >&2; exit 1; fi
