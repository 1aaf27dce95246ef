#!/usr/bin/env python3
# Flat slack by partition port group

import argparse
import csv
import sys
from itertools import product
from pathlib import Path

SESSIONS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]

# Port groups of endpoint_partition
GROUPS = [
    ("req", "``req_*``"),
    ("rxd", "``rxd_*``"),
    ("rsp", "``rsp_*``"),
    ("txd", "``txd_*``"),
    ("out", "``out_*``"),
    ("in", "``in_*``"),
    ("reset", "resets"),
    ("scan", "scan"),
]

# Outside budget of every port, maximum and minimum, as in the partition's SDC
BUDGET = "100 / 0"


def instances_of(level):
    if level.startswith("cornice"):
        return [f"u_partition_{index}" for index in range(4)]
    return [level]


def read_session(path, instances):
    slacks = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            key = (row["instance"], row["group"], row["check"])
            if row["slack_ps"] == "none":
                slacks[key] = None
                continue
            outside = float(row["outside_ps"]) if row["outside_ps"] else None
            slacks[key] = (float(row["slack_ps"]), outside, row["startpoint"], row["endpoint"])
    for instance in instances:
        for group, _ in GROUPS:
            for check in ("setup", "hold"):
                if (instance, group, check) not in slacks:
                    raise ValueError(f"no {check} row for {instance} {group}")
    return slacks


def cell(entry, index=0, signed=True, cut=False):
    if cut:
        return "cut"
    if entry is None:
        return "no path"
    value = entry[index]
    if value is None:
        return "n/a"
    return f"{value:+.1f}" if signed else f"{value:.1f}"


def rst_table(header, rows):
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    for line in rows:
        text.append(" ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip())
    text.append(rule)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--output")
    parser.add_argument("--min-slack", type=float, default=0.0)
    parser.add_argument("--cut", action="append", default=[],
                        help="MODE:GROUP:CHECK that the constraints leave untimed, shown as cut")
    arguments = parser.parse_args()

    instances = instances_of(arguments.level)
    failures = []
    tables = {}
    for mode, corner in SESSIONS:
        path = Path(arguments.sessions) / f"{mode}_{corner}" / "budgets.tsv"
        print(f"Reading {path}")
        try:
            tables[(mode, corner)] = read_session(path, instances)
        except (OSError, KeyError, ValueError) as error:
            failures.append(f"FAIL port budgets {mode} {corner}: unreadable table {path}: {error}")

    # Judge every group
    misses = []
    for (mode, corner), slacks in tables.items():
        for instance, (group, label), check in product(instances, GROUPS, ("setup", "hold")):
            entry = slacks[(instance, group, check)]
            if f"{mode}:{group}:{check}" in arguments.cut:
                if entry is not None:
                    failures.append(f"FAIL port budgets {mode} {corner}: {check} through {instance} {group} is "
                                    f"timed, but the constraints are said to cut it")
                continue
            if entry is None:
                failures.append(f"FAIL port budgets {mode} {corner}: no timed {check} path through "
                                f"{instance} {group}")
            elif entry[0] < arguments.min_slack:
                failures.append(f"FAIL port budgets {mode} {corner}: {check} slack through {instance} {group} "
                                f"is {entry[0]:.1f} ps, below {arguments.min_slack:g} ps, at {entry[3]}")
                if entry[0] < 0:
                    misses.append(f"- ``{instance}`` misses {check} on {label} by {-entry[0]:.1f} ps in {mode} mode "
                                  f"at {corner}, from ``{entry[2]}`` to ``{entry[3]}``.")

    # Write one table for each mode
    text = []
    for mode in ("func", "shift"):
        if (mode, "SS") not in tables or (mode, "FF") not in tables:
            continue
        slow, fast = tables[(mode, "SS")], tables[(mode, "FF")]
        header = ["Group", "Instance", "Budget", "Outside SS", "Setup SS", "Hold SS", "Setup FF", "Hold FF"]
        rows = []
        for group, label in GROUPS:
            for instance in instances:
                setup_slow = slow[(instance, group, "setup")]
                cut = f"{mode}:{group}:setup" in arguments.cut
                rows.append([label, f"``{instance}``", BUDGET, cell(setup_slow, 1, signed=False, cut=cut),
                             cell(setup_slow, cut=cut), cell(slow[(instance, group, "hold")]),
                             cell(fast[(instance, group, "setup")], cut=cut), cell(fast[(instance, group, "hold")])])
        title = f"Slack through the partition pins in {mode} mode (ps)"
        text += [title, "", *rst_table(header, rows), ""]
    text += misses if misses else ["No port group has negative slack in any session."]
    table = "\n".join(text) + "\n"
    print()
    print(table, end="")
    if arguments.output:
        Path(arguments.output).write_text(table)
        print(f"Table written to {arguments.output}")

    print()
    for line in failures:
        print(line)
    checked = sum(len(slacks) for slacks in tables.values())
    print(f"{'FAIL' if failures else 'PASS'} port budgets of {arguments.level}: {len(failures)} misses "
          f"in {checked} group checks")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
