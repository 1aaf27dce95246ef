#!/usr/bin/env python3
# Flat slack and clock report

import argparse
import csv
import sys
from pathlib import Path

SESSIONS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def judge_slack(arguments):
    failures = 0
    print(f"{'mode':6} {'corner':6} {'check':6} {'group':14} {'slack ps':>9}  endpoint")
    for mode, corner in SESSIONS:
        path = Path(arguments.sessions) / f"{mode}_{corner}" / "slack.tsv"
        if not path.exists():
            print(f"FAIL flat timing {mode} {corner}: no slack table at {path}")
            failures += 1
            continue
        rows = read_table(path)
        if not rows:
            print(f"FAIL flat timing {mode} {corner}: no constrained path")
            failures += 1
        for row in rows:
            slack = float(row["slack_ps"])
            print(f"{mode:6} {corner:6} {row['check']:6} {row['group']:14} {slack:9.1f}  {row['endpoint']}")
            if slack < arguments.min_slack:
                print(f"FAIL flat timing {mode} {corner}: {row['check']} slack of {row['group']} is {slack:.1f} ps "
                      f"at {row['endpoint']}")
                failures += 1
    print(f"{'FAIL' if failures else 'PASS'} flat timing of {arguments.level}: {failures} misses "
          f"in {len(SESSIONS)} mode and corner sessions")
    return failures


def clock_limit(arguments, clock):
    if clock.startswith("east_clk"):
        return arguments.east_limit
    return arguments.link_limit


def summarize(rows):
    late = [float(row["late_ps"]) for row in rows]
    early = [float(row["early_ps"]) for row in rows]
    return len(rows), min(early), min(late), max(late), max(late) - min(late)


def judge_clocks(arguments):
    failures = 0
    lines = []
    lines.append(f"Clock insertion delay and skew of {arguments.level}, flat from the link_clk port")
    lines.append("Latencies are late arrivals at the rising edge with the 5% derate, and skew is the spread of")
    lines.append("those late arrivals. The early column is the least early arrival. In shift mode link_clk also")
    lines.append("reaches the east branch through the open gate, so its rows cover every sink.")
    if arguments.level == "endpoint_partition":
        lines.append("The partition alone carries its SDC's 200 ps source latency for the top's part of the tree.")
    for mode, corner in SESSIONS:
        path = Path(arguments.sessions) / f"{mode}_{corner}" / "latency.tsv"
        if not path.exists():
            lines.append("")
            lines.append(f"FAIL clock report {mode} {corner}: no latency table at {path}")
            failures += 1
            continue
        rows = read_table(path)
        clocks = sorted({row["clock"] for row in rows})
        for clock in clocks:
            sinks = [row for row in rows if row["clock"] == clock and row["group"] != "port"]
            ports = [row for row in rows if row["clock"] == clock and row["group"] == "port"]
            limit = clock_limit(arguments, clock)
            lines.append("")
            if sinks:
                lines.append(f"{clock}, mode {mode}, corner {corner}: insertion at most {limit:g} ps, "
                             f"skew at most {arguments.skew_limit:g} ps")
            else:
                lines.append(f"{clock}, mode {mode}, corner {corner}: forwarded clock, reported only")
            lines.append(f"  {'group':20} {'sinks':>6} {'early ps':>9} {'min ps':>8} {'max ps':>8} {'skew ps':>8}")
            groups = sorted({row["group"] for row in sinks})
            for group in groups:
                count, early, low, high, skew = summarize([row for row in sinks if row["group"] == group])
                lines.append(f"  {group:20} {count:6} {early:9.1f} {low:8.1f} {high:8.1f} {skew:8.1f}")
            if len(groups) > 1:
                count, early, low, high, skew = summarize(sinks)
                lines.append(f"  {'all':20} {count:6} {early:9.1f} {low:8.1f} {high:8.1f} {skew:8.1f}")
            for row in ports:
                lines.append(f"  {'port ' + row['pin']:20} {1:6} {float(row['early_ps']):9.1f} "
                             f"{float(row['late_ps']):8.1f} {float(row['late_ps']):8.1f} {0.0:8.1f}")
            if not sinks:
                continue
            count, early, low, high, skew = summarize(sinks)
            if high > limit:
                lines.append(f"FAIL clock report {mode} {corner}: {clock} insertion delay {high:.1f} ps over {limit:g} ps")
                failures += 1
            if skew > arguments.skew_limit:
                lines.append(f"FAIL clock report {mode} {corner}: {clock} skew {skew:.1f} ps over "
                             f"{arguments.skew_limit:g} ps")
                failures += 1
    lines.append("")
    lines.append(f"{'FAIL' if failures else 'PASS'} clock report of {arguments.level}: {failures} misses")
    report = "\n".join(lines) + "\n"
    Path(arguments.report).write_text(report)
    print(report, end="")
    print(f"Clock report written to {arguments.report}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", choices=["slack", "clocks"], required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--report")
    parser.add_argument("--min-slack", type=float, default=0.0)
    parser.add_argument("--link-limit", type=float, default=595.0)
    parser.add_argument("--east-limit", type=float, default=714.0)
    parser.add_argument("--skew-limit", type=float, default=100.0)
    arguments = parser.parse_args()

    if arguments.check == "slack":
        failures = judge_slack(arguments)
    else:
        failures = judge_clocks(arguments)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
