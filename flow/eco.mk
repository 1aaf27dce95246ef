# Release 1.2 functional ECO on the routed top

ECO_DIR ?= $(CURDIR)/build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources

# Apply the ECO's patches to a copy of the frozen RTL and testbench
eco-sources: $(ECO_DIR)/sources.stamp

$(ECO_DIR)/sources.stamp: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.svh)
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	@for patch in $(ECO_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_DIR) < $$patch || exit 1; \
	done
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
eco-patch: $(SYNTH_NETLIST_cornice_eco)
	mkdir -p $(ECO_DIR)
	python3 scripts/eco_patch.py --old $(SYNTH_NETLIST_cornice) --new $(SYNTH_NETLIST_cornice_eco) \
	  --routed $(TOP_RESULTS)/6_final.v --lef $(ECO_LEFS) --lib "$(ECO_LIBS)" \
	  --tcl $(ECO_DIR)/patch.tcl --summary $(ECO_DIR)/patch.json | tee $(ECO_DIR)/patch.log

# Apply the patch to the routed top, then fill, report and merge as the flow does
eco-top: eco-patch
	mkdir -p $(ECO_RESULTS) $(TOP_DIR)/flow/reports/asap7/cornice/eco $(TOP_DIR)/flow/logs/asap7/cornice/eco
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	START_ODB=$(TOP_RESULTS)/6_final.odb OUT_ODB=$(ECO_RESULTS)/5_route.odb PATCH_TCL=$(ECO_DIR)/patch.tcl \
	  ECO_DIR=$(ECO_DIR) REPORTS_DIR=$(TOP_DIR)/flow/reports/asap7/cornice/eco FLOW_SCRIPTS=$(CURDIR)/flow/scripts \
	  SLOW_LIBS="$(call flow_variable,SLOW_LIB_FILES)" FAST_LIBS="$(call flow_variable,FAST_LIB_FILES)" \
	  FILL_CELLS="$(call flow_variable,FILL_CELLS)" MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	  $(LAYOUT_EXE) -no_init -exit $(CURDIR)/flow/scripts/top_eco.tcl 2>&1 | tee $(ECO_DIR)/eco.log; \
	  test $${PIPESTATUS[0]} -eq 0
	rm -f $(ECO_RESULTS)/6_*
	$(ECO_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp -p $(ECO_RESULTS)/6_final.def $(ECO_DIR)/final.def
	cp -p $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/final.gds
	cp -p $(ECO_RESULTS)/6_final.v $(ECO_DIR)/final.v
