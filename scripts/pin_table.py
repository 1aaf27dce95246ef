#!/usr/bin/env python3
# Outline and pin tables from the hand-off

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

LEVELS = ["cornice", "endpoint_partition"]
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
EDGE_ORDER = ["west", "east", "north", "south"]
MILLI = Decimal("0.001")


class LefError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        for number, line in enumerate(path.read_text().splitlines(), 1):
            line = re.sub(r"#.*", "", line)
            self.items += [(word, number) for word in line.replace(";", " ; ").split()]
        self.position = 0

    def fail(self, message):
        line = self.items[min(self.position, len(self.items) - 1)][1] if self.items else 0
        raise LefError(f"{self.path} line {line}: {message}")

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.items[index][0] if index < len(self.items) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None:
            self.fail(f"the file ends where {expected or 'a statement'} was expected")
        if expected is not None and word != expected:
            self.fail(f"'{word}' where '{expected}' was expected")
        self.position += 1
        return word

    def number(self):
        word = self.take()
        try:
            return Decimal(word)
        except ArithmeticError:
            self.fail(f"'{word}' where a number was expected")

    def skip_statement(self):
        while self.take() != ";":
            pass

    def skip_block(self, name):
        while not (self.take() == "END" and self.peek() == name):
            pass
        self.take(name)


def read_shapes(tokens):
    shapes = []
    layer = None
    while tokens.peek() != "END":
        keyword = tokens.take()
        if keyword == "LAYER":
            layer = tokens.take()
            tokens.skip_statement()
        elif keyword == "RECT":
            if layer is None:
                tokens.fail("RECT before any LAYER")
            if tokens.peek() == "MASK":
                tokens.take()
                tokens.take()
            box = tuple(tokens.number() for _ in range(4))
            tokens.take(";")
            shapes.append((layer, box))
        else:
            tokens.skip_statement()
    tokens.take("END")
    return shapes


def read_pin(tokens, name):
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
    while not (tokens.peek() == "END" and tokens.peek(1) == name):
        keyword = tokens.take()
        if keyword == "DIRECTION":
            pin["direction"] = tokens.take().lower()
            tokens.skip_statement()
        elif keyword == "USE":
            pin["use"] = tokens.take()
            tokens.skip_statement()
        elif keyword == "PORT":
            pin["shapes"] += read_shapes(tokens)
        elif keyword in ("MACRO", "PIN", "OBS"):
            tokens.fail(f"{keyword} inside PIN {name}, whose END is missing")
        else:
            tokens.skip_statement()
    tokens.take("END")
    tokens.take(name)
    if not pin["shapes"]:
        tokens.fail(f"PIN {name} has no shape")
    return pin


def read_macro(tokens, name):
    macro = {"name": name, "size": None, "origin": (Decimal(0), Decimal(0)), "pins": [], "obstructions": []}
    while not (tokens.peek() == "END" and tokens.peek(1) == name):
        keyword = tokens.take()
        if keyword == "SIZE":
            width = tokens.number()
            tokens.take("BY")
            macro["size"] = (width, tokens.number())
            tokens.take(";")
        elif keyword == "ORIGIN":
            macro["origin"] = (tokens.number(), tokens.number())
            tokens.take(";")
        elif keyword == "PIN":
            macro["pins"].append(read_pin(tokens, tokens.take()))
        elif keyword == "OBS":
            macro["obstructions"] += read_shapes(tokens)
        elif keyword == "MACRO":
            tokens.fail(f"MACRO inside MACRO {name}, whose END is missing")
        else:
            tokens.skip_statement()
    tokens.take("END")
    tokens.take(name)
    if macro["size"] is None:
        tokens.fail(f"MACRO {name} has no SIZE")
    return macro


def read_lef(path, level):
    try:
        tokens = Tokens(path)
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise LefError(f"{path} is not a text file")
    macros = {}
    while tokens.peek() is not None:
        keyword = tokens.take()
        if keyword == "MACRO":
            name = tokens.take()
            macros[name] = read_macro(tokens, name)
        elif keyword == "END" and tokens.peek() == "LIBRARY":
            break
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            tokens.skip_block(keyword)
        elif keyword == "SITE":
            tokens.skip_block(tokens.take())
        else:
            tokens.skip_statement()
    if level not in macros:
        raise LefError(f"{path} holds no MACRO {level}")
    return macros[level]


def layer_rank(layer):
    return ROUTING_LAYERS.index(layer)


def describe_layers(layers):
    layers = sorted({layer for layer in layers if layer in ROUTING_LAYERS}, key=layer_rank)
    if not layers:
        return "none"
    ranks = [layer_rank(layer) for layer in layers]
    if len(layers) > 2 and ranks == list(range(ranks[0], ranks[-1] + 1)):
        return f"{layers[0]} to {layers[-1]}"
    if len(layers) == 1:
        return layers[0]
    return ", ".join(layers[:-1]) + " and " + layers[-1]


def outline_row(level, macro):
    width, height = macro["size"]
    signal = [layer for pin in macro["pins"] if pin["use"] not in ("POWER", "GROUND") for layer, _ in pin["shapes"]]
    supply = [layer for pin in macro["pins"] if pin["use"] in ("POWER", "GROUND") for layer, _ in pin["shapes"]]
    obstructed = [layer for layer, _ in macro["obstructions"] if layer in ROUTING_LAYERS]
    covered = {layer for layer, box in macro["obstructions"]
               if box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height}
    extent = "over the whole outline" if obstructed and set(obstructed) <= covered else "in part"
    return [f"``{level}``", f"{width.quantize(MILLI)} x {height.quantize(MILLI)} um", describe_layers(signal),
            f"{describe_layers(obstructed)} {extent}" if obstructed else "none", describe_layers(supply)]


def pin_position(macro, pin):
    width, height = macro["size"]
    boxes = [box for _, box in pin["shapes"]]
    x = (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2 + macro["origin"][0]
    y = (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2 + macro["origin"][1]
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    edge = min(distances, key=distances.get)

    # Order west and east pins north to south, and north and south pins west to east
    along = y if edge in ("west", "east") else x
    order = -along if edge in ("west", "east") else along
    return edge, along, order


def pin_rows(macro):
    groups = {}
    for pin in macro["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge, along, order = pin_position(macro, pin)
        layers = describe_layers(layer for layer, _ in pin["shapes"])
        bus = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, bit = (bus.group(1), int(bus.group(2))) if bus else (pin["name"], None)
        groups.setdefault((edge, base, layers, pin["direction"], bit is None), []).append((order, along, bit))

    # Split each bus into runs of consecutive bits along the edge
    rows = []
    for (edge, base, layers, direction, single), pins in groups.items():
        pins.sort()
        runs = [[pins[0]]]
        for pin in pins[1:]:
            run = runs[-1]
            step = pin[2] - run[-1][2] if not single else None
            if single or abs(step) != 1 or (len(run) > 1 and step != run[1][2] - run[0][2]):
                runs.append([pin])
            else:
                run.append(pin)
        for run in runs:
            first, last = run[0], run[-1]
            name = base if single else f"{base}[{first[2]}:{last[2]}]" if len(run) > 1 else f"{base}[{first[2]}]"
            gaps = sorted({abs(b[1] - a[1]).quantize(MILLI) for a, b in zip(run, run[1:])})
            pitch = "" if not gaps else str(gaps[0]) if len(gaps) == 1 else f"{gaps[0]} to {gaps[-1]}"
            rows.append((EDGE_ORDER.index(edge), first[0], [
                edge, f"``{name}``", direction or "", layers, str(first[1].quantize(MILLI)),
                str(last[1].quantize(MILLI)) if len(run) > 1 else "", pitch]))
    return [cells for _, _, cells in sorted(rows, key=lambda row: row[:2])]


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def write_tables(macros, run, levels):
    lines = [
        ".. Generated by scripts/pin_table.py from the hand-off LEF abstracts. Do not edit it by hand,",
        "   because make pin-table writes it again from each new hand-off.",
        "",
        f"The outline and pins below are read from the hand-off LEF abstracts of run {run}.",
        "",
    ]
    lines += simple_table(["Level", "Outline", "Signal pin layers", "Obstructions", "Supply pin layers"],
                          [outline_row(level, macros[level]) for level in levels])
    lines += [
        "",
        f"The signal pins of ``{levels[0]}`` follow, edge by edge. A position is the centre of the pin's",
        "rectangle in um from the block's lower-left corner, y on the west and east edges and x on",
        "the north and south edges. Pins are listed north to south on the west and east edges and",
        "west to east on the north and south edges. A bus is named with its bits in that order, so",
        "its first position belongs to the first bit named, and the pitch is the distance between",
        "neighbouring bits.",
        "",
    ]
    lines += simple_table(["Edge", "Port", "Direction", "Layer", "First", "Last", "Pitch"], pin_rows(macros[levels[0]]))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the outline and pin tables from the hand-off LEF abstracts.")
    parser.add_argument("--handoff", required=True, type=Path, help="hand-off folder with one folder per level")
    parser.add_argument("--run", required=True, help="name of the run that built the hand-off")
    parser.add_argument("--output", default=Path("doc/pins.rst"), type=Path)
    parser.add_argument("--suffix", default="", help="level name suffix of the design size, such as _c4")
    arguments = parser.parse_args()
    levels = [level + arguments.suffix for level in LEVELS]

    # Read both levels before writing anything
    macros = {}
    try:
        for level in levels:
            path = arguments.handoff / level / f"{level}.lef"
            print(f"pin_table: reading {path}")
            macros[level] = read_lef(path, level)
            print(f"pin_table: {level} has {len(macros[level]['pins'])} pins")
    except LefError as error:
        print(f"pin_table: FAIL {error}", file=sys.stderr)
        return 1

    text = write_tables(macros, arguments.run, levels)
    arguments.output.write_text(text)
    print(f"pin_table: wrote {arguments.output} for run {arguments.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
