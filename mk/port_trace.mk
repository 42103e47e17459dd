# ============================================================================
# port_trace.mk : port behaviour held to release 1.4's, edge by edge
# ============================================================================

.PHONY: check-port-trace check-port-trace-fails check-port-trace-fails-engine check-port-trace-fails-top \
        check-port-trace-fails-irq check-port-trace-fails-top-shift check-port-trace-fails-channel

PORT_TRACE_DIR      := $(BUILD)/port_trace
PORT_TRACE_SCRIPT   := flow/port_trace.py
PORT_TRACE_RECORDER := tb/fsp_port_recorder.sv
PORT_TRACE_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PORT_TRACE_MODELS   := $(PORT_TRACE_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                       $(PORT_TRACE_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                       $(PORT_TRACE_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                       $(PORT_TRACE_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                       $(PORT_TRACE_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                       tb/fsp_tb_cells.v

# Both versions are built with these words and run with the same seed. An X
# assignment and an uninitialized bit take the fill given at run time, so
# they cannot differ between the two builds.
PORT_TRACE_WARNINGS  := -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -DFUNCTIONAL --timescale 1ns/1ps
PORT_TRACE_VERILATOR := verilator --binary --timing -j $(THREADS) $(PORT_TRACE_WARNINGS) \
                        --x-assign unique --x-initial unique

# Every run goes once from zeros and once from ones. The traces of a run
# that passes are removed unless PORT_TRACE_KEEP=1.
PORT_TRACE_FILLS   ?= 0 1
PORT_TRACE_SECONDS ?= 600
PORT_TRACE_KEEP    ?=

# Release 1.4 as signed off
PORT_TRACE_RELEASE := 390667055f9033b4c7bffc41fd10acc26cf52e24

# Ports and channels whose cycle timing may move against the reference
PORT_TRACE_FREE ?= flow/port_trace_free.txt

# The candidate is the working tree, or rtl/ of a commit
# (make check-port-trace PORT_TRACE_COMMIT=be32c5c)
PORT_TRACE_COMMIT ?=

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
port_trace_field = $(shell python3 -c 'import json; d = json.load(open("designs/$(1).json")); v = $(2); print(" ".join(v) if isinstance(v, list) else v)')

PORT_TRACE_LEVELS               := fsp_engine esposende_fsp
PORT_TRACE_BENCH_fsp_engine     := $(call port_trace_field,fsp_engine,d["bench"]["files"])
PORT_TRACE_TB_fsp_engine        := $(call port_trace_field,fsp_engine,d["bench"]["top"])
PORT_TRACE_CLOCKS_fsp_engine    := $(call port_trace_field,fsp_engine,[c["port"] for c in d["clocks"]])
PORT_TRACE_BENCH_esposende_fsp  := $(call port_trace_field,esposende_fsp,d["bench"]["files"])
PORT_TRACE_TB_esposende_fsp     := $(call port_trace_field,esposende_fsp,d["bench"]["top"])
PORT_TRACE_CLOCKS_esposende_fsp := $(call port_trace_field,esposende_fsp,[c["port"] for c in d["clocks"]])

# ----------------------------------------------------------------------------
# Sources of each version
# ----------------------------------------------------------------------------
# A version is a folder with rtl/ and designs/ in the build folder: release
# 1.4 and a commit taken from git, the working tree copied afresh on every
# call, so that what was built and judged stays on record while rtl/ changes.
# The reference is taken again when PORT_TRACE_RELEASE names another commit
$(PORT_TRACE_DIR)/reference/release.txt: FORCE
	@mkdir -p $(@D)
	@echo $(PORT_TRACE_RELEASE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PORT_TRACE_DIR)/reference/source/source.stamp: $(PORT_TRACE_DIR)/reference/release.txt
	@rm -rf $(@D) && mkdir -p $(@D)
	git archive $(PORT_TRACE_RELEASE) rtl designs | tar -x -C $(@D)
	@touch $@

$(PORT_TRACE_DIR)/commit_%/source/source.stamp:
	@rm -rf $(@D) && mkdir -p $(@D)
	git archive $* rtl designs | tar -x -C $(@D)
	@touch $@

$(PORT_TRACE_DIR)/candidate/source/source.stamp: FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r rtl designs $(@D)/
	@git diff --stat HEAD -- rtl designs > $(@D)/changes.txt
	@touch $@

ifeq ($(PORT_TRACE_COMMIT),)
PORT_TRACE_CANDIDATE := $(PORT_TRACE_DIR)/candidate
else
PORT_TRACE_CANDIDATE := $(PORT_TRACE_DIR)/commit_$(PORT_TRACE_COMMIT)
endif
PORT_TRACE_CANDIDATE_ROOT  := $(PORT_TRACE_CANDIDATE)/source
PORT_TRACE_CANDIDATE_STAMP := $(PORT_TRACE_CANDIDATE_ROOT)/source.stamp

# ----------------------------------------------------------------------------
# Benches with the recorders
# ----------------------------------------------------------------------------
# The recorders are bound to every port that the simulator finds on the
# level's top in the version's own RTL. A build is redone only when the
# content of an input changes. The binary is touched after each build
# because the simulator leaves it as it was when its own objects are up to
# date, which would redo the build on every call.
# Arguments: version folder, source folder, its stamp, level
define port_trace_build
$(1)/$(4)/inputs.sha256: $(3) FORCE
	@mkdir -p $$(@D)
	@files=$$$$(python3 $(PORT_TRACE_SCRIPT) files --root $(2) --level $(4)) || exit 1; \
	{ echo '$(PORT_TRACE_VERILATOR)'; verilator --version; \
	  sha256sum $$$$files $(PORT_TRACE_MODELS) $(PORT_TRACE_BENCH_$(4)) $(PORT_TRACE_RECORDER) $(PORT_TRACE_SCRIPT); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/$(4)/obj/V$(PORT_TRACE_TB_$(4)): $(1)/$(4)/inputs.sha256
	@echo "verilator: $(4) of $(2) in $(1)/$(4)"
	@rm -rf $(1)/$(4)/tree $(1)/$(4)/bind.sv
	@files=$$$$(python3 $(PORT_TRACE_SCRIPT) files --root $(2) --level $(4)) || exit 1; \
	verilator --json-only $(PORT_TRACE_WARNINGS) --top-module $(4) --Mdir $(1)/$(4)/tree \
	    $(PORT_TRACE_MODELS) $$$$files > $(1)/$(4)/tree.log 2>&1 || { tail -30 $(1)/$(4)/tree.log; exit 1; }; \
	python3 $(PORT_TRACE_SCRIPT) bind --tree $(1)/$(4)/tree/V$(4).tree.json --top $(4) \
	    $(foreach clock,$(PORT_TRACE_CLOCKS_$(4)),--clock $(clock)) --out $(1)/$(4)/bind.sv || exit 1; \
	$(PORT_TRACE_VERILATOR) --top-module $(PORT_TRACE_TB_$(4)) --Mdir $(1)/$(4)/obj -o V$(PORT_TRACE_TB_$(4)) \
	    $(PORT_TRACE_MODELS) $$$$files $(PORT_TRACE_BENCH_$(4)) $(PORT_TRACE_RECORDER) $(1)/$(4)/bind.sv \
	    > $(1)/$(4)/build.log 2>&1 || { tail -30 $(1)/$(4)/build.log; exit 1; }
	@touch $$@
endef

$(foreach level,$(PORT_TRACE_LEVELS),$(eval $(call port_trace_build,$(PORT_TRACE_DIR)/reference,$(PORT_TRACE_DIR)/reference/source,$(PORT_TRACE_DIR)/reference/source/source.stamp,$(level))))
$(foreach level,$(PORT_TRACE_LEVELS),$(eval $(call port_trace_build,$(PORT_TRACE_CANDIDATE),$(PORT_TRACE_CANDIDATE_ROOT),$(PORT_TRACE_CANDIDATE_STAMP),$(level))))

port_trace_binary = $(1)/$(2)/obj/V$(PORT_TRACE_TB_$(2))

# ----------------------------------------------------------------------------
# Check of both levels
# ----------------------------------------------------------------------------
# Every run of each level's bench, reference and candidate side by side. A
# run fails on an unlisted port that differs at any edge of any clock of the
# level, on a listed port or channel whose values, count or shift break its
# line, on a missing, empty or unfinished trace, and on either version's run
# not ending with BENCH PASS.
# Arguments: level, candidate folder, runs folder, extra words for the script,
# list of free ports and channels
define port_trace_check
python3 $(PORT_TRACE_SCRIPT) check --design designs/$(1).json --threads $(THREADS) --seconds $(PORT_TRACE_SECONDS) \
    --period-ns $(MAIN_PERIOD_NS) --free $(or $(5),$(PORT_TRACE_FREE)) \
    $(foreach fill,$(PORT_TRACE_FILLS),--fill $(fill)) $(if $(PORT_TRACE_KEEP),--keep) \
    --reference $(call port_trace_binary,$(PORT_TRACE_DIR)/reference,$(1)) \
    --candidate $(call port_trace_binary,$(2),$(1)) --out $(3) $(4)
endef

check-port-trace: $(foreach level,$(PORT_TRACE_LEVELS),$(call port_trace_binary,$(PORT_TRACE_DIR)/reference,$(level)) \
                                                   $(call port_trace_binary,$(PORT_TRACE_CANDIDATE),$(level)))
	@echo "port trace: release 1.4 ($(PORT_TRACE_RELEASE)) against $(PORT_TRACE_CANDIDATE_ROOT)"
	@status=0; \
	$(call port_trace_check,fsp_engine,$(PORT_TRACE_CANDIDATE),$(PORT_TRACE_CANDIDATE)/runs/fsp_engine) || status=1; \
	$(call port_trace_check,esposende_fsp,$(PORT_TRACE_CANDIDATE),$(PORT_TRACE_CANDIDATE)/runs/esposende_fsp) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# The check on planted changes
# ----------------------------------------------------------------------------
# Each plant changes one line of a copy of release 1.4's RTL, so that the
# difference it makes does not depend on the working tree. Each check of a
# plant reads its own lines, after the full list for the channel plant, and
# must fail with the line that names the port or channel the plant moves,
# whatever the bench says.
#
#   engine     the partition's write-response counter takes b_valid from the
#              port instead of the boundary register, so done_valid rises
#              one cycle early
#   top        ID reads with bit 0 inverted
#   irq        status_irq follows the next interrupt status, one cycle
#              early, and is listed with a shift of 0
#   top-shift  the top's engines take write responses from the ports
#              instead of the input register, with status_frame_done
#              listed, so the first unlisted port that moves must fail
#   channel    apb_prdata keeps the last read data through a write, where
#              the bench does not look at it, so only the payload of the
#              listed APB channel differs
port_trace_moved   = ^FAIL .*: first difference .* ns: $(1) reference
port_trace_limit   = ^FAIL .*: listed $(1) on $(2): .* more than its $(3)$$$$
port_trace_payload = ^FAIL .*: listed channel $(1) on $(2): .*: $(3) [0-9a-fx]* against the reference.s 

# Arguments: name, level, planted folder, runs, pattern, lines for the list,
# list the lines are added to
define port_trace_plant_check
$(PORT_TRACE_DIR)/planted_$(1).free.txt: $(7) FORCE
	@{ $(if $(7),cat $(7);) printf '%s\n' $(foreach line,$(6),'$(subst :, ,$(line))'); } > $$@

check-port-trace-fails-$(1): $(call port_trace_binary,$(PORT_TRACE_DIR)/reference,$(2)) \
                             $(call port_trace_binary,$(PORT_TRACE_DIR)/planted_$(3),$(2)) \
                             $(PORT_TRACE_DIR)/planted_$(1).free.txt
	@log=$(PORT_TRACE_DIR)/planted_$(1).verdict.log; verdict=0; \
	{ $(call port_trace_check,$(2),$(PORT_TRACE_DIR)/planted_$(3),$(PORT_TRACE_DIR)/planted_$(1).runs,$(foreach run,$(4),--run '$(run)'),$(PORT_TRACE_DIR)/planted_$(1).free.txt); } \
	    > $$$$log 2>&1 || verdict=$$$$?; \
	pattern='$(5)'; \
	if [ $$$$verdict = 1 ] && grep -q "$$$$pattern" $$$$log; \
	then grep -m 1 "$$$$pattern" $$$$log; echo "PASS planted $(1): the check fails"; \
	else cat $$$$log; echo "FAIL planted $(1): the check did not fail on the planted port"; exit 1; fi
endef

# A plant's copy is made again when this file changes, so that an edited
# line is built. Arguments: name, level, file, sed expression
define port_trace_plant
$(PORT_TRACE_DIR)/planted_$(1)/source/source.stamp: $(PORT_TRACE_DIR)/reference/source/source.stamp mk/port_trace.mk
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@cp -r $(PORT_TRACE_DIR)/reference/source/rtl $(PORT_TRACE_DIR)/reference/source/designs $$(@D)/
	@sed "$(4)" $(PORT_TRACE_DIR)/reference/source/rtl/$(3) > $$(@D)/rtl/$(3)
	@test "$$$$(diff $(PORT_TRACE_DIR)/reference/source/rtl/$(3) $$(@D)/rtl/$(3) | grep -c '^[<>]')" = 2 \
	    || { echo "FAIL planted $(1): the line to change is not found once in rtl/$(3)"; exit 1; }
	@touch $$@

$(call port_trace_build,$(PORT_TRACE_DIR)/planted_$(1),$(PORT_TRACE_DIR)/planted_$(1)/source,$(PORT_TRACE_DIR)/planted_$(1)/source/source.stamp,$(2))
endef

# Lines the plants add to the list, with colons for spaces
PORT_TRACE_IRQ_LINES   := esposende_fsp:clk:status_irq:0:planted:one:cycle:early
PORT_TRACE_SHIFT_LINES := esposende_fsp:clk:status_frame_done:16:planted:with:the:write:responses

$(eval $(call port_trace_plant,engine,fsp_engine,fsp_engine.v,s/\.b_valid               (b_valid_q)/.b_valid               (b_valid)/))
$(eval $(call port_trace_plant,top,esposende_fsp,fsp_apb_regs.v,s/DESIGN_ID = 32'h4653_5002;/DESIGN_ID = 32'h4653_5003;/))
$(eval $(call port_trace_plant,irq,esposende_fsp,fsp_status.v,s/status_irq        <= |(irq_status \& irq_enable);/status_irq        <= |(((irq_status \& ~irq_clear) | irq_set) \& irq_enable);/))
$(eval $(call port_trace_plant,top_shift,esposende_fsp,fsp_axi_master.v,s/(b_in_valid && b_in_id\[3:2\] == 2'b00) ? (4'b0001 << b_in_id\[1:0\])/(m_axi_bvalid \&\& m_axi_bid[3:2] == 2'b00) ? (4'b0001 << m_axi_bid[1:0])/))
$(eval $(call port_trace_plant,channel,esposende_fsp,fsp_apb_regs.v,s/apb_prdata  <= read_value;/apb_prdata  <= apb_pwrite ? apb_prdata : read_value;/))

$(eval $(call port_trace_plant_check,engine,fsp_engine,engine,+test=interior,$(call port_trace_moved,done_valid),))
$(eval $(call port_trace_plant_check,top,esposende_fsp,top,+test=reset_apb,$(call port_trace_moved,apb_prdata),))
$(eval $(call port_trace_plant_check,irq,esposende_fsp,irq,+test=pixel_errors,$(call port_trace_limit,status_irq,clk,0),$(PORT_TRACE_IRQ_LINES)))
$(eval $(call port_trace_plant_check,top-shift,esposende_fsp,top_shift,+test=pixel_errors,$(call port_trace_moved,status_busy),$(PORT_TRACE_SHIFT_LINES)))
$(eval $(call port_trace_plant_check,channel,esposende_fsp,channel,+test=pixel_errors,$(call port_trace_payload,apb,apb_pclk,apb_prdata),,$(PORT_TRACE_FREE)))

check-port-trace-fails: check-port-trace-fails-engine check-port-trace-fails-top \
                        check-port-trace-fails-irq check-port-trace-fails-top-shift \
                        check-port-trace-fails-channel
