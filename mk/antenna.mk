# ============================================================================
# antenna.mk : strict antenna check of both levels' GDS
# ============================================================================

.PHONY: antenna-strict antenna-strict-fails

# ----------------------------------------------------------------------------
# Strict antenna deck
# ----------------------------------------------------------------------------
# The kit's antenna deck takes a net as protected once any diffusion joins
# it, even through a metal above the one being judged, and sign-off does not
# see the nets that cross a partition's edge. The strict copy counts only a
# diode joined at or below each metal, and holds every other net to the
# ratio of 200 without diode. It is made from the installed kit at run time.
ANTENNA_DIR     := $(BUILD)/antenna
ANTENNA_DECK    := $(ANTENNA_DIR)/strict.drc
ANTENNA_THREADS := 4
KLAYOUT         ?= klayout
KIT_DRC_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

define antenna_deck
@mkdir -p $(ANTENNA_DIR)
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC_DIR)'|" $(KIT_DRC_DIR)/antenna.drc > $(ANTENNA_DECK)
@test $$(diff $(KIT_DRC_DIR)/antenna.drc $(ANTENNA_DECK) | grep -c '^>') = 4 \
    || { echo "antenna: the kit's deck no longer takes the strict edits" >&2; exit 1; }
endef

# Arguments: GDS, top cell, report stem
define antenna_run
rm -f $(3).lyrdb; \
nice $(KLAYOUT) -b -r $(ANTENNA_DECK) -rd input=$(1) -rd topcell=$(2) -rd report=$(abspath $(3)).lyrdb \
    -rd threads=$(ANTENNA_THREADS) > $(3).log 2>&1 \
    || { tail -5 $(3).log; echo "antenna: the deck stopped on $(1)" >&2; exit 1; }; \
$(PYTHON_EXE) flow/antenna_report.py --report $(3).lyrdb --top $(2) --allowed signoff/antenna_allowed
endef

# Both levels side by side: the partition alone, and the top with the four
# partitions merged
antenna-strict: gds
	$(antenna_deck)
	@status=0; \
	( $(call antenna_run,$(ENGINE_DIR)/8_final.gds,fsp_engine,$(ANTENNA_DIR)/fsp_engine) ) > $(ANTENNA_DIR)/fsp_engine.txt 2>&1 & engine=$$!; \
	( $(call antenna_run,$(TOP_DIR)/8_final.gds,esposende_fsp,$(ANTENNA_DIR)/esposende_fsp) ) > $(ANTENNA_DIR)/esposende_fsp.txt 2>&1 & top=$$!; \
	wait $$engine || status=1; \
	wait $$top || status=1; \
	cat $(ANTENNA_DIR)/fsp_engine.txt $(ANTENNA_DIR)/esposende_fsp.txt; \
	exit $$status

# The check must fail on a small layout whose only net breaks the rule while
# its Metal2 is etched, a fault that the kit's own deck passes; this target
# passes only when the strict deck fails there and the kit's deck does not.
antenna-strict-fails:
	$(antenna_deck)
	@set -o pipefail; dir=$(ANTENNA_DIR)/fault; mkdir -p $$dir; \
	$(PYTHON_EXE) flow/antenna_fault.py --cells $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    --out $$dir/antenna_fault.gds || exit 1; \
	if ( $(call antenna_run,$$dir/antenna_fault.gds,antenna_fault,$$dir/strict) ) > $$dir/strict.txt 2>&1; then \
	    cat $$dir/strict.txt; echo "antenna: the strict check passed the planted fault" >&2; exit 1; \
	fi; \
	cat $$dir/strict.txt; \
	grep -q '^antenna: antenna_fault FAIL, [1-9][0-9]* markers' $$dir/strict.txt \
	    && grep -q '^antenna: antenna_fault Ant.b_Metal2 .*ratio 4[0-9][0-9]' $$dir/strict.txt \
	    || { echo "antenna: the strict check failed for another reason" >&2; exit 1; }; \
	nice $(KLAYOUT) -b -r $(KIT_DRC_DIR)/antenna.drc -rd input=$$dir/antenna_fault.gds -rd topcell=antenna_fault \
	    -rd report=$(abspath $(ANTENNA_DIR))/fault/kit.lyrdb -rd threads=$(ANTENNA_THREADS) > $$dir/kit.log 2>&1 || exit 1; \
	$(PYTHON_EXE) flow/antenna_report.py --report $$dir/kit.lyrdb --top antenna_fault --allowed signoff/antenna_allowed \
	    | sed 's/^antenna:/antenna: kit deck,/' \
	    || { echo "antenna: the kit's own deck also finds the fault, so the strict edits are not shown" >&2; exit 1; }; \
	echo "antenna: the strict check fails on the planted fault, which the kit's deck passes, as it must"
