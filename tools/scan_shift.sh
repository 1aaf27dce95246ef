#!/usr/bin/env bash
# Scan shift simulation of a routed level
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: tools/scan_shift.sh [endpoint_partition|cornice|endpoint_partition_c4|cornice_c4] [--dir DIR] [--partition-dir DIR] [--netlist FILE] [--placed] [--bad]"
  exit 2
}

level=endpoint_partition
level_dir=
level_netlist=
partition_dir=build/endpoint_partition
bad=0
stage=routed
while [ $# -gt 0 ]; do
  case $1 in
    endpoint_partition|cornice|endpoint_partition_c4|cornice_c4) level=$1 ;;
    --dir) level_dir=$2; shift ;;
    --partition-dir) partition_dir=$2; shift ;;
    --netlist) level_netlist=$2; shift ;;
    --placed) stage=placed ;;
    --bad) bad=1 ;;
    *) usage ;;
  esac
  shift
done
partition=${level/cornice/endpoint_partition}
[ -n "$level_dir" ] || level_dir=build/$level
level_dir=$(realpath "$level_dir")
[ -z "$level_netlist" ] || level_netlist=$(realpath "$level_netlist")
partition_dir=$(realpath "$partition_dir")

out=$(realpath -m "${SCAN_DIR:-build/scan}")/$level
[ $bad -eq 0 ] || out=${out}_bad
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# Find the netlists and their chain reports
# The tree stage orders the chains again, so a placed netlist goes with the order that stitching wrote.
if [ $stage = placed ]; then
  netlist_name=placed.v
  report_name=scan_chains_placed.txt
else
  netlist_name=final.v
  report_name=scan_chains.txt
fi
chain_report() {
  echo "$1/flow/results/asap7/$2/base/$report_name"
}
netlists=("${level_netlist:-$level_dir/$netlist_name}")
reports=("$(chain_report "$level_dir" "$level")")
if [ "$level" != "$partition" ]; then
  netlists=("$partition_dir/$netlist_name" "${netlists[@]}")
  reports=("$(chain_report "$partition_dir" "$partition")" "${reports[@]}")
fi
for file in "${netlists[@]}" "${reports[@]}"; do
  if [ ! -f "$file" ]; then
    echo "scan-shift: $file is missing; lay out the level first"
    exit 1
  fi
done
echo "scan-shift: $level from ${netlists[*]}"

# Write delay-free models of the kit cells
if ! bash tools/cell_models.sh "$out/cells.v"; then
  echo "scan-shift: the cell models could not be written"
  exit 1
fi
echo "scan-shift: $(grep -c '^module' "$out/cells.v") cell models written"

# Cut one chain in a copy of the netlist when asked
if [ $bad -eq 1 ]; then
  last=$((${#netlists[@]} - 1))
  cut_script=tests/fixtures/cut_scan_chain.py
  echo "scan-shift: applying $cut_script to ${netlists[$last]}"
  python3 "$cut_script" "${netlists[$last]}" "${reports[$last]}" "$out/placed_cut.v"
  netlists[$last]=$out/placed_cut.v
fi

# Write the chain table and models for cells without one
python3 - "$out" "$level" "${reports[@]}" "${netlists[@]}" <<'EOF'
import re
import sys

out, level = sys.argv[1:3]
paths = sys.argv[3:]
reports, netlists = paths[:len(paths) // 2], paths[len(paths) // 2:]

# Match each report to its netlist
# A report and a netlist from two different placements would otherwise pass unnoticed.
for report, netlist in zip(reports, netlists):
    listed = sum(1 for line in open(report) if line.strip())
    placed = len(re.findall(r"^\s+SDF\w+\s", open(netlist).read(), re.M))
    if listed != placed:
        sys.exit(f"scan-shift: {report} lists {listed} flops, {netlist} has {placed} scan flops")

# Lengths by scan bit, with the partition's chains on bits 8p+7:8p of the top
def read_report(path):
    chains = {}
    for line in open(path):
        bit, clock, name = line.split()
        chains.setdefault(int(bit), [clock, 0])[1] += 1
    return chains

chains = {}
if level.startswith("cornice"):
    for partition in range(4):
        for bit, entry in read_report(reports[0]).items():
            chains[8 * partition + bit] = entry
chains.update(read_report(reports[-1]))
count = 40 if level.startswith("cornice") else 8
missing = [bit for bit in range(count) if bit not in chains]
if missing:
    sys.exit(f"scan-shift: no chain on scan bits {missing}")
# Write the table
# SDFH has only QN, so every stage inverts and a chain of odd length inverts the pattern.
with open(f"{out}/chains.hex", "w") as table:
    for bit in range(count):
        clock, length = chains[bit]
        table.write(f"{(length % 2) << 16 | length:08x} // scan bit {bit}, {clock}, {length} flops\n")
lengths = sorted({length for clock, length in chains.values()})
flops = sum(length for clock, length in chains.values())
print(f"scan-shift: {count} chains, {flops} flops, lengths {lengths}")

# Models for cells that the kit models leave out
known = set(re.findall(r"^module (\S+)\(", open(f"{out}/cells.v").read(), re.M))
known.add("ICGx1_ASAP7_75t_L")
used = set()
for path in netlists:
    used.update(re.findall(r"^\s+(\w+_ASAP7_75t_\w+)\s", open(path).read(), re.M))
with open(f"{out}/extra_cells.v", "w") as models:
    for cell in sorted(used - known):
        if cell.startswith("ICG"):
            models.write(f"module {cell}(input CLK, input ENA, input SE, output GCLK);\n"
                         "  reg enable_latch;\n"
                         "  always @(CLK or ENA or SE)\n"
                         "    if (!CLK) enable_latch = ENA | SE;\n"
                         "  assign GCLK = CLK & enable_latch;\n"
                         "endmodule\n")
        elif re.match(r"(TAPCELL|FILLER|DECAP)", cell):
            models.write(f"module {cell}();\nendmodule\n")
        else:
            sys.exit(f"scan-shift: no model for {cell}")
        print(f"scan-shift: model written for {cell}")
EOF

# List the simulation files
{
  echo "$out/cells.v"
  echo "$out/extra_cells.v"
  echo "$PWD/tb/icg_model.sv"
  echo "$PWD/macros/fakeregfile_128x64.sv"
  echo "$PWD/macros/fakeram_256x64.sv"
  printf '%s\n' "${netlists[@]}"
  echo "$PWD/tb/scan_shift_tb.sv"
} > "$out/files.f"
defines=()
[ "$level" = "$partition" ] || defines=(-D SCAN_TOP)
[[ "$level" != *_c4 ]] || defines+=(-D SCAN_C4)

# Simulate
echo "scan-shift: simulating"
status=0
(cd "$out" && poppy sim -f files.f --top scan_shift_tb --timescale 1ns/1ps -nospecify \
  --seed 1 --threads 2 "${defines[@]}" +chains="$out/chains.hex") > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
echo "scan-shift: $level finished in $((SECONDS - start)) s"
if [ $bad -eq 1 ]; then
  if [ $status -eq 0 ] || ! grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$' "$out/sim.log"; then
    echo "scan-shift: the check did not fail a chain of the cut netlist"
    exit 1
  fi
  echo "scan-shift: the check failed on the cut chain, as it must"
  exit 0
fi
exit $status
