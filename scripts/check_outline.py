#!/usr/bin/env python3
# Partition outline and channel check

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import BLOCK_MASTERS, core_box, read_def, read_sizes


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, passed, item, detail):
        print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
        if not passed:
            self.failures += 1


def die_points(path):
    text = Path(path).read_text()
    line = re.search(r"^DIEAREA (.*?);", text, re.M).group(1)
    return len(re.findall(r"\(", line))


def check_partition(check, arguments):
    design = read_def(arguments.partition_def)
    sizes = read_sizes([])

    # Check the outline's shape
    left, bottom, right, top = design["die"]
    width, height = right - left, top - bottom
    points = die_points(arguments.partition_def)
    check.result(points == 2, "outline rectangle", f"DIEAREA given by {points} points, a rectangle needs 2")
    aspect = width / height
    low = arguments.aspect * (1 - arguments.aspect_tolerance)
    high = arguments.aspect * (1 + arguments.aspect_tolerance)
    check.result(width > height and low <= aspect <= high, "outline aspect",
                 f"{width:.2f} x {height:.2f} um (east-west by north-south), {aspect:.2f}:1, "
                 f"allowed {low:.2f} to {high:.2f} with the long side east-west")

    # Measure utilization as the flow sets it
    # Standard cells with taps and ties, and the macros, over the core. Fill and decap are left out.
    core_left, core_bottom, core_right, core_top = core_box(design)
    core_area = (core_right - core_left) * (core_top - core_bottom)
    used = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        used += width * height
    utilization = 100 * used / core_area
    target = arguments.utilization
    tolerance = arguments.utilization_tolerance
    check.result(abs(utilization - target) <= tolerance, "partition utilization",
                 f"{utilization:.1f}% of a {core_area:.0f} um2 core, target {target:g} +/- {tolerance:g}%")


def check_channels(check, arguments):
    partition = read_def(arguments.partition_def)
    left, bottom, right, top = partition["die"]
    partition_height = top - bottom
    design = read_def(arguments.top_def)

    # Take the partitions north to south
    placed = sorted(((name, c) for name, c in design["components"].items() if c["master"].startswith("endpoint_partition")),
                    key=lambda item: -item[1]["y"])
    names = [name for name, _ in placed]
    check.result(len(placed) == 4, "partition instances", ", ".join(names) or "none found")

    # Measure the gap between each pair of neighbors
    # Every partition is placed unrotated, so its height is the partition's own die height.
    widths = []
    for (upper_name, upper), (lower_name, lower) in zip(placed, placed[1:]):
        widths.append((f"{lower_name} to {upper_name}", upper["y"] - (lower["y"] + partition_height)))
    rotated = [name for name, c in placed if c["orient"] not in ("N", "FN", "S", "FS")]
    check.result(not rotated, "partition orientation", f"{len(rotated)} partitions turned on their side")
    limit = arguments.max_channel
    passed = bool(widths) and all(0 < width <= limit for _, width in widths)
    check.result(passed, "partition channels",
                 "; ".join(f"{pair} {width:.2f} um" for pair, width in widths) + f", at most {limit:g} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", choices=["partition", "channels"], required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def")
    parser.add_argument("--aspect", type=float, default=2.5)
    parser.add_argument("--aspect-tolerance", type=float, default=0.10)
    parser.add_argument("--utilization", type=float, default=54.0)
    parser.add_argument("--utilization-tolerance", type=float, default=5.0)
    parser.add_argument("--max-channel", type=float, default=12.0)
    arguments = parser.parse_args()

    check = Check()
    if arguments.check == "partition":
        print(f"Checking the outline of {arguments.partition_def}")
        check_partition(check, arguments)
    else:
        if not arguments.top_def or not Path(arguments.top_def).exists():
            print(f"FAIL partition channels: no top DEF at {arguments.top_def}")
            return 1
        print(f"Checking the channels of {arguments.top_def}")
        check_channels(check, arguments)
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
