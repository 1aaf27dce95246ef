#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import re
import sys
from pathlib import Path

import top_pin_plan

PLATFORM = Path("/opt/orfs/flow/platforms/asap7/lef")
LEF_FILES = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeram_256x64.lef",
]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
UTILIZATION_TOLERANCE = 0.05
ASPECT_TOLERANCE = 0.10
PIN_CHANNEL_TOLERANCE_UM = 0.5
MAX_PARTITION_CHANNEL_UM = 12.0
MAX_CHAIN_FLOPS = 500
MACRO_SNAP_UM = 0.1
PIN_POSITION_TOLERANCE_UM = 0.001
LEVEL_TOP_LAYER = {"endpoint_partition": "M6", "cornice": "M7", "endpoint_partition_c4": "M6", "cornice_c4": "M7"}


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, passed, item, detail):
        print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
        if not passed:
            self.failures += 1


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        # Take an included level's settings first, as make does
        included = re.match(r"\s*include\s+.*\.\./(\w+)/config\.mk\s*$", line)
        if included:
            settings.update(read_config(Path(path).parent.parent / included.group(1) / "config.mk"))
            continue
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_sizes(extra_lefs):
    sizes = {}
    for lef in [PLATFORM / name for name in LEF_FILES] + [Path(p) for p in extra_lefs]:
        macro = None
        for line in lef.read_text().splitlines():
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    text = Path(path).read_text()
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) / design["dbu"] for v in die.groups())

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        design["rows"].append((x, y, x + count_x * step_x, y + count_y * max(step_y, 1)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = {
                "master": master, "status": status, "orient": orient,
                "x": int(x) / design["dbu"], "y": int(y) / design["dbu"],
            }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = re.search(r"\+\s+SPECIAL", entry)
        if name and not special:
            design["pins"][name.group(1)] = {
                "x": int(place.group(1)) / design["dbu"] if place else None,
                "y": int(place.group(2)) / design["dbu"] if place else None,
                "orient": place.group(3) if place else None,
                "layer": layer.group(1) if layer else None,
                "shape": tuple(int(v) / design["dbu"] for v in layer.groups()[1:]) if layer else None,
            }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            design["nets"][name.group(1)] = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", entry)
    return design


def core_box(design):
    dbu = design["dbu"]
    rows = design["rows"]
    return (min(r[0] for r in rows) / dbu, min(r[1] for r in rows) / dbu,
            max(r[2] for r in rows) / dbu, max(r[3] for r in rows) / dbu)


def component_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_utilization(check, design, sizes, settings, level):
    left, bottom, right, top = core_box(design)
    core_area = (right - left) * (top - bottom)
    cells = 0.0
    blocks = 0.0
    for component in design["components"].values():
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[component["master"]]
        if component["master"] in BLOCK_MASTERS:
            blocks += width * height
        else:
            cells += width * height
    if level.startswith("endpoint_partition"):
        target = float(settings["CORE_UTILIZATION_TARGET"])
        utilization = (cells + blocks) / core_area
        check.result(abs(utilization - target) <= UTILIZATION_TOLERANCE, "utilization",
                     f"{100 * utilization:.1f}% of a {core_area:.0f} um2 core, target {100 * target:.0f}%")
    else:
        # The top is sized by its partitions and strips, so only the density of its own cells is held
        limit = float(settings["PLACE_DENSITY"])
        density = cells / (core_area - blocks)
        check.result(density <= limit, "utilization",
                     f"top cells fill {100 * density:.1f}% of the core outside the macros, at most {100 * limit:.0f}%")


def check_aspect(check, design, settings):
    left, bottom, right, top = design["die"]
    width, height = right - left, top - bottom
    target = 1.0 / float(settings["CORE_ASPECT_TARGET"])
    aspect = width / height
    check.result(abs(aspect - target) <= ASPECT_TOLERANCE * target, "aspect",
                 f"{width:.2f} x {height:.2f} um, {aspect:.2f}:1 east-west, target {target:.1f}:1")


def check_keepouts(check, design, sizes, settings):
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    blocks = [component_box(c, sizes) for c in design["components"].values() if c["master"] in BLOCK_MASTERS]
    intruders = []
    for name, component in design["components"].items():
        if component["master"] in BLOCK_MASTERS or component["master"] not in sizes:
            continue
        box = component_box(component, sizes)
        for left, bottom, right, top in blocks:
            if (box[0] < right + halo_x - 1e-6 and box[2] > left - halo_x + 1e-6
                    and box[1] < top + halo_y - 1e-6 and box[3] > bottom - halo_y + 1e-6):
                intruders.append(name)
                break
    check.result(not intruders, "keep-outs",
                 f"{len(intruders)} cells within {halo_x} x {halo_y} um of a macro" +
                 (f", such as {intruders[0]}" if intruders else ""))


def pin_side(design, pin):
    left, bottom, right, top = design["die"]
    distances = {"west": pin["x"] - left, "east": right - pin["x"], "south": pin["y"] - bottom, "north": top - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(check, design, settings, sides):
    top_layer = settings["MAX_ROUTING_LAYER"]
    wrong = []
    unplaced = []
    high = []
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            unplaced.append(name)
            continue
        base = re.sub(r"\\?\[\d+\\?\]$", "", name)
        expected = next((side for pattern, side in sides if re.fullmatch(pattern, base)), None)
        if expected is None:
            wrong.append(f"{name} has no side")
        elif pin_side(design, pin) != expected:
            wrong.append(f"{name} on the {pin_side(design, pin)} edge, not {expected}")
        if pin["layer"] and LAYERS.index(pin["layer"]) > LAYERS.index(top_layer):
            high.append(name)
    check.result(not unplaced, "pins placed", f"{len(design['pins']) - len(unplaced)} of {len(design['pins'])}")
    check.result(not wrong, "pin sides", f"{len(wrong)} pins off their edge" + (f", such as {wrong[0]}" if wrong else ""))
    check.result(not high, "pin layers", f"{len(high)} pins above {top_layer}")


def pin_box(pin):
    left, bottom, right, top = pin["shape"]
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
    }
    corners = [turns[pin["orient"]](x, y) for x, y in ((left, bottom), (right, top))]
    return (pin["x"] + min(c[0] for c in corners), pin["y"] + min(c[1] for c in corners),
            pin["x"] + max(c[0] for c in corners), pin["y"] + max(c[1] for c in corners))


def check_pin_plan(check, design, settings):
    left, bottom, right, top = design["die"]
    tolerance = PIN_POSITION_TOLERANCE_UM + 1e-9

    # Lay out the plan on this die
    # The partitions' chains take the scan ports below the offset and the top's own chains the rest.
    ports = int(settings["SCAN_PORT_OFFSET"]) + int(settings["SCAN_CHAINS"])
    planned = {}
    for name, edge, layer, x, y in top_pin_plan.plan(right - left, top - bottom, ports):
        planned[name] = (edge, layer, left + x, bottom + y)

    # Compare each placed pin with its entry
    offenders = []
    matched = 0
    for def_name, pin in design["pins"].items():
        name = def_name.replace("\\", "")
        if name not in planned:
            offenders.append(f"{name} is not in the plan")
            continue
        edge, layer, x, y = planned[name]
        if pin["x"] is None or pin["shape"] is None:
            offenders.append(f"{name} is not placed")
            continue
        box = pin_box(pin)
        outer = {"west": box[0] - left, "east": right - box[2], "south": box[1] - bottom, "north": top - box[3]}
        along, target = (pin["y"], y) if edge in ("west", "east") else (pin["x"], x)
        if pin_side(design, pin) != edge:
            offenders.append(f"{name} on the {pin_side(design, pin)} edge, planned {edge}")
        elif abs(outer[edge]) > tolerance:
            offenders.append(f"{name} is {outer[edge]:.3f} um from the {edge} edge")
        elif pin["layer"] != layer:
            offenders.append(f"{name} on {pin['layer']}, planned {layer}")
        elif abs(along - target) > tolerance:
            offenders.append(f"{name} at {along:.3f} um along the {edge} edge, planned {target:.3f}")
        else:
            matched += 1

    # Account for planned pins that the design lacks
    placed = {name.replace("\\", "") for name in design["pins"]}
    offenders += [f"{name} is missing" for name in planned if name not in placed]
    check.result(not offenders, "pin positions",
                 f"{matched} of {len(planned)} at their planned edge, layer and position" +
                 (f", {len(offenders)} off the plan: " + "; ".join(offenders[:3]) if offenders else ""))


def check_partition_pin_plan(check, design, settings):
    path = Path(settings["PARTITION_PIN_PLAN"].replace("$(PROJECT_DIR)", str(Path(__file__).resolve().parent.parent)))
    dbu = design["dbu"]

    # Compare each placed pin with its line of the plan, in DEF units
    offenders = []
    planned = 0
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "pin":
            continue
        planned += 1
        name, layer, x, y, orient = fields[:5]
        pin = design["pins"].get(name) or design["pins"].get(name.replace("[", "\\[").replace("]", "\\]"))
        if pin is None or pin["x"] is None:
            offenders.append(f"{name} is not placed")
            continue
        placed = (pin["layer"], round(pin["x"] * dbu), round(pin["y"] * dbu), pin["orient"],
                  tuple(round(v * dbu) for v in pin["shape"]))
        expected = (layer, int(x), int(y), orient, tuple(int(v) for v in fields[5:9]))
        if placed != expected:
            offenders.append(f"{name} at {placed[1]} {placed[2]} on {placed[0]}, planned {expected[1]} {expected[2]} "
                             f"on {expected[0]}")
    extra = len(design["pins"]) - planned
    check.result(not offenders and extra == 0, "pin plan",
                 f"{planned - len(offenders)} of {planned} pins where {path.name} puts them" +
                 (f", {extra} pins not in it" if extra else "") +
                 (f", {len(offenders)} off it: " + "; ".join(offenders[:3]) if offenders else ""))


def check_layers(check, settings, level):
    expected = LEVEL_TOP_LAYER[level]
    check.result(settings.get("MAX_ROUTING_LAYER") == expected, "routing layers",
                 f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, top {expected}")


def check_partition_macros(check, design, sizes, settings):
    left, bottom, right, top = core_box(design)
    macros = {n: c for n, c in design["components"].items() if c["master"] == "fakeregfile_128x64"}
    rows = {round(c["y"], 3) for c in macros.values()}
    check.result(len(rows) == 1 and abs(min(rows) - bottom) <= MACRO_SNAP_UM, "macro row",
                 f"{len(macros)} macros at y {sorted(rows)} um, core bottom {bottom:.3f} um")
    unrotated = all(c["orient"] in ("N", "FN") for c in macros.values())
    check.result(unrotated, "macro orientation",
                 "orientations " + ", ".join(sorted({c["orient"] for c in macros.values()})) + ", only N and FN allowed")

    pairs = {}
    for name, component in macros.items():
        match = re.search(r"context\D*(\d+)\D.*ram\D*(\d+)", name)
        if match:
            pairs.setdefault(int(match.group(1)), []).append(component)
    widest = float(settings["PIN_CHANNEL_UM"])
    narrowest = float(settings["PIN_CHANNEL_MIN_UM"])
    problems = []
    channels = []
    previous_right = None
    for context in sorted(pairs):
        pair = sorted(pairs[context], key=lambda c: c["x"])
        if len(pair) != 2:
            problems.append(f"context {context} has {len(pair)} macros")
            continue
        west, east = pair
        if (west["orient"], east["orient"]) != ("FN", "N"):
            problems.append(f"context {context} pins do not face its channel ({west['orient']}, {east['orient']})")
        gap = east["x"] - component_box(west, sizes)[2]
        channels.append(gap)
        if not narrowest - PIN_CHANNEL_TOLERANCE_UM <= gap <= widest + PIN_CHANNEL_TOLERANCE_UM:
            problems.append(f"context {context} channel {gap:.2f} um")
        if previous_right is not None and west["x"] < previous_right:
            problems.append(f"context {context} is not east of context {context - 1}")
        previous_right = component_box(east, sizes)[2]
    check.result(not problems and len(pairs) * 2 == len(macros), "pin channels",
                 "; ".join(problems) if problems else
                 f"{len(pairs)} pairs, channels {min(channels):.2f} to {max(channels):.2f} um "
                 f"(allowed {narrowest} to {widest}), contexts west to east")


def check_top_macros(check, design, sizes):
    partitions = sorted(((n, c) for n, c in design["components"].items() if c["master"].startswith("endpoint_partition")),
                        key=lambda item: -item[1]["y"])
    names = [n for n, _ in partitions]
    check.result(names == [f"u_partition_{i}" for i in range(4)], "partition order",
                 "north to south: " + ", ".join(names))
    orients = {c["orient"] for _, c in partitions}
    columns = {round(c["x"], 3) for _, c in partitions}
    check.result(orients == {"N"} and len(columns) == 1, "partition orientation",
                 f"orientations {sorted(orients)}, x {sorted(columns)} um")
    channels = []
    for (_, upper), (_, lower) in zip(partitions, partitions[1:]):
        channels.append(upper["y"] - component_box(lower, sizes)[3])
    check.result(bool(channels) and all(0 < c <= MAX_PARTITION_CHANNEL_UM for c in channels), "partition channels",
                 "widths " + ", ".join(f"{c:.2f}" for c in channels) + f" um, at most {MAX_PARTITION_CHANNEL_UM}")

    rams = sorted((c for c in design["components"].values() if c["master"] == "fakeram_256x64"), key=lambda c: c["y"])
    west_edge = min(c["x"] for _, c in partitions) if partitions else 0
    left, bottom, right, top = core_box(design)
    problems = []
    if len(rams) != 2:
        problems.append(f"{len(rams)} descriptor macros")
    for ram in rams:
        if component_box(ram, sizes)[2] > west_edge:
            problems.append("a descriptor macro reaches past the west strip")
        if ram["orient"] != "FN":
            problems.append(f"a descriptor macro is {ram['orient']}, pins not facing east")
    if len(rams) == 2:
        if rams[0]["y"] - bottom > 1.0 or top - component_box(rams[1], sizes)[3] > 1.0:
            problems.append("descriptor macros not at the strip's ends")
    check.result(not problems, "descriptor macros", "; ".join(problems) if problems else "at both ends of the west strip, pins east")


def clock_domain(design, pin_nets, drivers, component):
    net = pin_nets.get((component, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        for owner, pin in design["nets"][net]:
            if owner == "PIN":
                return pin
        driver = drivers.get(net)
        if driver is None:
            return None
        name, pin = driver
        if "u_east_gate" in name:
            return "east_clk"
        master = design["components"][name]["master"]
        net = pin_nets.get((name, "CLK" if master.startswith("ICG") else "A"))
    return None


def scan_successors(design, pin_nets, net, end):
    # Search through the buffers and inverter pairs that repair put on a chain net
    flops = []
    reached_end = False
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for owner, pin in design["nets"][current]:
            if owner == "PIN" and pin == end:
                reached_end = True
            elif owner != "PIN" and pin == "SI":
                flops.append(owner)
            elif owner != "PIN" and pin == "A" and design["components"][owner]["master"].startswith(("BUF", "HB", "INV")):
                output = pin_nets.get((owner, "Y"))
                if output:
                    pending.append(output)
    return flops, reached_end


def check_chains(check, design, settings, port_offset):
    pin_nets = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pin_nets[(owner, pin)] = net
            if owner != "PIN" and pin in ("Y", "GCLK", "QN", "Q"):
                drivers[net] = (owner, pin)
    chain_count = int(settings["SCAN_CHAINS"])
    problems = []
    lengths = []
    scanned = set()
    for index in range(chain_count):
        bit = port_offset + index
        net = pin_nets.get(("PIN", f"scan_in[{bit}]"))
        end = f"scan_out[{bit}]"
        flops = []
        reached_end = False
        while net is not None and len(flops) <= len(design["components"]):
            following, reached_end = scan_successors(design, pin_nets, net, end)
            if reached_end or len(following) != 1:
                break
            flops.append(following[0])
            net = pin_nets.get((following[0], "QN"))
        if not reached_end:
            problems.append(f"chain {bit} does not reach {end}")
        domains = {clock_domain(design, pin_nets, drivers, flop) for flop in flops}
        if len(domains) != 1 or None in domains:
            problems.append(f"chain {bit} mixes clock domains {sorted(str(d) for d in domains)}")
        if len(flops) > MAX_CHAIN_FLOPS:
            problems.append(f"chain {bit} has {len(flops)} flops")
        scanned.update(flops)
        lengths.append(len(flops))
    all_scan = {n for n, c in design["components"].items() if c["master"].startswith("SDF")}
    if all_scan - scanned:
        problems.append(f"{len(all_scan - scanned)} scan flops on no chain")
    check.result(not problems, "scan chains",
                 "; ".join(problems[:4]) if problems else
                 f"{chain_count} chains of {min(lengths)} to {max(lengths)} flops, each in one clock domain")


BLOCK_MASTERS = {"fakeregfile_128x64", "fakeram_256x64", "endpoint_partition", "endpoint_partition_c4"}

PARTITION_SIDES = [
    (r"link_clk|east_clk|link_rst_n|east_rst_n|scan_en|scan_in|scan_out|(req|rxd|rsp|txd)_\w+", "west"),
    (r"(in|out)_\w+", "east"),
]
TOP_SIDES = [
    (r"link_clk|link_rst_n|east_rst_n|link_(rx|tx)_\w+", "west"),
    (r"east_clk_out|east_(rx|tx)_\w+", "east"),
    (r"scan_mode|scan_en|scan_in|scan_out", "north"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=LEVEL_TOP_LAYER, required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    print(f"Checking {arguments.def_file} against {arguments.config}")
    settings = read_config(arguments.config)
    sizes = read_sizes(arguments.lef)
    design = read_def(arguments.def_file)
    check = Check()

    check_layers(check, settings, arguments.level)
    check_utilization(check, design, sizes, settings, arguments.level)
    check_keepouts(check, design, sizes, settings)
    if arguments.level.startswith("endpoint_partition"):
        check_aspect(check, design, settings)
        check_partition_macros(check, design, sizes, settings)
        check_pins(check, design, settings, PARTITION_SIDES)
        if "PARTITION_PIN_PLAN" in settings:
            check_partition_pin_plan(check, design, settings)
        check_chains(check, design, settings, 0)
    else:
        check_top_macros(check, design, sizes)
        check_pins(check, design, settings, TOP_SIDES)
        check_pin_plan(check, design, settings)
        check_chains(check, design, settings, int(settings.get("SCAN_PORT_OFFSET", "0")))

    print(f"Floorplan check: {'FAIL' if check.failures else 'PASS'} ({check.failures} failures)")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
