# ==============================================================================
# model.mk  --  Murphi protocol models
# ==============================================================================

BUILD         ?= build
MODEL_SOURCE  ?= proto
MODEL_BUILD   ?= $(BUILD)/proto
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300
MODELS        := credit_messages bank_pipeline

.PHONY: model $(MODELS:%=model-%)

model: $(MODELS:%=model-%)

# Every model is generated, compiled and run on each call. A run passes only
# when the checker prints its clean summary within the time limit.
$(MODELS:%=model-%): model-%:
	@mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $(MODEL_SOURCE)/$*.m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@status=0; \
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: no result within $(MODEL_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -E "failed" $(MODEL_BUILD)/$*.log | head -n 3; \
	  echo "model $*: FAIL (exit $$status), trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: pass, $$(grep -E -o '[0-9]+ states' $(MODEL_BUILD)/$*.log | tail -n 1)"
