# Protocol models

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_CFLAGS := -O2 -mcx16
RUMUR ?= rumur
MODELS := endpoint_message endpoint_pipeline

# The message model has an idle-free workload, so a state with no enabled rule is a deadlock.
# The pipeline model always has an idle cycle, so it needs CMurphi's stuttering test.
DEADLOCK_endpoint_message := stuck
DEADLOCK_endpoint_pipeline := stuttering

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
model: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $*"
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	@echo "model: compiling $*"
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $*"
	@$< > $@.partial 2>&1 || { tail -n 60 $@.partial; echo "model: $* FAILED"; exit 1; }
	@mv $@.partial $@
	@grep -A2 "State Space Explored" $@ | tail -n 1
	@echo "model: $* passed"
