# Hand-off views of both levels, for each design size

BUILD ?= build
HANDOFF_DIR ?= $(BUILD)/handoff/$(TOP_NAME)
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_BUDGETS ?= doc/budgets.rst
HANDOFF_CLOCK_REPORT ?= $(BUILD)/own$(VARIANT)/clock_report.txt
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_TOP_RUN ?= $(TOP_NAME)
HANDOFF_TOP_BUILD ?= build/$(TOP_NAME)
TOP_VIEWS_DIR ?= $(TOP_DIR)

HANDOFF_CORNERS = slow typical fast
HANDOFF_MANIFEST = $(HANDOFF_DIR)/MANIFEST

.PHONY: handoff handoff-size top-views pin-table

# Top views
# Each corner gets a session of its own, because with several corners loaded every view gets the slow clock-to-output.
TOP_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS_DIR)/$(TOP_NAME)_$(corner).lib) $(TOP_VIEWS_DIR)/$(TOP_NAME).lef

$(TOP_VIEWS) &: $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_RESULTS)/6_final.spef flow/scripts/top_views.tcl \
    $(SDC_DIR)/cornice_func.sdc $(foreach corner,$(HANDOFF_CORNERS),$(PARTITION_DIR)/$(PARTITION_NAME)_$(corner).lib)
	@mkdir -p $(TOP_VIEWS_DIR)
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "Writing the top's $$corner view"; \
	  RESULTS=$(HANDOFF_TOP_RESULTS) VIEWS=$(TOP_VIEWS_DIR) VIEW_CORNER=$$corner VIEW_SDC=$(TOP_VIEWS_DIR)/final_view_$$corner.sdc \
	    SDC=$(SDC_DIR)/cornice_func.sdc PARTITION_VIEWS=$(PARTITION_DIR) PARTITION_NAME=$(PARTITION_NAME) TOP_NAME=$(TOP_NAME) \
	    $(LAYOUT_EXE) -no_init -threads $(THREADS) -exit $(CURDIR)/flow/scripts/top_views.tcl \
	    > $(TOP_VIEWS_DIR)/final_view_$$corner.log 2>&1 || \
	    { echo "FAIL handoff: the top's $$corner view, see $(TOP_VIEWS_DIR)/final_view_$$corner.log"; exit 1; }; \
	done

top-views: $(TOP_VIEWS)

# Check that sign-off read this very file
# $(1) is the run's report, $(2) the name under which the run read the file, $(3) the file.
define check_signed
	@grep -q "\"$(2)\": \"$$(sha256sum < $(3) | cut -c1-64)\"" $(1) || \
	  { echo "FAIL handoff: $(3) is not the $(2) that $(1) signed off"; exit 1; }
endef

# Copy one file and list it
# $(1) is the source, $(2) the name in the hand-off, $(3) how it was made.
define deliver
	@test -s $(1) || { echo "FAIL handoff: $(1) is missing or empty"; exit 1; }
	@cp $(1) $(HANDOFF_DIR)/$(2)
	@printf '%-50s %10s  %s\n' $(2) $$(stat -c %s $(HANDOFF_DIR)/$(2)) "$(3)" >> $(HANDOFF_MANIFEST).partial
endef

# Deliver one level
# $(1) is the level, $(2) its flow results, $(3) the folder of its views, $(4) the script that wrote them,
# $(5) its sign-off run.
# The kit's extraction rules have a single RC corner, so sign-off writes the same parasitics for every corner.
define deliver_level
	@mkdir -p $(HANDOFF_DIR)/$(1)
	$(call deliver,$(2)/6_final.gds,$(1)/$(1).gds,6_final.gds of the flow from 6_final.odb (memories as their LEF outline))
	$(call deliver,$(3)/$(1).lef,$(1)/$(1).lef,write_abstract_lef on 6_final.odb ($(4)))
	$(foreach corner,$(HANDOFF_CORNERS),
	$(call deliver,$(3)/$(1)_$(corner).lib,$(1)/$(1)_$(corner).lib,write_timing_model on 6_final.odb and 6_final.spef in a session of its own ($(4))))
	$(call deliver,$(2)/6_final.v,$(1)/$(1).v,6_final.v of the flow from 6_final.odb)
	$(foreach corner,$(HANDOFF_CORNERS),
	$(call deliver,$(HANDOFF_SIGNOFF)/$(5)/parasitics/$(SPEF_$(corner)).spef,$(1)/$(1)_$(corner).spef,sign-off extraction $(HANDOFF_SIGNOFF)/$(5)/parasitics/$(SPEF_$(corner)).spef (the kit has one RC corner)))
	$(foreach mode,func shift,
	$(call deliver,$(SDC_DIR)/$(subst _c4,,$(1))_$(mode).sdc,$(1)/$(1)_$(mode).sdc,constraints/$(subst _c4,,$(1))_$(mode).sdc as committed (it sources /opt/signoff/sdc.tcl for at_mean_arrival)))
endef

# Check the layout and constraints of one level
# $(1) is the level, $(2) its flow results, $(3) its sign-off run, $(4) its build folder as sign-off names it.
define check_level
	$(call check_signed,$(HANDOFF_SIGNOFF)/$(3)/report.json,$(4)/final.def,$(2)/6_final.def)
	$(call check_signed,$(HANDOFF_SIGNOFF)/$(3)/report.json,$(4)/final.gds,$(2)/6_final.gds)
	$(foreach mode,func shift,
	$(call check_signed,$(HANDOFF_SIGNOFF)/$(3)/report.json,constraints/$(subst _c4,,$(1))_$(mode).sdc,$(SDC_DIR)/$(subst _c4,,$(1))_$(mode).sdc))
endef

# Check the partition views that the top was signed off with
define check_partition_views
	$(call check_signed,$(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_RUN)/report.json,build/$(PARTITION_NAME)/$(PARTITION_NAME).lef,$(PARTITION_DIR)/$(PARTITION_NAME).lef)
	$(foreach corner,$(HANDOFF_CORNERS),
	$(call check_signed,$(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_RUN)/report.json,build/$(PARTITION_NAME)/$(PARTITION_NAME)_$(corner).lib,$(PARTITION_DIR)/$(PARTITION_NAME)_$(corner).lib))
endef

SPEF_slow = SS
SPEF_typical = TT
SPEF_fast = FF

# Deliver each design size in its own folder
handoff:
	$(MAKE) --no-print-directory handoff-size VARIANT=
	$(MAKE) --no-print-directory handoff-size VARIANT=_c4

handoff-size: $(TOP_VIEWS)
	@echo "Checking that both sign-off runs read the final layouts and constraints"
	$(call check_level,$(PARTITION_NAME),$(PARTITION_RESULTS),$(PARTITION_NAME),build/$(PARTITION_NAME))
	$(call check_level,$(TOP_NAME),$(HANDOFF_TOP_RESULTS),$(HANDOFF_TOP_RUN),$(HANDOFF_TOP_BUILD))
	$(check_partition_views)
	@test $(HANDOFF_CLOCK_REPORT) -nt $(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_RUN)/report.json || \
	  { echo "FAIL handoff: $(HANDOFF_CLOCK_REPORT) is missing or older than the top's sign-off; run make own-clock-report"; exit 1; }

	@echo "Writing the hand-off to $(HANDOFF_DIR)"
	@test -n "$(HANDOFF_DIR)" && rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@{ echo "Cornice-SA hand-off, $(TOP_NAME)"; \
	  echo "Commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)$$(git diff --quiet HEAD 2>/dev/null || echo ' with uncommitted changes')"; \
	  for level in $(PARTITION_NAME) $(HANDOFF_TOP_RUN); do \
	    echo "Sign-off of $$level: $$(sed -n 's/^ *"verdict": "\([A-Z]*\)".*/\1/p' $(HANDOFF_SIGNOFF)/$$level/report.json)"; \
	  done; \
	  echo; \
	  printf '%-50s %10s  %s\n' File Bytes "How it was made"; \
	} > $(HANDOFF_MANIFEST).partial
	$(call deliver_level,$(PARTITION_NAME),$(PARTITION_RESULTS),$(PARTITION_DIR),flow/scripts/partition_final_views.tcl,$(PARTITION_NAME))
	$(call deliver_level,$(TOP_NAME),$(HANDOFF_TOP_RESULTS),$(TOP_VIEWS_DIR),flow/scripts/top_views.tcl,$(HANDOFF_TOP_RUN))
	$(call deliver,$(HANDOFF_BUDGETS),budgets.rst,$(HANDOFF_BUDGETS) as committed)
	$(call deliver,$(HANDOFF_CLOCK_REPORT),clock_report.txt,make own-clock-report on the sign-off layouts timed flat)
	@mv $(HANDOFF_MANIFEST).partial $(HANDOFF_MANIFEST)
	@echo "handoff: $$(find $(HANDOFF_DIR) -type f ! -name MANIFEST | wc -l) files in $(HANDOFF_DIR), listed in MANIFEST"

# Outline and pin tables of the integration notes
# The run is named by hand, because the hand-off records a commit but no run name.
RUN ?=
PIN_TABLE ?= doc/pins$(VARIANT).rst

pin-table:
	@test -n "$(RUN)" || { echo "FAIL pin-table: give the name of the run that built $(HANDOFF_DIR) as RUN"; exit 1; }
	python3 scripts/pin_table.py --handoff $(HANDOFF_DIR) --run $(RUN) --suffix "$(VARIANT)" --output $(PIN_TABLE)
