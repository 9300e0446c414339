#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco1_netlist.py        Netlist patch of ECO 1 in the routed slice
# ------------------------------------------------------------------------------

"""Add revision B's lane increments to stage 2 of revision A's routed slice and
feed the lane adders from them."""

import argparse
import hashlib
import re
import sys
import time
from collections import defaultdict

import numpy as np

from netlist_patch import Netlist, read_liberty, write_verilog
from scan_balance import Chains, choose_partners, read_positions

LANE_WIDTH = 16
FIELD_WIDTH = 3
BLOCKS = 8

# ------------------------------------------------------------------------------
# Bit-parallel simulation
# ------------------------------------------------------------------------------

# Source bias per block of patterns, as (registers, macro outputs). "and3"
# holds a bit at 1 with probability 1/8, "or6" with 63/64. Register states
# are the flops' QN, so "and" there means mostly ones in the RTL. Uniform
# patterns alone almost never carry through a 16-bit lane or saturate it.
BIAS = [("uniform", "uniform"), ("uniform", "uniform"), ("and3", "or3"), ("and6", "or6"),
        ("or3", "and3"), ("or6", "and6"), ("and3", "and3"), ("or3", "or3")]


def function_of(text, inputs):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"(?<![\w'])([01])(?![\w'])", lambda m: "ONE" if m.group(1) == "1" else "ZERO",
                        expression)
    return f"lambda {', '.join(inputs)}: {expression.strip()}"


class Simulation:
    """Every net's value over a number of patterns, 64 to a uint64 word."""

    def __init__(self, netlist, library, patterns, seed, constants):
        if patterns % (64 * BLOCKS):
            raise SystemExit(f"eco1_netlist: patterns must be a multiple of {64 * BLOCKS}")
        self.netlist = netlist
        self.library = library
        self.words = patterns // 64
        self.seed = seed
        self.constants = constants
        self.ones = np.full(self.words, np.uint64(0xFFFFFFFFFFFFFFFF))
        self.zeros = np.zeros(self.words, dtype=np.uint64)
        self.functions = {}
        self.values = {}
        self.inputs = set(netlist.inputs)
        self.aliases = dict(netlist.assigns)
        self.run()

    def draw(self, key, kind):
        digest = hashlib.blake2b(f"{self.seed}:{key}".encode(), digest_size=8).digest()
        generator = np.random.Generator(np.random.PCG64(int.from_bytes(digest, "little")))
        rows = 1 if kind is None else 6
        raw = np.frombuffer(generator.bytes(8 * rows * self.words), dtype=np.uint64).reshape(rows, self.words)
        result = raw[0].copy()
        if kind is None:
            return result
        size = self.words // BLOCKS
        for block, modes in enumerate(BIAS):
            mode = modes[kind]
            part = slice(block * size, (block + 1) * size)
            if mode == "uniform":
                continue
            count = int(mode[-1])
            combined = raw[0, part].copy()
            for row in range(1, count):
                combined = combined & raw[row, part] if mode.startswith("and") else combined | raw[row, part]
            result[part] = combined
        return result

    def source(self, net, driver):
        if net in ("1'b0", "1'h0"):
            return self.zeros
        if net in ("1'b1", "1'h1"):
            return self.ones
        if net in self.constants:
            return self.ones if self.constants[net] else self.zeros
        if net in self.inputs:
            return self.draw("port:" + net, None)
        if driver is None:
            return self.draw("open:" + net, None)
        name, pin = driver
        master = self.netlist.cells[name][0]
        cell = self.library[master]
        if cell["state"]:
            state = self.draw("state:" + name, 0)
            function = cell["outputs"].get(pin)
            if function == cell["state"][0]:
                return state
            if function == cell["state"][1]:
                return ~state
        if cell["sequential"]:
            return self.draw(f"clock:{name}/{pin}", None)
        return self.draw(f"macro:{name}/{pin}", 1)

    def run(self):
        library, cells = self.library, self.netlist.cells
        drivers = {}
        logic = []
        for name, (master, pins) in cells.items():
            cell = library.get(master)
            if cell is None:
                raise SystemExit(f"eco1_netlist: no Liberty view of {master} ({name})")
            combinational = not cell["sequential"] and all(cell["outputs"].values()) and cell["outputs"]
            buses = cell.get("buses", {})
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in cell["outputs"] or buses.get(pin.split("[")[0]) == "output":
                    drivers[net] = (name, pin)
            if combinational:
                logic.append(name)
        self.drivers = drivers
        logic_set = set(logic)

        # Gates in driving order
        waiting = {}
        followers = defaultdict(list)
        ready = []
        for name in logic:
            master, pins = cells[name]
            sources = {drivers[pins[p]][0] for p in library[master]["inputs"]
                       if pins.get(p) in drivers and drivers[pins[p]][0] in logic_set}
            waiting[name] = len(sources)
            for source in sources:
                followers[source].append(name)
            if not sources:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for follower in followers[name]:
                waiting[follower] -= 1
                if waiting[follower] == 0:
                    ready.append(follower)
        if len(order) != len(logic):
            raise SystemExit(f"eco1_netlist: {len(logic) - len(order)} gates lie on combinational loops")
        for target in self.aliases:
            if target in drivers or any(target in pins.values() for _, pins in cells.values()):
                raise SystemExit(f"eco1_netlist: assigned net {target} is also connected to a cell")

        values = self.values
        for name, (master, pins) in cells.items():
            if name in logic_set:
                continue
            cell = library[master]
            buses = cell.get("buses", {})
            for pin, net in pins.items():
                if net is not None and (pin in cell["outputs"] or buses.get(pin.split("[")[0]) == "output"):
                    values[net] = self.source(net, (name, pin))
        for name in order:
            master, pins = cells[name]
            cell = library[master]
            arguments = [self.value(pins.get(p)) for p in cell["inputs"]]
            for pin in cell["outputs"]:
                if pins.get(pin) is not None:
                    values[pins[pin]] = self.function(master, pin)(*arguments)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.library[master]
            self.functions[key] = eval(function_of(cell["outputs"][pin], cell["inputs"]),
                                       {"ONE": self.ones, "ZERO": self.zeros})
        return self.functions[key]

    def evaluate(self, name, overrides):
        """A gate's outputs, with some input pins given other values."""
        master, pins = self.netlist.cells[name]
        cell = self.library[master]
        arguments = [overrides[p] if p in overrides else self.value(pins.get(p)) for p in cell["inputs"]]
        return [self.function(master, pin)(*arguments) for pin in cell["outputs"]]

    def value(self, net):
        if net is None:
            return self.zeros
        if net in self.aliases:
            return self.value(self.aliases[net])
        if net not in self.values:
            self.values[net] = self.source(net, self.drivers.get(net))
        return self.values[net]


# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

def endpoints(netlist, library, ignore):
    """Inputs of registers, clock gates and macros, bus bits included, and
    the output ports: (cell, pin) or ('', port)."""
    result = []
    for name, (master, pins) in netlist.cells.items():
        cell = library[master]
        if not (cell["sequential"] or not all(cell["outputs"].values()) or not cell["outputs"]):
            continue
        buses = cell.get("buses", {})
        for pin in pins:
            if pin not in cell["inputs"] and buses.get(pin.split("[")[0]) != "input":
                continue
            if not any(re.fullmatch(pattern, pin) for pattern in ignore):
                result.append((name, pin))
    result.extend(("", port) for port in netlist.outputs
                  if not any(re.fullmatch(pattern, port) for pattern in ignore))
    return result


def endpoint_values(simulation, points):
    """Values of the endpoints, None for a cell that the netlist lacks."""
    netlist = simulation.netlist
    return {point: None if point[0] and point[0] not in netlist.cells else
            simulation.value(netlist.cells[point[0]][1].get(point[1]) if point[0] else point[1])
            for point in points}


def compare(simulation, reference, points):
    mine = endpoint_values(simulation, points)
    return [point for point in points
            if mine[point] is None or not np.array_equal(mine[point], reference[point])]


def family(point):
    name, pin = point
    return re.sub(r"\[\d+\]", "[*]", name.split("$")[0]) + "/" + re.sub(r"\[\d+\]", "[*]", pin)


# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------

class Index:
    """Nets by value, either polarity."""

    def __init__(self, simulation):
        self.simulation = simulation
        self.table = defaultdict(list)
        for net, value in simulation.values.items():
            self.table[self.key(value)].append(net)

    @staticmethod
    def key(value):
        return (value[:4] if not value[0] & np.uint64(1) else ~value[:4]).tobytes()

    def find(self, value):
        """(net, polarity) of every net equal to value (True) or to its
        complement (False)."""
        found = []
        for net in self.table.get(self.key(value), []):
            other = self.simulation.values[net]
            if np.array_equal(other, value):
                found.append((net, True))
            elif np.array_equal(other, ~value):
                found.append((net, False))
        return found


def registers_by_name(netlist, library):
    result = {}
    for name, (master, pins) in netlist.cells.items():
        cell = library[master]
        if cell["state"] and "$" in name:
            result[name.split("$")[0]] = name
    return result


def register_output(netlist, name):
    """The register's output net and whether it shows the RTL value."""
    pins = netlist.cells[name][1]
    for pin in ("QN", "Q"):
        if pins.get(pin) is not None:
            return pins[pin], pin == "Q"
    raise SystemExit(f"eco1_netlist: register {name} drives nothing")


def majority(a, b, c):
    return (a & b) | (a & c) | (b & c)


class Lane:
    def __init__(self, bank, lane):
        self.bank = bank
        self.lane = lane
        self.hits = []
        self.marks = []
        self.flops = []
        self.carry_flop = None
        self.carry = []
        self.old_bit = []
        self.carry_out = []
        self.sum_pins = []
        self.sum_loads = []
        self.carry_pins = []
        self.upper_pins = []
        self.dead = set()

    @property
    def label(self):
        return f"{self.bank}lane{self.lane}"


def is_buffer(library, master):
    cell = library[master]
    if len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
        return None
    function = next(iter(cell["outputs"].values())).replace(" ", "").strip("()")
    if function == cell["inputs"][0]:
        return True
    if function == "!" + cell["inputs"][0]:
        return False
    return None


def find_lanes(netlist, library, simulation):
    """Each lane's registers by name, and its carry into bit 3, bit 3 of the
    old word and the carry into bit 4 by value."""
    registers = registers_by_name(netlist, library)
    loads = defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if net is not None and (pin in library[master]["inputs"]
                                    or library[master].get("buses", {}).get(pin.split("[")[0]) == "input"):
                loads[net].append((name, pin))
    for target, source in netlist.assigns:
        loads[source].append(("", target))
    index = Index(simulation)

    def rtl(base):
        if base not in registers:
            raise SystemExit(f"eco1_netlist: no register {base}")
        net, true = register_output(netlist, registers[base])
        value = simulation.value(net)
        return net, (value if true else ~value), true

    banks = sorted({m.group(1) for m in (re.match(r"(.*\.)stage2_hits\[\d+\]$", b) for b in registers) if m})
    lanes = []
    for bank in banks:
        widths = [int(m.group(1)) for m in (re.match(re.escape(bank) + r"stage2_hits\[(\d+)\]$", b)
                                             for b in registers) if m]
        forward = rtl(bank + "stage2_forward")[1]
        memory = netlist.cells.get(bank + "u_sram.u_ram")
        if memory is None:
            raise SystemExit(f"eco1_netlist: no memory {bank}u_sram.u_ram")
        for number in range((max(widths) + 1) // FIELD_WIDTH):
            # Stage 1 feeds the increment adder, and stage 2's flops the lane adder
            lane = Lane(bank, number)
            low = []
            for bit in range(FIELD_WIDTH):
                position = FIELD_WIDTH * number + bit
                lane.flops.append(registers[f"{bank}stage2_hits[{position}]"])
                low.append(rtl(f"{bank}stage2_hits[{position}]")[1])
                for signal, field in ((lane.hits, "stage1_hits"), (lane.marks, "stage1_marks")):
                    net, _, true = rtl(f"{bank}{field}[{position}]")
                    signal.append((net, true))

            # Old word: write data when forwarded, else macro output
            old = []
            for bit in range(FIELD_WIDTH + 1):
                position = LANE_WIDTH * number + bit
                data = rtl(f"{bank}access_wdata[{position}]")[1]
                macro = simulation.value(memory[1].get(f"rd_out[{position}]"))
                old.append((forward & data) | (~forward & macro))
            carry = simulation.zeros
            for bit in range(FIELD_WIDTH):
                carry = majority(old[bit], low[bit], carry)
            lane.carry = index.find(carry)
            lane.old_bit = index.find(old[FIELD_WIDTH])
            lane.carry_out = index.find(carry & old[FIELD_WIDTH])
            for what, found in (("carry into bit 3", lane.carry), ("old bit 3", lane.old_bit)):
                if not found:
                    raise SystemExit(f"eco1_netlist: {lane.label}: no net carries the {what}")

            # Bit 3 of the lane adder reads the carry C and the old bit O
            # there. Past bit 3 the adder uses them only as C & O, and bit 3's
            # sum only as C ^ O, which a test with substituted values tells.
            # A gate that reads O without C lies past bit 3, where O may be
            # merged with higher bits first. A gate whose output is C & O
            # hands its loads over, and so does a gate whose output is C ^ O
            # where it also reads C & O.
            carries = dict(lane.carry)
            olds = dict(lane.old_bit)
            products = dict(lane.carry_out)
            sums = dict(index.find(carry ^ old[FIELD_WIDTH]))
            groups = (carries, olds, products)
            readers = sorted({name for group in groups for net in group
                              for name, _ in loads.get(net, []) if name})
            makers = []
            for name in readers:
                master, pins = netlist.cells[name]
                cell = library[master]
                outputs = [pins[p] for p in cell["outputs"] if pins.get(p)]
                if not outputs:
                    continue
                if is_buffer(library, master) is not None and any(
                        outputs[0] in group and pins[cell["inputs"][0]] in group for group in groups):
                    continue
                if all(o in products for o in outputs):
                    makers.append((name, outputs))
                    continue
                read = [(p, pins[p]) for p in cell["inputs"]
                        if any(pins.get(p) in group for group in groups)]

                def polarity_of(net):
                    return next(group[net] for group in groups if net in group)

                def outcome(carry_value, old_value, product_value):
                    values = {}
                    for pin, net in read:
                        value = (carry_value if net in carries else old_value if net in olds
                                 else product_value)
                        values[pin] = value if polarity_of(net) else ~value
                    return simulation.evaluate(name, values)

                plain = outcome(carry, old[FIELD_WIDTH], carry & old[FIELD_WIDTH])
                product = carry & old[FIELD_WIDTH]
                exclusive = carry ^ old[FIELD_WIDTH]
                reads_carry = any(net in carries or net in products for _, net in read)
                if not reads_carry or all(np.array_equal(a, b)
                                          for a, b in zip(outcome(product, product, product), plain)):
                    lane.upper_pins.extend((name, pin, polarity_of(net)) for pin, net in read
                                           if net not in products)
                elif not any(net in products for _, net in read) and all(
                        np.array_equal(a, b)
                        for a, b in zip(outcome(exclusive, simulation.zeros, simulation.zeros), plain)):
                    lane.sum_pins.extend((name, pin, carries[net]) for pin, net in read if net in carries)
                elif all(o in sums for o in outputs):
                    lane.dead.add(name)
                    for output in outputs:
                        lane.sum_loads.extend((n, p, sums[output]) for n, p in loads.get(output, []) if n)
                else:
                    raise SystemExit(f"eco1_netlist: {lane.label}: {name} ({master}) uses the carry into "
                                     f"bit 3 neither as a sum nor as a carry")
            for name, outputs in makers:
                lane.dead.add(name)
                for output in outputs:
                    lane.carry_pins.extend((n, p, products[output]) for n, p in loads.get(output, [])
                                           if n and n not in lane.dead)
            if not (lane.sum_pins or lane.sum_loads) or not (lane.carry_pins or lane.upper_pins):
                raise SystemExit(f"eco1_netlist: {lane.label}: bit 3 of the lane adder was not found")
            lanes.append(lane)
    return lanes


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

class Builder:
    def __init__(self, netlist, library, flavour, scan_partners=None):
        self.netlist = netlist
        self.library = library
        self.flavour = flavour
        self.scan_partners = scan_partners or {}
        self.added = {}
        self.rewired = []
        self.flops = []
        self.clock_of = {}
        self.scan_loads = defaultdict(list)
        self.clock_sinks = defaultdict(int)
        for name, (master, pins) in netlist.cells.items():
            if pins.get("SI") is not None:
                self.scan_loads[pins["SI"]].append(name)
            if pins.get("CLK") is not None:
                self.clock_sinks[pins["CLK"]] += 1

    def gate(self, name, kind, inputs, outputs=("Y",)):
        master = f"{kind}_ASAP7_75t_{self.flavour}"
        if master not in self.library:
            raise SystemExit(f"eco1_netlist: no cell {master} in the Liberty files")
        if name in self.netlist.cells:
            raise SystemExit(f"eco1_netlist: {name} exists already")
        pins = dict(zip(self.library[master]["inputs"], inputs))
        nets = [f"{name}_{pin.lower()}" for pin in outputs]
        pins.update(zip(outputs, nets))
        self.netlist.cells[name] = [master, pins]
        self.added[name] = master
        return nets[0] if len(nets) == 1 else nets

    def signal(self, name, nets):
        """A signal as {polarity: net}; the missing polarity comes from an inverter."""
        def get(polarity):
            if nets.get(polarity) is None:
                nets[polarity] = self.gate(f"{name}_inv", "INVx1", [nets[not polarity]])
            return nets[polarity]
        return get

    def rewire(self, name, pin, net):
        pins = self.netlist.cells[name][1]
        self.rewired.append((name, pin, pins[pin], net))
        pins[pin] = net

    def flop(self, name, partners, data, output, splice=True):
        """A scan flop of a partner's type on its clock net and scan enable,
        linked into the scan chain right after a register. The clock partner
        is the one with the fewest sinks on its clock net whose QN drives
        exactly one scan input, directly; where the chain balance chose the
        scan partner and no partner's QN does, any partner. The scan partner
        is the register that the chain balance chose (scan_partners), or else
        the clock partner."""
        if name in self.netlist.cells:
            raise SystemExit(f"eco1_netlist: {name} exists already")

        def linkable(register):
            return len(self.scan_loads.get(self.netlist.cells[register][1].get("QN"), [])) == 1
        usable = [p for p in partners if linkable(p)]
        if not usable and name in self.scan_partners:
            usable = list(partners)
        if not usable:
            raise SystemExit(f"eco1_netlist: no scan link to join beside {name}")
        partner = min(usable, key=lambda p: (self.clock_sinks[self.netlist.cells[p][1]["CLK"]],
                                             -partners.index(p)))
        master, pins = self.netlist.cells[partner]
        scan_partner = self.scan_partners.get(name, partner)
        if not linkable(scan_partner):
            raise SystemExit(f"eco1_netlist: {scan_partner} drives no single scan input for {name}")
        link = self.netlist.cells[scan_partner][1]["QN"]
        successor = self.scan_loads[link][0]
        self.netlist.cells[name] = [master, {"CLK": pins["CLK"], "D": data, "QN": output,
                                             "SE": self.netlist.cells[scan_partner][1]["SE"], "SI": link}]
        self.added[name] = master
        self.clock_of[name] = partner
        self.clock_sinks[pins["CLK"]] += 1
        if splice:
            self.rewire(successor, "SI", output)
            self.scan_loads[link] = [name]
            self.scan_loads[output] = [successor]
        self.flops.append((name, scan_partner, successor))
        return output


def build_lane(builder, lane, fault):
    # The increment is added from stage 1's flops into stage 2's. The scan
    # flops give only QN, so the adder takes complements, and it hands the
    # D pins true sums, because QN is the complement of the D clocked in.
    stem = f"{lane.bank}eco1_lane{lane.lane}_"
    hit = [builder.signal(f"{stem}hit{i}", {true: net, not true: None})
           for i, (net, true) in enumerate(lane.hits)]
    mark = [builder.signal(f"{stem}mark{i}", {true: net, not true: None})
            for i, (net, true) in enumerate(lane.marks)]
    gate = builder.gate

    # Bit 0
    carry1_n = gate(stem + "carry1", "OR2x2", [hit[0](False), mark[0](False)])
    kind = "XNOR2x1" if fault == "polarity" else "XOR2x1"
    sum0 = gate(stem + "sum0", kind, [hit[0](False), mark[0](False)])

    # Bit 1
    half1 = gate(stem + "half1", "XOR2x1", [hit[1](False), mark[1](False)])
    sum1 = gate(stem + "sum1", "XNOR2x1", [half1, carry1_n])
    carry2_n = gate(stem + "carry2", "MAJx2", [hit[1](False), mark[1](False), carry1_n])

    # Bit 2, whose full adder gives both sum and carry in true polarity
    carry3, sum2 = gate(stem + "add2", "FAx1", [hit[2](False), mark[2](False), carry2_n], ("CON", "SN"))

    for flop, net in zip(lane.flops, (sum0, sum1, sum2)):
        builder.rewire(flop, "D", net)
    if fault == "bit3":
        return

    # Bit 3 of the increment
    increment3 = {False: builder.flop(lane.carry_flop, lane.flops, carry3, stem + "carry3_qn",
                                      splice=fault != "scan"), True: None}
    increment3_signal = builder.signal(stem + "i3", increment3)

    # Bit 3 of the lane adder becomes a full adder. Its sum takes carry ^
    # increment[3] in place of the carry, and its carry out is the majority
    # of the old bit, the carry and increment[3].
    carry = dict((polarity, net) for net, polarity in reversed(lane.carry))
    old = dict((polarity, net) for net, polarity in reversed(lane.old_bit))
    base = True in carry
    exclusive = {}

    def crossed(polarity):
        if polarity not in exclusive:
            kind = "XOR2x1" if polarity != base else "XNOR2x1"
            exclusive[polarity] = gate(f"{stem}cross3{'' if polarity else '_n'}", kind,
                                       [carry[base], increment3_signal(False)])
        return exclusive[polarity]

    for name, pin, polarity in lane.sum_pins:
        builder.rewire(name, pin, crossed(polarity))

    total = {}
    for name, pin, polarity in lane.sum_loads:
        if polarity not in total:
            side = True in old
            kind = "XOR2x1" if polarity == (side == base) else "XNOR2x1"
            total[polarity] = gate(f"{stem}sum3{'' if polarity else '_n'}", kind, [crossed(base), old[side]])
        builder.rewire(name, pin, total[polarity])

    targets = lane.carry_pins + lane.upper_pins
    needed = {p for _, _, p in targets}

    def cost(polarity):
        missing = sum(signal.get(polarity) is None for signal in (carry, old, increment3))
        return missing + len(needed - {polarity})
    polarity = min((True, False), key=cost)
    carry_signal = builder.signal(stem + "c3", dict(carry))
    old_signal = builder.signal(stem + "o3", dict(old))
    carry4 = gate(stem + "carry4", "MAJx2",
                  [old_signal(polarity), carry_signal(polarity), increment3_signal(polarity)])
    carry4_signal = builder.signal(stem + "c4", {polarity: carry4, not polarity: None})
    for name, pin, wanted in targets:
        builder.rewire(name, pin, carry4_signal(wanted))


def remove_dead(netlist, library, nets, protected):
    """Gates left driving nothing by the rewiring, back through their inputs."""
    used = defaultdict(int)
    for name, (master, pins) in netlist.cells.items():
        cell = library[master]
        buses = cell.get("buses", {})
        for pin, net in pins.items():
            if net is not None and (pin in cell["inputs"] or buses.get(pin.split("[")[0]) == "input"):
                used[net] += 1
    for _, source in netlist.assigns:
        used[source] += 1
    drivers = {}
    for name, (master, pins) in netlist.cells.items():
        for pin in library[master]["outputs"]:
            if pins.get(pin):
                drivers[pins[pin]] = name
    removed = []
    pending = list(nets)
    ports = set(netlist.outputs)
    while pending:
        net = pending.pop()
        name = drivers.get(net)
        if used[net] or net in ports or name is None or name in protected or name not in netlist.cells:
            continue
        master, pins = netlist.cells[name]
        cell = library[master]
        if cell["sequential"] or any(used[pins[p]] for p in cell["outputs"] if pins.get(p)):
            continue
        del netlist.cells[name]
        removed.append(name)
        for pin in cell["inputs"]:
            if pins.get(pin) is not None:
                used[pins[pin]] -= 1
                pending.append(pins[pin])
    return removed


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

def scan_chains(netlist, library):
    """Each chain as its input port, its flops in shift order and its output
    port, and the cells whose output reaches more than one scan input. Scan
    links are traced back through buffers and inverters."""
    drivers = {}
    for name, (master, pins) in netlist.cells.items():
        for pin in library[master]["outputs"]:
            if pins.get(pin) is not None:
                drivers[pins[pin]] = name

    def origin(net):
        while net in drivers:
            name = drivers[net]
            master, pins = netlist.cells[name]
            if is_buffer(library, master) is None:
                return name
            net = pins[library[master]["inputs"][0]]
        return net

    following = {}
    forks = []
    for name, (master, pins) in netlist.cells.items():
        if pins.get("SI") is not None:
            source = origin(pins["SI"])
            if source in following:
                forks.append(source)
            following.setdefault(source, name)
    # A chain's last flop may drive a data port beside its scan output, which
    # the sign-off's export assigns.
    ends = {origin(port): port for port in netlist.outputs if port in drivers}
    ends.update({origin(source): target for target, source in netlist.assigns})

    chains = []
    for port in sorted(p for p in netlist.inputs if p in following):
        flops = [following[port]]
        while flops[-1] in following and len(flops) <= len(netlist.cells):
            flops.append(following[flops[-1]])
        chains.append((port, flops, ends.get(flops[-1])))
    return chains, forks


def expected_chains(chains, flops):
    """Chains with each new flop right after its partner."""
    after = {partner: name for name, partner, _ in flops}
    result = []
    for port, members, end in chains:
        grown = []
        for member in members:
            grown.append(member)
            if member in after:
                grown.append(after[member])
        result.append((port, grown, end))
    return result


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--old", required=True, help="revision A layout netlist")
    parser.add_argument("--new", required=True, help="revision B synthesized netlist")
    parser.add_argument("--top", default="tcal_slice")
    parser.add_argument("--def", dest="def_file", required=True,
                        help="revision A's routed layout, for the places of the registers")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--flavour", default="L", choices=("L", "R", "SL"))
    parser.add_argument("--limit", type=int, default=348, help="instances that may be added or moved")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0", "test_mode=0"],
                        help="PORT=VALUE held in both netlists")
    parser.add_argument("--ignore", nargs="*", default=["CLK", "SI", "SE", "clk.*", "scan_.*", "test_mode"],
                        help="pins and ports, by pattern, that are not compared")
    parser.add_argument("--fault", choices=("bit3", "polarity", "scan"),
                        help="leave out bit 3, invert bit 0 or leave the new flops out of the scan chains, "
                             "to see the check fail")
    arguments = parser.parse_args()
    start = time.time()

    library = read_liberty(arguments.liberty)
    old = Netlist(arguments.old, arguments.top, assigns=True)
    new = Netlist(arguments.new, arguments.top, assigns=True)
    constants = {h.split("=")[0]: int(h.split("=")[1]) for h in arguments.hold}

    # Revision B's endpoint values. Its registers that revision A lacks are
    # built by the patch under the same names.
    new_simulation = Simulation(new, library, arguments.patterns, arguments.seed, constants)
    points = endpoints(new, library, arguments.ignore)
    missing = [p for p in points if p[0] and p[0] in old.cells and p[1] not in old.cells[p[0]][1]]
    if missing:
        raise SystemExit(f"eco1_netlist: {len(missing)} endpoints of revision B are not in revision A, "
                         f"such as {missing[0]}")
    new_registers = sorted({p[0] for p in points if p[0] and p[0] not in old.cells})
    stray = [name for name in new_registers if not library[new.cells[name][0]]["state"]]
    if stray:
        raise SystemExit(f"eco1_netlist: revision B has cells that revision A lacks, such as {stray[0]}")
    reference = endpoint_values(new_simulation, points)
    new_names = registers_by_name(new, library)
    del new_simulation

    # Lanes of revision A
    old_simulation = Simulation(old, library, arguments.patterns, arguments.seed, constants)
    changed = compare(old_simulation, reference, points)
    lanes = find_lanes(old, library, old_simulation)
    del old_simulation
    for lane in lanes:
        lane.carry_flop = new_names.get(f"{lane.bank}stage2_carry[{lane.lane}]")
        if lane.carry_flop is None:
            raise SystemExit(f"eco1_netlist: revision B has no register {lane.bank}stage2_carry[{lane.lane}]")
    unbuilt = sorted(set(new_registers) - {lane.carry_flop for lane in lanes})
    if unbuilt:
        raise SystemExit(f"eco1_netlist: {len(unbuilt)} new registers of revision B have no lane, "
                         f"such as {unbuilt[0]}")

    # Scan and clock pins are left out of the comparison, so they must keep
    # their nets, except the scan inputs that the new flops take over
    fixed = {(name, pin): net for name, (master, pins) in old.cells.items() for pin, net in pins.items()
             if any(re.fullmatch(pattern, pin) for pattern in arguments.ignore)}
    chains, _ = scan_chains(old, library)

    # Chain balance: each new flop joins the chain and link that keep the
    # chains within one flop of each other, near its lane's stage 2 flops.
    positions = read_positions(arguments.def_file)
    traced = Chains(old, library)
    if sorted(map(len, traced.chains)) != sorted(len(flops) for _, flops, _ in chains):
        raise SystemExit("eco1_netlist: the two chain tracers disagree on revision A's chains")
    wanted = []
    for lane in lanes:
        xs = [positions[flop][0] for flop in lane.flops]
        ys = [positions[flop][1] for flop in lane.flops]
        wanted.append((lane.carry_flop, (sum(xs) / len(xs), sum(ys) / len(ys)), lane.bank, 0))
    scan_partners, balance_lines = choose_partners(traced, positions, wanted,
                                                   [list(range(len(traced.chains)))])

    # Patch
    builder = Builder(old, library, arguments.flavour, scan_partners)
    for lane in lanes:
        build_lane(builder, lane, arguments.fault)
    protected = set(builder.added)
    removed = remove_dead(old, library, {before for _, _, before, _ in builder.rewired}, protected)
    write_verilog(old, arguments.out, library)

    # Check of the written netlist
    patched_netlist = Netlist(arguments.out, arguments.top, assigns=True)
    spliced = {(successor, "SI") for _, _, successor in builder.flops}
    unfixed = [key for key, net in fixed.items() if key not in spliced
               and key[0] in patched_netlist.cells and patched_netlist.cells[key[0]][1].get(key[1]) != net]
    if sorted(patched_netlist.assigns) != sorted(old.assigns):
        unfixed.append(("assign", "statements"))
    for name, partner, _ in builder.flops:
        pins = patched_netlist.cells[name][1]
        lane_clocks = {patched_netlist.cells[flop][1]["CLK"] for lane in lanes if lane.carry_flop == name
                       for flop in lane.flops}
        if pins["CLK"] not in lane_clocks or pins["SE"] != patched_netlist.cells[partner][1]["SE"]:
            unfixed.append((name, "CLK or SE"))
    chains_after, forks = scan_chains(patched_netlist, library)
    expected = expected_chains(chains, builder.flops)
    chains_wrong = [chain[0] for chain, wanted in zip(chains_after, expected) if chain != wanted]
    if len(chains_after) != len(chains):
        chains_wrong.append("count")
    chains_wrong.extend(f"fork at {name}" for name in forks)
    lengths_after = [len(flops) for _, flops, _ in chains_after]
    if arguments.fault != "scan" and max(lengths_after) - min(lengths_after) > 1:
        chains_wrong.append(f"lengths {min(lengths_after)} to {max(lengths_after)}")
    patched = Simulation(patched_netlist, library, arguments.patterns, arguments.seed, constants)
    wrong = compare(patched, reference, points)
    del patched
    seconds = time.time() - start

    touched = {name for name, _, _, _ in builder.rewired if name not in builder.added}
    stage2 = {(flop, "D") for lane in lanes for flop in lane.flops}
    kinds = defaultdict(int)
    for name, pin, _, _ in builder.rewired:
        kind = "stage2_hits D" if (name, pin) in stage2 else "scan input" if pin == "SI" else "lane adder"
        kinds[kind] += 1
    families = defaultdict(int)
    for point in changed:
        families[family(point)] += 1
    remaining = defaultdict(int)
    for point in wrong:
        remaining[family(point)] += 1
    added = len(builder.added)
    over = added > arguments.limit
    masters = defaultdict(int)
    for master in builder.added.values():
        masters[master] += 1
    with open(arguments.report, "w") as out:
        out.write(f"patterns {arguments.patterns}\n")
        out.write(f"changed endpoints {len(changed)}\n")
        for name, count in sorted(families.items()):
            out.write(f"  changed {name} {count}\n")
        out.write(f"lanes {len(lanes)}\n")
        for lane in lanes:
            out.write(f"  lane {lane.label}: carry into bit 3 {' '.join(n for n, _ in lane.carry)}, "
                      f"{len(lane.sum_pins)} sum pins, {len(lane.carry_pins)} loads of C & O, "
                      f"{len(lane.upper_pins)} pins past bit 3\n")
        for name, pin, before, after in builder.rewired:
            out.write(f"  rewired {name}/{pin}: {before} -> {after}\n")
        out.write(f"added cells {added}\n")
        for master, count in sorted(masters.items()):
            out.write(f"  type {master} {count}\n")
        for name, master in sorted(builder.added.items()):
            out.write(f"  added {master} {name}\n")
        out.write(f"new registers {len(builder.flops)}\n")
        for name, partner, successor in builder.flops:
            out.write(f"  {name}: clock {patched_netlist.cells[name][1]['CLK']} of {builder.clock_of[name]}, "
                      f"chain between {partner} and {successor}\n")
        out.write("chain balance\n")
        for line in balance_lines:
            out.write(f"  {line}\n")
        out.write(f"removed cells {len(removed)}\n")
        for name in sorted(removed):
            out.write(f"  removed {name}\n")
        out.write(f"rewired pins {len(builder.rewired)} on {len(touched)} instances "
                  f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})\n")
        out.write(f"added or moved {added} of {arguments.limit}\n")
        out.write(f"touched instances {added + len(removed) + len(touched - set(removed))}\n")
        out.write(f"scan and clock pins {len(fixed)}, changed {len(unfixed)}\n")
        for key in unfixed:
            out.write(f"  changed {key[0]}/{key[1]}\n")
        out.write(f"scan chains {len(chains)}, lengths before "
                  f"{' '.join(str(len(flops)) for _, flops, _ in chains)}, after "
                  f"{' '.join(str(len(flops)) for _, flops, _ in chains_after)}, "
                  f"faults against the expected order {len(chains_wrong)}\n")
        out.write(f"endpoints compared {len(points)}, differing after the patch {len(wrong)}\n")
        for name, count in sorted(remaining.items()):
            out.write(f"  differs {name} {count}\n")
        out.write(f"seconds {seconds:.0f}\n")
    print(f"eco1_netlist: {len(lanes)} lanes, {len(changed)} endpoints changed, {added} cells added "
          f"({len(builder.flops)} flops, limit {arguments.limit}), {len(removed)} removed, "
          f"{len(builder.rewired)} pins rewired, {len(wrong)} of {len(points)} endpoints differ after "
          f"the patch, {seconds:.0f} s")
    if wrong:
        print(f"eco1_netlist: FAIL, {len(wrong)} endpoints differ from revision B, such as {wrong[0]}")
    if over:
        print(f"eco1_netlist: FAIL, {added} instances added against a limit of {arguments.limit}")
    if unfixed:
        print(f"eco1_netlist: FAIL, {len(unfixed)} scan or clock pins changed their nets, "
              f"such as {unfixed[0]}")
    if chains_wrong:
        print(f"eco1_netlist: FAIL, {len(chains_wrong)} scan chain faults against revision A's chains "
              f"with the new flops after their partners, such as {chains_wrong[0]}")
    return 1 if wrong or over or unfixed or chains_wrong else 0


if __name__ == "__main__":
    sys.exit(main())
