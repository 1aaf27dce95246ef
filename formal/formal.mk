# Formal proofs

FORMAL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FORMAL_BUILD ?= $(BUILD)/formal

.PHONY: queue-proof queue-proof-negative

# Prove the queue flags and release 1.5's behaviour, at five and four contexts
queue-proof:
	bash $(FORMAL_DIR)/queue_proof.sh proof $(abspath $(FORMAL_BUILD))/queue_proof

# Expect every task to fail on broken copies of the two engines
queue-proof-negative:
	bash $(FORMAL_DIR)/queue_proof.sh negative $(abspath $(FORMAL_BUILD))/queue_proof_negative
