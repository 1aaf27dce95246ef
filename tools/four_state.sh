#!/usr/bin/env bash
# Four-state simulation after reset
set -euo pipefail
cd "$(dirname "$0")/.."

out=$(realpath -m "${FOUR_STATE_DIR:-build/four_state}")
design=${FOUR_STATE_DESIGN:-design.json}
mode=${1:-design}
fixture=tests/fixtures/unreset_ready.patch
mkdir -p "$out"

# List the design files, from a patched copy with an unreset control register when asked
rtl_root=$PWD
if [ "$mode" = "--bad" ]; then
  rtl_root=$out/bad
  rm -rf "$rtl_root"
  mkdir -p "$rtl_root"
  cp -r rtl "$rtl_root/"
  echo "four-state: applying $fixture ($(head -n 1 "$fixture"))"
  if ! patch --batch --silent --no-backup-if-mismatch -p1 -d "$rtl_root" < "$fixture" ||
     diff -rq rtl "$rtl_root/rtl" > /dev/null; then
    echo "four-state: the bad copy could not be made"
    exit 1
  fi
  echo "four-state: running on a copy whose link_rx_ready register has no reset"
fi
if [ "$mode" = "--netlist" ]; then
  # Simulate the routed netlists of the partition and the top on delay-free cell models
  partition_netlist=$(realpath "$2")
  top_netlist=$(realpath "$3")
  tb_dir=$(realpath "${4:-tb}")
  bash tools/cell_models.sh "$out/cells.v"
  echo "four-state: netlists $partition_netlist and $top_netlist"

  # Model the other clock gate sizes on the ICGx1 model, which has the same function
  : > "$out/icg_sizes.v"
  for cell in $(grep -oh 'ICGx[0-9A-Za-z]*_ASAP7_75t_[A-Z]*' "$partition_netlist" "$top_netlist" | sort -u); do
    [ "$cell" = ICGx1_ASAP7_75t_L ] && continue
    echo "four-state: $cell modelled as ICGx1_ASAP7_75t_L"
    printf 'module %s (input logic CLK, input logic ENA, input logic SE, output logic GCLK);\n  ICGx1_ASAP7_75t_L u_icg (.CLK, .ENA, .SE, .GCLK);\nendmodule\n' \
      "$cell" >> "$out/icg_sizes.v"
  done
  printf '%s\n' "$out/cells.v" "$PWD/tb/icg_model.sv" "$out/icg_sizes.v" "$partition_netlist" "$top_netlist" > "$out/files.f"
  mode=netlist
  sim_options=(-nospecify -D NETLIST)
else
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" \
    | sed "s#^#$rtl_root/#" > "$out/files.f"
  echo "$PWD/tb/icg_model.sv" >> "$out/files.f"
  mode=${mode#--}
  sim_options=()
  if [ "$design" = designs/cornice_c4.json ]; then
    sim_options=(-D FOUR_STATE_C4)
    echo "four-state: the four-context derivative, from $design"
  fi
  tb_dir=$PWD/tb
fi
printf '%s\n' "$PWD/macros/fakeregfile_128x64.sv" "$PWD/macros/fakeram_256x64.sv" \
  "$tb_dir/four_state_tb.sv" >> "$out/files.f"

# Simulate in four states
status=0
(cd "$out" && poppy sim -f files.f --top four_state_tb --seed 1 --threads 2 --timescale 1ns/1ps "${sim_options[@]}") \
  > "$out/$mode.log" 2>&1 || status=$?
cat "$out/$mode.log"
if [ "$mode" = "bad" ]; then
  if [ $status -eq 0 ]; then
    echo "four-state: the check passed a design with an unreset control register"
    exit 1
  fi
  echo "four-state: the check failed on the bad copy, as it must"
  exit 0
fi
exit $status
