# Bench cases beyond the sign-off bench
# The sign-off command allows twelve bench runs and the twelve are taken, so these runs of the project's own
# testbench are made in the simulator at both sizes, by make ci.

# The first four cases each answer a mend of release 2.2's RTL. descriptor_high reads descriptors whose first
# word is 256 or more, which the sign-off bench's image never holds.
MENDED_CASES = sel_east_reset sel_bridge_stall ep0_stall_order scan_shift_idle
EXTRA_CASES = $(MENDED_CASES) descriptor_high

.PHONY: extra-cases extra-cases-c4 extra-cases-negative descriptor-case-negative

# Copy rtl/ and tb/ into folder $(1), apply fixture $(2) there, stop if file $(3) came out unchanged, and write
# the copy a design description that names its own files
define patched_copy
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl tb $(1)/
	patch --silent -p1 -d $(1) < $(2)
	@! cmp -s $(3) $(1)/$(3) || { echo "$@: the fixture changed nothing"; exit 1; }
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [sys.argv[1] + "/" + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(patsubst $(CURDIR)/%,%,$(1))
endef

extra-cases:
	@for case in $(EXTRA_CASES); do \
	  BENCH_CASE_DIR=$(BUILD)/bench_case/extra bash tools/bench_case.sh . +test=$$case || exit 1; \
	done

extra-cases-c4:
	@for case in $(EXTRA_CASES); do \
	  BENCH_CASE_DIR=$(BUILD)/bench_case/extra_c4 BENCH_CASE_DESIGN=designs/cornice_c4.json \
	    bash tools/bench_case.sh . +test=$$case || exit 1; \
	done

# See every case fail on the RTL before its mend
UNMENDED_DIR = $(BUILD)/bench_case/unmended

extra-cases-negative:
	$(call patched_copy,$(UNMENDED_DIR),tests/fixtures/unmended_2_2.patch,rtl/east_mux.sv)
	@missed=0; \
	for case in $(MENDED_CASES); do \
	  status=0; BENCH_CASE_DIR=$(UNMENDED_DIR)/run bash tools/bench_case.sh $(UNMENDED_DIR) +test=$$case \
	    > $(UNMENDED_DIR)/$$case.log 2>&1 || status=$$?; \
	  grep -q "/bench_case/unmended/rtl/east_mux.sv$$" $(UNMENDED_DIR)/run/files.f || \
	    { echo "extra-cases-negative: $$case did not simulate the copy's RTL"; exit 1; }; \
	  if [ $$status -eq 0 ]; then \
	    echo "MISSED $$case passed on the unmended RTL"; missed=$$((missed + 1)); \
	  else \
	    echo "$$case fails on the unmended RTL: $$(grep -m 1 'ERROR' $(UNMENDED_DIR)/$$case.log | cut -c1-160)"; \
	  fi; \
	done; \
	echo "$$missed cases passed the unmended RTL"; \
	[ $$missed -eq 0 ]

# See descriptor_high fail on a control engine that reads a directory entry's first word without its bit 8
SHORT_FIRST_DIR = $(BUILD)/bench_case/short_first
SHORT_FIRST_FIXTURE = tests/fixtures/short_directory_first.patch

descriptor-case-negative:
	$(call patched_copy,$(SHORT_FIRST_DIR),$(SHORT_FIRST_FIXTURE),rtl/control_engine.sv)
	@status=0; BENCH_CASE_DIR=$(SHORT_FIRST_DIR)/run bash tools/bench_case.sh $(SHORT_FIRST_DIR) \
	    +test=descriptor_high > $(SHORT_FIRST_DIR)/descriptor_high.log 2>&1 || status=$$?; \
	grep -q "/bench_case/short_first/rtl/control_engine.sv$$" $(SHORT_FIRST_DIR)/run/files.f || \
	  { echo "descriptor-case-negative: the run did not simulate the copy's control engine"; exit 1; }; \
	if [ $$status -eq 0 ]; then \
	  echo "descriptor-case-negative: descriptor_high passed on the engine that drops bit 8 of the first word"; \
	  exit 1; \
	fi
	@grep -q "ERROR payload word" $(SHORT_FIRST_DIR)/descriptor_high.log || \
	  { tail -n 20 $(SHORT_FIRST_DIR)/descriptor_high.log; \
	    echo "descriptor-case-negative: it failed for another reason"; exit 1; }
	@echo "descriptor_high fails on the engine that drops bit 8 of the first word:" \
	  "$$(grep -m 1 'ERROR payload word' $(SHORT_FIRST_DIR)/descriptor_high.log)"
