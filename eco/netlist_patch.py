#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# netlist_patch.py       Functional patch of a routed netlist from new RTL
# ------------------------------------------------------------------------------

"""Patch revision A's layout netlist to compute what revision B's synthesized
netlist computes."""

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

from scan_balance import Chains, choose_partners, read_positions

# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", re.M)
PIN = re.compile(r"^\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", re.M)
BUS = re.compile(r"^\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(m.start(), m.group(1)) for m in CELL.finditer(text)] + [(len(text), None)]
        for (start, name), (end, _) in zip(starts, starts[1:]):
            body = text[start:end]
            pins = {}
            pin_starts = [(m.start(), m.group(1)) for m in PIN.finditer(body)] + [(len(body), None)]
            for (pin_start, pin), (pin_end, _) in zip(pin_starts, pin_starts[1:]):
                block = body[pin_start:pin_end]
                direction = re.search(r"direction\s*:\s*(\w+)", block)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
                pins[pin] = (direction.group(1) if direction else "internal",
                             function.group(1) if function else None)
            state = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", body)
            # Bus directions are kept for callers that split bus pins; the
            # pins and functions above take no part of them.
            buses = {}
            for match in BUS.finditer(body):
                direction = re.search(r"direction\s*:\s*(\w+)", body[match.end():])
                buses[match.group(1)] = direction.group(1) if direction else "internal"
            cells[name] = {
                "inputs": [p for p, (d, _) in pins.items() if d == "input"],
                "outputs": {p: f for p, (d, f) in pins.items() if d == "output"},
                "sequential": bool(state) or "clock_gating_integrated_cell" in body
                              or bool(re.search(r"\blatch\s*\(", body)),
                "state": (state.group(1), state.group(2)) if state else None,
                "buses": buses,
            }
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over integers of one mask."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression.strip(), text, "eval")


# ------------------------------------------------------------------------------
# Flat Verilog netlists
# ------------------------------------------------------------------------------

NAME = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*" + NAME + r"\s+" + NAME + r"\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


class Netlist:
    def __init__(self, path, top, assigns=False):
        with open(path) as handle:
            text = handle.read()
        start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
        if not start:
            raise SystemExit(f"netlist_patch: no module {top} in {path}")
        end = text.index("endmodule", start.end())
        body = text[start.end():end]
        header_end = body.index(";")
        self.header = text[start.start():start.end() + header_end + 1]
        body = body[header_end + 1:]
        self.inputs, self.outputs = [], []
        self.declarations = []
        for match in DECLARATION.finditer(body):
            kind, _, msb, lsb, names = match.groups()
            self.declarations.append(match.group(0).strip())
            for name in [n.strip() for n in names.split(",")]:
                bits = [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)] if msb else [name]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        # Plain net-to-net assigns (a scan output on an inner net) are read
        # only where the caller asks for them, as (target, source) pairs.
        self.assigns = []
        if re.search(r"^\s*assign\b", body, re.M):
            statements = len(re.findall(r"^\s*assign\b", body, re.M))
            self.assigns = [(clean(target), clean(source)) for target, source in ASSIGN.findall(body)]
            if not assigns or len(self.assigns) != statements:
                raise SystemExit(f"netlist_patch: {path} has assign statements, which are not read")
        # A bus pin is kept bit by bit (pin[i]), from the concatenation that
        # connects it, most significant bit first.
        self.cells = {}
        self.buses = {}
        for match in INSTANCE.finditer(body):
            master, name, connections = match.groups()
            if master in KEYWORDS:
                continue
            name = clean(name)
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                net = net.strip()
                if not net:
                    continue
                if net.startswith("{"):
                    items = [clean(item) for item in net.strip("{}").split(",")]
                    for position, item in enumerate(items):
                        pins[f"{pin}[{len(items) - 1 - position}]"] = item
                    self.buses.setdefault(name, {})[pin] = len(items)
                else:
                    pins[pin] = clean(net)
            self.cells[name] = [master, pins]

    def drivers(self, library):
        result = {}
        for name, (master, pins) in self.cells.items():
            outputs = library[master]["outputs"] if master in library else {}
            for pin, net in pins.items():
                if pin in outputs:
                    result[net] = (name, pin)
        return result

    def loads(self, library):
        result = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            inputs = library[master]["inputs"] if master in library else []
            for pin, net in pins.items():
                if pin in inputs:
                    result[net].append((name, pin))
        return result


# ------------------------------------------------------------------------------
# Simulation by signatures
# ------------------------------------------------------------------------------

class Signatures:
    """Values of every net over WIDTH random patterns, as one integer each."""

    def __init__(self, netlist, library, width, seed, constants, patterns=()):
        self.netlist = netlist
        self.library = library
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.constants = constants
        self.patterns = patterns
        self.drivers = netlist.drivers(library)
        self.values = {}
        self.compiled = {}

    def random(self, key):
        # Counterexamples of the proof take the first patterns
        value = random.Random(f"{self.seed}:{key}").getrandbits(self.width)
        for position, pattern in enumerate(self.patterns):
            if key in pattern:
                value = value & ~(1 << position) | pattern[key] << position
        return value

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.source(current)
            if source is not None:
                self.values[current] = source
                stack.pop()
                continue
            name, pin = self.drivers[current]
            master, pins = self.netlist.cells[name]
            missing = [pins[p] for p in self.library[master]["inputs"]
                       if p in pins and pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = self.evaluate(name, pin)
            stack.pop()
        return self.values[net]

    def origin(self, net):
        """What a net's value is drawn from, where no gate drives it: a key
        and whether it is inverted, or (None, value) for a constant."""
        if net in ("1'b0", "1'h0"):
            return None, 0
        if net in ("1'b1", "1'h1"):
            return None, 1
        if net in self.constants:
            return None, 1 if self.constants[net] else 0
        if net in self.netlist.inputs:
            return "port:" + net, 0
        if net not in self.drivers:
            return "open:" + net, 0
        name, pin = self.drivers[net]
        master = self.netlist.cells[name][0]
        cell = self.library.get(master)
        if cell is None:
            return f"macro:{name}/{pin}", 0
        if cell["sequential"]:
            # A register's state is keyed by its name, so that both netlists
            # start alike; QN is then the complement of the state's true side.
            function = cell["outputs"].get(pin)
            if cell["state"] and function in cell["state"]:
                return "state:" + name, 0 if function == cell["state"][0] else 1
            return f"clock:{name}/{pin}", 0
        if not cell["outputs"].get(pin):
            return f"open:{name}/{pin}", 0
        return None

    def source(self, net):
        found = self.origin(net)
        if found is None:
            return None
        key, flag = found
        if key is None:
            return self.mask if flag else 0
        value = self.random(key)
        return value ^ self.mask if flag else value

    def evaluate(self, name, pin):
        master, pins = self.netlist.cells[name]
        cell = self.library[master]
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(cell["outputs"][pin])
        inputs = {p: self.values[pins[p]] if p in pins else 0 for p in cell["inputs"]}
        return eval(self.compiled[key], {}, {"v": inputs}) & self.mask


# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

def endpoints(netlist, library, ignore):
    """Pins whose value is used by state or outside: (cell, pin) or ('', port).
    These are the inputs of registers, clock gates and boxes (macros and
    hardened blocks, whose outputs have no function) and the output ports.
    Scan and clock pins, given by pattern, are left out."""
    result = []
    for name, (master, pins) in netlist.cells.items():
        cell = library.get(master)
        if cell is None:
            raise SystemExit(f"netlist_patch: no Liberty view of {master} ({name})")
        box = not any(cell["outputs"].values())
        if not (cell["sequential"] or box):
            continue
        for pin in pins:
            if pin in cell["inputs"] and not any(re.fullmatch(pattern, pin) for pattern in ignore):
                result.append((name, pin))
    result.extend(("", port) for port in netlist.outputs
                  if not any(re.fullmatch(pattern, port) for pattern in ignore))
    return result


def endpoint_net(netlist, endpoint):
    name, pin = endpoint
    if not name:
        return pin
    return netlist.cells[name][1].get(pin)


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

class Patch:
    def __init__(self, old, new, library, old_values, new_values, prefix, inverter):
        self.old, self.new, self.library = old, new, library
        self.old_values, self.new_values = old_values, new_values
        self.prefix, self.inverter = prefix, inverter
        self.index(old_values)
        self.built = {}
        self.built_avoiding = {}
        self.register_outputs = {}
        self.added = {}
        self.new_registers = []
        self.count = 0

    def index(self, old_values):
        """Nets of the patched netlist by signature, from a simulation of it."""
        self.old_values = old_values
        self.by_value = {}
        self.by_complement = {}
        for net in list(old_values.drivers):
            old_values.value(net)
        # A net that holds one value over every pattern is left out. Random
        # patterns never hit a rare decode (such as an opcode's strobe), so
        # every such net looks alike, and a match by signature would stand
        # an unrelated net for it. Such a net is rebuilt from its cone.
        mask = old_values.mask
        for net, value in old_values.values.items():
            if net in self.old.inputs or net.startswith("1'") or value in (0, mask):
                continue
            self.by_value.setdefault(value, net)
        for value, net in list(self.by_value.items()):
            self.by_complement.setdefault(value ^ mask, net)
        self.built = {}
        self.built_avoiding = {}

    def add(self, name, master, connections):
        if name in self.old.cells:
            raise SystemExit(f"netlist_patch: {name} exists already")
        cell = [master, connections]
        self.added[name] = cell
        self.old.cells[name] = cell
        return cell

    def fresh(self, kind):
        self.count += 1
        return f"{self.prefix}_{kind}_{self.count}"

    def build(self, net, avoid=frozenset()):
        """A net of the patched netlist with the value of a revision B net.
        Nets in avoid, the fan-out of a net about to be replaced, are not
        reused, because the replacement would then read itself."""
        if net in self.register_outputs:
            return self.register_outputs[net]
        built = self.built if not avoid else self.built_avoiding.setdefault(avoid, {})
        if net in built:
            return built[net]
        value = self.new_values.value(net)
        result = None
        if net in self.old.inputs or net.startswith("1'"):
            result = net
        elif value in self.by_value and self.by_value[value] not in avoid:
            result = self.by_value[value]
        elif value in self.by_complement and self.by_complement[value] not in avoid:
            result = self.fresh("net")
            self.add(self.fresh("inv"), self.inverter, {"A": self.by_complement[value], "Y": result})
        else:
            name, pin = self.new_values.drivers[net]
            master, pins = self.new.cells[name]
            if self.library[master]["sequential"]:
                if name in self.old.cells:
                    raise SystemExit(f"netlist_patch: register {name} has no matching output {pin}")
                result = self.fresh("net")
                self.register_outputs[net] = result
                self.new_registers.append(name)
                connections = {}
                for p, n in pins.items():
                    connections[p] = result if n == net else (n if p == "CLK" else None)
                self.add(name, master, connections)
                for p, n in pins.items():
                    if p in self.library[master]["inputs"] and p != "CLK":
                        connections[p] = self.build(n)
                return result
            result = self.fresh("net")
            built[net] = result
            connections = {}
            for p, n in pins.items():
                if p == pin:
                    connections[p] = result
                elif p in self.library[master]["inputs"]:
                    connections[p] = self.build(n, avoid)
            self.add(self.fresh("gate"), master, connections)
        built[net] = result
        return result


def fanout(netlist, library, loads, net):
    """Nets that a net reaches through gates, up to registers and boxes."""
    seen, frontier = {net}, [net]
    while frontier:
        current = frontier.pop()
        for name, pin in loads.get(current, []):
            master, pins = netlist.cells[name]
            cell = library.get(master)
            if cell is None or cell["sequential"]:
                continue
            for output in cell["outputs"]:
                target = pins.get(output)
                if target is not None and target not in seen:
                    seen.add(target)
                    frontier.append(target)
    return frozenset(seen)


def dead_cells(netlist, library):
    used = set(netlist.outputs)
    for name, (master, pins) in netlist.cells.items():
        inputs = library[master]["inputs"]
        used.update(net for pin, net in pins.items() if pin in inputs)
    dead = set()
    for name, (master, pins) in netlist.cells.items():
        cell = library[master]
        if cell["sequential"] or not any(cell["outputs"].values()):
            continue
        outputs = [net for pin, net in pins.items() if pin in cell["outputs"]]
        if not any(net in used for net in outputs):
            dead.add(name)
    return dead


def cone(values, net, depth):
    """Nets in the fan-in of a net, nearest first, up to a depth of cells."""
    order, frontier, seen = [], [net], {net}
    for _ in range(depth):
        following = []
        for current in frontier:
            if values.source(current) is not None:
                continue
            name, pin = values.drivers[current]
            master, pins = values.netlist.cells[name]
            for input_pin in values.library[master]["inputs"]:
                source = pins.get(input_pin)
                if source is not None and source not in seen:
                    seen.add(source)
                    order.append(source)
                    following.append(source)
        frontier = following
    return order


def value_with(values, net, override, memo):
    """A net's value in a netlist with some nets' values replaced."""
    if net in override:
        return override[net]
    if net in memo:
        return memo[net]
    if values.source(net) is not None:
        result = values.value(net)
    else:
        name, pin = values.drivers[net]
        master, pins = values.netlist.cells[name]
        cell = values.library[master]
        inputs = {p: value_with(values, pins[p], override, memo) if p in pins else 0 for p in cell["inputs"]}
        key = (master, pin)
        if key not in values.compiled:
            values.compiled[key] = compile_function(cell["outputs"][pin])
        result = eval(values.compiled[key], {}, {"v": inputs}) & values.mask
    memo[net] = result
    return result


OPERATIONS = ("replace", "and", "and_not", "or", "or_not")


def combine(operation, old, new, mask):
    if operation == "replace":
        return new
    if operation == "and":
        return old & new
    if operation == "and_not":
        return old & (new ^ mask)
    if operation == "or":
        return old | new
    return old | (new ^ mask)


def registered(values, net):
    driver = values.drivers.get(net)
    if driver is None:
        return False
    cell = values.library.get(values.netlist.cells[driver[0]][0])
    return bool(cell and cell["sequential"])


def rectify(old_values, new_values, changed, depth):
    """Nets of revision A whose replacement by a net of revision B, or by
    their AND or OR with one, mends changed endpoints: a list of (old net,
    operation, new net, endpoints mended)."""
    old_index = set(old_values.values.values())
    mask = old_values.mask
    replacements = []
    mended = set()
    for endpoint, new_net in changed:
        if endpoint in mended:
            continue
        old_net = endpoint_net(old_values.netlist, endpoint)
        target = new_values.value(new_net)
        # A new register's output is tried first, since a replacement by it
        # adds one gate where a net of new logic brings its cone along.
        fresh = [n for n in cone(new_values, new_net, 2 * depth)
                 if new_values.value(n) not in old_index and (new_values.value(n) ^ mask) not in old_index]
        fresh.sort(key=lambda n: 0 if registered(new_values, n) else 1)
        found = None
        nets = [old_net] + cone(old_values, old_net, depth)
        for candidate in reversed(nets):
            base = old_values.value(candidate)
            # A net's complement in the same cone is replaced alike.
            partners = [n for n in nets if old_values.value(n) == base ^ mask]
            for replacement in fresh:
                for operation in OPERATIONS:
                    value = combine(operation, base, new_values.value(replacement), mask)
                    override = {candidate: value}
                    override.update({n: value ^ mask for n in partners})
                    if value_with(old_values, old_net, override, {}) == target:
                        found = (candidate, partners, operation, replacement, override)
                        break
                if found:
                    break
            if found:
                break
        if not found:
            continue
        candidate, partners, operation, replacement, override = found
        fixes = [other for other, other_new in changed
                 if value_with(old_values, endpoint_net(old_values.netlist, other), override, {})
                 == new_values.value(other_new)]
        replacements.append((candidate, partners, operation, replacement, fixes))
        mended.update(fixes)
    return replacements


def sweep(netlist, library, keep):
    """Gates and buffers that the patch leaves driving nothing are removed,
    repeatedly. Cells that drove nothing before it, such as spare gates,
    are in keep."""
    removed = []
    while True:
        used = set(netlist.outputs)
        for name, (master, pins) in netlist.cells.items():
            inputs = library[master]["inputs"] if master in library else list(pins)
            used.update(net for pin, net in pins.items() if pin in inputs)
        dead = []
        for name, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            if cell is None or cell["sequential"] or name in keep or not cell["outputs"]:
                continue
            outputs = [net for pin, net in pins.items() if pin in cell["outputs"]]
            if outputs and not any(net in used for net in outputs):
                dead.append(name)
        if not dead:
            return removed
        for name in dead:
            del netlist.cells[name]
        removed.extend(dead)


# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

class Graph:
    """An and-inverter graph; a literal is twice a node, plus one if inverted.
    Node 0 is false."""

    def __init__(self):
        self.inputs = {}
        self.ands = {}
        self.table = {}
        self.count = 0

    def input(self, key):
        if key not in self.inputs:
            self.count += 1
            self.inputs[key] = 2 * self.count
        return self.inputs[key]

    def conjoin(self, first, second):
        first, second = min(first, second), max(first, second)
        if first == 0 or first == second ^ 1:
            return 0
        if first == 1 or first == second:
            return second
        if (first, second) not in self.table:
            self.count += 1
            self.table[first, second] = 2 * self.count
            self.ands[2 * self.count] = (first, second)
        return self.table[first, second]

    def write(self, path, output):
        """Binary AIGER of one output's cone, with the inputs' keys as names."""
        needed, stack = set(), [output & ~1]
        while stack:
            node = stack.pop()
            if node in needed or node not in self.ands:
                continue
            needed.add(node)
            stack.extend(child & ~1 for child in self.ands[node])
        leaves = set()
        for node in needed:
            leaves.update(child & ~1 for child in self.ands[node])
        leaves.add(output & ~1)
        inputs = [(key, code) for key, code in self.inputs.items() if code in leaves]
        number = {0: 0}
        for position, (_, code) in enumerate(inputs):
            number[code] = 2 * (position + 1)
        ands = sorted(needed)
        for position, node in enumerate(ands):
            number[node] = 2 * (len(inputs) + position + 1)

        def renumber(literal):
            return number[literal & ~1] | literal & 1

        def encode(delta):
            data = bytearray()
            while delta >= 0x80:
                data.append(delta & 0x7F | 0x80)
                delta >>= 7
            data.append(delta)
            return bytes(data)

        with open(path, "wb") as out:
            out.write(f"aig {len(inputs) + len(ands)} {len(inputs)} 0 1 {len(ands)}\n".encode())
            out.write(f"{renumber(output)}\n".encode())
            for node in ands:
                high, low = sorted((renumber(child) for child in self.ands[node]), reverse=True)
                out.write(encode(number[node] - high) + encode(high - low))
            for position, (key, _) in enumerate(inputs):
                out.write(f"i{position} {key}\n".encode())


class Literal:
    """A graph literal under the operators of compiled Liberty functions."""

    def __init__(self, graph, code):
        self.graph, self.code = graph, code

    def wrap(self, other):
        if isinstance(other, Literal):
            return other.code
        return 1 if other else 0

    def __invert__(self):
        return Literal(self.graph, self.code ^ 1)

    def __and__(self, other):
        return Literal(self.graph, self.graph.conjoin(self.code, self.wrap(other)))

    def __or__(self, other):
        return ~(~self & Literal(self.graph, self.wrap(other) ^ 1))

    def __xor__(self, other):
        other = Literal(self.graph, self.wrap(other))
        return (self & ~other) | (~self & other)

    __rand__, __ror__, __rxor__ = __and__, __or__, __xor__


class Cones:
    """Nets of a netlist as graph literals, on the sources that Signatures
    draws at random, so that a counterexample is a pattern for both."""

    def __init__(self, values, graph):
        self.values, self.graph = values, graph
        self.literals = {}

    def net(self, net):
        values, stack = self.values, [net]
        while stack:
            current = stack[-1]
            if current in self.literals:
                stack.pop()
                continue
            found = values.origin(current)
            if found is not None:
                key, flag = found
                code = flag if key is None else self.graph.input(key) ^ flag
                self.literals[current] = Literal(self.graph, code)
                stack.pop()
                continue
            name, pin = values.drivers[current]
            master, pins = values.netlist.cells[name]
            cell = values.library[master]
            missing = [pins[p] for p in cell["inputs"] if p in pins and pins[p] not in self.literals]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in values.compiled:
                values.compiled[key] = compile_function(cell["outputs"][pin])
            inputs = {p: self.literals[pins[p]] if p in pins else Literal(self.graph, 0)
                      for p in cell["inputs"]}
            result = eval(values.compiled[key], {}, {"v": inputs})
            self.literals[current] = result if isinstance(result, Literal) \
                else Literal(self.graph, 1 if result else 0)
            stack.pop()
        return self.literals[net].code


def prove(old_values, new_values, points, abc):
    """Endpoints whose net in the patched netlist differs from revision B's
    under some pattern, each with that pattern: a list of (endpoint, {key: bit})."""
    graph = Graph()
    old_cones, new_cones = Cones(old_values, graph), Cones(new_values, graph)
    misses = []
    with tempfile.TemporaryDirectory() as folder:
        miter = os.path.join(folder, "miter.aig")
        case = os.path.join(folder, "case.txt")
        for endpoint in points:
            left = old_cones.net(endpoint_net(old_values.netlist, endpoint))
            right = new_cones.net(endpoint_net(new_values.netlist, endpoint))
            if left == right:
                continue
            differ = graph.conjoin(graph.conjoin(left, right ^ 1) ^ 1, graph.conjoin(left ^ 1, right) ^ 1) ^ 1
            graph.write(miter, differ)
            if os.path.exists(case):
                os.remove(case)
            run = subprocess.run([abc, "-c", f"read_aiger {miter}; strash; sat; write_cex -n {case}"],
                                 capture_output=True, text=True)
            if "UNSATISFIABLE" in run.stdout:
                continue
            if "SATISFIABLE" not in run.stdout or not os.path.exists(case):
                raise SystemExit(f"netlist_patch: no verdict on {endpoint}: {run.stdout[-300:]}{run.stderr[-300:]}")
            with open(case) as handle:
                pattern = {key: int(bit) for key, _, bit in
                           (line.strip().rpartition("=") for line in handle) if key}
            misses.append((endpoint, pattern))
    return misses


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def escape(name, ports):
    if re.fullmatch(r"[A-Za-z_]\w*", name) or name in ports or name.startswith("1'"):
        return name
    return "\\" + name + " "


def write_verilog(netlist, path, library):
    nets = set()
    for master, pins in netlist.cells.values():
        nets.update(pins.values())
    ports = set(netlist.inputs) | set(netlist.outputs)
    with open(path, "w") as out:
        out.write(netlist.header + "\n")
        for declaration in netlist.declarations:
            out.write(" " + declaration + "\n")
        for net in sorted(nets - ports):
            if not net.startswith("1'"):
                out.write(f" wire {escape(net, ports)};\n")
        for name, (master, pins) in netlist.cells.items():
            buses = netlist.buses.get(name, {})
            parts = []
            for pin, net in pins.items():
                if net is None:
                    continue
                base = pin.split("[")[0]
                if base in buses:
                    continue
                parts.append(f".{pin}({escape(net, ports)})")
            for base, width in buses.items():
                bits = [escape(pins.get(f"{base}[{i}]", "1'b0"), ports) for i in reversed(range(width))]
                parts.append(f".{base}({{ {', '.join(bits)} }})")
            out.write(f" {master} {escape(name, ports)} ({', '.join(parts)});\n")
        for target, source in getattr(netlist, "assigns", []):
            out.write(f" assign {escape(target, ports)} = {escape(source, ports)};\n")
        out.write("endmodule\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def patch_netlist(arguments, library, constants, patterns):
    # Registers pair by name. Both netlists are simulated from the same random
    # register states, input ports and macro outputs, so that every net gets a
    # signature of its values. An endpoint whose signature differs is mended
    # by replacing one shared net of revision A where that is enough, and
    # otherwise rebuilt from revision B's cone, gate by gate, down to nets
    # whose signatures revision A already has. Equal signatures only point at
    # equal nets, so the caller proves the result.
    old = Netlist(arguments.old, arguments.top)
    new = Netlist(arguments.new, arguments.top)
    old_values = Signatures(old, library, arguments.width, arguments.seed, constants, patterns)
    new_values = Signatures(new, library, arguments.width, arguments.seed, constants, patterns)

    # Every net of revision A gets its signature first, so that any can be reused.
    for net in list(old_values.drivers):
        old_values.value(net)

    changed = []
    for endpoint in endpoints(new, library, arguments.ignore):
        name, pin = endpoint
        new_net = endpoint_net(new, endpoint)
        if new_net is None:
            continue
        if name and name not in old.cells:
            continue
        old_net = endpoint_net(old, endpoint)
        if old_net is None or old_values.value(old_net) != new_values.value(new_net):
            changed.append((endpoint, new_net))

    idle = dead_cells(old, library)
    patch = Patch(old, new, library, old_values, new_values, arguments.prefix, arguments.inverter)
    rewired = []

    # A net of revision A that feeds several changed endpoints is replaced
    # once, where that mends them all and breaks no other endpoint.
    loads = old.loads(library)
    mended = set()
    gates = {"and": (arguments.and_gate, False), "and_not": (arguments.and_gate, True),
             "or": (arguments.or_gate, False), "or_not": (arguments.or_gate, True)}
    for candidate, partners, operation, replacement, fixes in rectify(old_values, new_values, changed,
                                                                       arguments.depth):
        fixes = [f for f in fixes if f not in mended]
        if not fixes:
            continue
        net = patch.build(replacement, fanout(old, library, loads, candidate))
        if operation != "replace":
            master, invert = gates[operation]
            if invert:
                inverted = patch.fresh("net")
                patch.add(patch.fresh("inv"), arguments.inverter, {"A": net, "Y": inverted})
                net = inverted
            joined = patch.fresh("net")
            patch.add(patch.fresh("gate"), master, {"A": candidate, "B": net, "Y": joined})
            net = joined
        moved = 0
        for name, pin in loads.get(candidate, []):
            if name in patch.added or old.cells[name][1].get(pin) != candidate:
                continue
            old.cells[name][1][pin] = net
            moved += 1
        if partners:
            inverted = patch.fresh("net")
            patch.add(patch.fresh("inv"), arguments.inverter, {"A": net, "Y": inverted})
            for partner in partners:
                for name, pin in loads.get(partner, []):
                    if name in patch.added or old.cells[name][1].get(pin) != partner:
                        continue
                    old.cells[name][1][pin] = inverted
                    moved += 1
        mended.update(fixes)
        rewired.append(f"net {candidate}: {operation} with {replacement}, {moved} loads moved, "
                       f"{len(fixes)} endpoints mended")

    # Every endpoint is judged again on the patched netlist; those still wrong
    # get their cone from revision B, built on the patched netlist's nets.
    # New registers are judged with the rest, until nothing differs.
    for _ in range(4):
        check = Signatures(old, library, arguments.width, arguments.seed, constants, patterns)
        broken = [e for e in endpoints(new, library, arguments.ignore)
                  if e[0] in old.cells or not e[0]
                  if endpoint_net(new, e) is not None
                  and check.value(endpoint_net(old, e)) != new_values.value(endpoint_net(new, e))]
        if not broken:
            break
        patch.index(check)
        for endpoint in broken:
            name, pin = endpoint
            if not name:
                raise SystemExit(f"netlist_patch: output port {pin} changes, which is not handled")
            old.cells[name][1][pin] = patch.build(endpoint_net(new, endpoint))
            rewired.append(f"{name}/{pin}")
    else:
        raise SystemExit(f"netlist_patch: {len(broken)} endpoints still differ, such as {broken[0]}")

    # New registers: the clock of a revision A register on the same revision B
    # clock net, and the scan chain after a register that the chain balance
    # chooses near it (scan_balance.py), or after the clock partner where no
    # layout is given.
    scan_links = []
    loads_si = {}
    for cell_name, (master, pins) in old.cells.items():
        if "SI" in pins:
            loads_si[pins["SI"]] = cell_name
    clock_partners = {}
    for register in patch.new_registers:
        new_clock = new.cells[register][1]["CLK"]
        unit = register.split(".")[0]
        index = re.search(r"(\[\d+\])[^\[]*$", register)
        candidates = [n for n, (m, p) in new.cells.items()
                      if n in old.cells and p.get("CLK") == new_clock and "SI" in old.cells[n][1]]
        ranked = sorted(candidates, key=lambda n: (n.split(".")[0] != unit,
                                                   not (index and index.group(1) in n), n))
        if not ranked:
            raise SystemExit(f"netlist_patch: no register of revision A shares the clock of {register}")
        clock_partners[register] = ranked[0]
    scan_partners = {}
    balance_lines = []
    if arguments.positions is not None and patch.new_registers:
        chains = Chains(old, library)
        groups = [list(range(int(first), int(last) + 1))
                  for first, last in (group.split("-") for group in arguments.chain_groups)] \
            if arguments.chain_groups else [list(range(len(chains.chains)))]
        wanted = []
        for register in patch.new_registers:
            partner = clock_partners[register]
            chain = chains.chain_of.get(partner)
            group = next((i for i, members in enumerate(groups) if chain in members), None)
            if group is None:
                raise SystemExit(f"netlist_patch: {partner} lies on no chain of the groups {arguments.chain_groups}")
            wanted.append((register, arguments.positions[partner], register.split(".")[0] + ".", group))
        scan_partners, balance_lines = choose_partners(chains, arguments.positions, wanted, groups)
    for register in patch.new_registers:
        master, connections = patch.added[register]
        clock_partner = clock_partners[register]
        connections["CLK"] = old.cells[clock_partner][1]["CLK"]
        partner = scan_partners.get(register, clock_partner)
        partner_pins = old.cells[partner][1]
        output = next(p for p in library[old.cells[partner][0]]["outputs"])
        successor = loads_si.get(partner_pins[output])
        if successor is None:
            raise SystemExit(f"netlist_patch: {partner} drives no scan input directly")
        connections["SE"] = partner_pins["SE"]
        connections["SI"] = partner_pins[output]
        old.cells[successor][1]["SI"] = connections["QN"]
        loads_si[connections["QN"]] = successor
        loads_si[partner_pins[output]] = register
        patch.added[register][0] = arguments.scan_flop
        scan_links.append(f"{register}: clock of {clock_partner}, chain between {partner} and {successor}")
    scan_links.extend(balance_lines)

    removed = sweep(old, library, keep=idle)
    for name in [n for n in removed if n in patch.added]:
        del patch.added[name]
        removed.remove(name)

    # Endpoints that the patch reaches
    loads = old.loads(library)
    reached = set()
    for name, (master, pins) in patch.added.items():
        for pin in library[master]["outputs"]:
            if pins.get(pin) is not None:
                reached |= fanout(old, library, loads, pins[pin])
    listed = {endpoint for endpoint, _ in changed}
    points = [e for e in endpoints(new, library, arguments.ignore)
              if (e[0] in old.cells or not e[0]) and endpoint_net(new, e) is not None
              and (e in listed or e[0] in patch.added or endpoint_net(old, e) in reached)]
    return old, new, changed, patch, rewired, scan_links, removed, points


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--old", required=True, help="revision A layout netlist")
    parser.add_argument("--new", required=True, help="revision B synthesized netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--width", type=int, default=65536)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--depth", type=int, default=4, help="cells searched back from an endpoint")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--ignore", nargs="*", default=["CLK", "SI", "SE", "clk.*", "scan_.*", "test_mode"],
                        help="pins and ports, by pattern, that are not compared")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--and-gate", default="AND2x2_ASAP7_75t_R")
    parser.add_argument("--or-gate", default="OR2x2_ASAP7_75t_R")
    parser.add_argument("--scan-flop", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--def", dest="def_file",
                        help="revision A's routed layout: new flops then join the chains that balance them")
    parser.add_argument("--chain-groups", nargs="*", default=[],
                        help="FIRST-LAST chain indices balanced together, one group a clock")
    parser.add_argument("--rounds", type=int, default=6, help="patches made before a failing proof stops")
    parser.add_argument("--abc", default="yosys-abc", help="ABC, which proves each endpoint")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    arguments.positions = read_positions(arguments.def_file) if arguments.def_file else None
    constants = {h.split("=")[0]: int(h.split("=")[1]) for h in arguments.hold}

    # Every endpoint that the patch reaches is proved against revision B's
    # netlist. A counterexample joins the patterns and the patch is made
    # again, so that a net that it tells apart is no longer reused.
    patterns = []
    for attempt in range(1, arguments.rounds + 1):
        old, new, changed, patch, rewired, scan_links, removed, points = \
            patch_netlist(arguments, library, constants, patterns)
        misses = prove(Signatures(old, library, 1, arguments.seed, constants),
                       Signatures(new, library, 1, arguments.seed, constants), points, arguments.abc)
        print(f"netlist_patch: round {attempt}, {len(points) - len(misses)} of {len(points)} endpoints proved")
        if not misses:
            break
        patterns.extend(pattern for _, pattern in misses)
    else:
        raise SystemExit(f"netlist_patch: {len(misses)} endpoints differ after {attempt} rounds, "
                         f"such as {misses[0][0]}")

    write_verilog(old, arguments.out, library)
    with open(arguments.report, "w") as out:
        out.write(f"patterns {arguments.width}, {len(patterns)} of them counterexamples\n")
        out.write(f"rounds {attempt}, endpoints proved {len(points)}\n")
        out.write(f"changed endpoints {len(changed)}\n")
        for item in rewired:
            out.write(f"  rewired {item}\n")
        out.write(f"added cells {len(patch.added)}\n")
        for name, (master, _) in sorted(patch.added.items()):
            out.write(f"  added {master} {name}\n")
        out.write(f"new registers {len(patch.new_registers)}\n")
        for line in scan_links:
            out.write(f"  {line}\n")
        out.write(f"removed cells {len(removed)}\n")
        for name in sorted(removed):
            out.write(f"  removed {name}\n")
    print(f"netlist_patch: {len(changed)} endpoints changed, {len(patch.added)} cells added, "
          f"{len(patch.new_registers)} of them registers, {len(removed)} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
