# Metal-only ECO on the routed top
# A change puts its patches (for patch -p1 from the project's root) in eco/, its own logic in eco/NAME.sv with
# its SDC and its map to the routed pins, and names its sign-off configuration as ECO_CONFIG. Releases 1.4 and
# 1.5 were made this way, and 2.0 took their patches into the RTL. With no patches and no fix module the stage
# makes a null ECO of the routed top (ECO_METAL_ONLY = 0, the placed ECO of release 1.2), which checks the stage.
# ECO_SOURCE (set in the Makefile, eco by default) names another folder of the same form, such as a trial's.

ECO_DIR ?= $(CURDIR)/build/eco
ECO_PATCHES ?= $(sort $(wildcard $(ECO_SOURCE)/*.patch))
ECO_CONFIG ?=

# A metal-only ECO changes wires on M1 to ECO_TOP_LAYER alone
ECO_METAL_ONLY ?= 1
ECO_TOP_LAYER ?= M5
# The change's own logic (NAME.sv, with its SDC and its map to the routed pins) is synthesized onto the
# spares. AND2 and OR2 are left out, because synthesis otherwise builds wide zero checks as trees of them,
# which take more spares of one master than the groups near one unit hold.
ECO_FIX_MODULE ?= $(basename $(notdir $(firstword $(wildcard $(ECO_SOURCE)/*.sv))))
ECO_FIX_GATES = $(filter-out AND2% OR2%,$(SPARE_GATES))
ifeq ($(ECO_FIX_MODULE),)
ECO_METAL_ONLY = 0
endif
ifeq ($(ECO_METAL_ONLY),1)
ECO_PATCH_FLAGS = --spares-def $(TOP_DIR)/final.def --fix-netlist $(ECO_FIX_NETLIST) \
  --fix-map $(ECO_SOURCE)/$(ECO_FIX_MODULE).json --top-layer $(ECO_TOP_LAYER)
ECO_PATCH_NEEDS = $(ECO_FIX_NETLIST)
ECO_LAYOUT_ENV = METAL_ONLY=1 ECO_TOP_LAYER=$(ECO_TOP_LAYER)
ECO_OUT_ODB = $(ECO_RESULTS)/6_1_fill.odb
ECO_FINISH = do-6_final.sdc do-6_report do-gds
else
ECO_PATCH_FLAGS =
ECO_PATCH_NEEDS =
ECO_LAYOUT_ENV = METAL_ONLY=0
ECO_OUT_ODB = $(ECO_RESULTS)/5_route.odb
ECO_FINISH = do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
endif

# Synthesize the fix again when another folder is named, since its netlist is named by the module alone
ifneq ($(ECO_FIX_MODULE),)
$(ECO_FIX_NETLIST): $(ECO_DIR)/source.txt
endif

.PHONY: eco-sources eco-source-always

# Apply the patches to a copy of the RTL and testbench, and list the copy's RTL for synthesis
eco-sources: $(ECO_DIR)/sources.stamp

# Record the folder and its patches, so that the copy is patched again when another folder is named
eco-source-always:

$(ECO_DIR)/source.txt: eco-source-always
	@mkdir -p $(@D)
	@echo "$(ECO_SOURCE): $(ECO_PATCHES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: sources from $(ECO_SOURCE)"; fi

$(ECO_DIR)/sources.stamp: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.svh) design.json $(ECO_DIR)/source.txt
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	@for patch in $(ECO_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_DIR) < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [sys.argv[1] + "/" + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(patsubst $(CURDIR)/%,%,$(ECO_DIR))
	touch $@

ECO_RESULTS = $(TOP_DIR)/flow/results/asap7/cornice/eco
ECO_FLOW = $(TOP_FLOW) FLOW_VARIANT=eco
ECO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_DFF*.lef $(FLOW_HOME)/platforms/asap7/lef/fake*.lef \
  $(PARTITION_DIR)/endpoint_partition.lef
ECO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*
flow_variable = $(shell $(ECO_FLOW) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')

.PHONY: eco-patch eco-top

# Compute the netlist difference against the routed top
eco-patch: $(SYNTH_NETLIST_cornice_eco) $(ECO_PATCH_NEEDS)
	mkdir -p $(ECO_DIR)
	python3 scripts/eco_patch.py --old $(SYNTH_NETLIST_cornice) --new $(SYNTH_NETLIST_cornice_eco) \
	  --routed $(TOP_RESULTS)/6_final.v --lef $(ECO_LEFS) --lib "$(ECO_LIBS)" \
	  --tcl $(ECO_DIR)/patch.tcl --summary $(ECO_DIR)/patch.json $(ECO_PATCH_FLAGS) > $(ECO_DIR)/patch.log
	grep -v "^eco_patch:   " $(ECO_DIR)/patch.log

# Map the fix again onto the spares that it leaves, to see what a later fix of its size would find
.PHONY: eco-second-fix
eco-second-fix: eco-patch
	python3 scripts/eco_patch.py --old $(SYNTH_NETLIST_cornice) --new $(SYNTH_NETLIST_cornice_eco) \
	  --routed $(TOP_RESULTS)/6_final.v --lef $(ECO_LEFS) --lib "$(ECO_LIBS)" \
	  --tcl $(ECO_DIR)/second_fix.tcl --summary $(ECO_DIR)/second_fix.json $(ECO_PATCH_FLAGS) \
	  --taken $(ECO_DIR)/patch.json > $(ECO_DIR)/second_fix.log
	grep "spares used\|spares by group\|gates by master\|spare flip-flop" $(ECO_DIR)/second_fix.log

# Map the trial change of release 1.2's size (tests/eco_trial) twice onto the 2.0 base's spares
.PHONY: eco-trial
eco-trial:
	$(MAKE) --no-print-directory eco-second-fix ECO_SOURCE=tests/eco_trial

# Apply the patch to the routed top, then fill, report and merge as the flow does
eco-top: eco-patch
	mkdir -p $(ECO_RESULTS) $(TOP_DIR)/flow/reports/asap7/cornice/eco $(TOP_DIR)/flow/logs/asap7/cornice/eco
	rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_*
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_LAYOUT_ENV) START_ODB=$(TOP_RESULTS)/6_final.odb OUT_ODB=$(ECO_OUT_ODB) PATCH_TCL=$(ECO_DIR)/patch.tcl \
	  ECO_DIR=$(ECO_DIR) REPORTS_DIR=$(TOP_DIR)/flow/reports/asap7/cornice/eco FLOW_SCRIPTS=$(CURDIR)/flow/scripts \
	  SLOW_LIBS="$(call flow_variable,SLOW_LIB_FILES)" FAST_LIBS="$(call flow_variable,FAST_LIB_FILES)" \
	  FILL_CELLS="$(call flow_variable,FILL_CELLS)" TOP_SDC=$(SDC_DIR)/cornice_func.sdc \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	  $(LAYOUT_EXE) -no_init -exit $(CURDIR)/flow/scripts/top_eco.tcl > $(ECO_DIR)/eco.log 2>&1 || \
	  { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	grep "^ECO:\|DRT-0199\|^Route repair" $(ECO_DIR)/eco.log
	$(ECO_FLOW) $(ECO_FINISH)
	cp -p $(ECO_RESULTS)/6_final.def $(ECO_DIR)/final.def
	cp -p $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/final.gds
	cp -p $(ECO_RESULTS)/6_final.v $(ECO_DIR)/final.v

.PHONY: signoff-eco signoff-own-eco

# Sign off the ECO top
signoff-eco:
	@test -n "$(ECO_CONFIG)" || { echo "signoff-eco: name the ECO's sign-off configuration as ECO_CONFIG"; exit 1; }
	$(SIGNOFF) run $(ECO_CONFIG) -j $(LAYOUT_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/cornice_eco

# Run the own checks on the ECO top
# The checks read a level's sign-off run by the level's name, so a folder of links puts the ECO's run
# in the top's place beside the partition's.
ECO_OWN_RUNS = $(BUILD)/own-eco/runs

signoff-own-eco:
	mkdir -p $(ECO_OWN_RUNS)
	ln -sfn $(abspath $(BUILD)/signoff/endpoint_partition) $(ECO_OWN_RUNS)/endpoint_partition
	ln -sfn $(abspath $(BUILD)/signoff/cornice_eco) $(ECO_OWN_RUNS)/cornice
	$(MAKE) --no-print-directory signoff-own SIGNOFF_RUNS=$(ECO_OWN_RUNS) OWN_DIR=$(BUILD)/own-eco
	python3 scripts/latency_change.py --before $(BUILD)/own/flat/cornice --after $(BUILD)/own-eco/flat/cornice \
	  > $(BUILD)/own-eco/latency_change.txt
	cat $(BUILD)/own-eco/latency_change.txt

# Picture the routed ECO top
.PHONY: eco-pictures
eco-pictures:
	EXTRA_LEFS=$(PARTITION_DIR)/endpoint_partition.lef DEF=$(ECO_DIR)/final.def IMAGE=build/cornice_eco_routed.png \
	  RESOLUTION=0.2 $(PICTURE) flow/scripts/picture.tcl
