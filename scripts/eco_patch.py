#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists and a routed one"""

import argparse
import glob
import gzip
import json
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

WIDTH = 4096
MASK = (1 << WIDTH) - 1

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL")
TRANSPARENT = ("BUF", "HB1", "HB2", "HB3", "HB4")


def base_name(cell):
    return re.sub(r"x[0-9p]+f?_ASAP7_75t_(R|L|SL)$", "", cell)


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
    return directions


class Netlist:
    """One flat module: instances, their pin nets, and the ports"""

    def __init__(self, path, directions):
        self.insts = {}
        self.inputs = set()
        self.outputs = set()
        self.directions = directions
        self.read(path)
        self.index()

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in split_statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output"):
                for name in declared_names(words[1]):
                    (self.inputs if keyword == "input" else self.outputs).add(name)
            elif keyword in ("wire", "inout"):
                continue
            elif keyword == "assign":
                raise SystemExit(f"eco_patch: assign statements are not handled: {statement[:80]}")
            else:
                cell, rest = words
                name, pins = parse_instance(rest)
                self.insts[name] = (cell, pins)

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("PORT", port)
        for port in self.outputs:
            self.loads[port].append(("PORT", port))
        for name, (cell, pins) in self.insts.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_output(self, cell, pin):
        direction = self.directions.get(cell, {}).get(pin)
        if direction is not None:
            return direction == "OUTPUT"
        return pin in OUTPUT_PINS

    def kind(self, cell):
        base = base_name(cell)
        if base.startswith(TRANSPARENT):
            return "buffer"
        if base.startswith(SEQUENTIAL) or base == cell:
            return "boundary"
        if base in ("TIELO", "TIEHI"):
            return "tie"
        return "gate"


def split_statements(body):
    statement = []
    for char in body:
        if char == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(char)


def declared_names(text):
    text = re.sub(r"\[[^\]]*\]", lambda m: " " + m.group(0).replace(" ", "") + " ", text)
    bus = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", text)
    names = []
    if bus:
        high, low = int(bus.group(1)), int(bus.group(2))
        for word in bus.group(3).split(","):
            word = word.strip()
            for bit in range(min(high, low), max(high, low) + 1):
                names.append(f"{word}[{bit}]")
    else:
        names = [word.strip() for word in text.split(",") if word.strip()]
    return names


def net_name(text):
    text = text.strip()
    if text == "":
        return None
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text.replace(" ", "")


def parse_instance(rest):
    rest = rest.strip()
    if rest.startswith("\\"):
        end = re.search(r"\s", rest).start()
        name, rest = rest[1:end], rest[end:]
    else:
        match = re.match(r"([^\s(]+)\s*(.*)", rest, flags=re.S)
        name, rest = match.group(1), match.group(2)
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", rest):
        pin, text = match.group(1), match.group(2).strip()
        if text.startswith("{"):
            items = [net_name(item) for item in split_items(text.strip("{}"))]
            for position, item in enumerate(items):
                pins[f"{pin}[{len(items) - 1 - position}]"] = item
        else:
            pins[pin] = net_name(text)
    return name, pins


def split_items(text):
    items = []
    for item in re.findall(r"\\\S+\s|[^,\s]+", text):
        constant = re.fullmatch(r"(\d+)'b([01]+)", item.strip())
        if constant:
            items += [f"1'b{bit}" for bit in constant.group(2).zfill(int(constant.group(1)))]
        else:
            items.append(item)
    return items


def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = parse_function(match.group(1))
    return functions


def parse_function(text):
    """Liberty expression as a tree of ('not', x), ('and', a, b), ('or', ..), ('xor', ..), pin names"""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!()*+^&|']|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            return ("not", parse_unary())
        if token == "(":
            node = parse_or()
            take()
        else:
            node = token
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return parse_or()


class Model:
    """Random-vector signature and formula of each net, in terms of registers, ports and macro pins"""

    def __init__(self, netlist, functions, leaves, tag):
        self.netlist = netlist
        self.functions = functions
        self.leaves = leaves
        self.tag = tag
        self.memo = {}
        self.formula = {}
        self.definitions = []

    def leaf(self, key):
        if key not in self.leaves.values:
            self.leaves.values[key] = random.getrandbits(WIDTH)
            self.leaves.names[key] = f"leaf{len(self.leaves.names)}"
        return self.leaves.values[key]

    def source(self, net):
        """The leaf key or the gate that gives a net its value"""
        if net is None or re.fullmatch(r"1'b[01]", net or ""):
            return ("CONST", net[-1] if net else "0"), None
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("CONST", "0"), None
        inst, pin = driver
        if inst == "PORT":
            return ("PORT", pin), None
        cell, pins = self.netlist.insts[inst]
        kind = self.netlist.kind(cell)
        if kind == "tie":
            return ("CONST", "1" if base_name(cell) == "TIEHI" else "0"), None
        if kind == "boundary":
            return ("REG", inst, pin), None
        return None, (inst, pin)

    def value(self, net):
        if net in self.memo:
            return self.memo[net]
        key, gate = self.source(net)
        if key is not None:
            result = (MASK if key[1] == "1" else 0) if key[0] == "CONST" else self.leaf(key)
        else:
            inst, pin = gate
            cell, pins = self.netlist.insts[inst]
            tree = self.functions[cell][pin]
            result = self.evaluate(tree, pins)
        self.memo[net] = result
        return result

    def evaluate(self, tree, pins):
        if isinstance(tree, str):
            if tree in ("0", "1"):
                return MASK if tree == "1" else 0
            return self.value(pins.get(tree))
        if tree[0] == "not":
            return MASK ^ self.evaluate(tree[1], pins)
        left = self.evaluate(tree[1], pins)
        right = self.evaluate(tree[2], pins)
        if tree[0] == "and":
            return left & right
        if tree[0] == "or":
            return left | right
        return left ^ right

    def smt(self, net):
        """Name of the net's SMT definition, written on first use"""
        if net in self.formula:
            return self.formula[net]
        key, gate = self.source(net)
        if key is not None:
            if key[0] == "CONST":
                name = "true" if key[1] == "1" else "false"
            else:
                self.leaf(key)
                name = self.leaves.names[key]
        else:
            inst, pin = gate
            cell, pins = self.netlist.insts[inst]
            expression = self.expression(self.functions[cell][pin], pins)
            name = f"{self.tag}{len(self.formula)}"
            self.definitions.append(f"(define-fun {name} () Bool {expression})")
        self.formula[net] = name
        return name

    def expression(self, tree, pins):
        if isinstance(tree, str):
            if tree in ("0", "1"):
                return "true" if tree == "1" else "false"
            return self.smt(pins.get(tree))
        if tree[0] == "not":
            return f"(not {self.expression(tree[1], pins)})"
        operator = {"and": "and", "or": "or", "xor": "xor"}[tree[0]]
        return f"({operator} {self.expression(tree[1], pins)} {self.expression(tree[2], pins)})"


class Leaves:
    def __init__(self):
        self.values = {}
        self.names = {}


def prove_equal(pairs, models, leaves, timeout_ms=20000):
    """For each (model, net, model, net, invert) pair, True where a solver proves the nets equal"""
    if not pairs:
        return []
    queries = []
    for first, first_net, second, second_net, invert in pairs:
        left = first.smt(first_net)
        right = second.smt(second_net)
        right = f"(not {right})" if invert else right
        queries.append(f"(push)(assert (distinct {left} {right}))(check-sat)(pop)")
    lines = ["(set-option :timeout %d)" % timeout_ms]
    lines += [f"(declare-const {name} Bool)" for name in leaves.names.values()]
    for model in models:
        lines += model.definitions
    lines += queries
    result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(lines), capture_output=True,
                            text=True, timeout=3600)
    answers = result.stdout.split()
    if len(answers) != len(queries):
        raise SystemExit(f"eco_patch: the solver gave {len(answers)} answers to {len(queries)} queries: "
                         f"{result.stderr[:400]} {result.stdout[:400]}")
    return [answer == "unsat" for answer in answers]


def sinks(netlist):
    """Input pins of registers, macros and partitions, and the output ports"""
    result = {}
    for name, (cell, pins) in netlist.insts.items():
        if netlist.kind(cell) != "boundary":
            continue
        for pin, net in pins.items():
            if not netlist.is_output(cell, pin):
                result[(name, pin)] = net
    for port in netlist.outputs:
        result[("PORT", port)] = port
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--gate-vt", default="L", help="threshold of the new gates: R, L or SL")
    parser.add_argument("--spares-def", help="routed DEF whose spare cells take the new gates (metal-only ECO)")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--taken", help="summary of an earlier fix, whose spares are no longer free")
    parser.add_argument("--top-layer", default="M5", help="highest layer that the fix may change")
    parser.add_argument("--net-prefix", default="eco_net_",
                        help="name of the new nets, which must differ from an earlier ECO's on the routed design")
    parser.add_argument("--fix-netlist", help="synthesized netlist of the change's own logic, for spares")
    parser.add_argument("--fix-map", help="JSON that ties the fix's ports to pins of the routed design")
    arguments = parser.parse_args()
    random.seed(20261225)

    # Read the netlists and the cell functions
    expand = lambda patterns: [path for pattern in patterns for path in sorted(glob.glob(pattern))]
    directions = lef_directions(expand(arguments.lef))
    functions = liberty_functions(expand(arguments.lib))
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)
    routed = Netlist(arguments.routed, directions)
    print(f"eco_patch: {len(old.insts)} old, {len(new.insts)} new, {len(routed.insts)} routed instances")
    leaves = Leaves()
    old_model = Model(old, functions, leaves, "a")
    new_model = Model(new, functions, leaves, "b")
    routed_model = Model(routed, functions, leaves, "r")

    # Compare every sink of the two synthesized netlists
    old_sinks = sinks(old)
    new_sinks = sinks(new)
    new_registers = sorted({inst for inst, _ in new_sinks if inst != "PORT" and inst not in old.insts})
    removed_registers = sorted(name for name, (cell, _) in old.insts.items()
                               if old.kind(cell) == "boundary" and name not in new.insts)
    if removed_registers:
        raise SystemExit(f"eco_patch: registers removed, not handled: {removed_registers[:5]}")
    changed = []
    undecided = []
    for sink, net in sorted(new_sinks.items()):
        if sink[0] in new_registers:
            changed.append(sink)
        elif sink not in old_sinks:
            raise SystemExit(f"eco_patch: sink {sink} is new on an old instance")
        elif new_model.value(net) != old_model.value(old_sinks[sink]):
            changed.append(sink)
        else:
            undecided.append(sink)
    differing = [sink for sink in undecided
                 if structure(old, old_sinks[sink]) != structure(new, new_sinks[sink])]
    print(f"eco_patch: {len(changed)} sinks differ on random vectors, "
          f"{len(differing)} of {len(undecided)} others differ in structure and go to the solver")
    proved = prove_equal([(old_model, old_sinks[sink], new_model, new_sinks[sink], False)
                          for sink in differing], [old_model, new_model], leaves)
    unproved = [sink for sink, equal in zip(differing, proved) if not equal]
    changed += unproved
    print(f"eco_patch: {len(unproved)} more sinks differ; {len(changed)} sinks change, "
          f"{len(new_registers)} new registers")
    for sink in changed:
        print(f"eco_patch:   {sink[0]}/{sink[1]}")

    # Build the change from its own logic, onto spares
    if arguments.fix_netlist:
        fix_patch(arguments, directions, functions, leaves, routed, routed_model, new_model, new_sinks, changed)
        return

    # Index the routed nets by signature, preferring gate and register outputs
    def rank(net):
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "PORT":
            return 2
        return 1 if routed.kind(routed.insts[driver[0]][0]) == "buffer" else 0

    by_value = defaultdict(list)
    for net in set(routed.driver) | set(routed.loads):
        if re.fullmatch(r"1'b[01]", net) or "_clk" in net or net.startswith("clknet"):
            continue
        by_value[routed_model.value(net)].append(net)
    for nets in by_value.values():
        nets.sort(key=lambda net: (rank(net), net))

    # Collect the new cones and prove which of their nets the routed design already carries
    cone = []
    seen = set()
    stack = [new_sinks[sink] for sink in changed if not (sink[1] == "CLK" and sink[0] in new_registers)]
    while stack:
        net = stack.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        cone.append(net)
        key, gate = new_model.source(net)
        if gate is not None:
            cell, pins = new.insts[gate[0]]
            stack += [n for p, n in pins.items() if not new.is_output(cell, p)]
    candidates = []
    for net in cone:
        key, _ = new_model.source(net)
        if key is not None and key[0] == "REG" and key[1] in new_registers:
            continue
        value = new_model.value(net)
        for invert, lookup in ((False, value), (True, value ^ MASK)):
            for routed_net in by_value.get(lookup, [])[:3]:
                candidates.append((net, routed_net, invert))
    answers = prove_equal([(new_model, net, routed_model, routed_net, invert)
                           for net, routed_net, invert in candidates],
                          [new_model, routed_model], leaves)
    carried = {}
    for (net, routed_net, invert), equal in zip(candidates, answers):
        if equal and (net not in carried or (carried[net][1] and not invert)):
            carried[net] = (routed_net, invert)
    print(f"eco_patch: {len(cone)} nets in the new cones, {len(carried)} carried by the routed design")

    # Build what the routed design lacks
    commands = []
    created = {}
    built = {}
    new_cells = []
    gate_nets = {}
    counter = [0]

    # Build new gates in LVT, because their sizes come from synthesis, which no repair follows here
    def add_cell(cell, output_pin, inputs):
        cell = re.sub(r"_ASAP7_75t_(R|L|SL)$", f"_ASAP7_75t_{arguments.gate_vt}", cell)
        counter[0] += 1
        name = f"@gate{counter[0]}@" if arguments.spares_def else f"eco_{counter[0]}"
        net = f"{arguments.net_prefix}{counter[0]}"
        if net in routed.driver or net in routed.loads:
            raise SystemExit(f"eco_patch: the routed design already has a net {net}; give a new --net-prefix")
        commands.append(f"eco_cell {name} {cell}")
        commands.append(f"eco_net {net}")
        commands.append(f"eco_connect {name} {output_pin} {{{net}}}")
        for pin, pin_net in sorted(inputs.items()):
            commands.append(f"eco_connect {name} {pin} {{{pin_net}}}")
            routed.loads[pin_net].append((name, pin))
        new_cells.append((name, cell))
        gate_nets[name] = (net, dict(inputs))
        return net

    if arguments.spares_def and new_registers:
        raise SystemExit(f"eco_patch: new registers need spare flip-flops and the clock tree: {new_registers[:5]}")
    for inst in new_registers:
        cell, pins = new.insts[inst]
        commands.append(f"eco_cell {{{inst}}} {cell}")
        new_cells.append((inst, cell))
        for pin, net in sorted(pins.items()):
            if new.is_output(cell, pin):
                counter[0] += 1
                routed_name = f"{arguments.net_prefix}{counter[0]}"
                commands.append(f"eco_net {routed_name}")
                commands.append(f"eco_connect {{{inst}}} {pin} {routed_name}")
                created[net] = routed_name

    def realize(net):
        if net in created:
            return created[net]
        if net in carried:
            routed_net, invert = carried[net]
            if invert:
                created[net] = add_cell("INVx1_ASAP7_75t_R", "Y", {"A": routed_net})
                return created[net]
            return routed_net
        key, gate = new_model.source(net)
        if key is not None:
            raise SystemExit(f"eco_patch: no routed net carries {key}")
        inst, out_pin = gate
        cell, pins = new.insts[inst]
        if new.kind(cell) == "buffer":
            created[net] = realize(pins["A"])
            return created[net]
        for other_pin, other_net in pins.items():
            if other_pin != out_pin and new.is_output(cell, other_pin) and new.loads.get(other_net):
                raise SystemExit(f"eco_patch: {inst} drives two outputs; not handled")
        inputs = {pin: realize(pin_net) for pin, pin_net in pins.items() if not new.is_output(cell, pin)}
        created[net] = add_cell(cell, out_pin, inputs)
        built[created[net]] = net
        return created[net]

    rewired = []
    for sink in changed:
        inst, pin = sink
        if inst == "PORT":
            raise SystemExit(f"eco_patch: output port {pin} changed, not handled")
        if inst in new_registers and pin == "CLK":
            commands.append(f"eco_clock {{{inst}}} {pin}")
            continue
        target = realize(new_sinks[sink])
        if inst in new_registers:
            commands.append(f"eco_connect {{{inst}}} {pin} {{{target}}}")
            routed.loads[target].append((inst, pin))
            continue
        old_net = routed.insts[inst][1][pin]
        if old_net == target:
            continue
        commands.append(f"eco_connect {{{inst}}} {pin} {{{target}}}")
        routed.loads[old_net].remove((inst, pin))
        routed.loads[target].append((inst, pin))
        rewired.append((inst, pin, old_net, target))

    # Sweep the routed gates that drive nothing now
    removed = []
    dead = [net for _, _, net, _ in rewired]
    while dead:
        net = dead.pop()
        if routed.loads.get(net):
            continue
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "PORT" or driver[0] in removed:
            continue
        inst = driver[0]
        cell, pins = routed.insts[inst]
        if routed.kind(cell) not in ("gate", "buffer", "tie"):
            continue
        if any(routed.loads.get(n) for p, n in pins.items() if routed.is_output(cell, p) and n):
            continue
        removed.append(inst)
        for pin, pin_net in pins.items():
            if not routed.is_output(cell, pin) and pin_net:
                routed.loads[pin_net].remove((inst, pin))
                dead.append(pin_net)
    spares_used = []
    if arguments.spares_def:
        commands, spares_used = assign_spares(arguments, commands, new_cells, gate_nets, rewired, routed)
        idle = removed
        removed = []
        print(f"eco_patch: {len(idle)} routed gates drive nothing now and stay in place")
    for inst in removed:
        commands.append(f"eco_remove {{{inst}}}")

    with open(arguments.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py from the two synthesized netlists and the routed one\n")
        for command in commands:
            handle.write(command + "\n")
    summary = {
        "changed_sinks": [f"{i}/{p}" for i, p in changed],
        "new_registers": new_registers,
        "cells_added": [] if arguments.spares_def else [{"name": n, "cell": c} for n, c in new_cells],
        "cells_removed": [{"name": n, "cell": routed.insts[n][0]} for n in removed],
        "rewired": [{"pin": f"{i}/{p}", "from": o, "to": t} for i, p, o, t in rewired],
        "built": built,
        "carried": {net: list(value) for net, value in carried.items()},
        "spares": spares_used,
        "idle": idle if arguments.spares_def else [],
    }
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    if arguments.spares_def:
        print(f"eco_patch: {len(spares_used)} spares connected, no cell added or removed, "
              f"{len(rewired)} pins rewired")
    else:
        print(f"eco_patch: {len(new_cells)} cells added ({len(new_registers)} registers), "
              f"{len(removed)} removed, {len(rewired)} pins rewired")


class FixModel(Model):
    """The fix's logic, with its input ports read from nets of the routed design"""

    def __init__(self, netlist, functions, leaves, tag, routed_model, port_nets, registers=None):
        super().__init__(netlist, functions, leaves, tag)
        self.routed_model = routed_model
        self.port_nets = port_nets
        self.registers = registers or {}

    def source(self, net):
        driver = self.netlist.driver.get(net)
        if driver is not None and driver[0] in self.registers:
            return ("REG", self.registers[driver[0]], driver[1]), None
        return super().source(net)

    def value(self, net):
        if net in self.port_nets:
            return self.routed_model.value(self.port_nets[net])
        return super().value(net)

    def smt(self, net):
        if net in self.port_nets:
            return self.routed_model.smt(self.port_nets[net])
        return super().smt(net)


class PatchedModel(Model):
    """The routed logic with some gate inputs taken from the fix's outputs"""

    def __init__(self, netlist, functions, leaves, tag, routed_model, fix_model, overrides):
        super().__init__(netlist, functions, leaves, tag)
        self.routed_model = routed_model
        self.fix_model = fix_model
        self.overrides = overrides
        self.affected = set()
        self.sinks = set()
        pending = [inst for inst, _ in overrides]
        seen = set()
        while pending:
            inst = pending.pop()
            if inst in seen:
                continue
            seen.add(inst)
            cell, pins = netlist.insts[inst]
            for pin, net in pins.items():
                if net is None or not netlist.is_output(cell, pin):
                    continue
                self.affected.add(net)
                for load, load_pin in netlist.loads.get(net, []):
                    if load == "PORT":
                        self.sinks.add(("PORT", load_pin))
                        continue
                    load_cell = netlist.insts[load][0]
                    if netlist.kind(load_cell) == "boundary":
                        self.sinks.add((load, load_pin))
                    else:
                        pending.append(load)

    def sinks_behind(self):
        return self.sinks

    def gate_pins(self, inst, pins):
        return {pin: (f"@fix@{self.overrides[(inst, pin)]}" if (inst, pin) in self.overrides else net)
                for pin, net in pins.items()}

    def value(self, net):
        if isinstance(net, str) and net.startswith("@fix@"):
            return self.fix_model.value(net[5:])
        if net not in self.affected:
            return self.routed_model.value(net)
        if net in self.memo:
            return self.memo[net]
        inst, pin = self.netlist.driver[net]
        cell, pins = self.netlist.insts[inst]
        result = self.evaluate(self.functions[cell][pin], self.gate_pins(inst, pins))
        self.memo[net] = result
        return result

    def smt(self, net):
        if isinstance(net, str) and net.startswith("@fix@"):
            return self.fix_model.smt(net[5:])
        if net not in self.affected:
            return self.routed_model.smt(net)
        if net in self.formula:
            return self.formula[net]
        inst, pin = self.netlist.driver[net]
        cell, pins = self.netlist.insts[inst]
        expression = self.expression(self.functions[cell][pin], self.gate_pins(inst, pins))
        name = f"{self.tag}{len(self.formula)}"
        self.definitions.append(f"(define-fun {name} () Bool {expression})")
        self.formula[net] = name
        return name


def map_pins(entries, key="pin"):
    """Port bits of the fix and the routed pins they stand for, from the map's templates

    With another key, each port bit gets that field of its entry instead (None where the entry has none).
    """
    result = {}
    for port, entry in entries.items():
        if "bits" in entry:
            low, high = entry["bits"]
            for bit in range(low, high + 1):
                if key == "pin":
                    result[f"{port}[{bit}]"] = tuple(entry["pin"].replace("{bit}", str(bit)).rsplit("/", 1))
                else:
                    result[f"{port}[{bit}]"] = entry.get(key)
        elif key == "pin":
            result[port] = tuple(entry["pin"].rsplit("/", 1))
        else:
            result[port] = entry.get(key)
    return result


def fix_patch(arguments, directions, functions, leaves, routed, routed_model, new_model, new_sinks, changed):
    """Wire the fix's gates onto spares, between the routed pins that its map names"""
    fix = Netlist(arguments.fix_netlist, directions)
    mapping = json.load(open(arguments.fix_map))
    inputs = map_pins(mapping["inputs"])
    outputs = map_pins(mapping["outputs"])
    clock = mapping.get("clock", {})

    # Pair each register of the fix with the new register of the changed RTL that the map names
    # Both then read as one leaf, and the spare flip-flop that takes the register keeps its own clock leaf.
    new = new_model.netlist
    stems = defaultdict(list)
    for name in new.insts:
        stems[name.split("$")[0]].append(name)
    paired = {}
    for name, (cell, pins) in sorted(fix.insts.items()):
        if fix.kind(cell) != "boundary":
            continue
        target = mapping.get("registers", {}).get(name.split("$")[0])
        if target is None or len(stems.get(target, [])) != 1 or stems[target][0] in routed.insts:
            raise SystemExit(f"eco_patch: the fix's register {name} stands for no new register of the changed RTL")
        new_cell, new_pins = new.insts[stems[target][0]]
        if sorted(pins) != sorted(new_pins) or pins.get("CLK") != clock.get("port"):
            raise SystemExit(f"eco_patch: the fix's register {name} ({cell}) differs in its pins or clock from "
                             f"{stems[target][0]} ({new_cell})")
        paired[name] = stems[target][0]
    unpaired = sorted({inst for inst, _ in changed if inst != "PORT" and inst not in routed.insts}
                      - set(paired.values()))
    if unpaired:
        raise SystemExit(f"eco_patch: new registers of the changed RTL that the fix lacks: {unpaired[:5]}")
    port_nets = {}
    for port, (inst, pin) in inputs.items():
        if inst not in routed.insts or pin not in routed.insts[inst][1]:
            raise SystemExit(f"eco_patch: the fix reads {inst}/{pin}, which the routed design lacks")
        if port in fix.inputs:
            port_nets[port] = routed.insts[inst][1][pin]
    unused = sorted(set(fix.inputs) - set(port_nets) - {clock.get("port")})
    if unused:
        raise SystemExit(f"eco_patch: fix inputs without a routed pin: {unused[:5]}")
    fix_model = FixModel(fix, functions, leaves, "f", routed_model, port_nets, paired)

    # Split the outputs into register inputs and pins inside the routed logic
    # A pin inside the logic (the input of a gate of an earlier ECO, say) takes the fix's net in place of its
    # own, and every sink behind that gate is then checked through the routed gates as patched.
    direct = {port: sink for port, sink in outputs.items() if sink in new_sinks}
    inside = {port: sink for port, sink in outputs.items() if sink not in new_sinks}
    for port, (inst, pin) in inside.items():
        if inst not in routed.insts or pin not in routed.insts[inst][1]:
            raise SystemExit(f"eco_patch: the fix drives {inst}/{pin}, which neither netlist has")
        cell = routed.insts[inst][0]
        if routed.kind(cell) == "boundary" or routed.is_output(cell, pin):
            raise SystemExit(f"eco_patch: the fix drives {inst}/{pin}, which is no input of a routed gate")
    patched = PatchedModel(routed, functions, leaves, "p", routed_model, fix_model,
                           {sink: port for port, sink in inside.items()})
    behind = patched.sinks_behind()
    held = {(register, pin) for register in paired.values() for pin in new.insts[register][1]}
    missing = [sink for sink in changed if sink not in direct.values() and sink not in behind and sink not in held]
    if missing:
        raise SystemExit(f"eco_patch: pins that change but that the fix does not drive: {missing[:5]}")

    # Check the fix against the changed RTL's synthesis at every sink that it drives or reaches
    pairs = []
    for port, sink in sorted(direct.items()):
        if fix_model.value(port) != new_model.value(new_sinks[sink]):
            raise SystemExit(f"eco_patch: the fix's {port} differs from the changed RTL at {sink[0]}/{sink[1]} "
                             "on random vectors")
        pairs.append((fix_model, port, new_model, new_sinks[sink], False))
    for name, register in sorted(paired.items()):
        for pin, net in sorted(fix.insts[name][1].items()):
            if fix.is_output(fix.insts[name][0], pin) or pin == "CLK":
                continue
            if fix_model.value(net) != new_model.value(new_sinks[(register, pin)]):
                raise SystemExit(f"eco_patch: the fix's register {name} differs from the changed RTL at "
                                 f"{register}/{pin} on random vectors")
            pairs.append((fix_model, net, new_model, new_sinks[(register, pin)], False))
    for sink in sorted(behind):
        if sink not in new_sinks:
            raise SystemExit(f"eco_patch: the fix reaches {sink[0]}/{sink[1]}, which the changed RTL's netlist lacks")
        net = sink[1] if sink[0] == "PORT" else routed.insts[sink[0]][1][sink[1]]
        if patched.value(net) != new_model.value(new_sinks[sink]):
            raise SystemExit(f"eco_patch: the patched logic differs from the changed RTL at {sink[0]}/{sink[1]} "
                             "on random vectors")
        pairs.append((patched, net, new_model, new_sinks[sink], False))
    proved = prove_equal(pairs, [routed_model, fix_model, patched, new_model], leaves)
    if not all(proved):
        failed = [str(net) for (_, net, _, _, _), equal in zip(pairs, proved) if not equal]
        raise SystemExit(f"eco_patch: the solver could not prove the fix equal to the changed RTL at {failed}")
    print(f"eco_patch: the fix's {len(direct)} register inputs, its {len(paired)} registers' inputs and the "
          f"{len(behind)} sinks behind its {len(inside)} inner pins proved equal to the changed RTL's netlist")

    # Build the fix's gates, sinks first
    commands = []
    new_cells = []
    gate_nets = {}
    built = {}
    counter = [0]

    def realize_register(inst, net):
        cell, pins = fix.insts[inst]
        counter[0] += 1
        name = f"@gate{counter[0]}@"
        new_net = f"{arguments.net_prefix}{counter[0]}"
        if new_net in routed.driver or new_net in routed.loads:
            raise SystemExit(f"eco_patch: the routed design already has a net {new_net}; give a new --net-prefix")
        commands.append(f"eco_net {new_net}")
        commands.append(f"eco_connect {name} {fix.driver[net][1]} {{{new_net}}}")

        # Name the output before the inputs are built, because a register may read itself
        built[net] = new_net
        gate_inputs = {pin: realize(pin_net) for pin, pin_net in pins.items()
                       if not fix.is_output(cell, pin) and pin != "CLK"}
        for pin, pin_net in sorted(gate_inputs.items()):
            commands.append(f"eco_connect {name} {pin} {{{pin_net}}}")
            routed.loads[pin_net].append((name, pin))
        new_cells.append((name, cell))
        gate_nets[name] = (new_net, gate_inputs)
        return new_net

    def realize(net):
        if net in port_nets:
            return port_nets[net]
        if net in built:
            return built[net]
        driver = fix.driver.get(net)
        if driver is not None and driver[0] in paired:
            return realize_register(driver[0], net)
        key, gate = fix_model.source(net)
        if key is not None:
            raise SystemExit(f"eco_patch: the fix's net {net} is {key}, which no spare gives")
        inst, out_pin = gate
        cell, pins = fix.insts[inst]
        gate_inputs = {pin: realize(pin_net) for pin, pin_net in pins.items() if not fix.is_output(cell, pin)}
        counter[0] += 1
        name = f"@gate{counter[0]}@"
        new_net = f"{arguments.net_prefix}{counter[0]}"
        if new_net in routed.driver or new_net in routed.loads:
            raise SystemExit(f"eco_patch: the routed design already has a net {new_net}; give a new --net-prefix")
        commands.append(f"eco_net {new_net}")
        commands.append(f"eco_connect {name} {out_pin} {{{new_net}}}")
        for pin, pin_net in sorted(gate_inputs.items()):
            commands.append(f"eco_connect {name} {pin} {{{pin_net}}}")
            routed.loads[pin_net].append((name, pin))
        new_cells.append((name, cell))
        gate_nets[name] = (new_net, gate_inputs)
        built[net] = new_net
        return new_net

    rewired = []
    for port, (inst, pin) in sorted(outputs.items()):
        target = realize(port)
        old_net = routed.insts[inst][1][pin]
        commands.append(f"eco_connect {{{inst}}} {pin} {{{target}}}")
        routed.loads[old_net].remove((inst, pin))
        routed.loads[target].append((inst, pin))
        rewired.append((inst, pin, old_net, target))
    commands, spares_used = assign_spares(arguments, commands, new_cells, gate_nets, rewired, routed,
                                          clock.get("net"))
    pinned = {port for port, entry in map_pins(mapping["inputs"], "copies").items() if entry is False}
    commands = nearest_copies(arguments, commands, {net for port, net in port_nets.items() if port not in pinned},
                              routed)

    with open(arguments.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py from the fix's netlist, its map and the routed design\n")
        for command in commands:
            handle.write(command + "\n")
    summary = {
        "changed_sinks": [f"{i}/{p}" for i, p in changed],
        "new_registers": sorted(paired.values()),
        "cells_added": [],
        "cells_removed": [],
        "rewired": [{"pin": f"{i}/{p}", "from": o, "to": t} for i, p, o, t in rewired],
        "spares": spares_used,
    }
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"eco_patch: {len(spares_used)} spares connected, no cell added or removed, {len(rewired)} pins rewired")


def net_top_layers(path):
    """Highest metal layer of each routed net of a DEF"""
    layers = {}
    inside = False
    name = None
    for line in open(path):
        if line.startswith("NETS"):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        words = line.split()
        if words[:1] == ["-"]:
            name = words[1].replace("\\", "")
            layers[name] = 0
        for layer in re.findall(r"\bM(\d)\b", line):
            if name is not None:
                layers[name] = max(layers[name], int(layer))
    return layers


def nearest_copies(arguments, commands, inputs, routed):
    """Take each fix input from the copy of its net, through buffers, that passes nearest the spare

    A copy routed above the fix's top layer is taken only where no other copy is, because the router may
    join the new branch to its upper wires.
    """
    components = def_components(arguments.spares_def)
    top_layers = net_top_layers(arguments.spares_def)
    limit = int(arguments.top_layer.lstrip("M"))

    # Find the buffered copies of each input net
    copies = {}
    for net in inputs:
        found = [net]
        for copy in found:
            for inst, pin in routed.loads.get(copy, []):
                if inst in routed.insts and routed.kind(routed.insts[inst][0]) == "buffer":
                    output = [n for p, n in routed.insts[inst][1].items()
                              if routed.is_output(routed.insts[inst][0], p) and n]
                    found += [n for n in output if n not in found]
        copies[net] = found

    def pins_at(net):
        points = []
        for inst, _ in routed.loads.get(net, []) + [routed.driver.get(net, ("PORT", ""))]:
            if inst in components:
                points.append(components[inst][1:])
        return points

    result = []
    moved = 0
    for command in commands:
        words = command.split()
        if words[0] == "eco_connect" and words[3].strip("{}") in copies:
            spare = words[1]
            x, y = components[spare][1:]
            best = min(copies[words[3].strip("{}")],
                       key=lambda net: (top_layers.get(net, 0) > limit,
                                        min((abs(px - x) + abs(py - y) for px, py in pins_at(net)),
                                            default=float("inf"))))
            if best != words[3].strip("{}"):
                moved += 1
                command = f"eco_connect {spare} {words[2]} {{{best}}}"
        result.append(command)
    high = [net for net in {command.split()[3].strip("{}") for command in result if command.startswith("eco_connect")}
            if top_layers.get(net, 0) > limit]
    print(f"eco_patch: {moved} fix inputs taken from a buffered copy of their net; "
          f"{len(high)} input nets run above {arguments.top_layer}: {' '.join(sorted(high))}")
    return result


def def_components(path):
    """Master and location of every placed component of a DEF, in microns"""
    components = {}
    units = 1000
    inside = False
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    for line in text.split("\n"):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            found = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                name = found.group(1).replace("\\", "")
                components[name] = (found.group(2), int(found.group(3)) / units, int(found.group(4)) / units)
    return components


def assign_spares(arguments, commands, new_cells, gate_nets, rewired, routed, clock=None):
    """Give each new gate the nearest free spare of its master, from the sink back

    A register takes a free spare flip-flop of its function whose clock pin is on a leaf of the fix's clock.
    """
    components = def_components(arguments.spares_def)
    taken = set()
    if arguments.taken:
        taken = {item["spare"] for item in json.load(open(arguments.taken))["spares"]}
    free = defaultdict(list)
    for name, (master, x, y) in components.items():
        if name.startswith(arguments.spare_prefix) and not name.endswith("_tie") and name not in taken:
            if base_name(master).startswith(SEQUENTIAL):
                leaf = routed.insts.get(name, (None, {}))[1].get("CLK") or ""
                if clock is None or not (leaf == clock or leaf.endswith("_" + clock)):
                    continue
            free[master].append((name, x, y))
    flops = {cell: master for cell in {cell for _, cell in new_cells} if base_name(cell).startswith(SEQUENTIAL)
             for master in sorted(free) if base_name(master) == base_name(cell)}
    new_cells = [(gate, flops.get(cell, cell)) for gate, cell in new_cells]
    position = {}
    for name, (master, x, y) in components.items():
        position[name] = (x, y)
    load_of = defaultdict(list)
    for gate, (net, inputs) in gate_nets.items():
        for pin_net in inputs.values():
            load_of[pin_net].append(gate)
    for inst, pin, old_net, target in rewired:
        load_of[target].append(inst)
    needed = defaultdict(int)
    for gate, cell in new_cells:
        needed[cell] += 1
    print("eco_patch: gates by master: " + ", ".join(f"{count} {cell}" for cell, count in sorted(needed.items())))
    short = [cell for cell, count in needed.items() if count > len(free.get(cell, []))]
    if short:
        raise SystemExit(f"eco_patch: too few spares of {short}: the base has "
                         + ", ".join(f"{len(free.get(cell, []))} {cell}" for cell in short))
    assigned = {}
    used = []
    for gate, cell in reversed(new_cells):
        net, inputs = gate_nets[gate]
        points = []
        for load in load_of.get(net, []):
            load = assigned.get(load, load)
            if load in position:
                points.append(position[load])
        for pin_net in inputs.values():
            driver = routed.driver.get(pin_net)
            if driver and driver[0] != "PORT" and driver[0] in position:
                points.append(position[driver[0]])
        if not points:
            raise SystemExit(f"eco_patch: {gate} ({cell}) has no placed neighbour")
        target_x = sum(p[0] for p in points) / len(points)
        target_y = sum(p[1] for p in points) / len(points)
        if not free.get(cell):
            raise SystemExit(f"eco_patch: no free spare {cell} for {gate}")
        free[cell].sort(key=lambda spare: abs(spare[1] - target_x) + abs(spare[2] - target_y))
        spare, x, y = free[cell].pop(0)
        assigned[gate] = spare
        distance = abs(x - target_x) + abs(y - target_y)
        used.append({"spare": spare, "cell": cell, "distance_um": round(distance, 2),
                     "logic_at": [round(target_x, 2), round(target_y, 2)]})
    renamed = []
    for command in commands:
        for gate, spare in assigned.items():
            command = command.replace(gate, spare)
        if "@gate" in command:
            raise SystemExit(f"eco_patch: unassigned gate in {command}")
        if not command.startswith("eco_cell "):
            renamed.append(command)
    distances = sorted(item["distance_um"] for item in used)
    if distances:
        print(f"eco_patch: {len(used)} spares used, {distances[len(distances) // 2]:.2f} um (median) and "
              f"{distances[-1]:.2f} um (most) from the logic that each serves")
    groups = defaultdict(int)
    for item in used:
        groups[re.sub(r"_[a-z0-9]+_\d+$", "", item["spare"])] += 1
    print("eco_patch: spares by group: " + ", ".join(f"{count} {group}" for group, count in sorted(groups.items())))
    for item in used:
        if base_name(item["cell"]).startswith(SEQUENTIAL):
            print(f"eco_patch: spare flip-flop {item['spare']} on {routed.insts[item['spare']][1].get('CLK')}, "
                  f"{item['distance_um']:.2f} um from its logic")
    return renamed, used


def structure(netlist, net, memo=None):
    """Structural key of a net, through buffers"""
    memo = {} if memo is None else memo
    if net in memo:
        return memo[net]
    driver = netlist.driver.get(net) if net else None
    if net is None or re.fullmatch(r"1'b[01]", net):
        result = ("CONST", net)
    elif driver is None:
        result = ("OPEN",)
    elif driver[0] == "PORT":
        result = ("PORT", driver[1])
    else:
        cell, pins = netlist.insts[driver[0]]
        kind = netlist.kind(cell)
        if kind == "boundary":
            result = ("REG", driver[0], driver[1])
        elif kind == "buffer":
            result = structure(netlist, pins["A"], memo)
        else:
            result = (base_name(cell), driver[1],
                      tuple(sorted((p, structure(netlist, n, memo)) for p, n in pins.items()
                                   if not netlist.is_output(cell, p))))
    memo[net] = result
    return result


if __name__ == "__main__":
    main()
