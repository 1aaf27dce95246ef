#!/usr/bin/env bash
# Floorplan check against a rotated macro
set -euo pipefail
cd "$(dirname "$0")/.."

placed=${PLACED_DEF:-build/endpoint_partition/placed.def}
out=${NEGATIVE_DIR:-build/ci}
fixture=tests/fixtures/rotated_macro.awk
bad=$out/rotated_macro.def
mkdir -p "$out"

# Turn the first register file on its side
for file in "$placed" "$fixture"; do
  if [ ! -f "$file" ]; then
    echo "negative check: $file is missing"
    exit 1
  fi
done
echo "negative check: applying $fixture to $placed"
awk -f "$fixture" "$placed" > "$bad"
if cmp -s "$placed" "$bad"; then
  echo "negative check: no macro was rotated"
  exit 1
fi

# Expect the check to fail on it
echo "negative check: running the floorplan check on $bad"
if python3 scripts/check_floorplan.py --level endpoint_partition --def "$bad" \
     --config flow/endpoint_partition/config.mk; then
  echo "negative check: the floorplan check passed a rotated macro"
  exit 1
fi
echo "negative check: the floorplan check rejected the rotated macro, as it must"
