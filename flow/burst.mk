# IN burst case
# The case is the link power test at seed 1: IN 4 opens a burst on a zero-length packet while data packets of
# the other three partitions wait for link_tx, and its next packet is committed after the partition has
# decided the closing NRDY. The sign-off bench has no room for a thirteenth run, so make ci runs it here.

BURST_CASE = +test=link_power +seed=1

.PHONY: burst-case burst-case-negative burst-check-negative

burst-case:
	BENCH_CASE_DIR=$(BUILD)/bench_case/burst bash tools/bench_case.sh . $(BURST_CASE)

# See the testbench's check of the closing NRDY fail on an engine that misses a held packet
burst-check-negative:
	rm -rf $(BUILD)/bench_case/held && mkdir -p $(BUILD)/bench_case/held
	cp -r rtl tb design.json $(BUILD)/bench_case/held/
	patch --silent -p1 -d $(BUILD)/bench_case/held < tests/fixtures/held_off_by_one.patch
	@if BENCH_CASE_DIR=$(BUILD)/bench_case/held/run bash tools/bench_case.sh $(BUILD)/bench_case/held \
	    +test=single > $(BUILD)/bench_case/held.log 2>&1; then \
	  echo "burst-check-negative: the engine that misses a held packet passed"; exit 1; \
	fi
	@grep -q "NRDY ends the burst although" $(BUILD)/bench_case/held.log || \
	  { tail -n 20 $(BUILD)/bench_case/held.log; echo "burst-check-negative: it failed for another reason"; exit 1; }
	@grep -m 2 "NRDY ends the burst although" $(BUILD)/bench_case/held.log
	@echo "burst-check-negative: the check fails on the engine that misses a held packet, as it must"
