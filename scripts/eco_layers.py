#!/usr/bin/env python3
"""Nets and layers that an ECO changed, from two routed DEFs"""

import argparse
import re
import sys
from collections import Counter


def routed_nets(path):
    """Each regular net's routing statements, as text"""
    nets = {}
    inside = False
    name = None
    lines = []
    for line in open(path):
        if line.startswith("NETS"):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            lines = []
        if name is not None:
            lines.append(stripped)
        if stripped.endswith(";") and name is not None:
            nets[name] = " ".join(lines)
            name = None
    if not nets:
        sys.exit(f"eco_layers: no nets in {path}")
    return nets


def wiring(text):
    """Routing shapes of a net, by layer: wire points and vias"""
    shapes = Counter()
    routing = text.split("+ ROUTED", 1)
    if len(routing) < 2:
        return shapes
    for piece in re.split(r"\bNEW\b", routing[1]):
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        shapes[(layer, " ".join(words[1:]).rstrip(";").strip())] += 1
    return shapes


def layers_of(shapes):
    result = set()
    for (layer, rest), _ in shapes.items():
        result.add(layer)
        for via in re.findall(r"\bVIA(\d)(\d)\w*", rest):
            result.add(f"V{via[0]}")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    arguments = parser.parse_args()

    before = routed_nets(arguments.before)
    after = routed_nets(arguments.after)
    changed = Counter()
    nets = 0
    for name in sorted(set(before) | set(after)):
        old = wiring(before.get(name, ""))
        new = wiring(after.get(name, ""))
        if old == new:
            continue
        nets += 1
        for layer in layers_of(old - new) | layers_of(new - old):
            changed[layer] += 1
    added = len(set(after) - set(before))
    print(f"eco_layers: {nets} nets changed their wiring ({added} of them new)")
    for layer in sorted(changed, key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 0)):
        print(f"eco_layers:   {layer:3s} {changed[layer]:5d} nets")


if __name__ == "__main__":
    main()
