# ============================================================================
# tools.mk : tool commands and their recipes
# ============================================================================

.PHONY: synth synth-engine synth-top synth-engine-lanes timing-engine timing-top early early-engine early-top \
        equiv equiv-engine equiv-top equiv-routed equiv-routed-engine equiv-routed-top equiv-routed-engine-fails sim-engine-4state tool-versions FORCE

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
GATESYN  ?= gatesyn
PNR      ?= laypnr
POPPY    ?= poppy
EQCHECK  ?= eqcheck
SIGNOFF  ?= signoff

SYNTH_DIR  := $(BUILD)/synth
EARLY_DIR  := $(BUILD)/signoff_early
SYNTH_RTL  := $(sort $(wildcard rtl/*.v))
SYNTH_TCL  := tools/synth.tcl
LANES      ?= 32

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# A level is built again only when the content of an input changes, because
# every checkout gets new dates. Its stamp holds the hashes of the inputs,
# the words of the run and the tool's version, and is rewritten only when
# they differ.
# Arguments: level, folder, SDC, extra words for the script
define synth_level
$(2)/inputs.sha256: FORCE
	@mkdir -p $(2)
	@{ $(GATESYN) --version; echo '$(4)'; sha256sum $(SYNTH_TCL) constraints/*.sdc $(SYNTH_RTL); } > $(2)/inputs.new
	@if cmp -s $(2)/inputs.new $$@; then rm $(2)/inputs.new; else mv $(2)/inputs.new $$@; fi

$(2)/synth.v: $(2)/inputs.sha256
	@echo "synthesis: $(1) in $(2)"
	@rm -f $$@
	@set -o pipefail; nice $(GATESYN) $(SYNTH_TCL) top $(1) out $(2) sdc $(3) \
	    files "$(SYNTH_RTL)" $(4) 2>&1 | tee $(2)/synth.log | grep -E 'FLOW-040|Warning|ERROR' || true
	@test -s $$@ || { echo "synthesis: $(1) failed, see $(2)/synth.log" >&2; exit 1; }
endef

$(eval $(call synth_level,fsp_engine,$(SYNTH_DIR)/fsp_engine,constraints/fsp_engine_func.sdc,))
$(eval $(call synth_level,esposende_fsp,$(SYNTH_DIR)/esposende_fsp,constraints/esposende_fsp_func.sdc,blackbox fsp_engine))
$(eval $(call synth_level,fsp_engine,$(SYNTH_DIR)/fsp_engine_lanes$(LANES),constraints/fsp_engine_func.sdc,parameters LANES=$(LANES)))

synth-engine: $(SYNTH_DIR)/fsp_engine/synth.v
synth-top: $(SYNTH_DIR)/esposende_fsp/synth.v
synth: synth-engine synth-top

# Another size of the partition, for the cell count only (make synth-engine-lanes LANES=16)
synth-engine-lanes: $(SYNTH_DIR)/fsp_engine_lanes$(LANES)/synth.v

# Slow-corner timing of the netlists under their constraints, with ideal
# clocks; the top is linked with the partition's netlist in place of its view
timing-engine: $(SYNTH_DIR)/fsp_engine/synth.v
	TOP=fsp_engine NETLISTS="$<" SDC=constraints/fsp_engine_func.sdc \
	    nice $(PNR) -exit tools/synth_timing.tcl > $(SYNTH_DIR)/fsp_engine/timing.txt 2>&1
	@grep -E '^(tns|wns)' $(SYNTH_DIR)/fsp_engine/timing.txt

timing-top: $(SYNTH_DIR)/esposende_fsp/synth.v $(SYNTH_DIR)/fsp_engine/synth.v
	TOP=esposende_fsp NETLISTS="$^" SDC=constraints/esposende_fsp_func.sdc \
	    nice $(PNR) -exit tools/synth_timing.tcl > $(SYNTH_DIR)/esposende_fsp/timing.txt 2>&1
	@grep -E '^(tns|wns)' $(SYNTH_DIR)/esposende_fsp/timing.txt

# ----------------------------------------------------------------------------
# Early sign-off of the synthesized netlists
# ----------------------------------------------------------------------------
early-engine: $(SYNTH_DIR)/fsp_engine/synth.v
	$(SIGNOFF) run signoff/fsp_engine.toml --early $< --out $(EARLY_DIR)/fsp_engine

early-top: $(SYNTH_DIR)/esposende_fsp/synth.v
	$(SIGNOFF) run signoff/esposende_fsp.toml --early $< --out $(EARLY_DIR)/esposende_fsp

early: early-engine early-top

# ----------------------------------------------------------------------------
# Equivalence of the synthesized netlists with the RTL
# ----------------------------------------------------------------------------
# The checker refuses inputs in its working folder and paths through a
# link, so each job runs in the real folder of its level, with its inputs in
# in/ and the synthesis hints and stages in hints/.
#
# The partition's jobs let an x of the RTL stand for any value. Its write-back
# queue of three words is read with a two-bit index, and the reference holds
# x for a fourth place that the index never reaches after reset. The checker
# does not find that by itself, so a job that asks the netlist to match every
# value of the x gave no answer. The findings of the reference name the read.
EQUIV_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(foreach macro,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# Arguments: level, folder, clocks, extra words for the reference, target, pairing, x of the RTL
define equiv_level
$(2)/equiv.yaml: $(2)/synth.v
	@mkdir -p $(2)/in
	$(GATESYN) ref --top $(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) $(4) --findings $(2)/findings.txt \
	    -o $(2)/in/reference.v $(SYNTH_RTL) > $(2)/reference.log 2>&1
	cp $(2)/synth.v $(2)/in/synth.v
	@{ echo "input_paths:"; \
	   echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	   echo "  - ['in/synth.v', 'in/reference.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
	   printf '%b\n' "$(6)"; \
	   echo "golden_x: $(7)"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(3)]"; \
	   echo "control_rule: off"; \
	   echo "clock_gates: as_enables"; \
	   echo "hints: ['hints']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL)"; \
	   echo "report_json: equiv.json"; \
	   echo "log_file: equiv.log"; } > $$@

equiv-$(5): $(2)/equiv.yaml
	cd $$$$(realpath $(2)) && nice $(EQCHECK) --config equiv.yaml
endef

comma := ,
space := $(subst ,, )
EQUIV_WALL ?= 1200
$(eval $(call equiv_level,fsp_engine,$(SYNTH_DIR)/fsp_engine,clk,,engine,mode: reset\nreset: {rst_n: 0}\nreset_cycles: 4,dont_care))
$(eval $(call equiv_level,esposende_fsp,$(SYNTH_DIR)/esposende_fsp,clk$(comma) apb_pclk,--blackbox fsp_engine,top,mode: reset\nreset: {rst_n: 0$(comma) apb_presetn: 0}\nreset_cycles: 4,free))

equiv: equiv-engine equiv-top

# ----------------------------------------------------------------------------
# Equivalence of the routed netlists with the RTL
# ----------------------------------------------------------------------------
# The last netlist of the layout flow holds scan, so both designs are
# compared with scan_en and scan_mode held low and without scan_out. The
# synthesis hints still name the registers of the routed netlist.
EQUIV_ROUTED_DIR := $(BUILD)/equiv_routed

# Arguments: level, clocks, extra words for the reference, target, reset, wall seconds, netlist edits, x of the RTL
define equiv_routed_level
$(EQUIV_ROUTED_DIR)/$(1)/equiv.yaml: $(BUILD)/layout/$(1)/7_droute.stamp $(SYNTH_DIR)/$(1)/synth.v
	@mkdir -p $$(@D)/in
	NETLIST_DB=$(BUILD)/layout/$(1)/7_droute.odb NETLIST_OUT=$$(@D)/routed.v nice $(PNR) -exit flow/write_netlist.tcl \
	    > $$(@D)/netlist.log 2>&1 || { tail -5 $$(@D)/netlist.log; exit 1; }
	python3 flow/drop_ports.py --port scan_out $(7) < $$(@D)/routed.v > $$(@D)/in/routed.v
	$(GATESYN) ref --top $(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) $(3) --remove-port scan_out \
	    --findings $$(@D)/findings.txt -o $$(@D)/in/reference.v $(SYNTH_RTL) > $$(@D)/reference.log 2>&1
	rm -rf $$(@D)/hints && cp -r $(SYNTH_DIR)/$(1)/hints $$(@D)/hints
	@{ echo "input_paths:"; \
	   echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	   echo "  - ['in/routed.v', 'in/reference.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: [$$(subst $$(space),$$(comma) ,$$(strip $(EQUIV_LIBS)))]"; \
	   printf '%b\n' "$(5)"; \
	   echo "constants: {scan_en: 0, scan_mode: 0}"; \
	   echo "golden_x: $(8)"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(2)]"; \
	   echo "control_rule: off"; \
	   echo "clock_gates: as_enables"; \
	   echo "hints: ['hints']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(6)"; \
	   echo "report_json: equiv.json"; \
	   echo "log_file: equiv.log"; } > $$@

equiv-routed-$(4): $(EQUIV_ROUTED_DIR)/$(1)/equiv.yaml
	cd $$$$(realpath $(EQUIV_ROUTED_DIR)/$(1)) && nice $(EQCHECK) --config equiv.yaml
endef

$(eval $(call equiv_routed_level,fsp_engine,clk,,engine,mode: reset\nreset: {rst_n: 0}\nreset_cycles: 4,$(EQUIV_WALL),,dont_care))
$(eval $(call equiv_routed_level,esposende_fsp,clk$(comma) apb_pclk,--blackbox fsp_engine,top,mode: reset\nreset: {rst_n: 0$(comma) apb_presetn: 0}\nreset_cycles: 4,$(EQUIV_WALL),--tie fsp_engine.scan_in=4\'b0000,free))

equiv-routed: equiv-routed-engine equiv-routed-top

# Proof of a faulty netlist
# The partition's routed netlist with the gate before u_read_requester.ar_valid
# swapped for its complement. The target passes only when the checker finds a
# difference (exit 1) and writes its waves; no answer (exit 2) fails it.
EQUIV_FAULT_DIR      := $(EQUIV_ROUTED_DIR)/fsp_engine_fails
EQUIV_FAULT_REGISTER ?= u_read_requester.ar_valid

$(EQUIV_FAULT_DIR)/equiv.yaml: $(EQUIV_ROUTED_DIR)/fsp_engine/equiv.yaml
	rm -rf $(@D) && mkdir -p $(@D)/in
	python3 flow/swap_cell.py --register $(EQUIV_FAULT_REGISTER) < $(<D)/in/routed.v > $(@D)/in/routed.v
	cp $(<D)/in/reference.v $(<D)/in/reference.v.boxes $(@D)/in/
	cp -r $(<D)/hints $(@D)/hints
	{ cat $<; echo "trace_vcd: difference.vcd"; } > $@

equiv-routed-engine-fails: $(EQUIV_FAULT_DIR)/equiv.yaml
	cd $$(realpath $(EQUIV_FAULT_DIR)) && rm -f equiv.json difference.vcd && \
	    { nice $(EQCHECK) --config equiv.yaml > run.log 2>&1; status=$$?; grep -m1 Verdict run.log; \
	      test $$status -eq 1 && grep -q '"verdict":"NOT-EQUIVALENT"' equiv.json && test -s difference.vcd \
	      || { echo "equivalence: the swapped gate was not shown as a difference (exit $$status)" >&2; exit 1; }; }

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------
# The partition's bench on its RTL, from X, with the SRAMs' behavioural models
# and the bench's own clock-gate cell (make sim-engine-4state RUN='+test=reset')
POPPY_DIR    := $(BUILD)/poppy
POPPY_SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
POPPY_MODELS := $(POPPY_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(POPPY_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                $(POPPY_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                tb/fsp_tb_cells.v
POPPY_ENGINE_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fsp_engine.json"))["bench"]["files"]))')
RUN ?= +test=reset

sim-engine-4state:
	@mkdir -p $(POPPY_DIR)
	nice $(POPPY) sim --threads $(THREADS) -DFUNCTIONAL --timescale 1ns/1ps $(POPPY_MODELS) $(SYNTH_RTL) \
	    $(POPPY_ENGINE_BENCH) --top fsp_engine_tb $(RUN) +period_ns=$(MAIN_PERIOD_NS) > $(POPPY_DIR)/engine.log 2>&1 \
	    || { tail -5 $(POPPY_DIR)/engine.log; exit 1; }
	@tail -1 $(POPPY_DIR)/engine.log

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------
tool-versions:
	@$(GATESYN) --version
	@$(PNR) -version
	@$(POPPY) --version
	@$(EQCHECK) --version

FORCE:
