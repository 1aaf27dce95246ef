# Cornice-SA build

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
SIGNOFF ?= signoff
THREADS ?= 4
ECO_SOURCE ?= eco
# Design size: empty for the 2.0 base, _c4 for the four-context derivative
VARIANT ?=

-include flow/views.mk
-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include formal/formal.mk

.PHONY: help ci bench signoff signoff-size clean

help:
	@echo "make ci             checks of every landing (README, Testing)"
	@echo "make bench          testbench runs on the RTL, through the sign-off command"
	@echo "make model          protocol models"
	@echo "make place-partition, make place-top   layout through placement"
	@echo "make signoff        every level from RTL to GDS, the sign-off command and the own checks"
	@echo "make eco-top, make signoff-eco   ECO on the routed top, and its sign-off (flow/eco.mk)"
	@echo "make eco-trial      a fix of release 1.2's size mapped twice onto the top's spares (flow/eco.mk)"
	@echo "make burst-case  the IN burst case in the simulator (flow/burst.mk)"
	@echo "make extra-cases   SEL, endpoint 0 order, scan shift and upper-half descriptor cases in the simulator (flow/cases.mk)"
	@echo "make route-partition, make signoff-partition   partition to GDS, and its sign-off"
	@echo "make four-state, make scan-shift-partition, make scan-shift-top   own simulations"
	@echo "make queue-proof, make queue-proof-negative   queue flag and 1.5 equivalence proofs (formal/)"

# Run the testbench through the sign-off command
bench:
	$(SIGNOFF) run signoff/cornice.toml --only lock,design,bench --out $(BUILD)/bench/cornice

ci:
	bash scripts/ci_checks.sh

# Rebuild both design sizes to GDS and sign them off
# The two sizes are laid out side by side, and their sign-off runs take turns. Each step is its own make
# call, because a top reads the routed partition's views only once they exist.
SIGNOFF_STEPS = route-partition signoff-partition place-top route-top signoff-top signoff-own \
  scan-shift-partition scan-shift-top $(if $(VARIANT),four-state-c4,four-state)

signoff:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory signoff-size VARIANT= > $(BUILD)/signoff-base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory signoff-size VARIANT=_c4 > $(BUILD)/signoff-c4.log 2>&1 & derivative=$$!; \
	status=0; \
	wait $$base || status=1; \
	wait $$derivative || status=1; \
	grep -h "^signoff" $(BUILD)/signoff-base.log | sed 's/^/base: /'; \
	grep -h "^signoff" $(BUILD)/signoff-c4.log | sed 's/^/c4: /'; \
	exit $$status

signoff-size:
	@failed=""; \
	for target in $(SIGNOFF_STEPS); do \
	  echo "signoff: make $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

clean:
	rm -rf $(BUILD)/*

# README picture
# Average each 3 x 3 block of pixels by hand, because the klayout Python module has no scaling.
define README_PICTURE_SCRIPT
import sys, klayout.lay as lay
source_path, target_path, factor = sys.argv[1], sys.argv[2], int(sys.argv[3])
large = lay.PixelBuffer.read_png(source_path)
small = lay.PixelBuffer(large.width() // factor, large.height() // factor)
for y in range(small.height()):
    for x in range(small.width()):
        total = [0, 0, 0]
        for j in range(factor):
            for i in range(factor):
                pixel = large.pixel(x * factor + i, y * factor + j)
                total = [total[0] + (pixel >> 16 & 255), total[1] + (pixel >> 8 & 255), total[2] + (pixel & 255)]
        count = factor * factor
        small.set_pixel(x, y, 0xff000000 | total[0] // count << 16 | total[1] // count << 8 | total[2] // count)
small.write_png(target_path)
endef
export README_PICTURE_SCRIPT

.PHONY: readme-picture
readme-picture: runs/cornice_small.png

runs/cornice_small.png: runs/cornice_routed.png
	$${PYTHON_EXE:-/opt/eda/bin/python3} -c "$$README_PICTURE_SCRIPT" $< $@ 3

# Routed pictures of the four levels at half size, from make pictures at each size
LAYOUT_PICTURES = $(foreach level,endpoint_partition cornice endpoint_partition_c4 cornice_c4,runs/pictures/$(level).png)
.PHONY: layout-pictures
layout-pictures: $(LAYOUT_PICTURES)

runs/pictures/%.png: $(BUILD)/%_routed.png
	mkdir -p $(@D)
	$${PYTHON_EXE:-/opt/eda/bin/python3} -c "$$README_PICTURE_SCRIPT" $< $@ 2

-include flow/route.mk
-include flow/route_top.mk
-include flow/own_checks.mk
-include flow/handoff.mk
-include flow/eco.mk
-include flow/burst.mk
-include flow/cases.mk
