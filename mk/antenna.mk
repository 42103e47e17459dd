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

# The check must fail on the partition streamed without its input port
# diodes; this target passes only when it does.
antenna-strict-fails: gds-engine
	$(antenna_deck)
	@dir=$(ANTENNA_DIR)/no_diodes; mkdir -p $$dir; \
	awk '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0} \
	     inside && /^ *- port_diode_/ {next} \
	     {gsub(/\( port_diode_[^ ]* A \)/, ""); print}' $(ENGINE_DIR)/7_droute.def > $$dir/fsp_engine.def; \
	removed=$$(grep -c '^ *- port_diode_' $(ENGINE_DIR)/7_droute.def); \
	echo "antenna: $$removed port diodes taken out of the partition"; \
	test $$removed -gt 0 || { echo "antenna: the partition has no port diodes to take out" >&2; exit 1; }; \
	$(PYTHON_EXE) flow/gds.py --def $$dir/fsp_engine.def --map $(GDS_MAP) $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	    $(foreach gds,$(GDS_CELLS),--gds $(gds)) --out $$dir/fsp_engine.gds > $$dir/gds.log 2>&1 \
	    || { tail -5 $$dir/gds.log; exit 1; }; \
	if ( $(call antenna_run,$$dir/fsp_engine.gds,fsp_engine,$$dir/fsp_engine) ) > $$dir/result.txt 2>&1; then \
	    cat $$dir/result.txt; echo "antenna: the check passed the partition without its port diodes" >&2; exit 1; \
	fi; \
	cat $$dir/result.txt; \
	grep -q '^antenna: fsp_engine FAIL, [1-9][0-9]* markers' $$dir/result.txt \
	    || { echo "antenna: the check failed for another reason" >&2; exit 1; }; \
	echo "antenna: the check fails on the partition without its port diodes, as it must"
