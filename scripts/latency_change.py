#!/usr/bin/env python3
"""Clock arrival change of every sink between two flat timing runs"""

import argparse
import csv


def load(path):
    arrivals = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            arrivals[(row["clock"], row["pin"])] = (float(row["late_ps"]), float(row["early_ps"]))
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="sessions folder of the start layout")
    parser.add_argument("--after", required=True, help="sessions folder of the changed layout")
    arguments = parser.parse_args()
    for session in ("func_SS", "func_FF"):
        before = load(f"{arguments.before}/{session}/latency.tsv")
        after = load(f"{arguments.after}/{session}/latency.tsv")
        common = [key for key in before if key in after]
        if not common:
            raise SystemExit(f"latency change: no sink in common in {session}")
        change, key = max((max(abs(before[k][0] - after[k][0]), abs(before[k][1] - after[k][1])), k)
                          for k in common)
        print(f"{session}: {len(common)} sinks in both, largest arrival change {change:.1f} ps at {key[1]}")
        for key in sorted(set(after) - set(before)):
            late, early = after[key]
            print(f"{session}: new sink {key[1]} ({key[0]}), late {late:.1f} ps, early {early:.1f} ps")
        for key in sorted(set(before) - set(after)):
            print(f"{session}: sink gone {key[1]} ({key[0]})")


if __name__ == "__main__":
    main()
