#!/usr/bin/env bash
# One testbench run of a patched copy
# Usage: tools/bench_case.sh COPY_DIR PLUSARGS...
# The copy holds rtl/, tb/ and design.json, as the project's root or make eco-sources does. A relative path in
# its design.json is read from the project's root, so a copy names its own files by their path from there.
# BENCH_CASE_DESIGN names another design description in the copy, such as designs/cornice_c4.json for the
# four-context derivative, whose bench file list starts with its size file (tb/bench_size_c4.sv).
# The run passes when the simulator exits 0 and its last line is BENCH PASS, as in sign-off's bench.
set -euo pipefail
cd "$(dirname "$0")/.."

copy=$(realpath "$1")
shift
out=$(realpath -m "${BENCH_CASE_DIR:-build/bench_case}")
mkdir -p "$out"

# List the copy's design and bench files with the memory and clock gate models
design=${BENCH_CASE_DESIGN:-design.json}
python3 -c 'import json, sys; d = json.load(open(sys.argv[1] + "/" + sys.argv[2])); \
  print("\n".join(d["files"] + d["bench"]["files"]))' "$copy" "$design" > "$out/sources.txt"
{
  echo "$copy/tb/icg_model.sv"
  echo "$PWD/macros/fakeregfile_128x64.sv"
  echo "$PWD/macros/fakeram_256x64.sv"
  sed "s#^\([^/]\)#$PWD/\1#" "$out/sources.txt"
} > "$out/files.f"
name=$(echo "$*" | tr -d '+' | tr ' =' ',_')
echo "bench-case: $* on $copy ($design)"

# Simulate and read the verdict
status=0
(cd "$out" && poppy sim -f files.f --top cornice_tb --seed 1 --threads "${BENCH_CASE_THREADS:-4}" --timescale 1ns/1ps \
   -I "$copy/tb" "$@") \
  > "$out/$name.log" 2>&1 || status=$?
grep -h "ERROR\|link power: \|replies\|note: " "$out/$name.log" | tail -n 20
if [ $status -ne 0 ] || [ "$(tail -n 1 "$out/$name.log")" != "BENCH PASS" ]; then
  echo "bench-case: FAIL, see $out/$name.log"
  exit 1
fi
echo "bench-case: BENCH PASS"
