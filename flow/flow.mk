# Layout flow targets

FLOW_HOME ?= /opt/orfs/flow
LAYOUT_CORES ?= 6
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*
SDC_DIR ?= $(CURDIR)/constraints
ifndef TOOLS_DIR
include $(CURDIR)/tools/tools.mk
endif
include $(CURDIR)/flow/spares.mk
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# Stock flow
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  NUM_CORES=$(LAYOUT_CORES) DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

# Levels of the design size that VARIANT picks
PARTITION_NAME = endpoint_partition$(VARIANT)
TOP_NAME = cornice$(VARIANT)

PARTITION_DIR ?= $(CURDIR)/build/$(PARTITION_NAME)
PARTITION_RESULTS = $(PARTITION_DIR)/flow/results/asap7/$(PARTITION_NAME)/base
PARTITION_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(PARTITION_NAME)/config.mk WORK_HOME=$(PARTITION_DIR)/flow

TOP_DIR ?= $(CURDIR)/build/$(TOP_NAME)
TOP_RESULTS = $(TOP_DIR)/flow/results/asap7/$(TOP_NAME)/base
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(TOP_NAME)/config.mk WORK_HOME=$(TOP_DIR)/flow PARTITION_VIEWS=$(PARTITION_DIR)
PARTITION_SYNTH = $(SYNTH_NETLIST_$(PARTITION_NAME))
TOP_SYNTH = $(SYNTH_NETLIST_$(TOP_NAME))
TOP_VIEWS_STAMP = $(PARTITION_VIEWS_STAMP$(VARIANT))

PLACE_STAGES = 2_floorplan 3_3_place_gp 3_place
MACRO_VIEWS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
PARTITION_MACRO_LIBS = $(MACRO_VIEWS)/fakeregfile_128x64.lib
TOP_MACRO_LIBS = $(PARTITION_MACRO_LIBS) $(MACRO_VIEWS)/fakeram_256x64.lib $(PARTITION_DIR)/$(PARTITION_NAME)_CORNER.lib

.PHONY: place-partition partition-views place-top ci-flow check-floorplan pictures

# Start a level
# A level starts afresh when its netlist, constraints or flow files change, because -o keeps the flow
# from synthesizing and also from noticing a new netlist.
define start_level
	mkdir -p $(2)
	@if ! cmp -s $(1) $(2)/1_2_yosys.v || ! cmp -s $(3) $(2)/1_2_yosys.sdc || \
	  [ -n "$$(find $(CURDIR)/flow -type f -newer $(2)/1_2_yosys.v)" ]; then \
	  echo "Starting $(notdir $(1)) afresh"; \
	  rm -f $(2)/*; \
	  cp $(1) $(2)/1_2_yosys.v; \
	  cp $(3) $(2)/1_2_yosys.sdc; \
	fi
endef

# Save each new stage as DEF and netlist
define save_stages
	@for stage in $(PLACE_STAGES); do \
	  if [ $(1)/$$stage.odb -nt $(1)/$$stage.def ]; then \
	    echo "Saving $$stage"; \
	    RESULTS=$(1) STAGE=$$stage $(LAYOUT_EXE) -no_init -exit $(CURDIR)/flow/scripts/write_def.tcl > $(1)/$$stage.save.log 2>&1 || exit 1; \
	  fi; \
	done
	cp -p $(1)/3_place.def $(2)/placed.def
	cp -p $(1)/3_place.v $(2)/placed.v
endef

# Report a placed level
define place_report
	@if [ $(1)/3_place.odb -nt $(5)/place_report.txt ]; then \
	  RESULTS=$(1) SDC=$(2) MACRO_LIBS="$(3)" TOP_LAYER=$(4) \
	    $(LAYOUT_EXE) -no_init -exit $(CURDIR)/flow/scripts/place_report.tcl > $(5)/place_report.txt 2>&1 || exit 1; \
	fi
	@grep "^Summary\|^tns\|GRT-9010" $(5)/place_report.txt
endef

place-partition: $(PARTITION_SYNTH)
	$(call start_level,$(PARTITION_SYNTH),$(PARTITION_RESULTS),$(SDC_DIR)/endpoint_partition_func.sdc)
	$(PARTITION_FLOW) -o $(PARTITION_RESULTS)/1_2_yosys.v -o $(PARTITION_RESULTS)/1_2_yosys.sdc place
	$(call save_stages,$(PARTITION_RESULTS),$(PARTITION_DIR))
	$(call place_report,$(PARTITION_RESULTS),$(SDC_DIR)/endpoint_partition_func.sdc,$(PARTITION_MACRO_LIBS),M6,$(PARTITION_DIR))

ci-flow: place-partition
	RESULTS=$(PARTITION_RESULTS) SDC=$(SDC_DIR)/endpoint_partition_func.sdc \
	  MACRO_LIBS="$(PARTITION_MACRO_LIBS)" \
	  $(LAYOUT_EXE) -no_init -exit $(CURDIR)/flow/scripts/ci_checks.tcl
	python3 scripts/check_floorplan.py --level $(PARTITION_NAME) \
	  --def $(PARTITION_DIR)/placed.def --config flow/$(PARTITION_NAME)/config.mk

# Partition views
# Each corner gets a session of its own, because with several corners loaded every view gets the slow clock-to-output.
partition-views: place-partition
	@if [ $(PARTITION_RESULTS)/3_place.odb -nt $(PARTITION_DIR)/$(PARTITION_NAME).lef ]; then \
	  for corner in slow typical fast; do \
	    echo "Writing the $$corner view"; \
	    RESULTS=$(PARTITION_RESULTS) VIEWS=$(PARTITION_DIR) VIEW_CORNER=$$corner SDC=$(SDC_DIR)/endpoint_partition_func.sdc \
	      PARTITION_NAME=$(PARTITION_NAME) $(LAYOUT_EXE) -no_init -exit $(CURDIR)/flow/scripts/partition_views.tcl > $(PARTITION_DIR)/views_$$corner.log 2>&1 || exit 1; \
	  done; \
	  python3 scripts/split_supply_pins.py --lef $(PARTITION_DIR)/$(PARTITION_NAME).lef \
	    --def $(PARTITION_DIR)/placed.def --out $(PARTITION_DIR)/$(PARTITION_NAME).lef; \
	fi

# Split the abstract's supply pins at the partition's own M5 straps
# Current enters each M6 strap of the partition where its M5 straps meet it. The top's static drop
# analysis enters a block's current at the middle of each of its supply pin shapes, so the abstract lists
# each strap as the pieces around those points instead of one shape.
define split_supply_pins
	python3 scripts/split_supply_pins.py --lef $(PARTITION_DIR)/$(PARTITION_NAME).lef --def $(1) \
	  --out $(PARTITION_DIR)/$(PARTITION_NAME).lef
endef

# Use the routed partition's views once they exist
# Placement views are written only before the partition is routed, because they carry the same file names.
ifeq ($(wildcard $(PARTITION_DIR)/final.def),)
TOP_PARTITION_VIEWS = partition-views
endif

place-top: $(TOP_PARTITION_VIEWS) $(TOP_VIEWS_STAMP) $(TOP_SYNTH)
	$(call start_level,$(TOP_SYNTH),$(TOP_RESULTS),$(SDC_DIR)/cornice_func.sdc)
	$(TOP_FLOW) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc place
	$(call save_stages,$(TOP_RESULTS),$(TOP_DIR))
	$(call place_report,$(TOP_RESULTS),$(SDC_DIR)/cornice_func.sdc,$(TOP_MACRO_LIBS),M7,$(TOP_DIR))

check-floorplan:
	python3 scripts/check_floorplan.py --level $(PARTITION_NAME) \
	  --def $(PARTITION_DIR)/placed.def --config flow/$(PARTITION_NAME)/config.mk
	python3 scripts/check_floorplan.py --level $(TOP_NAME) --lef $(PARTITION_DIR)/$(PARTITION_NAME).lef \
	  --def $(TOP_DIR)/placed.def --config flow/$(TOP_NAME)/config.mk

pictures:
	EXTRA_LEFS= DEF=$(PARTITION_DIR)/placed.def IMAGE=build/$(PARTITION_NAME)_placed.png RESOLUTION=0.12 \
	  $(PICTURE) flow/scripts/picture.tcl
	EXTRA_LEFS=$(PARTITION_DIR)/$(PARTITION_NAME).lef DEF=$(TOP_DIR)/placed.def IMAGE=build/$(TOP_NAME)_placed.png RESOLUTION=0.2 \
	  $(PICTURE) flow/scripts/picture.tcl
	@if [ -f $(PARTITION_DIR)/final.def ]; then \
	  EXTRA_LEFS= DEF=$(PARTITION_DIR)/final.def IMAGE=build/$(PARTITION_NAME)_routed.png RESOLUTION=0.12 \
	    $(PICTURE) flow/scripts/picture.tcl; \
	fi
	@if [ -f $(TOP_DIR)/final.def ]; then \
	  EXTRA_LEFS=$(PARTITION_DIR)/$(PARTITION_NAME).lef DEF=$(TOP_DIR)/final.def IMAGE=build/$(TOP_NAME)_routed.png RESOLUTION=0.2 \
	    $(PICTURE) flow/scripts/picture.tcl; \
	fi

# Write the spare group sites of a level from its global placement
# The table is committed, and each level's floorplan fixes its spares at these sites before global placement.
SPARE_SITES_RUN ?= unnamed
# A derivative's setting stands after the base level's that its config.mk includes.
config_value = $(shell sed -n 's/^export $(2) = //p' $(sort flow/$(subst _c4,,$(1))/config.mk flow/$(1)/config.mk) | tail -n 1)
SPARE_SITE_ARGS = SPARE_CRITICAL_ENDPOINTS=30 SPARE_KEEPOUT_UM=4 SPARE_SITES_RUN=$(SPARE_SITES_RUN) FLOW_HOME=$(FLOW_HOME)

.PHONY: spare-sites-partition spare-sites-top
spare-sites-partition:
	$(SPARE_SITE_ARGS) SPARE_SITES_TARGET=$@ PLACEMENT=$(PARTITION_RESULTS)/3_3_place_gp.odb \
	  SDC=$(SDC_DIR)/endpoint_partition_func.sdc MACRO_LIBS="$(PARTITION_MACRO_LIBS)" DESIGN_NAME=$(PARTITION_NAME) \
	  SPARE_GROUPS="$(call config_value,$(PARTITION_NAME),SPARE_GROUPS)" \
	  SPARE_SITES=flow/$(PARTITION_NAME)/spare_sites.tsv \
	  $(LAYOUT_EXE) -no_init -exit $(CURDIR)/flow/scripts/spare_sites.tcl

spare-sites-top:
	$(SPARE_SITE_ARGS) SPARE_SITES_TARGET=$@ PLACEMENT=$(TOP_RESULTS)/3_3_place_gp.odb \
	  SDC=$(SDC_DIR)/cornice_func.sdc MACRO_LIBS="$(TOP_MACRO_LIBS)" DESIGN_NAME=$(TOP_NAME) \
	  SPARE_GROUPS="$(call config_value,$(TOP_NAME),SPARE_GROUPS)" \
	  SPARE_SITES=flow/$(TOP_NAME)/spare_sites.tsv \
	  $(LAYOUT_EXE) -no_init -exit $(CURDIR)/flow/scripts/spare_sites.tcl
