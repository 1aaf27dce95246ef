# Top clock tree, routing and sign-off

SIGNOFF ?= signoff
# Extra sign-off options, such as --record after a change that moves the recorded figures
SIGNOFF_FLAGS ?=

.PHONY: route-top signoff-top

# Place again when a partition view that placement read has changed
$(TOP_RESULTS)/3_place.odb: $(TOP_VIEWS_STAMP)
	$(MAKE) --no-print-directory place-top

# Route the placed top
# The placed top is taken as it stands, so that an edit of the layout scripts does not restart placement.
# Run make place-top first after a new netlist.
route-top: $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc finish
	cp -p $(TOP_RESULTS)/6_final.def $(TOP_DIR)/final.def
	cp -p $(TOP_RESULTS)/6_final.gds $(TOP_DIR)/final.gds
	cp -p $(TOP_RESULTS)/6_final.v $(TOP_DIR)/final.v
	@for corner in slow fast; do \
	  echo "Reporting the routed top at the $$corner corner"; \
	  RESULTS=$(TOP_RESULTS) SDC=$(SDC_DIR)/cornice_func.sdc REPORT_CORNER=$$corner PARTITION_VIEWS=$(PARTITION_DIR) \
	    PARTITION_NAME=$(PARTITION_NAME) \
	    $(LAYOUT_EXE) -no_init -exit $(CURDIR)/flow/scripts/top_route_report.tcl > $(TOP_DIR)/route_report_$$corner.txt 2>&1 || exit 1; \
	  grep -h "^Route:\|^worst slack\|^tns" $(TOP_DIR)/route_report_$$corner.txt; \
	done

# Sign off the routed top
signoff-top:
	flock $(BUILD)/.signoff.lock $(SIGNOFF) run signoff/$(TOP_NAME).toml -j $(LAYOUT_CORES) $(SIGNOFF_FLAGS) \
	  --out $(BUILD)/signoff/$(TOP_NAME)
