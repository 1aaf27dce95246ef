#!/usr/bin/env python3
"""Spare cells of a routed level"""

import argparse
import glob
import json
import re
import sys
from collections import Counter


def lef_macros(patterns):
    macros = {}
    for pattern in patterns:
        paths = sorted(glob.glob(pattern))
        if not paths:
            sys.exit(f"spare_report: no LEF matches {pattern}")
        for path in paths:
            name = None
            for line in open(path):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "pins": []}
                elif words[0] == "SIZE" and name:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and name and words[1] not in ("VDD", "VSS"):
                    macros[name]["pins"].append(words[1])
    return macros


def def_components(path):
    components = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if found:
                components[found.group(1).replace("\\", "")] = found.group(2)
    if not components:
        sys.exit(f"spare_report: no components in {path}")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--patch", help="summary of an ECO, whose spares are in use")
    parser.add_argument("--json", help="write the figures here")
    arguments = parser.parse_args()

    macros = lef_macros(arguments.lef)
    components = def_components(arguments.def_path)
    used = set()
    if arguments.patch:
        used = {item["spare"] for item in json.load(open(arguments.patch))["spares"]}

    # Count the standard cells and the spares among them
    masters = Counter()
    spare_area = cell_area = 0.0
    spare_sites = all_sites = 0
    groups = set()
    for name, master in components.items():
        if master not in macros:
            sys.exit(f"spare_report: {name} is a {master}, which no LEF given describes")
        if master.startswith(("FILLER", "DECAP", "TAPCELL")) or not master.endswith(("_L", "_R", "_SL")):
            continue
        width, height = macros[master]["size"]
        sites = 2 * len(macros[master]["pins"])
        cell_area += width * height
        all_sites += sites
        if name.startswith(arguments.prefix):
            masters[master] += 1
            spare_area += width * height
            groups.add(re.sub(r"_(tie|[a-z0-9]+_\d+)$", "", name))
            if name not in used:
                spare_sites += sites
    missing = used - set(components)
    if missing:
        sys.exit(f"spare_report: spares of the ECO missing from the DEF: {sorted(missing)[:5]}")

    # Report
    total = sum(masters.values())
    print(f"spare_report: {total} spare cells in {len(groups)} groups, {spare_area:.1f} um2, "
          f"{100 * spare_area / cell_area:.2f}% of {cell_area:.1f} um2 of standard cells")
    for master, count in sorted(masters.items()):
        print(f"spare_report:   {count:4d} {master}")
    print(f"spare_report: {len(used)} in use by the ECO; {spare_sites} stuck-at fault sites on the other spares, "
          f"{100 * spare_sites / all_sites:.2f}% of the level's {all_sites} (two on every signal pin)")
    if arguments.json:
        json.dump({"spares": total, "groups": len(groups), "spare_area_um2": round(spare_area, 2),
                   "cell_area_um2": round(cell_area, 2), "in_use": len(used), "untested_sites": spare_sites,
                   "all_sites": all_sites, "masters": dict(masters)}, open(arguments.json, "w"), indent=1)


if __name__ == "__main__":
    main()
