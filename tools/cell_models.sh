#!/usr/bin/env bash
# Delay-free models of the kit cells
set -euo pipefail

out=$1
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
lib_args=()
for vt in LVT RVT SLVT; do
  for group in AO OA SIMPLE INVBUF SEQ; do
    lib_args+=(--lib "$(ls "$library"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib* | head -n 1)")
  done
done
if ! gatesyn models "${lib_args[@]}" -o "$out" > "${out%.v}.log" 2>&1; then
  cat "${out%.v}.log"
  exit 1
fi
