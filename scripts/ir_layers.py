#!/usr/bin/env python3
"""Static drop by layer and via level"""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict

# Sheet resistance of each layer and resistance of one cut, in ohms, as the sign-off command takes them
# from the kit's extraction rules.
SHEET_OHMS = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.38,
              "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT_OHMS = {("M1", "M2"): 17.2, ("M2", "M3"): 17.2, ("M3", "M4"): 17.2, ("M4", "M5"): 11.8,
            ("M5", "M6"): 11.8, ("M6", "M7"): 8.2, ("M7", "M8"): 8.2, ("M8", "M9"): 6.3}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TILE = 5.0


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_lef_pins(path, net):
    """Return the size and the supply pin rectangles (layer, x0, y0, x1, y1) of a macro LEF."""
    size = None
    rects = []
    inside = False
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[:2] == ["PIN", net]:
                inside = True
            elif inside and words[:2] == ["END", net]:
                inside = False
            elif inside and words[0] == "LAYER":
                layer = words[1]
            elif inside and words[0] == "RECT":
                rects.append((layer, *map(float, words[1:5])))
    if size is None or not rects:
        fail(f"{path} has no SIZE or no {net} pin")
    return size, rects


def read_def(path, net, macro, macro_size, macro_rects):
    """Return wire rectangles per layer, via placements per layer pair, and the macros' outlines."""
    units = 1000.0
    vias = {}
    wires = defaultdict(list)
    placed_vias = defaultdict(list)
    outlines = {}
    section = None
    current_net = None
    with open(path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for match in re.finditer(r"- (\S+) \+ VIARULE \S+ \+ CUTSIZE .*?\+ LAYERS (\S+) \S+ (\S+) .*?\+ ROWCOL (\d+) (\d+)", text):
        vias[match.group(1)] = (match.group(2), match.group(3), int(match.group(4)) * int(match.group(5)))
    for match in re.finditer(rf"- (\S+) {re.escape(macro)} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        name, x, y, orient = match.group(1), int(match.group(2)) / units, int(match.group(3)) / units, match.group(4)
        if orient != "N":
            fail(f"{name} is placed {orient}; only N is handled")
        outlines[name] = (x, y, x + macro_size[0], y + macro_size[1])
        for layer, x0, y0, x1, y1 in macro_rects:
            wires[layer].append((x + x0, y + y0, x + x1, y + y1))
    block = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not block:
        fail(f"{path} has no SPECIALNETS")
    for statement in block.group(0).split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] == "-":
            current_net = words[1]
        if current_net != net:
            continue
        for piece in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) (?:\+ SHAPE \S+ )?((?:\( [^)]* \) ?)+)(\S+)?", statement):
            layer, width = piece.group(1), int(piece.group(2)) / units
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece.group(3))
            coords = []
            for px, py in points:
                x = coords[-1][0] if px == "*" else int(px) / units
                y = coords[-1][1] if py == "*" else int(py) / units
                coords.append((x, y))
            via = piece.group(4)
            if via and via in vias:
                low, high, cuts = vias[via]
                placed_vias[(low, high)].append((coords[-1][0], coords[-1][1], cuts))
            elif len(coords) == 2 and width > 0:
                (xa, ya), (xb, yb) = coords
                half = width / 2
                if ya == yb:
                    wires[layer].append((min(xa, xb) - half * 0, ya - half, max(xa, xb), ya + half))
                else:
                    wires[layer].append((xa - half, min(ya, yb), xa + half, max(ya, yb)))
    return wires, placed_vias, outlines


class Index:
    """Rectangles or points by tile, for lookups by location."""

    def __init__(self):
        self.tiles = defaultdict(list)

    def add_rect(self, rect, item):
        for tx in range(math.floor(rect[0] / TILE), math.floor(rect[2] / TILE) + 1):
            for ty in range(math.floor(rect[1] / TILE), math.floor(rect[3] / TILE) + 1):
                self.tiles[(tx, ty)].append((rect, item))

    def near(self, x, y):
        return self.tiles.get((math.floor(x / TILE), math.floor(y / TILE)), [])


def wire_width(index, x0, y0, x1, y1):
    """Width of the narrowest wire rectangle under the segment's middle.

    A strap written as abutting pieces holds a long segment only piece by piece, so the middle decides.
    """
    best = None
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    tolerance = 0.002
    for rect, _ in index.near(x, y):
        if rect[0] - tolerance <= x <= rect[2] + tolerance and rect[1] - tolerance <= y <= rect[3] + tolerance:
            width = (rect[3] - rect[1]) if y0 == y1 else (rect[2] - rect[0])
            if best is None or width < best:
                best = width
    return best


def read_worst(ir_dir, net, volts):
    """The sign-off's worst pin on the net: its drop in volts and its layer and place."""
    worst = None
    with open(f"{ir_dir}/{net}.voltage.csv") as stream:
        for row in csv.DictReader(stream):
            value = float(row["Voltage"])
            drop = value if net == "VSS" else volts - value
            if worst is None or drop > worst[0]:
                worst = (drop, (row["Layer"], float(row["X location"]), float(row["Y location"])))
    if worst is None:
        fail(f"{ir_dir}/{net}.voltage.csv holds no pin")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir-dir", required=True, help="the sign-off command's ir folder")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed top's DEF")
    parser.add_argument("--macro-lef", required=True, help="LEF of the hardened partition")
    parser.add_argument("--macro", default="endpoint_partition")
    parser.add_argument("--net", action="append", required=True)
    parser.add_argument("--volts", type=float, default=0.7)
    args = parser.parse_args()

    status = 0
    for net in args.net:
        print(f"Net {net}")
        size, macro_rects = read_lef_pins(args.macro_lef, net)
        wires, placed_vias, outlines = read_def(args.def_path, net, args.macro, size, macro_rects)
        wire_index = {layer: Index() for layer in LAYERS}
        for layer, rects in wires.items():
            for rect in rects:
                wire_index.setdefault(layer, Index()).add_rect(rect, None)
        via_index = {pair: Index() for pair in CUT_OHMS}
        for pair, points in placed_vias.items():
            for x, y, cuts in points:
                via_index[pair].add_rect((x - 1, y - 1, x + 1, y + 1), (x, y, cuts))

        # Give every segment of the solution its resistance
        graph = defaultdict(list)
        by_level = defaultdict(lambda: [0, 0.0])
        unmatched = defaultdict(int)
        rows = 0
        with open(f"{args.ir_dir}/{net}.current.csv") as stream:
            for row in csv.reader(stream):
                if row[0] == "Node0 Layer":
                    continue
                rows += 1
                layer0, x0, y0, layer1, x1, y1, current = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])
                if layer0 == layer1:
                    width = wire_width(wire_index[layer0], x0, y0, x1, y1)
                    if width is None:
                        unmatched[layer0] += 1
                        width = 0.018 if layer0 in ("M1", "M2") else 0.1
                    ohms = SHEET_OHMS[layer0] * (abs(x1 - x0) + abs(y1 - y0)) / width
                    level = layer0
                else:
                    pair = tuple(sorted((layer0, layer1), key=LAYERS.index))
                    level = f"{pair[0]}-{pair[1]}"
                    cuts = None
                    for _, (vx, vy, count) in via_index[pair].near(x0, y0):
                        if abs(vx - x0) < 1.0 and abs(vy - y0) < 1.0:
                            cuts = count
                            break
                    if cuts is None:
                        unmatched[level] += 1
                        cuts = 2
                    ohms = CUT_OHMS[pair] / cuts
                node0, node1 = (layer0, x0, y0), (layer1, x1, y1)
                drop = current * ohms
                graph[node0].append((node1, drop, level, current))
                graph[node1].append((node0, drop, level, current))
                by_level[level][0] += 1
                by_level[level][1] = max(by_level[level][1], drop)
        if rows == 0:
            fail(f"{args.ir_dir}/{net}.current.csv holds no segment")

        # Follow the largest current from the worst pin up to M9
        # The walk starts at the node nearest the sign-off's worst pin and at each step takes the segment
        # with the most current to a node not yet passed, so it follows where the worst pin's current
        # flows. The drops use the resistances above, which estimate the sign-off's own network.
        signoff_worst, worst_at = read_worst(args.ir_dir, net, args.volts)
        start_layer = worst_at[0] if worst_at[0] in ("M5", "M6") else "M6"
        candidates = [node for node in graph if node[0] == start_layer]
        if not candidates:
            fail(f"{net}: no {start_layer} node in the solution")
        node = min(candidates, key=lambda n: abs(n[1] - worst_at[1]) + abs(n[2] - worst_at[2]))
        worst = node
        path = defaultdict(float)
        seen = {node}
        total = 0.0
        while node[0] != "M9":
            steps = [(current, other, step, step_level)
                     for other, step, step_level, current in graph[node] if other not in seen]
            if not steps:
                fail(f"{net}: the walk from {worst} stopped at {node} below M9")
            _, other, step, level = max(steps)
            path[level] += step
            total += step
            seen.add(other)
            node = other
        region = "top logic"
        for name, (ox0, oy0, ox1, oy1) in outlines.items():
            if ox0 <= worst[1] <= ox1 and oy0 <= worst[2] <= oy1:
                region = name

        mv = total * 1000
        print(f"  sign-off's worst pin: {signoff_worst * 1000:.1f} mV ({100 * signoff_worst / args.volts:.2f}%) "
              f"at {worst_at[1]:.3f}, {worst_at[2]:.3f} in {region}")
        print(f"  walk from {worst[0]} ({worst[1]:.3f}, {worst[2]:.3f}) to M9 along the largest currents: "
              f"{mv:.1f} mV")
        print("  drop along that walk, from the pins down:")
        for level in sorted(path, key=lambda name: -LAYERS.index(name.split("-")[-1]) * 2 - ("-" in name)):
            print(f"    {level:6s} {path[level] * 1000:6.2f} mV  {100 * path[level] / args.volts:5.2f}%")
        print("  largest drop on one segment, by layer and via level:")
        for level in sorted(by_level, key=lambda name: -LAYERS.index(name.split("-")[-1]) * 2 - ("-" in name)):
            count, largest = by_level[level]
            print(f"    {level:6s} {count:7d} segments  {largest * 1000:6.2f} mV")
        for level, count in sorted(unmatched.items()):
            print(f"  note: {count} segments on {level} matched no wire or via of the DEF and took a default")
        print(f"  note: the walk's resistances are estimates, so its sum may differ from the sign-off's figure")
    sys.exit(status)


if __name__ == "__main__":
    main()
