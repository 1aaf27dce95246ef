#!/usr/bin/env python3
# Hold-buffer and SLVT shares

import argparse
import re
import sys

from check_floorplan import BLOCK_MASTERS, read_def, read_sizes

# Fill, decap, taps and ties carry no logic, so they stay out of both shares
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL", "TIEHI", "TIELO")
HOLD_NAME = re.compile(r"hold\d+$")


def logic_cells(design, sizes):
    cells = {}
    for name, component in design["components"].items():
        master = component["master"]
        if master.startswith(PHYSICAL_ONLY) or master in BLOCK_MASTERS:
            continue
        width, height = sizes[master]
        cells[name] = (master, width * height)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--check", choices=["hold", "slvt"], required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent")
    arguments = parser.parse_args()

    print(f"Reading {arguments.def_file}")
    cells = logic_cells(read_def(arguments.def_file), read_sizes([]))
    total_area = sum(area for _, area in cells.values())
    print(f"{arguments.level}: {len(cells)} standard cells, {total_area:.1f} um2, fill, decap, taps and ties aside")

    # Hold buffers are the cells that hold repair named, and must stay under the limit
    if arguments.check == "hold":
        hold = [(master, area) for name, (master, area) in cells.items() if HOLD_NAME.match(name)]
        hold_area = sum(area for _, area in hold)
        share = 100 * hold_area / total_area
        masters = ", ".join(sorted({master for master, _ in hold})) or "none"
        passed = share < arguments.limit
        print(f"{'PASS' if passed else 'FAIL'} hold buffers of {arguments.level}: {len(hold)} cells, "
              f"{hold_area:.1f} um2, {share:.2f}% of standard-cell area, limit under {arguments.limit:g}% ({masters})")

    # SLVT counts cells, and may reach the limit
    else:
        slvt = [master for master, _ in cells.values() if master.endswith("_SL")]
        share = 100 * len(slvt) / len(cells)
        passed = share <= arguments.limit
        print(f"{'PASS' if passed else 'FAIL'} SLVT of {arguments.level}: {len(slvt)} of {len(cells)} cells, "
              f"{share:.2f}%, limit {arguments.limit:g}%")

    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
