#!/usr/bin/env python3
"""Hold-cell breakdown of a signed-off level

Every cell that hold repair named (holdN) is put in one class by the hold path through it that has the
least slack over the modes and corners of a sign-off run:

  scan input       the path ends at a register's scan input (SI)
  input port       the path starts at an input port (by port, buses together)
  macro input      the path ends at a macro's input (by pin, buses together)
  output port      the path ends at an output port
  internal         anything else, by the unit of the endpoint's register

The mode and corner of that path are counted too. The paths are read by scripts/hold_paths.tcl in the layout
tool, one session a mode and corner, on the sign-off run's database, parasitics, libraries and constraints,
which it takes from the run's own timing scripts. Writes a TSV of every cell and a reStructuredText summary.
"""

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys

from check_floorplan import read_def, read_sizes

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "hold_paths.tcl")
MODES = ("func", "shift")
CORNERS = ("FF", "SS")


def tcl_list(text, name):
    """The value of 'set ::so::NAME [list "..." ...]' or 'set ::so::NAME "..."' in a sign-off timing script"""
    match = re.search(r'^set ::so::%s (.*)$' % name, text, re.M)
    if not match:
        sys.exit(f"hold breakdown: no {name} in the run's timing script")
    return re.findall(r'"([^"]*)"', match.group(1))


def session(run, level, mode, corner, out_dir, remap, layout_exe):
    script = os.path.join(run, "timing", mode, corner, "sta.tcl")
    if not os.path.exists(script):
        sys.exit(f"hold breakdown: {script} is missing")
    text = open(script).read()

    def mapped(path):
        for old, new in remap:
            if path.startswith(old):
                path = new + path[len(old):]
        if not os.path.exists(path):
            sys.exit(f"hold breakdown: {path} is missing")
        return path

    env = dict(os.environ)
    env["HB_LIBS"] = " ".join(mapped(p) for p in tcl_list(text, "libs"))
    env["HB_ODB"] = mapped(tcl_list(text, "odb")[0])
    env["HB_SPEF"] = mapped(tcl_list(text, "spef")[0])
    env["HB_SDC"] = " ".join(mapped(p) for p in tcl_list(text, "sdc"))
    env["HB_CORNER"] = corner
    env["HB_MODE"] = mode
    out = os.path.join(out_dir, f"{level}.{mode}.{corner}.tsv")
    env["HB_OUT"] = out
    log = os.path.join(out_dir, f"{level}.{mode}.{corner}.log")
    with open(log, "w") as handle:
        result = subprocess.run([layout_exe, "-no_splash", "-no_init", "-threads", "1", "-exit", SCRIPT],
                                env=env, stdout=handle, stderr=subprocess.STDOUT)
    summary = [line for line in open(log) if line.startswith("Hold paths:")]
    if result.returncode != 0 or not summary or not os.path.exists(out):
        sys.exit(f"hold breakdown: the session for {level} {mode} {corner} failed, see {log}")
    return mode, corner, out


def unit_of(pin):
    parts = pin.split("/")[0].split(".")
    # Keep the first level of hierarchy, and the context of a per-context generate block
    if parts[0].startswith("g_context") or len(parts) == 1:
        return parts[0]
    return parts[0]


def bus(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def classify(row):
    start, start_kind, end, end_kind, lib_pin = (row["start"], row["start_kind"], row["end"],
                                                 row["end_kind"], row["end_lib_pin"])
    if end_kind == "register" and lib_pin == "SI":
        return "scan input", ("scan_in port " + bus(start)) if start_kind == "port" else unit_of(end)
    if start_kind == "port":
        return "input port", bus(start)
    if end_kind == "macro":
        return "macro input", bus(lib_pin)
    if end_kind == "port":
        return "output port", bus(end)
    return "internal", unit_of(end)


def clock_nets(def_file):
    """The net on each register's clock pin, by instance name without escapes"""
    text = open(def_file).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.S | re.M):
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
            if pin == "CLK":
                nets[inst.replace("\\", "")] = match.group(1)
    return nets


def leaf_hops(def_file, chain_file, rows):
    """Scan hops between two flops on one clock net or on two, and the scan hold cells on each kind"""
    nets = clock_nets(def_file)
    hops = same = 0
    previous = None
    for line in open(chain_file):
        bit, clock, name = line.split()
        name = name.replace("\\", "")
        if previous and previous[0] == bit:
            hops += 1
            same += nets.get(previous[1]) is not None and nets.get(previous[1]) == nets.get(name)
        previous = (bit, name)
    kinds = {"same": [], "other": []}
    for name, master, a, kind, detail, scene, slack, bare, start, end in rows:
        if kind != "scan input" or "/" not in start:
            continue
        launch, capture = (pin.rsplit("/", 1)[0].replace("\\", "") for pin in (start, end))
        if launch in nets and capture in nets:
            kinds["same" if nets[launch] == nets[capture] else "other"].append(bare)

    def median(values):
        values = sorted(values)
        return f"{values[len(values) // 2]:.1f}" if values else "-"

    return [f"Scan hops between flops: {hops}, of which {same} on one clock net. Scan-input hold cells between"
            f" flops on one clock net: {len(kinds['same'])} (median bare slack {median(kinds['same'])} ps);"
            f" between two clock nets: {len(kinds['other'])} ({median(kinds['other'])} ps).", ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", help="a level's sign-off run folder")
    parser.add_argument("--tables", action="store_true",
                        help="read the sessions' tables already in --out instead of running the sessions")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the run's final DEF, for cell areas")
    parser.add_argument("--out", required=True, help="folder for the sessions' tables")
    parser.add_argument("--remap", action="append", default=[], help="OLD=NEW for paths of a moved run")
    parser.add_argument("--timer", dest="layout_exe", default="openroad",
                        help="the sign-off command's timer, which reads its database")
    parser.add_argument("-j", type=int, default=4)
    parser.add_argument("--label", default="", help="the run's name, for the summary")
    parser.add_argument("--chains", help="the level's scan chain report, to split the scan hops by clock leaf")
    arguments = parser.parse_args()
    remap = [tuple(item.split("=", 1)) for item in arguments.remap]
    os.makedirs(arguments.out, exist_ok=True)

    jobs = [(mode, corner) for mode in MODES for corner in CORNERS]
    if arguments.tables:
        tables = [(mode, corner, os.path.join(arguments.out, f"{arguments.level}.{mode}.{corner}.tsv"))
                  for mode, corner in jobs]
        tables = [table for table in tables if os.path.exists(table[2])]
        if not tables:
            sys.exit("hold breakdown: no session tables in " + arguments.out)
    else:
        with concurrent.futures.ThreadPoolExecutor(arguments.j) as pool:
            futures = [pool.submit(session, arguments.run, arguments.level, mode, corner, arguments.out, remap,
                                   arguments.layout_exe) for mode, corner in jobs]
            tables = [future.result() for future in futures]

    # Cell areas from the DEF
    design = read_def(arguments.def_file)
    sizes = read_sizes([])
    area = {}
    for name, component in design["components"].items():
        if re.fullmatch(r"hold\d+", name):
            width, height = sizes[component["master"]]
            area[name] = width * height

    # Per cell, the least-slack path over all modes and corners
    worst = {}
    untimed = collections.Counter()
    for mode, corner, path in tables:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            for line in handle:
                row = dict(zip(header, line.rstrip("\n").split("\t")))
                if row["slack"] == "-":
                    untimed[(mode, corner)] += 1
                    continue
                row["slack"] = float(row["slack"])
                row["bare"] = row["slack"] - float(row["chain_ps"])
                row["scene"] = f"{mode} {corner}"
                if row["cell"] not in worst or row["slack"] < worst[row["cell"]]["slack"]:
                    worst[row["cell"]] = row
    missing = sorted(set(area) - set(worst))
    if set(worst) - set(area):
        sys.exit("hold breakdown: traced cells that the DEF does not hold")

    rows = []
    for name in sorted(area, key=lambda n: int(n[4:])):
        if name in worst:
            row = worst[name]
            kind, detail = classify(row)
            rows.append((name, row["master"], area[name], kind, detail, row["scene"], row["slack"], row["bare"],
                         row["start"], row["end"]))
        else:
            rows.append((name, "-", area[name], "no hold path", "-", "-", float("nan"), float("nan"), "-", "-"))
    with open(os.path.join(arguments.out, f"{arguments.level}.cells.tsv"), "w") as handle:
        handle.write("cell\tmaster\tarea_um2\tclass\tdetail\tscene\tslack_ps\tbare_slack_ps\tstart\tend\n")
        for row in rows:
            handle.write("\t".join(str(x) if not isinstance(x, float) else f"{x:.3f}" for x in row) + "\n")

    # Summary
    total = sum(area.values())
    lines = []
    title = f"{arguments.level}: {len(rows)} hold cells, {total:.1f} um2" + (f" ({arguments.label})" if arguments.label else "")
    lines += [title, "~" * len(title), ""]
    by_class = collections.defaultdict(lambda: [0, 0.0])
    by_detail = collections.defaultdict(lambda: [0, 0.0])
    by_scene = collections.defaultdict(lambda: [0, 0.0])
    bare = collections.defaultdict(list)
    for name, master, a, kind, detail, scene, slack, bare_slack, start, end in rows:
        bare[(kind, detail)].append(bare_slack)
        by_class[kind][0] += 1
        by_class[kind][1] += a
        by_detail[(kind, detail)][0] += 1
        by_detail[(kind, detail)][1] += a
        by_scene[(kind, scene)][0] += 1
        by_scene[(kind, scene)][1] += a

    def table(header, body):
        widths = [max(len(str(r[i])) for r in [header] + body) for i in range(len(header))]
        rule = "  ".join("=" * w for w in widths)
        out = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
        out += ["  ".join(str(c).ljust(w) for c, w in zip(r, widths)) for r in body]
        return out + [rule, ""]

    body = [(k, n, f"{a:.1f}", f"{100 * a / total:.1f}%") for k, (n, a) in
            sorted(by_class.items(), key=lambda item: -item[1][1])]
    lines += table(("class", "cells", "um2", "of hold area"), body)
    scenes = sorted({s for _, s in by_scene})
    body = [(k,) + tuple(by_scene.get((k, s), [0, 0])[0] for s in scenes) for k in
            sorted(by_class, key=lambda k: -by_class[k][1])]
    lines += ["Cells by the mode and corner of their least-slack path:", ""]
    lines += table(("class",) + tuple(scenes), body)
    def median(values):
        values = sorted(v for v in values if v == v)
        return f"{values[len(values) // 2]:.1f}" if values else "-"

    body = [(k, d, n, f"{a:.1f}", median(bare[(k, d)])) for (k, d), (n, a) in
            sorted(by_detail.items(), key=lambda item: -item[1][1]) if n >= 5]
    rest = sum(n for (k, d), (n, a) in by_detail.items() if n < 5)
    lines += ["Classes by port, pin or unit (groups of five cells and more; %d cells in smaller groups):" % rest, ""]
    lines += ["The last column is the median, over the group's cells, of the slack of each cell's path less the"
              " delay of the hold cells on it (ps), the path's slack without them.", ""]
    lines += table(("class", "port, pin or unit", "cells", "um2", "bare slack"), body)
    if arguments.chains:
        lines += leaf_hops(arguments.def_file, arguments.chains, rows)
    if untimed or missing:
        lines += [f"Cells on no timed hold path in any mode and corner: {len(missing)}."
                  f" Per session: {dict(untimed)}", ""]
    with open(os.path.join(arguments.out, f"{arguments.level}.summary.rst"), "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
