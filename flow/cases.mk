# Bench cases beyond the sign-off bench
# The sign-off command allows twelve bench runs and the twelve are taken, so these runs of the project's own
# testbench are made in the simulator at both sizes, by make ci.

EXTRA_CASES = sel_east_reset sel_bridge_stall ep0_stall_order scan_shift_idle

.PHONY: extra-cases extra-cases-c4 extra-cases-negative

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
	rm -rf $(UNMENDED_DIR) && mkdir -p $(UNMENDED_DIR)
	cp -r rtl tb $(UNMENDED_DIR)/
	patch --silent -p1 -d $(UNMENDED_DIR) < tests/fixtures/unmended_2_2.patch
	@! cmp -s rtl/east_mux.sv $(UNMENDED_DIR)/rtl/east_mux.sv || \
	  { echo "extra-cases-negative: the fixture changed nothing"; exit 1; }
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [sys.argv[1] + "/" + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(patsubst $(CURDIR)/%,%,$(UNMENDED_DIR))
	@missed=0; \
	for case in $(EXTRA_CASES); do \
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
