#!/usr/bin/env python3
"""Supply pins of a block abstract, as pieces at their feed points"""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def feed_points(def_path, net, layer):
    """Centers of the net's straps on the layer below the pins, from the block's DEF."""
    with open(def_path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    block = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not block:
        fail(f"{def_path} has no SPECIALNETS")
    centers = set()
    for statement in block.group(0).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1] != net:
            continue
        for piece in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", statement):
            if piece.group(1) != layer:
                continue
            x0, x1 = int(piece.group(3)), piece.group(5)
            if x1 == "*" or int(x1) == x0:
                centers.add(x0 / units)
    return sorted(centers)


def split(x0, x1, centers):
    """Cut the span [x0, x1] halfway between neighbouring feed points inside it."""
    inside = [c for c in centers if x0 < c < x1]
    if len(inside) < 2:
        return [(x0, x1)]
    cuts = [x0] + [(a + b) / 2 for a, b in zip(inside, inside[1:])] + [x1]
    return list(zip(cuts, cuts[1:]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pin-layer", default="M6")
    parser.add_argument("--feed-layer", default="M5")
    parser.add_argument("--net", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    nets = args.net or ["VDD", "VSS"]

    points = {net: feed_points(args.def_path, net, args.feed_layer) for net in nets}
    for net, centers in points.items():
        if len(centers) < 2:
            fail(f"{args.def_path}: {net} has {len(centers)} straps on {args.feed_layer}")

    output = []
    pin = None
    layer = None
    counts = {net: [0, 0] for net in nets}
    with open(args.lef) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            if pin in nets and layer == args.pin_layer and words[:1] == ["RECT"]:
                x0, y0, x1, y1 = map(float, words[1:5])
                indent = line[:len(line) - len(line.lstrip())]
                pieces = split(x0, x1, points[pin])
                counts[pin][0] += 1
                counts[pin][1] += len(pieces)
                for a, b in pieces:
                    output.append(f"{indent}RECT  {a:.3f} {y0:.3f} {b:.3f} {y1:.3f} ;\n")
                continue
            output.append(line)

    for net, (straps, pieces) in counts.items():
        if straps == 0:
            fail(f"{args.lef} has no {args.pin_layer} shape of {net}")
        print(f"{net}: {straps} straps on {args.pin_layer} written as {pieces} pieces at the {args.feed_layer} straps")
    with open(args.out, "w") as stream:
        stream.writelines(output)


if __name__ == "__main__":
    main()
