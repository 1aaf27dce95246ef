#!/usr/bin/env bash
# Floorplan check against a rotated macro and a moved pin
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

# Move the first signal pin one pin pitch along its edge
moved=$out/moved_pin.def
awk '/^PINS /{inside=1} /^END PINS/{inside=0}
  inside && /^ *- / {signal = ($2 != "VDD" && $2 != "VSS")}
  inside && signal && !done && /(PLACED|FIXED) \(/ {
    for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 2) += 192; break }
    done = 1
  }
  {print}' "$placed" > "$moved"
if cmp -s "$placed" "$moved"; then
  echo "negative check: no pin was moved"
  exit 1
fi

# Expect the check to fail on the pin plan
echo "negative check: running the floorplan check on $moved"
if python3 scripts/check_floorplan.py --level endpoint_partition --def "$moved" \
     --config flow/endpoint_partition/config.mk > "$out/moved_pin.log"; then
  echo "negative check: the floorplan check passed a moved pin"
  exit 1
fi
if ! grep "^FAIL pin plan" "$out/moved_pin.log"; then
  echo "negative check: the floorplan check failed without naming the pin plan, see $out/moved_pin.log"
  exit 1
fi
echo "negative check: the floorplan check rejected the moved pin, as it must"
