# Protocol models

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_CFLAGS := -O2 -mcx16
RUMUR ?= rumur
MODELS := endpoint_message endpoint_message_halt_out endpoint_message_halt_in endpoint_pipeline

# The message model has an idle-free workload, so a state with no enabled rule is a deadlock.
# The pipeline model always has an idle cycle, so it needs CMurphi's stuttering test.
DEADLOCK_endpoint_message := stuck
DEADLOCK_endpoint_message_halt_out := stuck
DEADLOCK_endpoint_message_halt_in := stuck
DEADLOCK_endpoint_pipeline := stuttering

# The message model runs once with the plain clear and once for the halt of each endpoint
HALT_RUN_out := 1
HALT_RUN_in := 2

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
model: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/endpoint_message_halt_%.m: $(MODEL_DIR)/endpoint_message.m
	@mkdir -p $(@D)
	sed 's/^  HALT_RUN: 0;/  HALT_RUN: $(HALT_RUN_$*);/' $< > $@
	@grep -q "^  HALT_RUN: $(HALT_RUN_$*);" $@ || { echo "model: HALT_RUN not set in $@"; exit 1; }

$(MODEL_BUILD)/endpoint_message_halt_%.c: $(MODEL_BUILD)/endpoint_message_halt_%.m
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	@echo "model: generating endpoint_message_halt_$*"
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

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

# Variants of the models, each a patch on a copy
# grant3 lets the host grant three packets and must pass. park holds a zero-length data packet between the
# top's take of its response and link_tx, and must find the burst closed behind it. The halt_ variants patch
# the message model, set its halt run and must fail: halt_erdy sends the ERDY of a halted IN endpoint,
# halt_stall takes a SETUP while a STALL still waits for link_tx, and halt_ack answers a host ACK to a halted
# IN endpoint with STALL without passing the acknowledgment to the partition.
.PHONY: model-variants
model-variants: $(MODEL_BUILD)/variants/grant3.log $(MODEL_BUILD)/variants/park.log \
  $(MODEL_BUILD)/variants/halt_erdy.log $(MODEL_BUILD)/variants/halt_stall.log \
  $(MODEL_BUILD)/variants/halt_ack.log

$(MODEL_BUILD)/variants/%.m: $(MODEL_DIR)/endpoint_pipeline.m $(MODEL_DIR)/variants/%.patch
	@mkdir -p $(@D)
	cp $< $@
	patch --silent $@ < $(MODEL_DIR)/variants/$*.patch

$(MODEL_BUILD)/variants/%.c: $(MODEL_BUILD)/variants/%.m
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/variants/grant3.log: $(MODEL_BUILD)/variants/grant3.verifier
	@echo "model: checking the variant with grants of three"
	@$< > $@.partial 2>&1 || { tail -n 60 $@.partial; echo "model: grant3 FAILED"; exit 1; }
	@mv $@.partial $@
	@grep -A2 "State Space Explored" $@ | tail -n 1
	@echo "model: grant3 passed"

$(MODEL_BUILD)/variants/park.log: $(MODEL_BUILD)/variants/park.verifier
	@echo "model: checking the variant with a held zero-length packet, which must fail"
	@if $< > $@.partial 2>&1; then tail -n 20 $@.partial; echo "model: park passed, but must find the closed burst"; exit 1; fi
	@grep -q "burst stopped although its next packet arrived" $@.partial || \
	  { tail -n 40 $@.partial; echo "model: park failed for another reason"; exit 1; }
	@mv $@.partial $@
	@grep -A2 "State Space Explored" $@ | tail -n 1
	@echo "model: park found the burst closed behind the held packet, as it must"

# Variants of the message model
MUST_FIND_halt_erdy := answer of a halted endpoint reached the host
MUST_FIND_halt_stall := STALL reached the host after its endpoint's halt was cleared
MUST_FIND_halt_ack := IN: bridge packet delivered twice

$(MODEL_BUILD)/variants/halt_%.m: $(MODEL_DIR)/endpoint_message.m $(MODEL_DIR)/variants/halt_%.patch
	@mkdir -p $(@D)
	cp $< $@
	patch --silent $@ < $(MODEL_DIR)/variants/halt_$*.patch

$(MODEL_BUILD)/variants/halt_%.c: $(MODEL_BUILD)/variants/halt_%.m
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(DEADLOCK_endpoint_message) --output $@ $<

$(MODEL_BUILD)/variants/halt_%.log: $(MODEL_BUILD)/variants/halt_%.verifier
	@echo "model: checking the halt variant $*, which must fail"
	@if $< > $@.partial 2>&1; then tail -n 20 $@.partial; echo "model: halt_$* passed, but must fail"; exit 1; fi
	@grep -q "$(MUST_FIND_halt_$*)" $@.partial || \
	  { tail -n 40 $@.partial; echo "model: halt_$* failed for another reason"; exit 1; }
	@mv $@.partial $@
	@grep -A2 "State Space Explored" $@ | tail -n 1
	@echo "model: halt_$* found \"$(MUST_FIND_halt_$*)\", as it must"
