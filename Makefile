# Cornice-SA build

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
SIGNOFF ?= signoff
THREADS ?= 4

-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk

.PHONY: help ci bench signoff-early clean

help:
	@echo "make ci             checks of every landing (README, Testing)"
	@echo "make bench          testbench runs on the RTL, through the sign-off command"
	@echo "make model          protocol models"
	@echo "make place-partition, make place-top   layout through placement"
	@echo "make route-partition, make signoff-partition   partition to GDS, and its sign-off"
	@echo "make four-state, make scan-shift-partition, make scan-shift-top   own simulations"

# Run the testbench through the sign-off command
bench:
	$(SIGNOFF) run signoff/cornice.toml --only lock,design,bench --out $(BUILD)/bench/cornice

ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)/*
-include flow/route.mk
-include flow/route_top.mk
-include flow/own_checks.mk
