# Project checks beyond the sign-off command

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
OWN_DIR ?= $(BUILD)/own$(VARIANT)
SIGNOFF_RUNS ?= $(BUILD)/signoff
OWN_LEVEL ?= $(TOP_NAME)
FLAT_JOBS ?= 2

# OpenSTA is the timer of the sign-off command, so flat slack compares directly with its figures.
FLAT_TIMER ?= sta

# Ports that carry a forwarded clock in the functional mode
FORWARDED_CLOCK_PORTS ?= east_clk_out

# Limits
FLAT_MIN_SLACK_PS ?= 0
BUDGET_MIN_SLACK_PS ?= 0
LINK_LATENCY_PS ?= 595
EAST_LATENCY_PS ?= 714
SKEW_PS ?= 100
CLOCK_PIN_MISMATCH_PS ?= 40
HOLD_BUFFER_PCT ?= 10
SLVT_PCT ?= 25
PARTITION_ASPECT ?= 2.5
PARTITION_UTILIZATION_PCT ?= 54
MAX_CHANNEL_UM ?= 12

OWN_TOP = $(filter cornice%,$(OWN_LEVEL))
OWN_LEVELS = $(PARTITION_NAME) $(OWN_TOP)
OWN_CHECKS = flat-timing budgets clock-report $(foreach level,$(OWN_LEVELS),hold-buffers-$(level) slvt-$(level)) \
  partition-outline $(if $(OWN_TOP),partition-channels)
PARTITION_DEF = $(SIGNOFF_RUNS)/$(PARTITION_NAME)/layout/final.def
TOP_DEF = $(SIGNOFF_RUNS)/$(TOP_NAME)/layout/final.def
OWN_SDC = constraints/$(subst _c4,,$(OWN_LEVEL))

.PHONY: signoff-own own-sessions own-negative $(addprefix own-,$(OWN_CHECKS))

# Run every check and count
signoff-own:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory own-$$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Copy the sequential libraries for the timer
# The clock gate's arc loses its 'when' in the copy, because OpenSTA passes no edge through a gate whose
# enable or test enable is held at 1, which leaves the registers behind it untimed in shift mode.
SEQ_LIB_DIR = $(OWN_DIR)/liberty
SEQ_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach corner,SS FF,$(SEQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(SEQ_LIB_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(@D)
	awk '/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /timing_type : combinational/ { next } \
	  { if (NF) previous = $$0; print }' $< > $@

# Time each mode and corner flat
SESSION_DIR = $(OWN_DIR)/flat/$(OWN_LEVEL)
SESSIONS = $(foreach mode,func shift,$(foreach corner,SS FF,$(SESSION_DIR)/$(mode)_$(corner)/slack.tsv))
SESSION_INPUTS = scripts/flat_timing.tcl scripts/clock_report.tcl $(SEQ_LIBS) \
  $(SIGNOFF_RUNS)/$(PARTITION_NAME)/report.json $(SIGNOFF_RUNS)/$(OWN_LEVEL)/report.json \
  $(OWN_SDC)_func.sdc $(OWN_SDC)_shift.sdc

SESSION_TABLES = slack.tsv annotation.tsv budgets.tsv latency.tsv pin_latency.tsv

$(SESSION_DIR)/%/slack.tsv: $(SESSION_INPUTS)
	@mkdir -p $(@D)
	@rm -f $(addprefix $(@D)/,$(SESSION_TABLES))
	@echo "Timing $(OWN_LEVEL) flat in $*"
	@LEVEL=$(OWN_LEVEL) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  FORWARDED_CLOCK_PORTS="$(FORWARDED_CLOCK_PORTS)" \
	  SIGNOFF_RUNS=$(SIGNOFF_RUNS) OUT_DIR=$(@D) SEQ_LIB_DIR=$(SEQ_LIB_DIR) FLOW_HOME=$(FLOW_HOME) \
	  $(FLAT_TIMER) -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(@D)/timing.log 2>&1; \
	  grep -E "^(setup|hold) |^Port budgets|^Clock report|unannotated|Error" $(@D)/timing.log | sed "s/^/  $* /"
	@for table in $(SESSION_TABLES); do test -s $(@D)/$$table || { rm -f $@; echo "FAIL flat session $*: no $$table, see $(@D)/timing.log"; exit 1; }; done

own-sessions:
	@$(MAKE) --no-print-directory -s -j $(FLAT_JOBS) $(SESSIONS)

own-flat-timing: own-sessions
	python3 scripts/flat_report.py --check slack --level $(OWN_LEVEL) --sessions $(SESSION_DIR) \
	  --min-slack $(FLAT_MIN_SLACK_PS)

# Tabulate slack through the partition pins
BUDGET_TABLE ?= $(OWN_DIR)/budget_table.rst

# The top's functional constraints cut setup from scan_in and to scan_out, which carry no data there.
own-budgets: own-sessions
	python3 scripts/budget_table.py --level $(OWN_LEVEL) --sessions $(SESSION_DIR) --output $(BUDGET_TABLE) \
	  --min-slack $(BUDGET_MIN_SLACK_PS) $(if $(OWN_TOP),--cut func:scan:setup)

# Report insertion delay, skew and the partition clock pins
# A miss that signoff/pending lists under LEVEL.own:clock-report:ITEM is printed as pending and not counted.
CLOCK_REPORT ?= $(OWN_DIR)/clock_report.txt
PENDING_LIST ?= $(wildcard signoff/pending)
CLOCK_PENDING = $(if $(PENDING_LIST),$(shell grep -s '^$(OWN_LEVEL)\.own:clock-report:' $(PENDING_LIST)))

own-clock-report: own-sessions
	python3 scripts/flat_report.py --check clocks --level $(OWN_LEVEL) --sessions $(SESSION_DIR) \
	  --report $(CLOCK_REPORT) \
	  --link-limit $(LINK_LATENCY_PS) --east-limit $(EAST_LATENCY_PS) --skew-limit $(SKEW_PS) \
	  --mismatch-limit $(CLOCK_PIN_MISMATCH_PS) $(if $(PENDING_LIST),--pending $(PENDING_LIST))

# Split a signed-off level's hold cells by the path that needed them
HOLD_DIR ?= $(OWN_DIR)/hold
HOLD_RUN ?=
.PHONY: hold-breakdown
hold-breakdown: $(addprefix hold-breakdown-,$(OWN_LEVELS))
hold-breakdown-%:
	python3 scripts/hold_breakdown.py --run $(SIGNOFF_RUNS)/$* --level $* --def $(SIGNOFF_RUNS)/$*/layout/final.def \
	  --chains $(BUILD)/$*/flow/results/asap7/$*/base/scan_chains.txt --out $(HOLD_DIR) -j 4 \
	  $(if $(HOLD_RUN),--label $(HOLD_RUN))

# Measure what the top delivers at the partition inputs
.PHONY: port-arrival
port-arrival:
	python3 scripts/port_arrival.py --partition-run $(SIGNOFF_RUNS)/$(PARTITION_NAME) \
	  --top-run $(SIGNOFF_RUNS)/$(TOP_NAME) --out $(OWN_DIR)/arrival

# Count cells of each level
$(addprefix own-hold-buffers-,$(OWN_LEVELS)): own-hold-buffers-%:
	python3 scripts/cell_shares.py --level $* --def $(SIGNOFF_RUNS)/$*/layout/final.def --check hold --limit $(HOLD_BUFFER_PCT)

$(addprefix own-slvt-,$(OWN_LEVELS)): own-slvt-%:
	python3 scripts/cell_shares.py --level $* --def $(SIGNOFF_RUNS)/$*/layout/final.def --check slvt --limit $(SLVT_PCT)

# Measure the outline and channels
own-partition-outline:
	python3 scripts/check_outline.py --check partition --partition-def $(PARTITION_DEF) \
	  --aspect $(PARTITION_ASPECT) --utilization $(PARTITION_UTILIZATION_PCT)

own-partition-channels:
	python3 scripts/check_outline.py --check channels --partition-def $(PARTITION_DEF) --top-def $(TOP_DEF) \
	  --max-channel $(MAX_CHANNEL_UM)

# Expect every check to fail on a tighter limit or a doctored DEF
# A square copy of the partition's DEF stands in for a wrong outline, and a copy of the top's DEF with
# link_clk moved along its edge for a pin off the plan. The floorplan check must name link_clk, because
# a failure for any other reason would not show that it holds the pins to the plan. A skew limit that nothing
# misses must fail on a pending clock report row, which would then stand for no miss.
own-negative: own-sessions
	@mkdir -p $(OWN_DIR)/negative
	@sed -f tests/fixtures/square_outline.sed $(PARTITION_DEF) > $(OWN_DIR)/negative/square.def
	@missed=0; \
	for case in "flat-timing FLAT_MIN_SLACK_PS=200" "budgets BUDGET_MIN_SLACK_PS=20000" \
	  "clock-report SKEW_PS=5" "clock-report CLOCK_PIN_MISMATCH_PS=0.5" $(if $(CLOCK_PENDING),"clock-report SKEW_PS=500") \
	  "hold-buffers-$(PARTITION_NAME) HOLD_BUFFER_PCT=1" "slvt-$(PARTITION_NAME) SLVT_PCT=1" \
	  "partition-outline PARTITION_DEF=$(OWN_DIR)/negative/square.def" \
	  $(if $(OWN_TOP),"hold-buffers-$(OWN_TOP) HOLD_BUFFER_PCT=1" "slvt-$(OWN_TOP) SLVT_PCT=1" \
	    "partition-channels MAX_CHANNEL_UM=8"); do \
	  set -- $$case; \
	  echo "== $$1 with $$2, expected to fail"; \
	  log=$(OWN_DIR)/negative/$$1_$${2%%=*}.log; \
	  if $(MAKE) --no-print-directory own-$$1 $$2 CLOCK_REPORT=$(OWN_DIR)/negative/clock_report.txt \
	      BUDGET_TABLE=$(OWN_DIR)/negative/budget_table.rst > $$log 2>&1; then \
	    echo "MISSED $$1 passed with $$2"; missed=$$((missed + 1)); \
	  else \
	    grep -m2 "^FAIL" $$log; \
	  fi; \
	done; \
	if [ -n "$(OWN_TOP)" ]; then \
	  echo "== floorplan-cornice with link_clk moved, expected to fail"; \
	  moved=$(OWN_DIR)/negative/moved_link_clk.def; \
	  log=$(OWN_DIR)/negative/floorplan_moved_link_clk.log; \
	  awk -f tests/fixtures/moved_link_clk.awk $(TOP_DEF) > $$moved || exit 1; \
	  if cmp -s $(TOP_DEF) $$moved; then \
	    echo "MISSED floorplan-cornice: moved_link_clk.awk left $(TOP_DEF) unchanged"; missed=$$((missed + 1)); \
	  elif python3 scripts/check_floorplan.py --level $(OWN_TOP) --def $$moved --config flow/$(OWN_TOP)/config.mk \
	      --lef $(PARTITION_DIR)/$(PARTITION_NAME).lef > $$log 2>&1; then \
	    echo "MISSED floorplan-cornice passed with link_clk moved"; missed=$$((missed + 1)); \
	  elif ! grep "^FAIL pin positions.*link_clk" $$log; then \
	    echo "MISSED floorplan-cornice failed without naming link_clk, see $$log"; missed=$$((missed + 1)); \
	  fi; \
	fi; \
	echo "$$missed checks passed a bad input"; \
	[ $$missed -eq 0 ]
