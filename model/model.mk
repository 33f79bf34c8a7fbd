# protocol models, run with rumur outside CI

MODEL_BUILD := build/model
MODEL_THREADS := 3
MODEL_LIMIT := 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16

# run sizes of the pipeline model; the flush run updates one word only, which keeps it well within
# MODEL_LIMIT at three threads
PIPELINE_TRAFFIC := s/^  ERRORS: 1;/  ERRORS: 0;/;s/^  FLUSHES: 1;/  FLUSHES: 0;/
PIPELINE_FLUSH := s/^  ERRORS: 1;/  ERRORS: 0;/;s/^  UPDATE_WORDS: 2;/  UPDATE_WORDS: 1;/
PIPELINE_ERRORS := s/^  REQUESTS: 3;/  REQUESTS: 2;/

fix_off = s/^  $(1): true;/  $(1): false;/

# without a release the poison limit must start clear, or the poisoned line stays in its way and the
# flush ends
POISON_CLEAR := s/^  POISON_FULL_AT_RESET: true;/  POISON_FULL_AT_RESET: false;/

# build and run one verifier: name, model, sed script, deadlock mode
define model_build
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	sed -e '$(3)' $(2) > $(MODEL_BUILD)/$(1).m
	$(RUMUR) --quiet --colour off --threads $(MODEL_THREADS) --deadlock-detection $(4) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

define model_pass
	$(call model_build,$(1),$(2),$(3),$(4))
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || true
	@grep -q "No error found" $(MODEL_BUILD)/$(1).log || { echo "model: $(1) failed, see $(MODEL_BUILD)/$(1).log"; exit 1; }
	@echo "model: $(1) passed, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$(1).log)"
endef

# a variant without one fix must stop with the expected error
define model_fail
	$(call model_build,$(1),$(2),$(3),$(4))
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; test $$? -eq 1 || { echo "model: $(1) did not finish with an error"; exit 1; }
	@grep -qF '$(5)' $(MODEL_BUILD)/$(1).log || { echo "model: $(1) failed, but not with: $(5)"; exit 1; }
	@echo "model: $(1) found its counterexample: $(5)"
endef

.PHONY: model model-faults

model:
	$(call model_pass,messages,model/messages.m,,stuck)
	$(call model_pass,pipeline-traffic,model/pipeline.m,$(PIPELINE_TRAFFIC),off)
	$(call model_pass,pipeline-flush,model/pipeline.m,$(PIPELINE_FLUSH),off)
	$(call model_pass,pipeline-errors,model/pipeline.m,$(PIPELINE_ERRORS),off)

model-faults:
	$(call model_fail,fault-line-store,model/pipeline.m,$(PIPELINE_TRAFFIC);$(call fix_off,FIX_LINE_STORE),off,response data is not the latest update)
	$(call model_fail,fault-flush-start,model/pipeline.m,$(PIPELINE_FLUSH);$(call fix_off,FIX_FLUSH_START),off,flush done with)
	$(call model_fail,fault-reservations,model/pipeline.m,$(PIPELINE_TRAFFIC);$(call fix_off,FIX_RESERVATIONS),off,update data has no waiting-pool entry)
	$(call model_fail,fault-poison,model/pipeline.m,$(PIPELINE_ERRORS);$(call fix_off,FIX_POISON);$(POISON_CLEAR),off,liveness property "every request answered and the flush ended" violated)
	$(call model_fail,fault-poison-keep,model/pipeline.m,$(PIPELINE_ERRORS);$(call fix_off,FIX_POISON_KEEP),off,poisoned context answered without an error)
	$(call model_fail,fault-tag-double,model/pipeline.m,$(PIPELINE_ERRORS);$(call fix_off,FIX_TAG_DOUBLE),off,liveness property "every request answered and the flush ended" violated)
	$(call model_fail,fault-tag-write,model/pipeline.m,$(PIPELINE_ERRORS);$(call fix_off,FIX_TAG_WRITE),off,array read and tag correction on one edge)
	$(call model_fail,fault-cancel-order,model/pipeline.m,$(PIPELINE_ERRORS);$(call fix_off,FIX_CANCEL_ORDER),off,effect order differs from acceptance order)
	$(call model_fail,fault-replay-reopen,model/messages.m,$(call fix_off,FIX_REPLAY_REOPEN),stuck,replay missed)
	$(call model_fail,fault-message-poison-keep,model/messages.m,$(call fix_off,FIX_POISON_KEEP),stuck,poisoned context answered without an error)
	$(call model_fail,fault-kept-set,model/pipeline.m,$(PIPELINE_ERRORS);$(call fix_off,FIX_KEPT_SET),off,liveness property "every request answered and the flush ended" violated)
	$(call model_fail,fault-message-kept-set,model/messages.m,$(call fix_off,FIX_KEPT_SET),stuck,deadlock)
