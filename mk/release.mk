# ============================================================================
# release.mk : release 1.0's routed layouts, the start of [frozen]
# ============================================================================

.PHONY: release-start

# ----------------------------------------------------------------------------
# Release 1.0
# ----------------------------------------------------------------------------
# Integration holds release 1.0's abstracts, so sign-off compares each
# level's outline, pins and pin order with release 1.0's routed layout. That
# layout is rebuilt from release 1.0's commit by its own make, in a build
# folder of its own, and is built again only when the commit named here
# changes.
RELEASE_START_COMMIT := e4402d3e68f19672127ebb2a7eff3e5f8ce3ee66
RELEASE_START_DIR    := $(BUILD)/release_1.0
RELEASE_START_STAMP  := $(RELEASE_START_DIR)/built.stamp

release-start:
	@if [ -f $(RELEASE_START_STAMP) ] && [ "$$(cat $(RELEASE_START_STAMP))" = "$(RELEASE_START_COMMIT)" ] \
	    && [ -f $(RELEASE_START_DIR)/src/build/layout/fsp_engine/7_droute.def ] \
	    && [ -f $(RELEASE_START_DIR)/src/build/layout/esposende_fsp/7_droute.def ]; then \
	    echo "release: release 1.0 layouts unchanged"; \
	else \
	    rm -rf $(RELEASE_START_DIR) && mkdir -p $(RELEASE_START_DIR)/src && \
	    git archive $(RELEASE_START_COMMIT) | tar -x -C $(RELEASE_START_DIR)/src && \
	    echo "release: building release 1.0 ($(RELEASE_START_COMMIT)) in $(RELEASE_START_DIR)" && \
	    env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(RELEASE_START_DIR)/src synth route > $(RELEASE_START_DIR)/build.log 2>&1 \
	        || { tail -20 $(RELEASE_START_DIR)/build.log; echo "release: release 1.0 did not build" >&2; exit 1; }; \
	    echo $(RELEASE_START_COMMIT) > $(RELEASE_START_STAMP); \
	fi
	@ls -l $(RELEASE_START_DIR)/src/build/layout/*/7_droute.def
