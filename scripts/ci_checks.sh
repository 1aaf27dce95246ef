#!/usr/bin/env bash
# Checks of every landing
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one named step and count it
step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "ci: $name ..."
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED ($((SECONDS - start)) s); last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# Accept SIGNOFF PASS, OPEN or PARTIAL as the last line, and nothing else
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.run" 2>&1
  local status=$?
  cat "$log.run"
  [ $status -eq 0 ] && tail -n 1 "$log.run" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Testbench, coverage and mutants through the sign-off command
step function_cornice signoff_step "$out/function_cornice" signoff/cornice.toml \
  --only lock,design,bench,coverage,mutants --out "$out/signoff_cornice_function"
step function_partition signoff_step "$out/function_partition" signoff/endpoint_partition.toml \
  --only lock,design,bench,mutants --out "$out/signoff_partition_function"

# The IN burst case, failing on release 1.5's top, and its check failing on an engine that misses a held packet
step burst_case make burst-case
step burst_case_rejects make burst-case-negative
step burst_check_rejects make burst-check-negative

# No control output unknown after reset, and the check failing on a bad copy
step four_state make four-state
step four_state_rejects make four-state-negative

# Synthesis of both levels
step synthesis make synth-endpoint_partition synth-cornice

# Partition through global placement, with its own checks and the floorplan check
step partition_placement make ci-flow

# Floorplan check on a bad input must fail
step floorplan_check_rejects bash scripts/check_floorplan_negative.sh

# Every scan chain of the placed partition, and the check failing on a cut chain
step scan_shift make scan-shift-partition
step scan_shift_rejects make scan-shift-negative

# Placed partition netlist against the RTL
step equivalence make equiv-placed-endpoint_partition

# Early sign-off of both levels
step early_partition signoff_step "$out/early_partition" signoff/endpoint_partition.toml \
  --early build/endpoint_partition/placed.def --out "$out/signoff_partition_early"
step early_cornice signoff_step "$out/early_cornice" signoff/cornice.toml \
  --early build/synth/cornice/cornice.v --out "$out/signoff_cornice_early"

if [ $failed -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
