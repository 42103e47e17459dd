# ============================================================================
# release.mk : release 1.4's layouts, the start of [frozen]
# ============================================================================

.PHONY: release-start

# ----------------------------------------------------------------------------
# Release 1.3
# ----------------------------------------------------------------------------
# Release 1.5 closes both levels at a shorter main period in release 1.4's
# outline, with its ports, their order and their places kept, so sign-off
# compares both levels with release 1.4's routed layouts. Those are rebuilt
# from release 1.4's commit by its own make in a build folder of their own,
# and are built again only when the commit named here changes.
RELEASE_START_COMMIT := 390667055f9033b4c7bffc41fd10acc26cf52e24
RELEASE_START_NAME   := 1.4
RELEASE_START_DIR    := $(BUILD)/release_$(RELEASE_START_NAME)
RELEASE_START_STAMP  := $(RELEASE_START_DIR)/built.stamp
RELEASE_START_LAYOUT := $(RELEASE_START_DIR)/src/build/layout

# GDS of release 1.4's hand-off
RELEASE_START_GDS    := fsp_engine=0432da155015b4aad0ebf936fb2ec844fc749256b353f84a40426d4e54bdb121 \
                        esposende_fsp=97f8b404c714c52e7297a0b4c5572a89d6299b1d84a0efa974c238e4da376596

release-start:
	@if [ -f $(RELEASE_START_STAMP) ] && [ "$$(cat $(RELEASE_START_STAMP))" = "$(RELEASE_START_COMMIT)" ] \
	    && [ -f $(RELEASE_START_LAYOUT)/fsp_engine/8_final.gds ] \
	    && [ -f $(RELEASE_START_LAYOUT)/esposende_fsp/8_final.gds ]; then \
	    echo "release: release $(RELEASE_START_NAME) layouts unchanged"; \
	else \
	    rm -rf $(RELEASE_START_DIR) && mkdir -p $(RELEASE_START_DIR)/src && \
	    git archive $(RELEASE_START_COMMIT) | tar -x -C $(RELEASE_START_DIR)/src && \
	    echo "release: building release $(RELEASE_START_NAME) ($(RELEASE_START_COMMIT)) in $(RELEASE_START_DIR)" && \
	    env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(RELEASE_START_DIR)/src synth route gds \
	        > $(RELEASE_START_DIR)/build.log 2>&1 \
	        || { tail -20 $(RELEASE_START_DIR)/build.log; echo "release: release $(RELEASE_START_NAME) did not build" >&2; exit 1; }; \
	    echo $(RELEASE_START_COMMIT) > $(RELEASE_START_STAMP); \
	fi
	@status=0; \
	for entry in $(RELEASE_START_GDS); do \
	    level=$${entry%%=*}; hash=$${entry#*=}; \
	    built=$$(sha256sum < $(RELEASE_START_LAYOUT)/$$level/8_final.gds | cut -d' ' -f1); \
	    if [ "$$built" = "$$hash" ]; then echo "release: $$level GDS is release $(RELEASE_START_NAME)'s ($$hash)"; \
	    else echo "release: FAIL  $$level GDS $$built is not release $(RELEASE_START_NAME)'s $$hash" >&2; status=1; fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------------
# The partition's LEF keeps release 1.3's pins, each on its edge and in its
# order along it. Places along an edge and pin shapes are held only on edges
# whose length the new outline keeps. The check must fail on an abstract with
# two neighbouring pins swapped.
.PHONY: check-lef-frozen check-lef-frozen-fails

LEF_FAULT_DIR := $(BUILD)/lef_fault

check-lef-frozen: release-start views-engine
	python3 flow/lef_compare.py --macro fsp_engine --new $(VIEWS_DIR)/fsp_engine.lef \
	    --old $(RELEASE_START_LAYOUT)/views/fsp_engine.lef

# The two westmost signal pins on the north edge trade their shapes
check-lef-frozen-fails: release-start views-engine
	@mkdir -p $(LEF_FAULT_DIR)
	@set -o pipefail; lef=$(VIEWS_DIR)/fsp_engine.lef; \
	pair=$$(awk '/^ *SIZE / {height = $$4} /^ *PIN / {pin = $$2} /^ *USE / {use = $$2} \
	             /^ *RECT / && use == "SIGNAL" && $$5 == height {print ($$2 + $$4) / 2, pin}' $$lef \
	        | sort -g | head -2 | cut -d' ' -f2 | tr '\n' ' ') || exit 1; \
	set -- $$pair; test $$# = 2 || { echo "lef: no two pins on the north edge of $$lef" >&2; exit 1; }; \
	echo "lef: swapping $$1 and $$2 in a copy of $$lef"; \
	awk -v first="$$1" -v second="$$2" \
	    '/^ *PIN / {pin = $$2; port = 0} /^ *PORT/ {port = 1} /^ *END *$$/ {port = 0} \
	     NR == FNR {if (port && /^ *(LAYER|RECT) /) shape[pin] = shape[pin] $$0 "\n"; next} \
	     port && (pin == first || pin == second) {if (/^ *LAYER /) printf "%s", shape[pin == first ? second : first]; \
	                                              if (/^ *(LAYER|RECT) /) next} {print}' \
	    $$lef $$lef > $(LEF_FAULT_DIR)/fsp_engine.lef || exit 1; \
	! cmp -s $$lef $(LEF_FAULT_DIR)/fsp_engine.lef || { echo "lef: no pin swapped in the copy" >&2; exit 1; }
	@if python3 flow/lef_compare.py --macro fsp_engine --new $(LEF_FAULT_DIR)/fsp_engine.lef \
	    --old $(RELEASE_START_LAYOUT)/views/fsp_engine.lef > $(LEF_FAULT_DIR)/compare.log; then \
	    cat $(LEF_FAULT_DIR)/compare.log; echo "lef: the check passed two swapped pins" >&2; exit 1; fi
	@grep 'FAIL  pins out of order on the north edge' $(LEF_FAULT_DIR)/compare.log \
	    || { cat $(LEF_FAULT_DIR)/compare.log; echo "lef: the check failed for another reason" >&2; exit 1; }
	@echo "lef: the check fails on two swapped pins, as it must"

# ----------------------------------------------------------------------------
# Top pins
# ----------------------------------------------------------------------------
# The routed top keeps the recorded pins, each on its edge and in its order
# along it, with its layer and shape. North pins keep their places, since
# the die keeps its width. West and east pins keep their distance from the
# band's south edge, the north edge of u_engine2. The check must fail on a
# top with one north pin moved by a TopMetal1 track, and on one with a west
# pin moved by a Metal3 track.
.PHONY: check-top-pins check-top-pins-fails

PIN_RECORD      := flow/pins/esposende_fsp.txt
PIN_RECORD_DIE  := 3245.28 2044.98
PIN_RECORD_BAND := 839.16
PIN_FAULT_DIR   := $(BUILD)/pin_fault
PIN_COMPARE      = python3 flow/pin_compare.py --record $(PIN_RECORD) --record-die $(PIN_RECORD_DIE) \
                   --record-band $(PIN_RECORD_BAND) --block-lef $(VIEWS_DIR)/fsp_engine.lef --south-block u_engine2

check-top-pins: route-top
	$(PIN_COMPARE) --def $(TOP_DIR)/7_droute.def

# Arguments: pin, direction of the move (x or y), track layer and direction
define pin_fault
def=$(TOP_DIR)/7_droute.def; \
pitch=$$(awk '/^TRACKS $(4) .* LAYER $(3) ;/ {print $$7; exit}' $$def); \
test -n "$$pitch" || { echo "pins: no $(3) tracks in $$def" >&2; exit 1; }; \
echo "pins: moving $(1) by one $(3) track ($$pitch database units) in a copy of $$def"; \
awk -v pitch=$$pitch -v field=$(if $(filter x,$(2)),4,5) '/^PINS/ {pins = 1} /^END PINS/ {pins = 0} \
     pins && $$1 == "-" && $$2 == "$(1)" {moved = 1} \
     moved && /(FIXED|PLACED) \(/ {$$field += pitch; moved = 0} {print}' \
    $$def > $(PIN_FAULT_DIR)/$(1).def || exit 1; \
! cmp -s $$def $(PIN_FAULT_DIR)/$(1).def || { echo "pins: no pin moved in the copy" >&2; exit 1; }; \
if $(PIN_COMPARE) --def $(PIN_FAULT_DIR)/$(1).def > $(PIN_FAULT_DIR)/$(1).log; then \
    cat $(PIN_FAULT_DIR)/$(1).log; echo "pins: the check passed the moved pin $(1)" >&2; exit 1; fi; \
grep 'FAIL  pin $(1) ' $(PIN_FAULT_DIR)/$(1).log \
    || { cat $(PIN_FAULT_DIR)/$(1).log; echo "pins: the check failed for another reason" >&2; exit 1; }
endef

check-top-pins-fails: route-top
	@mkdir -p $(PIN_FAULT_DIR)
	@$(call pin_fault,clk,x,TopMetal1,X)
	@$(call pin_fault,px_valid,y,Metal3,Y)
	@echo "pins: the check fails on a moved north pin and a moved west pin, as it must"
