# IN burst case
# The case is the link power test at seed 1: IN 4 opens a burst on a zero-length packet while data packets of
# the other three partitions wait for link_tx, and its next packet is committed after the partition has
# decided the closing NRDY. The sign-off bench has no room for a thirteenth run, so make ci runs it here.

BURST_CASE = +test=link_power +seed=1

.PHONY: burst-case burst-case-c4 burst-case-negative burst-check-negative

burst-case:
	BENCH_CASE_DIR=$(BUILD)/bench_case/burst bash tools/bench_case.sh . $(BURST_CASE)

# The same run on the four-context derivative, from its design description, whose bench files start with its
# size file. +close_notes prints each NRDY that closes a burst after the next packet had arrived, which shows
# where the case falls at this size (tests/README.rst, Two sizes).
BURST_CASE_C4 = +test=link_power +seed=1 +close_notes

burst-case-c4:
	BENCH_CASE_DIR=$(BUILD)/bench_case/burst_c4 BENCH_CASE_DESIGN=designs/cornice_c4.json \
	  bash tools/bench_case.sh . $(BURST_CASE_C4)

# See the case fail on release 1.5's top, which gives none of the 2.0 answers that the run checks
OLD_DIR = $(BUILD)/bench_case/old

burst-case-negative:
	rm -rf $(OLD_DIR) && mkdir -p $(OLD_DIR)
	cp -r rtl tb $(OLD_DIR)/
	patch --silent -p1 -d $(OLD_DIR) < tests/fixtures/release_1_5_top.patch
	@! cmp -s rtl/control_engine.sv $(OLD_DIR)/rtl/control_engine.sv || \
	  { echo "burst-case-negative: the fixture changed nothing"; exit 1; }
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [sys.argv[1] + "/" + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(patsubst $(CURDIR)/%,%,$(OLD_DIR))
	@status=0; BENCH_CASE_DIR=$(OLD_DIR)/run bash tools/bench_case.sh $(OLD_DIR) \
	    $(BURST_CASE) > $(BUILD)/bench_case/old.log 2>&1 || status=$$?; \
	grep -q "/bench_case/old/rtl/control_engine.sv$$" $(OLD_DIR)/run/files.f || \
	  { echo "burst-case-negative: the run did not simulate the copy's control engine"; exit 1; }; \
	if [ $$status -eq 0 ]; then \
	  echo "burst-case-negative: release 1.5's top passed the 2.0 testbench"; exit 1; \
	fi
	@grep -m 3 "ERROR" $(BUILD)/bench_case/old.log
	@echo "burst-case-negative: release 1.5's top fails the 2.0 testbench, as it must"

# See the testbench's check of the closing NRDY fail on an engine that misses a held packet
# The copy's design.json must name the copy's files by their path from the root, because a plain copy of it
# names the root's own RTL and testbench, which then pass.
HELD_DIR = $(BUILD)/bench_case/held

burst-check-negative:
	rm -rf $(HELD_DIR) && mkdir -p $(HELD_DIR)
	cp -r rtl tb $(HELD_DIR)/
	patch --silent -p1 -d $(HELD_DIR) < tests/fixtures/held_off_by_one.patch
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [sys.argv[1] + "/" + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(patsubst $(CURDIR)/%,%,$(HELD_DIR))
	@status=0; BENCH_CASE_DIR=$(HELD_DIR)/run bash tools/bench_case.sh $(HELD_DIR) \
	    +test=single > $(BUILD)/bench_case/held.log 2>&1 || status=$$?; \
	grep -q "/bench_case/held/rtl/endpoint_engine.sv$$" $(HELD_DIR)/run/files.f || \
	  { echo "burst-check-negative: the run did not simulate the copy's endpoint engine"; exit 1; }; \
	if [ $$status -eq 0 ]; then \
	  echo "burst-check-negative: the engine that misses a held packet passed"; exit 1; \
	fi
	@grep -q "NRDY ends the burst although" $(BUILD)/bench_case/held.log || \
	  { tail -n 20 $(BUILD)/bench_case/held.log; echo "burst-check-negative: it failed for another reason"; exit 1; }
	@grep -m 2 "NRDY ends the burst although" $(BUILD)/bench_case/held.log
	@echo "burst-check-negative: the check fails on the engine that misses a held packet, as it must"
