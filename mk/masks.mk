# ============================================================================
# masks.mk : mask comparison of two merged top-level GDS files
# ============================================================================

.PHONY: check-masks check-masks-fails

# ----------------------------------------------------------------------------
# Mask comparison
# ----------------------------------------------------------------------------
# A change in the metal layers alone is compared with its base, both as the
# top with its four partitions merged. Every layer below Metal1 and every
# other layer outside the metal stack must be unchanged. Neither GDS is built
# here, so both must be streamed first (make gds-top-base gds-top).
MASK_BEFORE  ?= $(BUILD)/layout/esposende_fsp_base/8_final.gds
MASK_AFTER   ?= $(BUILD)/layout/esposende_fsp/8_final.gds
MASK_DIR     := $(BUILD)/masks
MASK_THREADS := 4
MASK_LAYERS  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# Arguments: before, after, report stem
define mask_compare
nice $(PYTHON_EXE) flow/mask_compare.py --before $(1) --after $(2) --map $(GDS_MAP) --layers $(MASK_LAYERS) \
    --threads $(MASK_THREADS) --report $(3).txt > $(3).log 2>&1
endef

check-masks: gds-top-base gds-top
	@mkdir -p $(MASK_DIR)
	@status=0; \
	$(call mask_compare,$(MASK_BEFORE),$(MASK_AFTER),$(MASK_DIR)/esposende_fsp) || status=1; \
	grep '^masks:' $(MASK_DIR)/esposende_fsp.log || { tail -5 $(MASK_DIR)/esposende_fsp.log; status=1; }; \
	exit $$status

# The check must fail on the top with one logic cell moved 10 um east, for
# its layers below Metal1, and pass on the top with one Metal2 wire moved
# 1 um north, listing Metal2 alone. This target passes only when it does both.
check-masks-fails: gds-top
	@dir=$(MASK_DIR)/fault; mkdir -p $$dir; \
	$(PYTHON_EXE) flow/mask_fault.py --gds $(MASK_AFTER) --out $$dir/moved.gds --change cell --offset 10 || exit 1; \
	if $(call mask_compare,$(MASK_AFTER),$$dir/moved.gds,$$dir/moved); then \
	    grep '^masks:' $$dir/moved.log; echo "masks: the check passed a moved cell" >&2; exit 1; \
	fi; \
	grep '^masks:' $$dir/moved.log || { tail -5 $$dir/moved.log; exit 1; }; \
	grep -q '^masks: FAIL, held layers differ: [^;]*Activ.drawing 1/0 [^;]*GatPoly.drawing 5/0 [^;]*$$' $$dir/moved.log \
	    || { echo "masks: the check failed the moved cell for another reason" >&2; exit 1; }; \
	echo "masks: the check fails on the moved cell, as it must"
	@dir=$(MASK_DIR)/fault; \
	$(PYTHON_EXE) flow/mask_fault.py --gds $(MASK_AFTER) --out $$dir/wire.gds --change wire --offset 1 || exit 1; \
	$(call mask_compare,$(MASK_AFTER),$$dir/wire.gds,$$dir/wire) \
	    || { grep '^masks:' $$dir/wire.log || tail -5 $$dir/wire.log; echo "masks: the check failed a moved Metal2 wire" >&2; exit 1; }; \
	grep '^masks:' $$dir/wire.log; \
	grep -q '^masks: PASS, 1 of [0-9]* layers changed, all in the metal stack: Metal2.drawing 10/0 ([0-9.]* um2)$$' $$dir/wire.log \
	    || { echo "masks: the check did not list Metal2 alone for the moved wire" >&2; exit 1; }; \
	echo "masks: the check passes the moved Metal2 wire and lists Metal2 alone, as it must"
