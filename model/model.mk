# PROTOCOL MODELS
# Both verifiers use every core. They are not part of CI.

MODEL_BUILD := $(BUILD)/model
RUMUR ?= rumur
MODEL_CC ?= cc

.PHONY: model model-messages model-pipeline

model: model-messages model-pipeline

# The cycle model always has a rule to fire, so its progress check is the
# drain invariant rather than deadlock detection.
$(MODEL_BUILD)/messages.c: RUMUR_FLAGS := --deadlock-detection stuck
$(MODEL_BUILD)/pipeline.c: RUMUR_FLAGS := --deadlock-detection off

$(MODEL_BUILD)/%.c: model/%.m
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

model-messages model-pipeline: model-%: $(MODEL_BUILD)/%
	@echo "model $*"
	@$< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	  grep -v '^	 ' $(MODEL_BUILD)/$*.log | tail -n 8; exit $$status
