# ============================================================================
# formal.mk : index proofs on the partition's RTL
# ============================================================================

.PHONY: index-proof index-proof-fails credit-survivor-proof credit-survivor-proof-fails

FORMAL_DIR     := $(BUILD)/formal
FORMAL_TIMEOUT ?= 300
FORMAL_FILES   := formal/fsp_write_back_index.sby formal/fsp_write_back_index.sv formal/fsp_formal_cells.v
FORMAL_RTL     := rtl/fsp_clock_gate.v rtl/fsp_engine_credit.v rtl/fsp_write_back.v

INDEX_WORK     := $(FORMAL_DIR)/write_back_index
INDEX_MOVED    := $(FORMAL_DIR)/moved_wrap
INDEX_ASSERTS  := read_index write_index count_limit pending_limit
INDEX_COVERS   := full_queue read_wrap write_wrap

# ----------------------------------------------------------------------------
# Canned recipes
# ----------------------------------------------------------------------------

# The solver runs in the folder of the .sby file, since the file names its
# sources relative to it. Its exit status is left in status.
# formal_run: folder of the .sby file, work prefix, tasks, log, label
define formal_run
for tool in sby yosys yosys-smtbmc z3; do \
    command -v $$tool > /dev/null || { echo "$(5): $$tool is not on PATH" >&2; exit 1; }; \
done; \
rm -rf $(2) $(addprefix $(2)_,$(3)); \
mkdir -p $(dir $(2)); \
status=0; \
( cd $(1) && timeout $(FORMAL_TIMEOUT) nice sby -j $(THREADS) --prefix $(abspath $(2)) \
    fsp_write_back_index.sby $(3) ) > $(4) 2>&1 || status=$$?; \
[ $$status = 124 ] && echo "$(5): time-out after $(FORMAL_TIMEOUT) s, see $(4)"
endef

# One line a property, from the task's status database. A property without
# the wanted status, or missing from the database, sets failed.
# formal_properties: label, work prefix, task, kind, properties, wanted status, word for it
define formal_properties
sby --status --statusfmt csv $(2)_$(3) > $(2)_$(3).csv 2>&1; \
for name in $(5); do \
    found=$$(awk -F, -v task=$(3) -v kind=$(4) -v name=$$name \
        '$$2 == task && $$7 == kind { n = split($$5, part, "."); if (part[n] == name) print $$8 }' \
        $(2)_$(3).csv | tail -n 1); \
    case "$$found" in \
        $(6)) word=$(7) ;; \
        FAIL) word=FAILED; failed=1 ;; \
        "") word=MISSING; failed=1 ;; \
        *) word=UNDECIDED; failed=1 ;; \
    esac; \
    printf '%s: %-6s %-14s %s\n' $(1) $(3) $$name $$word; \
done
endef

# ----------------------------------------------------------------------------
# Write-back queue indices
# ----------------------------------------------------------------------------
# The queue of three words is read and written with two-bit indices. The
# proof shows from reset that neither index reaches 3 and that the count
# stays within three, and the cover task shows a full queue and both wraps.
index-proof:
	@start=$$(date +%s); \
	$(call formal_run,formal,$(INDEX_WORK),prove cover,$(INDEX_WORK).log,$@); \
	failed=0; \
	$(call formal_properties,$@,$(INDEX_WORK),prove,ASSERT,$(INDEX_ASSERTS),PASS,PROVED); \
	$(call formal_properties,$@,$(INDEX_WORK),cover,COVER,$(INDEX_COVERS),PASS,REACHED); \
	grep -q 'summary: successful proof by k-induction' $(INDEX_WORK)_prove/logfile.txt 2>/dev/null || failed=1; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status = 0 ] && [ $$failed = 0 ]; then \
	    echo "$@: PASS, every property proved by k-induction and every cover reached in $$seconds s"; \
	else \
	    grep -h -m 5 -e 'failed assertion' -e 'ERROR' $(INDEX_WORK).log; \
	    echo "$@: FAIL (solver exit $$status), see $(INDEX_WORK).log" >&2; exit 1; \
	fi

# ----------------------------------------------------------------------------
# The proof on RTL with the wraps moved
# ----------------------------------------------------------------------------
# A copy of the write back wraps both indices after 3 instead of 2, so the
# read of the fourth place becomes reachable. The same proof must end with a
# counterexample to read_index; a pass, an undecided result or an error
# fails the target.
index-proof-fails:
	@rm -rf $(INDEX_MOVED) && mkdir -p $(INDEX_MOVED)/formal $(INDEX_MOVED)/rtl
	@cp $(FORMAL_FILES) $(INDEX_MOVED)/formal/
	@cp $(FORMAL_RTL) $(INDEX_MOVED)/rtl/
	@sed -i "s/(queue_\(write\|read\) == 2'd2)/(queue_\1 == 2'd3)/" $(INDEX_MOVED)/rtl/fsp_write_back.v
	@test $$(diff rtl/fsp_write_back.v $(INDEX_MOVED)/rtl/fsp_write_back.v | grep -c '^>') = 2 \
	    || { echo "$@: the two wraps after 2 are not found in rtl/fsp_write_back.v" >&2; exit 1; }
	@diff rtl/fsp_write_back.v $(INDEX_MOVED)/rtl/fsp_write_back.v | sed -n 's/^> *\(.*\)/$@: moved   \1/p'
	@$(call formal_run,$(INDEX_MOVED)/formal,$(INDEX_MOVED)/write_back_index,prove,$(INDEX_MOVED)/write_back_index.log,$@); \
	failed=0; \
	$(call formal_properties,$@,$(INDEX_MOVED)/write_back_index,prove,ASSERT,$(INDEX_ASSERTS),PASS,PROVED); \
	trace=$$(awk -F, '$$7 == "ASSERT" && $$8 == "FAIL" && $$5 ~ /[.]read_index$$/ { print $$9 }' \
	    $(INDEX_MOVED)/write_back_index_prove.csv | head -n 1); \
	grep -h 'failed assertion' $(INDEX_MOVED)/write_back_index.log \
	    | sed 's/.*failed assertion [^ ]*[.]\([a-z_]*\) at .* step \([0-9]*\)$$/\1 \2/' | awk '!seen[$$1]++' \
	    | while read name cycle; do echo "$@: $$name fails first at cycle $$cycle"; done; \
	if [ $$status = 2 ] && [ -n "$$trace" ] && [ -s "$$trace" ]; then \
	    echo "$@: counterexample to read_index in $$trace"; \
	    echo "$@: PASS, the proof fails on the moved wrap as expected"; \
	else \
	    echo "$@: FAIL, the proof did not fail on the moved wrap (solver exit $$status), see $(INDEX_MOVED)/write_back_index.log" >&2; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Surviving credit mutant
# ----------------------------------------------------------------------------
# The mutant of the write-address credit that survives the partition's draw
# holds bit 5 of the history out of its empty test. A miter of the RTL's
# credit and the changed copy is proved by temporal induction to give the
# same grant in every cycle from reset, so no test can catch the mutant. The
# same proof must fail on a copy limited to three sends.
CREDIT_WORK := $(FORMAL_DIR)/credit

# credit_proof: sed script of the change, work name
define credit_proof
command -v yosys > /dev/null || { echo "$@: yosys is not on PATH" >&2; exit 1; }; \
mkdir -p $(CREDIT_WORK); \
sed -f $(1) rtl/fsp_engine_credit.v > $(CREDIT_WORK)/$(2).v; \
changed=$$(diff rtl/fsp_engine_credit.v $(CREDIT_WORK)/$(2).v | grep -c '^>'); \
[ "$$changed" = 2 ] || { echo "$@: $(1) does not change rtl/fsp_engine_credit.v as written" >&2; exit 1; }; \
diff rtl/fsp_engine_credit.v $(CREDIT_WORK)/$(2).v | sed -n '2,$$s/^> *\(.*\)/$@: changed \1/p' | grep -v 'module'; \
status=0; \
timeout $(FORMAL_TIMEOUT) nice yosys -q -l $(CREDIT_WORK)/$(2).log -p "read_verilog rtl/fsp_engine_credit.v $(CREDIT_WORK)/$(2).v; \
    prep; async2sync; miter -equiv -flatten -make_outputs fsp_engine_credit fsp_engine_credit_changed miter; \
    hierarchy -top miter; flatten; opt -fast; \
    sat -verify -tempinduct -prove trigger 0 -set-init-zero -seq 1 -maxsteps 20 miter" \
    > /dev/null 2>&1 || status=$$?; \
[ $$status = 124 ] && echo "$@: time-out after $(FORMAL_TIMEOUT) s, see $(CREDIT_WORK)/$(2).log"
endef

credit-survivor-proof:
	@$(call credit_proof,formal/credit_survivor.sed,survivor); \
	if [ $$status = 0 ] && grep -q 'Induction step proven: SUCCESS' $(CREDIT_WORK)/survivor.log; then \
	    depth=$$(grep -o 'Base case for induction length [0-9]* proven' $(CREDIT_WORK)/survivor.log | tail -n 1 | grep -o '[0-9]*'); \
	    echo "$@: PASS, the surviving mutant's grant equals the RTL's in every cycle, induction length $$depth"; \
	else \
	    echo "$@: FAIL (exit $$status), see $(CREDIT_WORK)/survivor.log" >&2; exit 1; \
	fi

credit-survivor-proof-fails:
	@$(call credit_proof,formal/credit_three.sed,three); \
	if [ $$status != 124 ] && grep -q 'model found for base case: FAIL' $(CREDIT_WORK)/three.log; then \
	    step=$$(grep -o 'Base case for induction length [0-9]* proven' $(CREDIT_WORK)/three.log | tail -n 1 | grep -o '[0-9]*'); \
	    echo "$@: the grants differ in cycle $$(( step + 1 )) from reset"; \
	    echo "$@: PASS, the proof fails on the credit limited to three sends as expected"; \
	else \
	    echo "$@: FAIL, the proof did not fail on the credit limited to three sends (exit $$status), see $(CREDIT_WORK)/three.log" >&2; exit 1; \
	fi
