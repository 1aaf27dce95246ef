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

# The same benches at 4 contexts, on the four-context derivative (tb/bench_size_c4.sv)
step function_cornice_c4 signoff_step "$out/function_cornice_c4" signoff/cornice_c4.toml \
  --only lock,design,bench,coverage,mutants --out "$out/signoff_cornice_c4_function"
step function_partition_c4 signoff_step "$out/function_partition_c4" signoff/endpoint_partition_c4.toml \
  --only lock,design,bench,mutants --out "$out/signoff_partition_c4_function"

# The IN burst case, failing on release 1.5's top, and its check failing on an engine that misses a held packet
step burst_case make burst-case
step burst_case_c4 make burst-case-c4
step burst_case_rejects make burst-case-negative
step burst_check_rejects make burst-check-negative

# Cases beyond the sign-off bench's twelve runs, at both sizes; the first four fail on the RTL before their mend,
# and the upper-half descriptor case on an engine that drops bit 8 of a descriptor's first word
step extra_cases make extra-cases
step extra_cases_c4 make extra-cases-c4
step extra_cases_reject make extra-cases-negative
step descriptor_case_rejects make descriptor-case-negative

# No control output unknown after reset at both sizes, and the check failing on a bad copy
step four_state make four-state
step four_state_c4 make four-state-c4
step four_state_rejects make four-state-negative

# The derivative's two level modules as the base's RTL gives them
step derivation python3 scripts/derive_c4.py --check

# Queue flags and release 1.5's engine, proved at both sizes, and the proofs failing on broken copies
step queue_proof make queue-proof
step queue_proof_rejects make queue-proof-negative

# Synthesis of both levels at both sizes, and the derivative's netlists against its RTL
step synthesis make synth-endpoint_partition synth-cornice synth-endpoint_partition_c4 synth-cornice_c4
step equivalence_c4 make equiv-endpoint_partition_c4 equiv-cornice_c4

# Partition through global placement at both sizes, with its own checks and the floorplan check
step partition_placement make ci-flow
step partition_placement_c4 make ci-flow VARIANT=_c4

# Floorplan check on a rotated macro and a moved pin must fail
step floorplan_check_rejects bash scripts/check_floorplan_negative.sh

# Every scan chain of the placed partition, and the check failing on a cut chain
step scan_shift make scan-shift-partition SCAN_SHIFT_ARGS=--placed
step scan_shift_rejects make scan-shift-negative SCAN_SHIFT_ARGS=--placed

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
