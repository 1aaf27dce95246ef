# Partition clock tree, routing and views

SIGNOFF ?= signoff
# Extra sign-off options, such as --record after a change that moves the recorded figures
SIGNOFF_FLAGS ?=

.PHONY: route-partition signoff-partition

# Route the placed partition
route-partition: place-partition
	$(PARTITION_FLOW) -o $(PARTITION_RESULTS)/1_2_yosys.v -o $(PARTITION_RESULTS)/1_2_yosys.sdc finish
	cp -p $(PARTITION_RESULTS)/6_final.def $(PARTITION_DIR)/final.def
	cp -p $(PARTITION_RESULTS)/6_final.gds $(PARTITION_DIR)/final.gds
	cp -p $(PARTITION_RESULTS)/6_final.v $(PARTITION_DIR)/final.v
	@for corner in slow fast; do \
	  RESULTS=$(PARTITION_RESULTS) SDC=$(SDC_DIR)/endpoint_partition_func.sdc REPORT_CORNER=$$corner \
	    $(LAYOUT_EXE) -no_init -exit $(CURDIR)/flow/scripts/partition_route_report.tcl > $(PARTITION_DIR)/route_report_$$corner.txt 2>&1 || exit 1; \
	  grep -h "^Route:\|^worst slack\|^tns" $(PARTITION_DIR)/route_report_$$corner.txt; \
	done
	@for corner in slow typical fast; do \
	  echo "Writing the routed $$corner view"; \
	  RESULTS=$(PARTITION_RESULTS) VIEWS=$(PARTITION_DIR) VIEW_CORNER=$$corner SDC=$(SDC_DIR)/endpoint_partition_func.sdc \
	    PARTITION_NAME=$(PARTITION_NAME) $(LAYOUT_EXE) -no_init -exit $(CURDIR)/flow/scripts/partition_final_views.tcl > $(PARTITION_DIR)/final_view_$$corner.log 2>&1 || exit 1; \
	done
	$(call split_supply_pins,$(PARTITION_DIR)/final.def)

# Sign off the routed partition
# Sign-off runs one at a time, also when the two design sizes are laid out side by side.
signoff-partition:
	flock $(BUILD)/.signoff.lock $(SIGNOFF) run signoff/$(PARTITION_NAME).toml -j $(LAYOUT_CORES) $(SIGNOFF_FLAGS) \
	  --out $(BUILD)/signoff/$(PARTITION_NAME)
