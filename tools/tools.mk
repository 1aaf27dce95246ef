# Tool commands and settings

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOOLS_DIR)/..)

export FLOW_HOME ?= /opt/orfs/flow
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
LAYOUT_EXE ?= /usr/local/bin/laypnr

# Synthesized netlists, which the flow takes in place of its own synthesis
SYNTH_DIR := $(PROJECT_ROOT)/build/synth
SYNTH_NETLIST_endpoint_partition := $(SYNTH_DIR)/endpoint_partition/endpoint_partition.v
SYNTH_NETLIST_cornice := $(SYNTH_DIR)/cornice/cornice.v
SYNTH_NETLIST_endpoint_partition_c4 := $(SYNTH_DIR)/endpoint_partition_c4/endpoint_partition_c4.v
SYNTH_NETLIST_cornice_c4 := $(SYNTH_DIR)/cornice_c4/cornice_c4.v

# Time the top against the partition's own view once the layout has written one
export PARTITION_LIB ?= $(PROJECT_ROOT)/build/endpoint_partition/endpoint_partition_slow.lib
PARTITION_LIB_c4 ?= $(PROJECT_ROOT)/build/endpoint_partition_c4/endpoint_partition_c4_slow.lib

# Rules for the project's make
# The flow reads this file for its variables alone, and then names its own DESIGN_CONFIG.
ifndef DESIGN_CONFIG

# RTL of each level, as the design files list it
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/$(1))
RTL_cornice := $(call rtl_files,design.json)
RTL_endpoint_partition := $(call rtl_files,designs/endpoint_partition.json)
RTL_cornice_c4 := $(call rtl_files,designs/cornice_c4.json)
RTL_endpoint_partition_c4 := $(call rtl_files,designs/endpoint_partition_c4.json)

# Synthesize
$(SYNTH_NETLIST_endpoint_partition): $(TOOLS_DIR)/synth.tcl constraints/endpoint_partition_func.sdc $(RTL_endpoint_partition)
	mkdir -p $(@D)
	set -o pipefail; $(GATESYN) $(TOOLS_DIR)/synth.tcl endpoint_partition $(@D) constraints/endpoint_partition_func.sdc $(RTL_endpoint_partition) 2>&1 | tee $(@D)/synth.log

$(SYNTH_NETLIST_cornice): $(TOOLS_DIR)/synth.tcl constraints/cornice_func.sdc $(RTL_cornice) $(PARTITION_LIB_STAMP)
	mkdir -p $(@D)
	set -o pipefail; $(GATESYN) $(TOOLS_DIR)/synth.tcl cornice $(@D) constraints/cornice_func.sdc $(RTL_cornice) 2>&1 | tee $(@D)/synth.log

# Synthesize the four-context derivative
$(SYNTH_NETLIST_endpoint_partition_c4): $(TOOLS_DIR)/synth.tcl constraints/endpoint_partition_func.sdc $(RTL_endpoint_partition_c4)
	mkdir -p $(@D)
	set -o pipefail; $(GATESYN) $(TOOLS_DIR)/synth.tcl endpoint_partition_c4 $(@D) constraints/endpoint_partition_func.sdc $(RTL_endpoint_partition_c4) 2>&1 | tee $(@D)/synth.log

$(SYNTH_NETLIST_cornice_c4): $(TOOLS_DIR)/synth.tcl constraints/cornice_func.sdc $(RTL_cornice_c4) $(PARTITION_LIB_STAMP_c4)
	mkdir -p $(@D)
	set -o pipefail; PARTITION_LIB=$(PARTITION_LIB_c4) $(GATESYN) $(TOOLS_DIR)/synth.tcl cornice_c4 $(@D) constraints/cornice_func.sdc $(RTL_cornice_c4) 2>&1 | tee $(@D)/synth.log

# Synthesize the ECO's patched copy of the top with the same script and views
SYNTH_NETLIST_cornice_eco := $(PROJECT_ROOT)/build/eco/synth/cornice.v
RTL_cornice_eco = $(call rtl_files,build/eco/design.json)

$(SYNTH_NETLIST_cornice_eco): $(TOOLS_DIR)/synth.tcl constraints/cornice_func.sdc $(PROJECT_ROOT)/build/eco/sources.stamp \
    $(PARTITION_LIB_STAMP)
	mkdir -p $(@D)
	set -o pipefail; $(GATESYN) $(TOOLS_DIR)/synth.tcl cornice $(@D) constraints/cornice_func.sdc $(RTL_cornice_eco) 2>&1 | tee $(@D)/synth.log

# Synthesize an ECO's own logic onto the spares' masters
ECO_FIX_NETLIST = $(PROJECT_ROOT)/build/eco/fix/$(ECO_FIX_MODULE).v

$(PROJECT_ROOT)/build/eco/fix/%.v: $(TOOLS_DIR)/synth.tcl $(ECO_SOURCE)/%.sv $(ECO_SOURCE)/%.sdc \
    $(PROJECT_ROOT)/flow/spares.mk
	mkdir -p $(@D)
	set -o pipefail; SYNTH_GATES="$(ECO_FIX_GATES)" $(GATESYN) $(TOOLS_DIR)/synth.tcl $* $(@D) \
	  $(ECO_SOURCE)/$*.sdc $(ECO_SOURCE)/$*.sv 2>&1 | tee $(@D)/synth.log

.PHONY: synth-endpoint_partition synth-cornice synth-cornice_eco synth-endpoint_partition_c4 synth-cornice_c4
synth-endpoint_partition_c4: $(SYNTH_NETLIST_endpoint_partition_c4)
synth-cornice_c4: $(SYNTH_NETLIST_cornice_c4)
synth-cornice_eco: $(SYNTH_NETLIST_cornice_eco)
synth-endpoint_partition: $(SYNTH_NETLIST_endpoint_partition)
synth-cornice: $(SYNTH_NETLIST_cornice)

# Prove each synthesized netlist against the RTL
.PHONY: equiv-endpoint_partition equiv-cornice
equiv-endpoint_partition: $(SYNTH_NETLIST_endpoint_partition)
	$(TOOLS_DIR)/equiv.sh endpoint_partition $< $(<D)/stages $(RTL_endpoint_partition)

equiv-cornice: $(SYNTH_NETLIST_cornice)
	$(TOOLS_DIR)/equiv.sh cornice $< $(<D)/stages $(RTL_cornice)

.PHONY: equiv-endpoint_partition_c4 equiv-cornice_c4
equiv-endpoint_partition_c4: $(SYNTH_NETLIST_endpoint_partition_c4)
	$(TOOLS_DIR)/equiv.sh endpoint_partition_c4 $< $(<D)/stages $(RTL_endpoint_partition_c4)

equiv-cornice_c4: $(SYNTH_NETLIST_cornice_c4)
	$(TOOLS_DIR)/equiv.sh cornice_c4 $< $(<D)/stages $(RTL_cornice_c4)

# Prove the placed netlist of the CI flow against the RTL
PLACED_NETLIST_endpoint_partition ?= $(PROJECT_ROOT)/build/endpoint_partition/flow/results/asap7/endpoint_partition/base/3_place.v
PLACED_NETLIST_cornice ?= $(PROJECT_ROOT)/build/cornice/flow/results/asap7/cornice/base/3_place.v

.PHONY: equiv-placed-endpoint_partition equiv-placed-cornice
equiv-placed-endpoint_partition: $(SYNTH_NETLIST_endpoint_partition)
	$(TOOLS_DIR)/equiv.sh endpoint_partition $(PLACED_NETLIST_endpoint_partition) $(<D)/stages $(RTL_endpoint_partition)

equiv-placed-cornice: $(SYNTH_NETLIST_cornice)
	$(TOOLS_DIR)/equiv.sh cornice $(PLACED_NETLIST_cornice) $(<D)/stages $(RTL_cornice)

# Four-state simulation: no control output unknown after reset
.PHONY: four-state four-state-negative four-state-eco four-state-c4
four-state:
	bash $(TOOLS_DIR)/four_state.sh

four-state-negative:
	bash $(TOOLS_DIR)/four_state.sh --bad

four-state-c4:
	FOUR_STATE_DIR=$(PROJECT_ROOT)/build/four_state_c4 FOUR_STATE_DESIGN=designs/cornice_c4.json \
	  bash $(TOOLS_DIR)/four_state.sh

# Four-state simulation of the routed netlists of the partition and the ECO top
four-state-eco: $(PROJECT_ROOT)/build/eco/sources.stamp
	FOUR_STATE_DIR=$(PROJECT_ROOT)/build/four_state_eco bash $(TOOLS_DIR)/four_state.sh --netlist \
	  $(PARTITION_DIR)/final.v $(PROJECT_ROOT)/build/eco/final.v $(PROJECT_ROOT)/build/eco/tb

# Scan shift simulation of the routed levels, or of the placed ones with SCAN_SHIFT_ARGS=--placed, and the
# check failing on a cut chain
.PHONY: scan-shift-partition scan-shift-top scan-shift-eco scan-shift-negative
SCAN_SHIFT_ARGS ?=
scan-shift-partition:
	bash $(TOOLS_DIR)/scan_shift.sh $(PARTITION_NAME) --dir $(PARTITION_DIR) $(SCAN_SHIFT_ARGS)

scan-shift-top:
	bash $(TOOLS_DIR)/scan_shift.sh $(TOP_NAME) --dir $(TOP_DIR) --partition-dir $(PARTITION_DIR) $(SCAN_SHIFT_ARGS)

scan-shift-eco:
	SCAN_DIR=$(PROJECT_ROOT)/build/scan-eco bash $(TOOLS_DIR)/scan_shift.sh cornice --dir $(TOP_DIR) \
	  --partition-dir $(PARTITION_DIR) --netlist $(PROJECT_ROOT)/build/eco/final.v

scan-shift-negative:
	bash $(TOOLS_DIR)/scan_shift.sh endpoint_partition --dir $(PARTITION_DIR) --bad $(SCAN_SHIFT_ARGS)

# Prove the sign-off survivors against the unmutated netlist
MUTANT_RUNS ?= $(PROJECT_ROOT)/build/signoff
MUTANT_OUT ?= $(PROJECT_ROOT)/build/mutant_equiv
MUTANTS ?=

.PHONY: mutant-equiv mutant-equiv-negative
mutant-equiv:
	bash $(TOOLS_DIR)/mutant_equiv.sh $(MUTANT_RUNS) $(MUTANT_OUT) $(MUTANTS)

mutant-equiv-negative:
	bash $(TOOLS_DIR)/mutant_equiv.sh $(MUTANT_RUNS) $(MUTANT_OUT) --negative

endif
