#!/usr/bin/env bash
# Queue proofs of the endpoint engine
set -euo pipefail

mode=$1
work=$2
if [ "$mode" != proof ] && [ "$mode" != negative ]; then
  echo "usage: queue_proof.sh proof|negative WORK_DIR"
  exit 1
fi
previous=${PREVIOUS_ENGINE_COMMIT:-f76bb1c}
cd "$(dirname "$0")/.."
rm -rf "$work"
mkdir -p "$work"

# Stage the sources of one case, release 1.5's engine under its own name
stage() {
  local src=$1/src
  mkdir -p "$src"
  cp rtl/endpoint_engine.sv rtl/clock_gate.sv formal/icg_model.sv formal/queue_invariant.sv \
    formal/engine_miter.sv formal/queue_proof.sby "$src/"
  git show "$previous:rtl/endpoint_engine.sv" \
    | sed 's/^module endpoint_engine /module endpoint_engine_1_5 /' > "$src/endpoint_engine_1_5.sv"
  if ! grep -q '^module endpoint_engine_1_5 ' "$src/endpoint_engine_1_5.sv"; then
    echo "queue-proof: no engine of release 1.5 at $previous"
    exit 1
  fi
}

# Apply one edit to a staged engine, and refuse an edit that changes nothing
edit() {
  local script=$1 file=$2
  cp "$file" "$file.orig"
  sed -i -f "$script" "$file"
  if cmp -s "$file.orig" "$file"; then
    echo "queue-proof: $script changes nothing in $(basename "$file")"
    exit 1
  fi
  echo "queue-proof: $(basename "$file") edited by $script:"
  diff "$file.orig" "$file" | sed 's/^/queue-proof:   /' || true
}

# Run the tasks of one case, and judge each by its status
# The tasks run one after another, because sby hung with two tasks at once after one had failed. Each task
# still runs its base case and its induction side by side.
failed=0

prove() {
  local case_dir=$1 expected=$2 place=$3
  shift 3
  local start=$SECONDS
  echo "queue-proof: running $* in $case_dir"
  (cd "$case_dir/src" && sby -f --sequential --prefix ../run queue_proof.sby "$@") > "$case_dir/sby.log" 2>&1 || true
  echo "queue-proof: done in $((SECONDS - start)) s"
  for task in "$@"; do
    local log=$case_dir/run_$task/logfile.txt
    local status
    status=$(cut -d' ' -f1 "$case_dir/run_$task/status" 2>/dev/null || echo MISSING)
    grep -h "summary: *\(successful\|failed assertion\|reached cover\|engine_0 (\)" "$log" 2>/dev/null \
      | sed "s/^SBY [0-9:]* \[[^]]*\] summary: */queue-proof: $task: /" || true
    echo "queue-proof: $task $status, expected $expected"
    if [ "$status" != "$expected" ]; then
      failed=1
    elif [ -n "$place" ] && ! grep -q "failed assertion .* at $place:" "$log"; then
      echo "queue-proof: $task failed outside $place"
      failed=1
    fi
  done
}

if [ "$mode" = proof ]; then
  stage "$work"
  prove "$work" PASS "" invariant_c5 invariant_c4 fill_c5 fill_c4 equivalence_c5 equivalence_c4
else
  # Invert one flag of the current engine, which every task must catch
  stage "$work/inverted_room"
  edit formal/inverted_room.sed "$work/inverted_room/src/endpoint_engine.sv"
  prove "$work/inverted_room" FAIL "" invariant_c5 invariant_c4 equivalence_c5 equivalence_c4

  # Break release 1.5's marker, which only the comparison of the two engines can catch
  stage "$work/previous_marker"
  edit formal/previous_marker.sed "$work/previous_marker/src/endpoint_engine_1_5.sv"
  prove "$work/previous_marker" FAIL engine_miter.sv equivalence_c5 equivalence_c4
fi

if [ $failed -ne 0 ]; then
  echo "queue-proof: FAILED ($mode)"
  exit 1
fi
echo "queue-proof: passed ($mode)"
