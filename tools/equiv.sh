#!/bin/sh
# Equivalence job for one level
set -eu

level=$1
netlist=$2
stages=$3
shift 3

# Work in the real folder, since eqcheck refuses paths through links and inputs beside its job
kind=$(basename "$netlist" .v)
work=$(mkdir -p "build/equiv/$level/$kind" && cd "build/equiv/$level/$kind" && pwd -P)
rm -rf "$work/inputs"
mkdir -p "$work/inputs"
echo "equiv: $level, $netlist, in $work"

# List the slow-corner libraries, macros last
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for vt in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    libs="$libs $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)"
  done
done
libs="$libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x64.lib"
lib_args=$(for lib in $libs; do printf ' --lib %s' "$lib"; done)

# Compare the top with the partition as a box, as it was synthesized
# The top holds its raw resets for 48 link cycles, which covers the synchronizer, the distribution
# registers and the eight east cycles (32 link cycles) over which the east reset is stretched.
box_args=""
clocks="[link_clk, east_clk]"
reset_cycles=4
case $level in cornice*)
  box_args="--blackbox $(echo "$level" | sed 's/^cornice/endpoint_partition/')"
  clocks="[link_clk]"
  reset_cycles=48
esac

# Take scan off a placed netlist
# Its chains end on scan_out, which the RTL ties low, so the port leaves both sides and scan_en is held low.
remove_args=""
constants=""
if grep -q 'SDF[HL]x' "$netlist"; then
  remove_args="--remove-port scan_out"
  constants="constants: {scan_en: 0}"
  python3 - "$netlist" "$work/inputs/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
ports = [port.strip() for port in head[1].split(",") if port.strip() not in ("scan_out", "\\scan_out")]
text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
text = re.sub(r"^(\s*)output(\s.*\bscan_out\s*;)", r"\1wire\2", text, flags=re.M)
open(sys.argv[2], "w").write(text)
EOF
  echo "equiv: scan found, scan_out removed and scan_en held at 0"
else
  cp "$netlist" "$work/inputs/net.v"
fi
cp -r "$stages" "$work/inputs/stages"

# Write the reference
echo "equiv: writing the reference from $# RTL files"
gatesyn ref --top "$level" $lib_args $box_args $remove_args \
  -o "$work/inputs/ref.v" --findings "$work/inputs/ref.findings" "$@"

# Let an x of the RTL match any value where the reference reports one
# A read past the end of an array is x in the RTL, and synthesis picks a value for it.
golden_x=free
if grep -q '^\(x\|undriven\|full_case\|parallel_case\) ' "$work/inputs/ref.findings"; then
  golden_x=dont_care
  echo "equiv: the RTL holds x, so golden_x is dont_care:"
  grep '^\(x\|undriven\|full_case\|parallel_case\|warning\) ' "$work/inputs/ref.findings" | sed 's/^/equiv:   /'
fi

# Write the job
lib_list=$(echo $libs | sed 's/ /, /g')
cat > "$work/job.yaml" <<EOF
# $level against its RTL
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: $level
verilog_design2_top: $level
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $clocks
reset: {link_rst_n: 0, east_rst_n: 0}
reset_cycles: $reset_cycles
# With two clocks the pulse guards are off, so glitches on clocks and resets and the
# crossings between link_clk and east_clk are not looked at; the crossings check of
# sign-off judges those.
control_rule: off
$constants
hints: ['inputs/stages']
threads: 4
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
EOF

# Prove
echo "equiv: running eqcheck"
start=$(date +%s)
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep 'Verdict' "$work/run.log" || tail -5 "$work/run.log"
echo "equiv: $level exit $status after $(( $(date +%s) - start )) s"
exit $status
