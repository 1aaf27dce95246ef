#!/usr/bin/env python3
# Flat slack and clock report

import argparse
import csv
import sys
from pathlib import Path

SPARE_PREFIX = "spare_"
SESSIONS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def judge_annotation(path, mode, corner):
    if not path.exists():
        print(f"FAIL flat timing {mode} {corner}: no annotation table at {path}")
        return 1
    drivers = read_table(path)
    loaded = [row for row in drivers if row["loads"] != "0"]
    # Spare cells drive nothing until an ECO takes them
    idle = [row for row in drivers if row["loads"] == "0" and row["cell"].startswith(("BUF", "INV", "HB"))
            and not row["driver"].split("/")[-2].startswith(SPARE_PREFIX)]
    open_cells = sorted({row["cell"] for row in drivers if row["loads"] == "0"})
    print(f"{mode:6} {corner:6} {len(drivers)} unannotated drivers, {len(loaded)} with loads; "
          f"open outputs of {', '.join(open_cells) if open_cells else 'no cell'}")
    for row in loaded[:5]:
        print(f"FAIL flat timing {mode} {corner}: {row['driver']} ({row['cell']}) drives {row['loads']} loads "
              f"without parasitics")
    for row in idle[:5]:
        print(f"FAIL flat timing {mode} {corner}: buffer {row['driver']} ({row['cell']}) drives nothing")
    return 1 if loaded or idle else 0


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
        failures += judge_annotation(Path(arguments.sessions) / f"{mode}_{corner}" / "annotation.tsv", mode, corner)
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


def expected_clocks(level, mode):
    if level.startswith("cornice") and mode == "func":
        return ["link_clk", "east_clk", "east_clk_out"]
    return ["link_clk", "east_clk"]


def summarize(rows):
    late = [float(row["late_ps"]) for row in rows]
    early = [float(row["early_ps"]) for row in rows]
    return len(rows), min(early), max(late), max(late) - min(late)


def read_pending(path, level):
    """Rows of the pending list that name this level's own clock report, by item."""
    rows = {}
    if path is None:
        return rows
    for line in Path(path).read_text().splitlines():
        fields = line.split(None, 1)
        if not fields or fields[0].startswith("#"):
            continue
        parts = fields[0].split(":")
        if len(parts) == 3 and parts[0] == f"{level}.own" and parts[1] == "clock-report":
            rows[parts[2]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


def miss(arguments, lines, item, text):
    """Write a miss, as pending when the pending list names its item, and count it if it is not."""
    if item in arguments.pending_rows:
        arguments.pending_seen.add(item)
        lines.append(f"PENDING {text} ({arguments.level}.own:clock-report:{item}: "
                     f"{arguments.pending_rows[item]})")
        return 0
    lines.append(f"FAIL {text}")
    return 1


def sink_table(arguments, mode, corner, rows, lines):
    failures = 0
    lines.append(f"  {'clock':13} {'group':20} {'sinks':>6} {'earliest ps':>12} {'latest ps':>10} {'skew ps':>8}  limit")
    for clock in expected_clocks(arguments.level, mode):
        sinks = [row for row in rows if row["clock"] == clock and row["group"] != "port"]
        if mode == "shift" and clock == "link_clk":
            # In shift mode the east branch is timed as link_clk too; it is reported as east_clk, and
            # no chain crosses between the branches, so link_clk counts the free branch alone.
            east_pins = {row["pin"] for row in rows if row["clock"] == "east_clk"}
            sinks = [row for row in sinks if row["pin"] not in east_pins]
        ports = [row for row in rows if row["clock"] == clock and row["group"] == "port"]
        if not sinks and not ports:
            lines.append(f"FAIL clock report {mode} {corner}: no latency of {clock}")
            failures += 1
            continue
        groups = sorted({row["group"] for row in sinks})
        for group in groups:
            count, early, late, skew = summarize([row for row in sinks if row["group"] == group])
            name = "forwarding register" if group == "forwarding" else group
            lines.append(f"  {clock:13} {name:20} {count:6} {early:12.1f} {late:10.1f} {skew:8.1f}")
        for row in ports:
            lines.append(f"  {clock:13} {'port ' + row['pin']:20} {1:6} {float(row['early_ps']):12.1f} "
                         f"{float(row['late_ps']):10.1f} {'':>8}  reported only")
        if not sinks:
            continue
        limit = clock_limit(arguments, clock)
        count, early, late, skew = summarize(sinks)
        lines.append(f"  {clock:13} {'all':20} {count:6} {early:12.1f} {late:10.1f} {skew:8.1f}  "
                     f"{limit:g} ps, skew {arguments.skew_limit:g} ps")
        if late > limit:
            lines.append(f"FAIL clock report {mode} {corner}: {clock} insertion delay {late:.1f} ps over {limit:g} ps")
            failures += 1
        if skew > arguments.skew_limit:
            failures += miss(arguments, lines, f"{clock}-skew",
                             f"clock report {mode} {corner}: {clock} skew {skew:.1f} ps over "
                             f"{arguments.skew_limit:g} ps")
    if mode == "shift" and arguments.level.startswith("cornice"):
        lines.append(f"  {'east_clk_out':13} {'port east_clk_out':20} held low in shift, no clock")
    return failures


def pin_table(arguments, mode, corner, rows, lines):
    instances = sorted({row["instance"] for row in rows})
    if arguments.level.startswith("cornice") and len(instances) != 4:
        lines.append(f"FAIL clock report {mode} {corner}: clock pins of {len(instances)} partition instances, "
                     f"expected 4")
        return 1
    if not instances:
        return 0
    misses = []
    lines.append("")
    lines.append(f"  {'instance':14} {'link_clk pin ps':>16} {'east_clk pin ps':>16} {'mismatch ps':>16}  limit")
    lines.append(f"  {'':14} {'early':>8}{'late':>8} {'early':>8}{'late':>8} {'early':>8}{'late':>8}")
    for instance in instances:
        arrival = {}
        for pin in ("link_clk", "east_clk"):
            leaves = [row for row in rows if row["instance"] == instance and row["pin"] == pin]
            if leaves:
                arrival[pin] = (min(float(row["early_ps"]) for row in leaves),
                                max(float(row["late_ps"]) for row in leaves))
            else:
                misses.append(f"FAIL clock report {mode} {corner}: no arrival at {instance}/{pin}")
        if len(arrival) < 2:
            continue
        early = arrival["east_clk"][0] - arrival["link_clk"][0]
        late = arrival["east_clk"][1] - arrival["link_clk"][1]
        lines.append(f"  {instance:14} {arrival['link_clk'][0]:8.1f}{arrival['link_clk'][1]:8.1f} "
                     f"{arrival['east_clk'][0]:8.1f}{arrival['east_clk'][1]:8.1f} {early:+8.1f}{late:+8.1f}  "
                     f"{arguments.mismatch_limit:g} ps")
        worst = max(abs(early), abs(late))
        if worst > arguments.mismatch_limit:
            misses.append(f"FAIL clock report {mode} {corner}: {instance} clock pins {worst:.1f} ps apart, "
                          f"over {arguments.mismatch_limit:g} ps")
    lines.extend(misses)
    return len(misses)


def judge_clocks(arguments):
    failures = 0
    lines = []
    lines.append(f"Clock insertion delay and skew of {arguments.level}, flat from the link_clk port")
    lines.append("")
    lines.append("Latencies are arrivals of the rising edge with the 5% derate. Earliest is the least early")
    lines.append("arrival of a group's sinks, latest the greatest late arrival, and skew the spread of the late")
    lines.append("arrivals. The limits apply to all sinks of a clock. A register that drives a forwarded clock")
    lines.append("is listed as a group of its own and counts as a sink of the clock that feeds it. A miss whose")
    lines.append("item the pending list names is written as PENDING with the row's reason and is not counted.")
    if arguments.level.startswith("endpoint_partition"):
        lines.append("The partition alone carries its SDC's 200 ps source latency for the top's part of the tree.")
    else:
        lines.append("In shift mode link_clk reaches every sink through the open east gate, and east_clk names")
        lines.append("the branch behind the gate. The clock pins of each partition instance are read at the")
        lines.append("first leaf pin behind them, and the mismatch is the east_clk arrival less the link_clk")
        lines.append("arrival.")
    for mode, corner in SESSIONS:
        lines.append("")
        lines.append(f"Mode {mode}, corner {corner}")
        folder = Path(arguments.sessions) / f"{mode}_{corner}"
        try:
            sinks = read_table(folder / "latency.tsv")
            pins = read_table(folder / "pin_latency.tsv")
            failures += sink_table(arguments, mode, corner, sinks, lines)
            failures += pin_table(arguments, mode, corner, pins, lines)
        except (OSError, KeyError, ValueError) as error:
            lines.append(f"FAIL clock report {mode} {corner}: unreadable latency table in {folder}: {error}")
            failures += 1
    for item in sorted(set(arguments.pending_rows) - arguments.pending_seen):
        lines.append(f"FAIL clock report: pending row {arguments.level}.own:clock-report:{item} has no miss under it")
        failures += 1
    pending = len(arguments.pending_seen)
    lines.append("")
    verdict = "FAIL" if failures else "OPEN" if pending else "PASS"
    lines.append(f"{verdict} clock report of {arguments.level}: {failures} misses"
                 + (f", {pending} pending items" if pending else ""))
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
    parser.add_argument("--mismatch-limit", type=float, default=10.0)
    parser.add_argument("--pending", help="pending list whose LEVEL.own:clock-report:ITEM rows stand for misses")
    arguments = parser.parse_args()
    arguments.pending_rows = read_pending(arguments.pending, arguments.level)
    arguments.pending_seen = set()

    if arguments.check == "slack":
        failures = judge_slack(arguments)
    else:
        failures = judge_clocks(arguments)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
