# Prepass protocol models (make model), run outside CI

MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(abspath $(MODEL_DIR)/../build/model)
MODEL_NAMES := crs_messages crs_pipeline
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
RUMUR ?= rumur

.PHONY: model model-rumur
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.result)
	@cat $^

model-rumur:
	@command -v $(RUMUR) > /dev/null || { apt-get update && apt-get install -y rumur; }

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-rumur
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# A run that stops early prints no summary, so the grep fails it as well.
$(MODEL_BUILD)/%.result: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "$*: ran past $(MODEL_SECONDS) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -E -A2 'error trace for the error|not hit' $(MODEL_BUILD)/$*.log; \
	  grep -E '^(Rule|Startstate)' $(MODEL_BUILD)/$*.log; \
	  echo "$*: failed, see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi
	@echo "$*: $$(grep -E '^\s+[0-9]+ states,' $(MODEL_BUILD)/$*.log | sed 's/^\s*//')" > $@
