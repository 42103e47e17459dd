# ============================================================================
# release.mk : release 1.1's layouts, the start of [frozen]
# ============================================================================

.PHONY: release-start check-base

# ----------------------------------------------------------------------------
# Release 1.1
# ----------------------------------------------------------------------------
# Release 1.2 changes release 1.1's top in the metal layers alone and keeps
# its partition, so sign-off compares both levels with release 1.1's routed
# layouts. Those are rebuilt from release 1.1's commit by its own make, in a
# build folder of its own, and are built again only when the commit named
# here changes.
RELEASE_START_COMMIT := a7c77dd309c844575a8683d2af23cc3a3c08f699
RELEASE_START_DIR    := $(BUILD)/release_1.1
RELEASE_START_STAMP  := $(RELEASE_START_DIR)/built.stamp
RELEASE_START_LAYOUT := $(RELEASE_START_DIR)/src/build/layout

release-start:
	@if [ -f $(RELEASE_START_STAMP) ] && [ "$$(cat $(RELEASE_START_STAMP))" = "$(RELEASE_START_COMMIT)" ] \
	    && [ -f $(RELEASE_START_LAYOUT)/fsp_engine/8_final.gds ] \
	    && [ -f $(RELEASE_START_LAYOUT)/esposende_fsp/8_final.gds ]; then \
	    echo "release: release 1.1 layouts unchanged"; \
	else \
	    rm -rf $(RELEASE_START_DIR) && mkdir -p $(RELEASE_START_DIR)/src && \
	    git archive $(RELEASE_START_COMMIT) | tar -x -C $(RELEASE_START_DIR)/src && \
	    echo "release: building release 1.1 ($(RELEASE_START_COMMIT)) in $(RELEASE_START_DIR)" && \
	    env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(RELEASE_START_DIR)/src synth route gds \
	        > $(RELEASE_START_DIR)/build.log 2>&1 \
	        || { tail -20 $(RELEASE_START_DIR)/build.log; echo "release: release 1.1 did not build" >&2; exit 1; }; \
	    echo $(RELEASE_START_COMMIT) > $(RELEASE_START_STAMP); \
	fi
	@ls -l $(RELEASE_START_LAYOUT)/*/7_droute.def

# ----------------------------------------------------------------------------
# Base of release 1.2
# ----------------------------------------------------------------------------
# The partition and the top's base that this checkout builds must be release
# 1.1's byte for byte: the GDS of each is held to the hash of release 1.1's
# sign-off run, and to the GDS rebuilt from release 1.1's commit where
# release-start has built it.
RELEASE_BASE_HASHES  = $(ECO_DIR)/base.sha256

check-base: gds
	@status=0; \
	while read -r hash level; do \
	    case $$level in \
	        fsp_engine)    file=$(ENGINE_DIR)/8_final.gds ;; \
	        esposende_fsp) file=$(TOP_BASE_DIR)/8_final.gds ;; \
	        *) echo "release: unknown level $$level in $(RELEASE_BASE_HASHES)" >&2; status=1; continue ;; \
	    esac; \
	    built=$$(sha256sum < $$file | cut -d' ' -f1); \
	    if [ "$$built" = "$$hash" ]; then echo "release: $$level GDS is release 1.1's ($$hash)"; \
	    else echo "release: FAIL  $$level GDS $$built differs from release 1.1's $$hash" >&2; status=1; fi; \
	    rebuilt=$(RELEASE_START_LAYOUT)/$$level/8_final.gds; \
	    if [ -f $$rebuilt ]; then \
	        if cmp -s $$file $$rebuilt; then echo "release: $$level GDS equals the one rebuilt from release 1.1's commit"; \
	        else echo "release: FAIL  $$level GDS differs from the one rebuilt from release 1.1's commit" >&2; status=1; fi; \
	    fi; \
	done < <(grep -v '^#' $(RELEASE_BASE_HASHES)); \
	exit $$status
