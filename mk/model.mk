# ============================================================================
# model.mk : model targets
# ============================================================================

MODEL_DIR     := $(BUILD)/model
MODEL_SOURCES := model/murphi
MODEL_TIMEOUT := 300
MODEL_CC      := cc -O2 -mcx16

.PHONY: model-faults

# ----------------------------------------------------------------------------
# Canned recipes
# ----------------------------------------------------------------------------

# model_build: source, name, extra rumur options
define model_build
	mkdir -p $(MODEL_DIR)
	rumur --quiet $(3) --output $(MODEL_DIR)/$(2).c $(1)
	$(MODEL_CC) -o $(MODEL_DIR)/$(2) $(MODEL_DIR)/$(2).c -lpthread
endef

# The verifier exits 0 only when it found no error, and timeout exits 124.
# model_check: source, name
define model_check
	$(call model_build,$(1),$(2),--threads $(THREADS) --pack-state off)
	@status=0; timeout $(MODEL_TIMEOUT) nice $(MODEL_DIR)/$(2) > $(MODEL_DIR)/$(2).log 2>&1 || status=$$?; \
	if [ $$status = 124 ]; then echo "$(2): time-out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status != 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$(2).log; then \
	  grep -m1 -A2 'error trace for' $(MODEL_DIR)/$(2).log; echo "$(2): failed, see $(MODEL_DIR)/$(2).log"; exit 1; fi
	@grep 'states, ' $(MODEL_DIR)/$(2).log | sed 's/^[[:space:]]*/$(2): /'
endef

# One thread keeps the search order, so the first counterexample is always the
# same one. model_fault: source, name, fault, expected message
define model_fault
	mkdir -p $(MODEL_DIR)
	sed 's/^\(  FAULT *: \)0;/\1$(3);/' $(1) > $(MODEL_DIR)/$(2)_fault$(3).m
	@grep -q '^  FAULT *: $(3);' $(MODEL_DIR)/$(2)_fault$(3).m
	$(call model_build,$(MODEL_DIR)/$(2)_fault$(3).m,$(2)_fault$(3),--threads 1 --pack-state off)
	@status=0; timeout $(MODEL_TIMEOUT) nice $(MODEL_DIR)/$(2)_fault$(3) > $(MODEL_DIR)/$(2)_fault$(3).log 2>&1 || status=$$?; \
	if [ $$status = 0 ] || [ $$status = 124 ]; then echo "$(2) fault $(3): no counterexample"; exit 1; fi; \
	if ! grep -qF "$(4)" $(MODEL_DIR)/$(2)_fault$(3).log; then \
	  grep -m1 -A2 'error trace for' $(MODEL_DIR)/$(2)_fault$(3).log; echo "$(2) fault $(3): other error than expected"; exit 1; fi
	@echo "$(2) fault $(3): counterexample as expected ($(4))"
endef

# ----------------------------------------------------------------------------
# Intended protocol
# ----------------------------------------------------------------------------

model:
	$(call model_check,$(MODEL_SOURCES)/fsp_frame_store.m,fsp_frame_store)
	$(call model_check,$(MODEL_SOURCES)/fsp_write_response.m,fsp_write_response)

# ----------------------------------------------------------------------------
# Broken rules, each must give a counterexample
# ----------------------------------------------------------------------------

model-faults:
	$(call model_fault,$(MODEL_SOURCES)/fsp_frame_store.m,fsp_frame_store,1,input write overwrites a buffer still to be read)
	$(call model_fault,$(MODEL_SOURCES)/fsp_frame_store.m,fsp_frame_store,2,input write overwrites a buffer still to be read)
	$(call model_fault,$(MODEL_SOURCES)/fsp_frame_store.m,fsp_frame_store,3,read returns another frame's data)
	$(call model_fault,$(MODEL_SOURCES)/fsp_frame_store.m,fsp_frame_store,4,frame-done before every write response)
	$(call model_fault,$(MODEL_SOURCES)/fsp_frame_store.m,fsp_frame_store,5,no deadlock with a frame in flight)
	$(call model_fault,$(MODEL_SOURCES)/fsp_frame_store.m,fsp_frame_store,6,input write overwrites a buffer still to be read)
	$(call model_fault,$(MODEL_SOURCES)/fsp_frame_store.m,fsp_frame_store,7,read returns another frame's data)
	$(call model_fault,$(MODEL_SOURCES)/fsp_frame_store.m,fsp_frame_store,8,no deadlock with a frame in flight)
	$(call model_fault,$(MODEL_SOURCES)/fsp_frame_store.m,fsp_frame_store,9,input write overwrites a buffer still to be read)
	$(call model_fault,$(MODEL_SOURCES)/fsp_write_response.m,fsp_write_response,1,power read returns another frame's data)
	$(call model_fault,$(MODEL_SOURCES)/fsp_write_response.m,fsp_write_response,2,frame-done while an engine holds a job)
	$(call model_fault,$(MODEL_SOURCES)/fsp_write_response.m,fsp_write_response,3,input write response without a burst)
	$(call model_fault,$(MODEL_SOURCES)/fsp_write_response.m,fsp_write_response,4,deadlock)
