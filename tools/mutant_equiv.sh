#!/bin/bash
# Equivalence of surviving mutants
set -uo pipefail

# Read the arguments
runs=$(cd "$1" && pwd -P) || exit 2
mkdir -p "$2" && out=$(cd "$2" && pwd -P) || exit 2
shift 2
negative=0
if [ "${1:-}" = --negative ]; then
  negative=1
  shift
fi
wall_seconds=${MUTANT_WALL:-600}
threads=${MUTANT_THREADS:-4}

# Pick the survivors, or a caught mutant
if [ $# -eq 0 ]; then
  if [ $negative = 1 ]; then
    set -- endpoint_partition:all:0
  else
    set -- $(python3 - "$runs" <<'EOF'
import csv, glob, os, sys
for path in sorted(glob.glob(os.path.join(sys.argv[1], "*", "mutants", "mutants.csv"))):
    level = path.split(os.sep)[-3]
    for row in csv.DictReader(open(path)):
        if row["verdict"] == "survived":
            print(f"{level}:{row['draw']}:{row['number']}")
EOF
    )
  fi
fi

# List slow-corner libraries, macros last
library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=""
for vt in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    libraries="$libraries $(ls $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)"
  done
done
libraries="$libraries $library_dir/fakeregfile_128x64.lib $library_dir/fakeram_256x64.lib"
library_options=$(for library in $libraries; do printf ' --lib %s' "$library"; done)
library_list=$(echo $libraries | sed 's/ /, /g')

# Tie the select of mutated.v to one mutant or none
select_mutant() {
  python3 - "$1" "$2" "$3" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("module signoff_select(")
end = text.index("endmodule", start) + len("endmodule")
width = int(re.search(r"output \[(\d+):0\] on", text[start:end])[1]) + 1
value = f"{width}'d0" if sys.argv[3] == "none" else f"{width}'d1 << {int(sys.argv[3])}"
body = f"module signoff_select(output [{width - 1}:0] on);\n  assign on = {value};\nendmodule"
open(sys.argv[2], "w").write(text[:start] + body + text[end:])
EOF
}

# Prove each mutant in turn
echo "mutant-equiv: mutants to prove: $#, ${wall_seconds} s and $threads threads each"
failed=0
results=()
for item in "$@"; do
  IFS=: read -r level draw number <<< "$item"
  mutants=$runs/$level/mutants
  work=$out/$level-$draw-$number
  rm -rf "$work"
  mkdir -p "$work/inputs"
  echo "mutant-equiv: $level $draw $number in $work"

  # Look the mutant up in its draw
  # The number none proves the unmutated netlist against its own reference.
  change=$'unmutated\tthe select input tied to no mutant'
  [ "$number" = none ] || change=$(python3 - "$mutants/mutants.csv" "$draw" "$number" <<'EOF'
import csv, sys
rows = [row for row in csv.DictReader(open(sys.argv[1])) if row["draw"] == sys.argv[2] and row["number"] == sys.argv[3]]
if len(rows) != 1:
    sys.exit(f"mutant-equiv: {len(rows)} rows for draw {sys.argv[2]} number {sys.argv[3]}")
print(rows[0]["verdict"] + "\t" + rows[0]["change"])
EOF
  ) || { failed=1; results+=("$level $draw $number | (not in mutants.csv) | failed to run"); continue; }
  bench=${change%%$'\t'*}
  change=${change#*$'\t'}
  echo "mutant-equiv: benches: $bench; change: $change"

  # Match the level's clocks and resets
  clocks="[link_clk, east_clk]"
  reset_cycles=4
  case $level in cornice*)
    clocks="[link_clk]"
    reset_cycles=48
  esac

  # Build the reference and the mutant
  # Both come from the sign-off's mutated.v. Synthesis keeps every register under its name so
  # that the registers of the two sides pair by name.
  select_mutant "$mutants/mutated.v" "$work/inputs/original.v" none
  select_mutant "$mutants/mutated.v" "$work/inputs/mutant.v" "$number"
  {
    for library in $libraries; do echo "read_liberty $library"; done
    echo "set_thread_count $threads"
    echo "set_dont_use {SDF*}"
    echo "set_register_policy keep"
    echo "set_keep_registers"
    echo "set_design_rules -same_polarity"
    echo "read_rtl -top $level inputs/mutant.v"
    echo "synthesize -effort low -provable -stages inputs/stages"
    echo "write_netlist inputs/net.v"
  } > "$work/synth.tcl"
  echo "mutant-equiv: synthesizing the reference and the mutant"
  status=0
  (cd "$work" &&
    gatesyn ref --top "$level" $library_options -o inputs/ref.v --findings inputs/ref.findings \
      inputs/original.v > ref.log 2>&1 &&
    gatesyn synth.tcl > synth.log 2>&1) || status=$?
  if [ $status != 0 ]; then
    echo "mutant-equiv: building the designs failed ($status), see $work"
    failed=1
    results+=("$level $draw $number | $change | failed to run (build exit $status)")
    continue
  fi

  # Let a reported x of the reference match anything
  golden_x=free
  if grep -q '^\(x\|undriven\|full_case\|parallel_case\) ' "$work/inputs/ref.findings"; then
    golden_x=dont_care
  fi

  # Write the job
  cat > "$work/job.yaml" <<EOF
# $level, mutant $number of draw $draw, against the unmutated netlist
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: $level
verilog_design2_top: $level
liberty_files: [$library_list]
mode: reset
golden_x: $golden_x
coarse_cells: true
clock: $clocks
reset: {link_rst_n: 0, east_rst_n: 0}
reset_cycles: $reset_cycles
control_rule: off
hints: ['inputs/stages']
threads: $threads
budget_wall_s: $wall_seconds
report_json: report.json
log_file: eqcheck.log
trace_vcd: trace.vcd
EOF

  # Prove, stopping hard 120 s past the budget
  echo "mutant-equiv: proving, up to ${wall_seconds} s"
  start=$(date +%s)
  status=0
  (cd "$work" && timeout $((wall_seconds + 120)) eqcheck --config job.yaml > run.log 2>&1) || status=$?
  seconds=$(( $(date +%s) - start ))
  why=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("why", ""))' \
    "$work/report.json" 2>/dev/null)
  case $status in
    0) verdict="equivalent" ;;
    1) verdict="not equivalent: ${why:-no reason in the report}" ;;
    2) verdict="undecided: ${why:-$(grep 'Verdict' "$work/run.log" | tail -1)}" ;;
    *) verdict="failed to run (exit $status): $(grep 'Verdict' "$work/run.log" | tail -1)"
       failed=1 ;;
  esac
  echo "mutant-equiv: eqcheck exit $status after $seconds s"
  results+=("$level $draw $number | $change | $verdict | ${seconds} s")
  if [ $negative = 1 ] && [ $status != 1 ]; then
    echo "mutant-equiv: the negative case was not found to differ"
    failed=1
  fi
done

# Report one line per mutant
echo "mutant-equiv: level draw number | change | verdict | time"
for line in "${results[@]}"; do
  echo "mutant-equiv: $line"
done
exit $failed
