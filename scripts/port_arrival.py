#!/usr/bin/env python3
"""Time that the top delivers at each partition input

Runs scripts/port_arrival.tcl at FF in the functional mode on the sign-off runs of a partition and of its
top, and prints, for each input bus, the least time from the clock of the partition's reference register
(the register nearest the mean clock arrival) to the earliest data arrival at the pin, over the four
instances. The partition's minimum input delays are set from it.
"""

import argparse
import collections
import os
import re
import subprocess
import sys

from hold_breakdown import tcl_list

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_arrival.tcl")


def run(run_dir, label, out_dir, timer, remap):
    script = os.path.join(run_dir, "timing", "func", "FF", "sta.tcl")
    if not os.path.exists(script):
        sys.exit(f"port arrival: {script} is missing")
    text = open(script).read()

    def mapped(path):
        for old, new in remap:
            if path.startswith(old):
                path = new + path[len(old):]
        if not os.path.exists(path):
            sys.exit(f"port arrival: {path} is missing")
        return path

    env = dict(os.environ)
    env["HB_LIBS"] = " ".join(mapped(path) for path in tcl_list(text, "libs"))
    env["HB_ODB"] = mapped(tcl_list(text, "odb")[0])
    env["HB_SPEF"] = mapped(tcl_list(text, "spef")[0])
    env["HB_SDC"] = " ".join(mapped(path) for path in tcl_list(text, "sdc"))
    env["HB_CORNER"] = "FF"
    out = os.path.join(out_dir, f"{label}.arrival.tsv")
    env["HB_OUT"] = out
    log = os.path.join(out_dir, f"{label}.arrival.log")
    print(f"Port arrival: timing {label} at FF")
    with open(log, "w") as handle:
        result = subprocess.run([timer, "-no_splash", "-no_init", "-threads", "1", "-exit", SCRIPT], env=env,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(out) or os.path.getsize(out) == 0:
        sys.exit(f"port arrival: the session for {label} failed, see {log}")
    return [line.rstrip("\n").split("\t") for line in open(out)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--partition-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--remap", action="append", default=[], help="OLD=NEW for paths of a moved run")
    arguments = parser.parse_args()
    remap = [tuple(item.split("=", 1)) for item in arguments.remap]
    os.makedirs(arguments.out, exist_ok=True)

    latency = {}
    for row in run(arguments.partition_run, "partition", arguments.out, arguments.timer, remap):
        if row[0] == "reference":
            latency[row[1]] = float(row[2])
    if set(latency) != {"link_clk", "east_clk"}:
        sys.exit("port arrival: no reference register for both clocks")

    delivered = collections.defaultdict(lambda: float("inf"))
    pins = 0
    for row in run(arguments.top_run, "top", arguments.out, arguments.timer, remap):
        if row[0] != "pin":
            continue
        _, instance, port, clock, arrival = row
        bus = re.sub(r"\[\d+\]", "[*]", port)
        delivered[bus] = min(delivered[bus], float(arrival) - latency[clock])
        pins += 1
    if not pins:
        sys.exit("port arrival: no partition input pins at the top")

    print(f"Reference registers' latency at FF: link_clk {latency['link_clk']:.1f} ps, "
          f"east_clk {latency['east_clk']:.1f} ps; {pins} input pins")
    for bus, time in sorted(delivered.items(), key=lambda item: item[1]):
        print(f"  {bus:14s} {time:7.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
