#!/usr/bin/env python3
# Power record tables by component and unit

import argparse
import csv
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TOLERANCE_MW = 0.05

GROUPS = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro", "pad"]
COMPONENTS = [(group, f"{group}_power_mw") for group in GROUPS] + [("total", "power_mw")]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Instance names of the placed clock network: clkbuf_* from clock tree synthesis,
# and memory_clock*, forward_clock* and partition_clock_delay* from the top's clock scripts
CLOCK_TREE = re.compile(r"^(clkbuf_|memory_clock\d|forward_clock\d|partition_clock_delay\d)")
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(rebuffer|load_slew|max_length|wire)\d+$")
PORT = re.compile(r"^(input|output)\d+$|^scan_out_buffer_\d+$")
ECO = re.compile(r"^eco_\d+$")
UNIT = re.compile(r"^([^.\[]+(?:\[[^\]]*\])*)\.")
NUMBER = r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?"
ACTIVITY = re.compile(rf'^set "::so::activity\((.+)\)" \{{({NUMBER}) ({NUMBER})\}}$')


def fail(message):
    sys.exit(f"power_table: {message}")


def progress(message):
    print(message, file=sys.stderr)


def open_checked(path, mode="r"):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.open(mode)


def read_limits(path):
    try:
        with open_checked(path, "rb") as file:
            limits = tomllib.load(file)
        return limits["power"]["macro_mw"], [clock["name"] for clock in limits["timing"]["clock"]]
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} cannot be parsed: {error}")
    except KeyError as key:
        fail(f"{path} has no {key} entry")


def read_report(run):
    path = run / "report.json"
    progress(f"reading {path}")
    try:
        with open_checked(path) as file:
            report = json.load(file)
        power = report["checks"]["power"]
        raw = power["figures"]
        items = {item["name"]: item["text"] for item in power["items"]}
        notes = power["notes"]
        design = report["top"]
    except json.JSONDecodeError as error:
        fail(f"{path} cannot be parsed: {error}")
    except (KeyError, TypeError) as key:
        fail(f"{path} has no {key} entry")
    figures = {}
    for _, key in COMPONENTS + [("workload", "workload_ns")]:
        value = raw.get(key, {}).get("value")
        if not isinstance(value, (int, float)):
            fail(f"{path} has no value for the figure {key}")
        figures[key] = float(value)
    if "total" not in items:
        fail(f"{path} has no total item in the power check")
    return design, figures, items["total"], notes


def read_instances(run):
    path = run / "power" / "instances.tsv"
    progress(f"reading {path}")
    instances = []
    with open_checked(path) as file:
        reader = csv.reader(file, delimiter="\t", quoting=csv.QUOTE_NONE)
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path} has the columns {header}, expected {COLUMNS}")
        for line, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                fail(f"{path} line {line} has {len(row)} fields: {row}")
            try:
                powers = [float(value) for value in row[2:]]
            except ValueError:
                fail(f"{path} line {line} has a value that is not a number: {row}")
            if abs(powers[3] - sum(powers[:3])) > 1e-9 + 1e-6 * abs(powers[3]):
                fail(f"{path} line {line}: total_w is not the sum of its parts: {row}")
            instances.append((row[0], row[1], powers))
    progress(f"  {len(instances)} instances")
    return instances


def read_clock_pins(run, cells):
    pins = {}
    for path in sorted((run / "power").glob("macro*.lib")):
        cell = pin = None
        for line in path.open():
            if match := re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line):
                cell = match.group(1)
            elif match := re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line):
                pin = match.group(1)
            elif cell in cells and re.match(r"\s*clock\s*:\s*true", line):
                pins.setdefault(cell, []).append(pin)
    for cell in cells:
        if cell not in pins:
            fail(f"no Liberty with clock pins for {cell} under {run / 'power'}")
    return pins


def read_activity(run, wanted):
    path = run / "activity" / "activity.tcl"
    progress(f"reading {path}")
    rates = {}
    with open_checked(path) as file:
        for number, line in enumerate(file, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.strip())
            if not match:
                fail(f"{path} line {number} cannot be parsed: {line.strip()[:80]}")
            name = match.group(1).replace("\\[", "[").replace("\\]", "]")
            if "." not in name or name in wanted:
                rates[name] = float(match.group(2))
    return rates


def classify(name, cell, partition, macros):
    if cell == partition:
        return 9, f"partition {name}"
    if cell in macros:
        return 0, f"{cell}, Liberty"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return 8, "tap, filler and decap"
    if cell.startswith("ICG"):
        return 2, "clock gates"
    if CLOCK_TREE.match(name) or cell.startswith(("CKINV", "CKBUF")):
        return 1, "clock tree"
    for rank, pattern, label in [(3, HOLD, "hold buffers"), (4, REPAIR, "repair buffers"),
                                 (5, PORT, "port and scan buffers"), (7, ECO, "ECO cells")]:
        if pattern.match(name):
            return rank, label
    if match := UNIT.match(name):
        return 6, f"unit {match.group(1)}"
    return 7, "flat cells"


def load_level(run, limits, partition_run=None):
    design, figures, total_text, notes = read_report(run)
    macro_mw, clock_names = read_limits(limits)
    instances = read_instances(run)
    partition_cell, partition_mw = None, None
    if partition_run is not None:
        partition_cell, partition_figures, _, _ = read_report(partition_run)
        partition_mw = partition_figures["power_mw"]
    macros = {cell for _, cell, _ in instances if cell != partition_cell and "_ASAP7_" not in cell}
    for cell in macros:
        if cell not in macro_mw:
            fail(f"{limits} gives no power.macro_mw for {cell}")

    # Sort instances into rows
    rows, ranks = {}, {}
    for name, cell, powers in instances:
        rank, label = classify(name, cell, partition_cell, macros)
        ranks[label] = rank
        row = rows.setdefault(label, [0, 0.0, 0.0, 0.0, 0.0])
        row[0] += 1
        for index, value in enumerate(powers):
            row[index + 1] += value * 1e3
    partitions = [label for label in rows if label.startswith("partition ")]
    if partition_run is not None and not partitions:
        fail(f"{run} has no {partition_cell} instances")
    for label in partitions:
        if rows[label][4] != 0.0:
            fail(f"{label} carries {rows[label][4]} mW in instances.tsv, expected zero")
        rows[label][1:] = [None, None, None, partition_mw]
    for cell in sorted(macros):
        count = rows[f"{cell}, Liberty"][0]
        label = f"{cell}, fixed {count} x {macro_mw[cell]} mW"
        rows[label], ranks[label] = [count, None, None, None, count * macro_mw[cell]], 0

    # Check the partitions against the top's note
    for note in notes:
        if partition_run is not None and (match := re.search(r"counts with the ([\d.]+) mW", note)):
            if abs(float(match.group(1)) - partition_mw) > 0.005:
                fail(f"{run} counted each partition at {match.group(1)} mW, {partition_run} gives {partition_mw:.3f} mW")

    # Find the clock of each macro clock pin
    clock_rows = macro_clock_rows(run, instances, macros, clock_names, figures["workload_ns"] * 1e-9)
    name = design if run.name == design else f"{design} ({run.name})"
    rows = {label: rows[label] for label in sorted(rows, key=lambda label: (ranks[label], label))}
    return {"run": run, "design": name, "figures": figures, "text": total_text, "rows": rows,
            "tsv": instances, "clock_rows": clock_rows, "partitions": partitions}


def macro_clock_rows(run, instances, macros, clock_names, seconds):
    pins = read_clock_pins(run, macros)
    wanted = {f"{name}.{pin}" for name, cell, _ in instances if cell in macros for pin in pins[cell]}
    rates = read_activity(run, wanted)
    clocks = {port: rate for port, rate in rates.items() if "." not in port
              and any(fnmatch.fnmatch(port, pattern) for pattern in clock_names if pattern != "*")}
    clock_rows = []
    for name, cell, powers in instances:
        if cell not in macros:
            continue
        labels, edges, pulses = [], 0.0, []
        for pin in pins[cell]:
            if f"{name}.{pin}" not in rates:
                fail(f"{run} has no activity for {name}.{pin}")
            rate = rates[f"{name}.{pin}"]
            near = sorted((abs(rate - port_rate), port) for port, port_rate in clocks.items()
                          if abs(rate - port_rate) <= 0.002 * port_rate)
            labels.append(f"{pin} {near[0][1] if near else 'gated'} {rate / 2e6:.1f} MHz")
            edges += rate
            pulses.append(f"{rate * seconds / 2:.0f}")
        energy = f"{powers[0] / edges * 1e12:.4f}" if edges else "no edges"
        clock_rows.append([name, ", ".join(labels), " + ".join(pulses), f"{powers[0] * 1e3:.4f}", energy])
    return clock_rows


def show(title, header, rows):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [cell.ljust(width) if index == 0 else cell.rjust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    print("\n".join([title, "-" * len(title), "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]))


def number(value, digits=3):
    return "" if value is None else f"{value:.{digits}f}"


def change(before, after):
    difference = round(after - before, 3) + 0.0
    percent = f"{round(100 * (after - before) / before, 1) + 0.0:+.1f}" if before else ("" if after == before else "new")
    return [number(before), number(after), f"{difference:+.3f}", percent]


def component_table(levels, title):
    rows = [[name, *[number(level["figures"][key]) for level in levels]] for name, key in COMPONENTS]
    rows.append(["workload (ns)", *[number(level["figures"]["workload_ns"], 1) for level in levels]])
    rows.append(["total item", *[level["text"] for level in levels]])
    show(title, ["Component (mW)", *[level["design"] for level in levels]], rows)


def unit_table(level):
    total = level["figures"]["power_mw"]
    rows = []
    for label, (count, internal, switching, leakage, power) in level["rows"].items():
        rows.append([label, str(count), number(internal), number(switching), number(leakage),
                     number(power), f"{100 * power / total:.1f}"])
    show(f"{level['design']} by unit",
         ["Row", "Cells", "Internal", "Switching", "Leakage", "Total (mW)", "Share (%)"], rows)
    problems = check(level, sys.stdout)
    if level["partitions"]:
        parts = sum(level["rows"][label][4] for label in level["partitions"])
        print(f"Own cells and macros of the top {total - parts:.3f} mW, "
              f"{len(level['partitions'])} partitions {parts:.3f} mW")
    print()
    if level["clock_rows"]:
        show(f"{level['design']} macro clock pins",
             ["Macro", "Clock pins", "Pulses in the run", "Internal (mW)", "pJ per edge"],
             level["clock_rows"])
    return problems


def check(level, out):
    problems = []
    total = level["figures"]["power_mw"]
    summed = sum(row[4] for row in level["rows"].values())
    print(f"Sum of rows {summed:.3f} mW, power_mw {total:.3f} mW, difference {summed - total:+.4f} mW", file=out)
    if abs(summed - total) > TOLERANCE_MW:
        problems.append(f"{level['design']}: rows add up to {summed:.3f} mW against power_mw {total:.3f} mW")
    for index, key in enumerate(["internal_power_mw", "switching_power_mw", "leakage_power_mw"]):
        column = sum(powers[index] for _, _, powers in level["tsv"]) * 1e3
        if abs(column - level["figures"][key]) > TOLERANCE_MW:
            problems.append(f"{level['design']}: instances.tsv gives {column:.3f} mW against {key} {level['figures'][key]:.3f}")
    return problems


def compare_table(before, after):
    rows = [[name, *change(before["figures"][key], after["figures"][key])] for name, key in COMPONENTS]
    labels = list(after["rows"]) + [label for label in before["rows"] if label not in after["rows"]]
    for label in labels:
        rows.append([label, *change(before["rows"].get(label, [0] * 5)[4], after["rows"].get(label, [0] * 5)[4])])
    show(f"{after['design']} against {before['design']}", ["Row (mW)", "Before", "After", "Change", "Change (%)"], rows)


def main():
    parser = argparse.ArgumentParser(description="Print the power tables of sign-off runs as reStructuredText.")
    parser.add_argument("--partition", "--after-partition", type=Path, required=True)
    parser.add_argument("--top", "--after-top", type=Path)
    parser.add_argument("--before-partition", type=Path)
    parser.add_argument("--before-top", type=Path)
    parser.add_argument("--limits-partition", type=Path, default=ROOT / "signoff/endpoint_partition.limits.toml")
    parser.add_argument("--limits-top", type=Path, default=ROOT / "signoff/cornice.limits.toml")
    arguments = parser.parse_args()
    if arguments.before_top and not arguments.before_partition:
        parser.error("--before-top needs --before-partition")

    # Load every level given
    after = [load_level(arguments.partition, arguments.limits_partition)]
    if arguments.top:
        after.append(load_level(arguments.top, arguments.limits_top, arguments.partition))
    before = []
    if arguments.before_partition:
        before.append(load_level(arguments.before_partition, arguments.limits_partition))
    if arguments.before_top:
        before.append(load_level(arguments.before_top, arguments.limits_top, arguments.before_partition))

    # Print the tables
    component_table(after, "Power by component")
    problems = []
    for level in after:
        problems += unit_table(level)
    for level in before:
        problems += check(level, sys.stderr)
    for old, new in zip(before, after):
        compare_table(old, new)
    if problems:
        fail("; ".join(problems))


if __name__ == "__main__":
    main()
