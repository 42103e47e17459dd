# ============================================================================
# layout.mk : floorplan, power grid, placement and routing of both levels
# ============================================================================

.PHONY: pin-record place-engine cts-engine groute-engine route-engine timing-engine-routed gds-engine place-top cts-top groute-top route-top timing-top-routed route gds-top gds views-top place views-engine check-floorplan check-floorplan-fails check-floorplan-aspect-fails check-spares check-spares-fails pictures \
        early-placed early-placed-engine early-placed-top FORCE

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The router command comes from tools/tools.mk.
PNR            ?=
OPENROAD       ?= openroad
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LAYOUT         := $(BUILD)/layout
ENGINE_NETLIST ?= $(BUILD)/synth/fsp_engine/synth.v
TOP_NETLIST    ?= $(BUILD)/synth/esposende_fsp/synth.v
ENGINE_SDC     ?= constraints/fsp_engine_func.sdc
TOP_SDC        ?= constraints/esposende_fsp_func.sdc
ENGINE_DIR     := $(LAYOUT)/fsp_engine
TOP_DIR        := $(LAYOUT)/esposende_fsp
VIEWS_DIR      := $(LAYOUT)/views

# Every stage runs on eight threads, whatever THREADS says, because the
# router's results repeat exactly only at one thread count.
LAYOUT_THREADS := 8

LAYOUT_COMMON  := flow/load.tcl
ENGINE_FLOW    := $(LAYOUT_COMMON) flow/fsp_engine.tcl
TOP_FLOW       := $(LAYOUT_COMMON) flow/esposende_fsp.tcl

# A mode's constraints source the level's shared file, which sources the
# main period
ENGINE_CONSTRAINTS = $(ENGINE_SDC) $(wildcard constraints/fsp_engine.sdc) constraints/main_period.sdc
TOP_CONSTRAINTS    = $(TOP_SDC) $(wildcard constraints/esposende_fsp.sdc) constraints/main_period.sdc

# ----------------------------------------------------------------------------
# Stage recipe
# ----------------------------------------------------------------------------
# A stage runs again only when the content of its script, its inputs, an
# earlier stage's stamp or the router's version has changed, since a new
# checkout has new dates. The stamp holds the hash of all of them.
define run_stage
@test -n "$(PNR)" || { echo "layout: PNR is empty; tools/tools.mk or the make command must name the router" >&2; exit 1; }
@mkdir -p $(@D)
@set -o pipefail; \
hash=$$({ $(PNR) --version; cat $(STAGE_SCRIPT) $(STAGE_INPUTS) $(filter %.stamp,$^); } | sha256sum | cut -d' ' -f1) || exit 1; \
stage=$(basename $(@F)); \
if [ -f $@ ] && [ "$$(cat $@)" = "$$hash" ] && [ -f $(STAGE_OUTPUT) ]; then \
    echo "layout: $(STAGE_LEVEL) $$stage unchanged"; \
else \
    rm -f $@; \
    echo "layout: $(STAGE_LEVEL) $$stage"; \
    LEVEL=$(STAGE_LEVEL) LAYOUT_DIR=$(@D) CORNER=$(STAGE_CORNER) NETLIST=$(STAGE_NETLIST) SDC=$(STAGE_SDC) \
    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(LAYOUT_THREADS) \
    /usr/bin/time -f "$$stage %e s %M kB" -o $(@D)/$$stage.time \
        nice $(PNR) -exit $(STAGE_SCRIPT) > $(@D)/$$stage.log 2>&1 \
        || { tail -20 $(@D)/$$stage.log; echo "layout: $(STAGE_LEVEL) $$stage failed, see $(@D)/$$stage.log" >&2; exit 1; }; \
    cat $(@D)/$$stage.time; \
    echo $$hash > $@; \
fi
endef

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
$(ENGINE_DIR)/%.stamp: STAGE_LEVEL   := fsp_engine
$(ENGINE_DIR)/%.stamp: STAGE_NETLIST := $(ENGINE_NETLIST)
$(ENGINE_DIR)/%.stamp: STAGE_SDC     := $(ENGINE_SDC)
$(ENGINE_DIR)/%.stamp: STAGE_OUTPUT   = $(@:.stamp=.def)

$(ENGINE_DIR)/1_floorplan.stamp: STAGE_SCRIPT := flow/floorplan_engine.tcl
$(ENGINE_DIR)/1_floorplan.stamp: STAGE_INPUTS := $(ENGINE_FLOW) $(ENGINE_NETLIST) $(ENGINE_CONSTRAINTS)
$(ENGINE_DIR)/1_floorplan.stamp: FORCE
	$(run_stage)

$(ENGINE_DIR)/2_scan.stamp: STAGE_SCRIPT := flow/scan_replace.tcl
$(ENGINE_DIR)/2_scan.stamp: STAGE_INPUTS := $(ENGINE_FLOW)
$(ENGINE_DIR)/2_scan.stamp: $(ENGINE_DIR)/1_floorplan.stamp FORCE
	$(run_stage)

$(ENGINE_DIR)/3_grid.stamp: STAGE_SCRIPT := flow/power_grid_engine.tcl
$(ENGINE_DIR)/3_grid.stamp: STAGE_INPUTS := $(ENGINE_FLOW)
$(ENGINE_DIR)/3_grid.stamp: $(ENGINE_DIR)/2_scan.stamp FORCE
	$(run_stage)

$(ENGINE_DIR)/4_placed.stamp: STAGE_SCRIPT := flow/place.tcl
$(ENGINE_DIR)/4_placed.stamp: STAGE_INPUTS := $(ENGINE_FLOW) flow/scan_stitch.tcl flow/spares.tcl $(ENGINE_CONSTRAINTS)
$(ENGINE_DIR)/4_placed.stamp: $(ENGINE_DIR)/3_grid.stamp FORCE
	$(run_stage)

place-engine: $(ENGINE_DIR)/4_placed.stamp

# Clock tree, routing and routed timing of the partition
$(ENGINE_DIR)/5_cts.stamp: STAGE_SCRIPT := flow/cts.tcl
$(ENGINE_DIR)/5_cts.stamp: STAGE_INPUTS := $(ENGINE_FLOW) $(ENGINE_CONSTRAINTS)
$(ENGINE_DIR)/5_cts.stamp: $(ENGINE_DIR)/4_placed.stamp FORCE
	$(run_stage)

cts-engine: $(ENGINE_DIR)/5_cts.stamp

$(ENGINE_DIR)/6_groute.stamp: STAGE_SCRIPT := flow/groute.tcl
$(ENGINE_DIR)/6_groute.stamp: STAGE_INPUTS := $(ENGINE_FLOW) $(ENGINE_CONSTRAINTS)
$(ENGINE_DIR)/6_groute.stamp: $(ENGINE_DIR)/5_cts.stamp FORCE
	$(run_stage)

groute-engine: $(ENGINE_DIR)/6_groute.stamp

$(ENGINE_DIR)/7_route.stamp: STAGE_SCRIPT := flow/route.tcl
$(ENGINE_DIR)/7_route.stamp: STAGE_INPUTS := $(ENGINE_FLOW) $(ENGINE_CONSTRAINTS)
$(ENGINE_DIR)/7_route.stamp: $(ENGINE_DIR)/6_groute.stamp FORCE
	$(run_stage)

# Repair of the routed database on extracted wires, as an ECO
$(ENGINE_DIR)/7_droute.stamp: STAGE_SCRIPT := flow/eco.tcl
$(ENGINE_DIR)/7_droute.stamp: STAGE_INPUTS := $(ENGINE_FLOW) $(ENGINE_CONSTRAINTS)
$(ENGINE_DIR)/7_droute.stamp: $(ENGINE_DIR)/7_route.stamp FORCE
	$(run_stage)

route-engine: $(ENGINE_DIR)/7_droute.stamp

# Routed timing, one corner a session
$(ENGINE_DIR)/8_timing_%.stamp: STAGE_SCRIPT := flow/timing_routed.tcl
$(ENGINE_DIR)/8_timing_%.stamp: STAGE_INPUTS := $(ENGINE_FLOW) $(ENGINE_CONSTRAINTS)
$(ENGINE_DIR)/8_timing_%.stamp: STAGE_CORNER  = $*
$(ENGINE_DIR)/8_timing_%.stamp: STAGE_OUTPUT  = $(@:.stamp=.rpt)
$(ENGINE_DIR)/8_timing_%.stamp: $(ENGINE_DIR)/7_droute.stamp FORCE
	$(run_stage)

timing-engine-routed: $(ENGINE_DIR)/8_timing_slow.stamp $(ENGINE_DIR)/8_timing_fast.stamp
	@grep -h '^figure' $(ENGINE_DIR)/8_timing_slow.log $(ENGINE_DIR)/8_timing_fast.log

# Views for the top, one corner a session
ENGINE_CORNERS := slow typ fast
ENGINE_VIEWS   := $(foreach corner,$(ENGINE_CORNERS),$(ENGINE_DIR)/5_views_$(corner).stamp)

$(ENGINE_DIR)/5_views_%.stamp: STAGE_SCRIPT := flow/views_engine.tcl
$(ENGINE_DIR)/5_views_%.stamp: STAGE_INPUTS := $(ENGINE_FLOW) $(ENGINE_CONSTRAINTS)
$(ENGINE_DIR)/5_views_%.stamp: STAGE_CORNER  = $*
$(ENGINE_DIR)/5_views_%.stamp: STAGE_OUTPUT  = $(VIEWS_DIR)/fsp_engine_$*.lib
$(ENGINE_DIR)/5_views_%.stamp: $(ENGINE_DIR)/7_droute.stamp FORCE
	$(run_stage)

views-engine: $(ENGINE_VIEWS)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The routed DEF is streamed with the kit's cell and SRAM layouts and, at the
# top, the partition's own GDS. Like the stages, it is streamed again only
# when the content of its inputs changes.
PYTHON_EXE  ?= python3
GDS_MAP     := $(PLATFORM_DIR)/sg13g2.map
GDS_LEFS     = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
               $(foreach macro,1P_256x32 1P_256x64 2P_256x32,$(SRAM_DIR)/lef/RM_IHPSG13_$(macro)_c2_bm_bist.lef)
GDS_CELLS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
               $(foreach macro,1P_256x32 1P_256x64 2P_256x32,$(SRAM_DIR)/gds/RM_IHPSG13_$(macro)_c2_bm_bist.gds)

# Arguments: DEF, extra LEFs, extra GDS files
define stream_gds
@mkdir -p $(@D)
@set -o pipefail; \
hash=$$(cat flow/gds.py $(1) $(2) $(3) $(GDS_LEFS) | sha256sum | cut -d' ' -f1) || exit 1; \
if [ -f $(@:.gds=.stamp) ] && [ "$$(cat $(@:.gds=.stamp))" = "$$hash" ] && [ -f $@ ]; then \
    echo "layout: $@ unchanged"; \
else \
    rm -f $(@:.gds=.stamp); \
    echo "layout: streaming $@"; \
    nice $(PYTHON_EXE) flow/gds.py --def $(1) --map $(GDS_MAP) $(foreach lef,$(GDS_LEFS) $(2),--lef $(lef)) \
        $(foreach gds,$(GDS_CELLS) $(3),--gds $(gds)) --out $@ > $(@:.gds=.log) 2>&1 \
        || { tail -5 $(@:.gds=.log); exit 1; }; \
    tail -1 $(@:.gds=.log); \
    echo $$hash > $(@:.gds=.stamp); \
fi
endef

$(ENGINE_DIR)/8_final.gds: $(ENGINE_DIR)/7_droute.stamp FORCE
	$(call stream_gds,$(ENGINE_DIR)/7_droute.def,,)

gds-engine: $(ENGINE_DIR)/8_final.gds

$(TOP_DIR)/8_final.gds: $(TOP_DIR)/7_droute.stamp $(ENGINE_DIR)/8_final.gds FORCE
	$(call stream_gds,$(TOP_DIR)/7_droute.def,$(VIEWS_DIR)/fsp_engine.lef,$(ENGINE_DIR)/8_final.gds)

gds-top: $(TOP_DIR)/8_final.gds

gds: gds-engine gds-top

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
$(TOP_DIR)/%.stamp: STAGE_LEVEL   := esposende_fsp
$(TOP_DIR)/%.stamp: STAGE_NETLIST := $(TOP_NETLIST)
$(TOP_DIR)/%.stamp: STAGE_SDC     := $(TOP_SDC)
$(TOP_DIR)/%.stamp: STAGE_OUTPUT   = $(@:.stamp=.def)

$(TOP_DIR)/1_floorplan.stamp: STAGE_SCRIPT := flow/floorplan_top.tcl
$(TOP_DIR)/1_floorplan.stamp: STAGE_INPUTS := $(TOP_FLOW) $(TOP_NETLIST) $(TOP_CONSTRAINTS)
$(TOP_DIR)/1_floorplan.stamp: $(ENGINE_VIEWS) FORCE
	$(run_stage)

$(TOP_DIR)/2_scan.stamp: STAGE_SCRIPT := flow/scan_replace.tcl
$(TOP_DIR)/2_scan.stamp: STAGE_INPUTS := $(TOP_FLOW)
$(TOP_DIR)/2_scan.stamp: $(TOP_DIR)/1_floorplan.stamp FORCE
	$(run_stage)

$(TOP_DIR)/3_grid.stamp: STAGE_SCRIPT := flow/power_grid_top.tcl
$(TOP_DIR)/3_grid.stamp: STAGE_INPUTS := $(TOP_FLOW)
$(TOP_DIR)/3_grid.stamp: $(TOP_DIR)/2_scan.stamp FORCE
	$(run_stage)

$(TOP_DIR)/4_placed.stamp: STAGE_SCRIPT := flow/place.tcl
$(TOP_DIR)/4_placed.stamp: STAGE_INPUTS := $(TOP_FLOW) flow/scan_stitch.tcl flow/spares.tcl $(TOP_CONSTRAINTS)
$(TOP_DIR)/4_placed.stamp: $(TOP_DIR)/3_grid.stamp FORCE
	$(run_stage)

place-top: $(TOP_DIR)/4_placed.stamp

# Clock tree, routing and routed timing of the top
$(TOP_DIR)/5_cts.stamp: STAGE_SCRIPT := flow/cts.tcl
$(TOP_DIR)/5_cts.stamp: STAGE_INPUTS := $(TOP_FLOW) $(TOP_CONSTRAINTS)
$(TOP_DIR)/5_cts.stamp: $(TOP_DIR)/4_placed.stamp FORCE
	$(run_stage)

cts-top: $(TOP_DIR)/5_cts.stamp

$(TOP_DIR)/6_groute.stamp: STAGE_SCRIPT := flow/groute.tcl
$(TOP_DIR)/6_groute.stamp: STAGE_INPUTS := $(TOP_FLOW) $(TOP_CONSTRAINTS)
$(TOP_DIR)/6_groute.stamp: $(TOP_DIR)/5_cts.stamp FORCE
	$(run_stage)

groute-top: $(TOP_DIR)/6_groute.stamp

$(TOP_DIR)/7_route.stamp: STAGE_SCRIPT := flow/route.tcl
$(TOP_DIR)/7_route.stamp: STAGE_INPUTS := $(TOP_FLOW) $(TOP_CONSTRAINTS)
$(TOP_DIR)/7_route.stamp: $(TOP_DIR)/6_groute.stamp FORCE
	$(run_stage)

# Repair of the routed database on extracted wires, as an ECO
$(TOP_DIR)/7_droute.stamp: STAGE_SCRIPT := flow/eco.tcl
$(TOP_DIR)/7_droute.stamp: STAGE_INPUTS := $(TOP_FLOW) $(TOP_CONSTRAINTS)
$(TOP_DIR)/7_droute.stamp: $(TOP_DIR)/7_route.stamp FORCE
	$(run_stage)

route-top: $(TOP_DIR)/7_droute.stamp

$(TOP_DIR)/8_timing_%.stamp: STAGE_SCRIPT := flow/timing_routed.tcl
$(TOP_DIR)/8_timing_%.stamp: STAGE_INPUTS := $(TOP_FLOW) $(TOP_CONSTRAINTS)
$(TOP_DIR)/8_timing_%.stamp: STAGE_CORNER  = $*
$(TOP_DIR)/8_timing_%.stamp: STAGE_OUTPUT  = $(@:.stamp=.rpt)
$(TOP_DIR)/8_timing_%.stamp: $(TOP_DIR)/7_droute.stamp FORCE
	$(run_stage)

timing-top-routed: $(TOP_DIR)/8_timing_slow.stamp $(TOP_DIR)/8_timing_fast.stamp
	@grep -h '^figure' $(TOP_DIR)/8_timing_slow.log $(TOP_DIR)/8_timing_fast.log

route: route-engine route-top

# Views of the top for the chip, one corner a session
TOP_VIEWS := $(foreach corner,$(ENGINE_CORNERS),$(TOP_DIR)/8_views_$(corner).stamp)

$(TOP_DIR)/8_views_%.stamp: STAGE_SCRIPT := flow/views_top.tcl
$(TOP_DIR)/8_views_%.stamp: STAGE_INPUTS := $(TOP_FLOW) $(TOP_CONSTRAINTS)
$(TOP_DIR)/8_views_%.stamp: STAGE_CORNER  = $*
$(TOP_DIR)/8_views_%.stamp: STAGE_OUTPUT  = $(VIEWS_DIR)/esposende_fsp_$*.lib
$(TOP_DIR)/8_views_%.stamp: $(TOP_DIR)/7_droute.stamp FORCE
	$(run_stage)

views-top: $(TOP_VIEWS)

place: place-engine place-top

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
# The check reads the placed DEF and the scan stage's DEF of each level with
# the flow's settings and the specification's layer limits.
check-floorplan: place
	@test -n "$(PNR)" || { echo "layout: PNR is empty" >&2; exit 1; }
	@status=0; \
	for level in fsp_engine esposende_fsp; do \
	    dir=$(LAYOUT)/$$level; \
	    listed=$$(grep -q '^partition_utilization[[:space:]]' signoff/pending && echo 1); \
	    LEVEL=$$level LAYOUT_DIR=$$dir CHECK_DEF=$$dir/4_placed.def CHECK_SCAN_DEF=$$dir/2_scan.def \
	    LIMITS=signoff/$$level.limits.toml PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    VIEWS_DIR=$(VIEWS_DIR) THREADS=$(THREADS) UTIL_LISTED=$$listed \
	    $(PNR) -exit flow/check_floorplan.tcl > $$dir/check_floorplan.log 2>&1 || status=1; \
	    grep '^check:' $$dir/check_floorplan.log || { tail -5 $$dir/check_floorplan.log; status=1; }; \
	done; \
	exit $$status

# The check must fail on a partition whose clk pin is moved to the west
# edge; this target passes only when it does.
check-floorplan-fails: place-engine
	@test -n "$(PNR)" || { echo "layout: PNR is empty" >&2; exit 1; }
	@dir=$(ENGINE_DIR); \
	awk '/^PINS/ {pins = 1} /^END PINS/ {pins = 0} \
	     pins && /^ *- clk / {moved = 1} \
	     moved && /(FIXED|PLACED)/ {sub(/\( [0-9-]+ [0-9-]+ \) [A-Z]+/, "( 0 100000 ) E"); moved = 0} {print}' \
	    $$dir/4_placed.def > $$dir/check_altered.def; \
	if LEVEL=fsp_engine LAYOUT_DIR=$$dir CHECK_DEF=$$dir/check_altered.def CHECK_SCAN_DEF=$$dir/2_scan.def \
	    LIMITS=signoff/fsp_engine.limits.toml PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    VIEWS_DIR=$(VIEWS_DIR) THREADS=$(THREADS) \
	    $(PNR) -exit flow/check_floorplan.tcl > $$dir/check_altered.log 2>&1; then \
	    echo "layout: the check passed a partition with clk moved to the west edge" >&2; exit 1; \
	fi; \
	grep 'check: FAIL' $$dir/check_altered.log; \
	grep -q 'check: FAIL  all .* pins on the north edge.*clk' $$dir/check_altered.log || \
	    { echo "layout: the check failed for another reason" >&2; tail -5 $$dir/check_altered.log; exit 1; }; \
	echo "layout: the check fails on the altered partition, as it must"

# The check must also fail on a top whose die is too tall or too wide for
# the aspect range. One copy's DIEAREA grows to the south until it stands at
# 1.30:1, which keeps the pins on their edges, so the aspect should be its
# only finding. The other's shrinks from the south to 1.65:1.
ASPECT_FAULT_DIR := $(BUILD)/floorplan_aspect_fault

check-floorplan-aspect-fails: place-top
	@test -n "$(PNR)" || { echo "layout: PNR is empty" >&2; exit 1; }
	@mkdir -p $(ASPECT_FAULT_DIR)
	@dir=$(TOP_DIR); \
	for aspect in 1.30 1.65; do \
	    fault=$(ASPECT_FAULT_DIR)/$$aspect; mkdir -p $$fault; \
	    awk -v aspect=$$aspect '/^DIEAREA / {$$4 = $$8 - int(($$7 - $$3) / aspect)} {print}' $$dir/4_placed.def > $$fault/4_placed.def || exit 1; \
	    ! cmp -s $$dir/4_placed.def $$fault/4_placed.def || { echo "layout: no DIEAREA changed in the copy" >&2; exit 1; }; \
	    if LEVEL=esposende_fsp LAYOUT_DIR=$$dir CHECK_DEF=$$fault/4_placed.def CHECK_SCAN_DEF=$$dir/2_scan.def \
	        LIMITS=signoff/esposende_fsp.limits.toml PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	        VIEWS_DIR=$(VIEWS_DIR) THREADS=$(THREADS) \
	        $(PNR) -exit flow/check_floorplan.tcl > $$fault/check_floorplan.log 2>&1; then \
	        echo "layout: the check passed a top at $$aspect:1" >&2; exit 1; \
	    fi; \
	    grep '^check: esposende_fsp from\|check: FAIL  die aspect' $$fault/check_floorplan.log; \
	    grep -q 'check: FAIL  die aspect .* within 1.40 to 1.60' $$fault/check_floorplan.log || \
	        { echo "layout: the check failed for another reason" >&2; tail -5 $$fault/check_floorplan.log; exit 1; }; \
	done; \
	echo "layout: the check fails on a top too tall and on one too wide, as it must"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Each routed level's spares are held to their mix, ties, open outputs,
# dont_touch, clock and reach, and listed with their places for the hand-off.
check-spares: route
	@test -n "$(PNR)" || { echo "layout: PNR is empty" >&2; exit 1; }
	@status=0; \
	for level in fsp_engine esposende_fsp; do \
	    dir=$(LAYOUT)/$$level; \
	    LEVEL=$$level LAYOUT_DIR=$$dir CHECK_DB=$$dir/7_droute.odb SPARE_LIST=$$dir/spares.txt \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(THREADS) \
	    $(PNR) -exit flow/check_spares.tcl > $$dir/check_spares.log 2>&1 || status=1; \
	    grep '^spares:' $$dir/check_spares.log || { tail -5 $$dir/check_spares.log; status=1; }; \
	    grep -q "^spares: $$level passed" $$dir/check_spares.log || status=1; \
	done; \
	exit $$status

# The check must fail on the partition before its spares were placed, and on
# the routed partition with one spare flop moved off the clock tree; this
# target passes only when it does on both.
check-spares-fails: route-engine
	@test -n "$(PNR)" || { echo "layout: PNR is empty" >&2; exit 1; }
	@dir=$(ENGINE_DIR); \
	if LEVEL=fsp_engine LAYOUT_DIR=$$dir CHECK_DB=$$dir/3_grid.odb SPARE_LIST=$$dir/spares_altered.txt \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(THREADS) \
	    $(PNR) -exit flow/check_spares.tcl > $$dir/check_spares_altered.log 2>&1; then \
	    echo "layout: the spare check passed a partition without spares" >&2; exit 1; \
	fi; \
	grep '^spares:' $$dir/check_spares_altered.log; \
	grep -q '^spares: fsp_engine FAILED, no spare cells' $$dir/check_spares_altered.log || \
	    { echo "layout: the spare check failed for another reason" >&2; tail -5 $$dir/check_spares_altered.log; exit 1; }; \
	echo "layout: the spare check fails on the partition without spares, as it must"
	@dir=$(ENGINE_DIR); \
	LEVEL=fsp_engine LAYOUT_DIR=$$dir CHECK_DB=$$dir/7_droute.odb FAULT_DB=$$dir/spare_fault.odb \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(THREADS) \
	    $(PNR) -exit flow/spare_fault.tcl > $$dir/spare_fault.log 2>&1 || { tail -5 $$dir/spare_fault.log; exit 1; }; \
	grep '^spare_fault:' $$dir/spare_fault.log; \
	if LEVEL=fsp_engine LAYOUT_DIR=$$dir CHECK_DB=$$dir/spare_fault.odb SPARE_LIST=$$dir/spares_fault.txt \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(THREADS) \
	    $(PNR) -exit flow/check_spares.tcl > $$dir/check_spares_fault.log 2>&1; then \
	    echo "layout: the spare check passed a spare flop off the clock tree" >&2; exit 1; \
	fi; \
	grep '^spares: FAIL' $$dir/check_spares_fault.log; \
	{ grep -q '^spares: FAIL  spare flip-flops hang on the tree' $$dir/check_spares_fault.log && \
	  [ $$(grep -c '^spares: FAIL' $$dir/check_spares_fault.log) = 1 ]; } || \
	    { echo "layout: the spare check failed for another reason" >&2; tail -5 $$dir/check_spares_fault.log; exit 1; }; \
	echo "layout: the spare check fails on a spare flop off the clock tree, as it must"

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# Small pictures of both placed levels for runs/, drawn by OpenROAD from the
# DEF, since the router draws none. The drawing is made twice as wide as the
# picture, because cells narrower than a pixel are left out of it, and is
# then scaled down to a few colours.
PICTURE_WIDTH ?= 800

# Arguments: level, DEF, stage word
define draw_picture
@mkdir -p runs
QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
BLOCK_LEFS="$(if $(filter esposende_fsp,$(1)),$(VIEWS_DIR)/fsp_engine.lef)" \
PICTURE_DEF=$(2) PICTURE_PNG=$(LAYOUT)/$(1)/picture_$(3).png \
PICTURE_WIDTH=$$(( 2 * $(PICTURE_WIDTH) )) \
    $(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT)/$(1)/picture_$(3).log 2>&1 \
    || { tail -5 $(LAYOUT)/$(1)/picture_$(3).log; exit 1; }
convert $(LAYOUT)/$(1)/picture_$(3).png -resize $(PICTURE_WIDTH)x -colors 32 \
    -set comment "Generated by make pictures (flow/picture.tcl) from the $(3) DEF" $@
endef

runs/%_placed.png: FORCE
	$(call draw_picture,$*,$(LAYOUT)/$*/4_placed.def,placed)

runs/%_routed.png: FORCE
	$(call draw_picture,$*,$(LAYOUT)/$*/7_droute.def,routed)

pictures: route
	$(MAKE) --no-print-directory runs/fsp_engine_placed.png runs/esposende_fsp_placed.png \
	    runs/fsp_engine_routed.png runs/esposende_fsp_routed.png

# ----------------------------------------------------------------------------
# Early sign-off of the placed levels
# ----------------------------------------------------------------------------
SIGNOFF ?= signoff

early-placed-engine: place-engine
	$(SIGNOFF) run signoff/fsp_engine.toml --early $(ENGINE_DIR)/4_placed.def --out $(LAYOUT)/early_fsp_engine

early-placed-top: place-top
	$(SIGNOFF) run signoff/esposende_fsp.toml --early $(TOP_DIR)/4_placed.def --out $(LAYOUT)/early_esposende_fsp

early-placed: early-placed-engine early-placed-top

# ----------------------------------------------------------------------------
# Frozen pins of the top
# ----------------------------------------------------------------------------
# The top's pins as the release before placed them, written again from the
# layout that release-start rebuilds from its commit.
pin-record: release-start
	python3 flow/pin_record.py --def $(RELEASE_START_LAYOUT)/esposende_fsp/7_droute.def \
	    --source "release $(RELEASE_START_NAME)'s routed top (commit $(shell echo $(RELEASE_START_COMMIT) | cut -c1-7))" \
	    --out flow/pins/esposende_fsp.txt
