#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_balance.py        Scan chains of a flat netlist, and where new flops join
# ------------------------------------------------------------------------------
"""Scan chains of a flat netlist, and the chain and link that each new flop
of an ECO joins, so that the chains of one clock stay within one flop of
each other.

A chain is traced from its scan input port along scan inputs (SI), through
buffers and inverters, and through a block from its scan_in[k] pin to its
scan_out[k] pin. A new flop is linked in right after a partner register of
revision A, whose output then drives the new flop's SI, and the new flop's
QN the SI that the partner drove. The partner is chosen by a least-cost
assignment: each chain of the flop's clock group takes as many new flops as
bring it to the group's longest length after the ECO, and the cost of a
chain is the new scan wiring, the distance from the flop's expected place
to the partner and to the partner's successor, among the registers of the
flop's own unit where there are any on that chain."""
import math
import re
from collections import defaultdict

UNIT_PENALTY = 1000.0  # um, for a partner outside the new flop's unit
NO_PARTNER = 1.0e9     # cost of a chain without a register to link after


def read_positions(path):
    """Placed cells of a DEF, by their netlist name, in um."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = re.search(r"^COMPONENTS \d+ ;", text, re.M)
    end = text.index("END COMPONENTS", start.end())
    positions = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                             text[start.end():end], re.M):
        name = match.group(1).replace("\\", "")
        positions[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return positions


def buffer_polarity(library, master):
    cell = library.get(master)
    if cell is None or len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
        return None
    function = next(iter(cell["outputs"].values())) or ""
    function = function.replace(" ", "").strip("()")
    if function == cell["inputs"][0]:
        return True
    if function == "!" + cell["inputs"][0]:
        return False
    return None


class Chains:
    """Chains by scan input port, their flops in shift order, and for each
    flop the net that it drives into the chain and whether that net feeds
    the next scan input directly."""

    def __init__(self, netlist, library, scan_input="scan_in", scan_output="scan_out"):
        self.netlist = netlist
        loads = defaultdict(list)
        for name, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            inputs = set(cell["inputs"]) if cell else set()
            for pin, net in pins.items():
                if pin in inputs or pin == "SI" or pin.startswith(scan_input + "["):
                    loads[net].append((name, pin))
        self.loads = loads
        ports = sorted((p for p in netlist.inputs if p.startswith(scan_input + "[")),
                       key=lambda p: int(p[len(scan_input) + 1:-1]))
        self.chains = []
        self.chain_of = {}
        self.link = {}
        self.direct = {}
        self.successor = {}
        for index, port in enumerate(ports):
            flops = []
            net = port
            previous = None
            for _ in range(len(netlist.cells) + 1):
                found = self._next(net, library, scan_input, scan_output)
                if found is None:
                    break
                kind, name, via, direct = found
                if kind == "block":
                    if previous is not None:
                        self.successor[previous] = None
                        self.direct[previous] = False
                    previous = None
                    net = via
                    continue
                if previous is not None:
                    self.successor[previous] = name
                    self.direct[previous] = direct
                flops.append(name)
                self.chain_of[name] = index
                master, pins = netlist.cells[name]
                output = next(p for p in library[master]["outputs"])
                self.link[name] = pins[output]
                net = pins[output]
                previous = name
            if previous is not None:
                self.successor[previous] = None
                self.direct[previous] = False
            self.chains.append(flops)

    def _next(self, net, library, scan_input, scan_output):
        """The next flop's scan input behind buffers, or a block to pass."""
        frontier = [(net, True)]
        seen = set()
        while frontier:
            current, direct = frontier.pop(0)
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.loads.get(current, []):
                master, pins = self.netlist.cells[name]
                if pin == "SI":
                    return "flop", name, None, direct
                if pin.startswith(scan_input + "["):
                    return "block", name, pins.get(scan_output + pin[len(scan_input):]), direct
                if buffer_polarity(library, master) is not None:
                    output = next(iter(library[master]["outputs"]))
                    frontier.append((pins.get(output), False))
        return None

    def lengths(self):
        return [len(flops) for flops in self.chains]


def hungarian(cost):
    """Least-cost assignment of each row to a distinct column (rows <= columns)."""
    rows, columns = len(cost), len(cost[0])
    u = [0.0] * (rows + 1)
    v = [0.0] * (columns + 1)
    match = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        match[0] = row
        column0 = 0
        least = [math.inf] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column0] = True
            row0 = match[column0]
            delta = math.inf
            column1 = 0
            for column in range(1, columns + 1):
                if not used[column]:
                    current = cost[row0 - 1][column - 1] - u[row0] - v[column]
                    if current < least[column]:
                        least[column] = current
                        way[column] = column0
                    if least[column] < delta:
                        delta = least[column]
                        column1 = column
            for column in range(columns + 1):
                if used[column]:
                    u[match[column]] += delta
                    v[column] -= delta
                else:
                    least[column] -= delta
            column0 = column1
            if match[column0] == 0:
                break
        while True:
            column1 = way[column0]
            match[column0] = match[column1]
            column0 = column1
            if column0 == 0:
                break
    result = [None] * rows
    for column in range(1, columns + 1):
        if match[column]:
            result[match[column] - 1] = column - 1
    return result


def choose_partners(chains, positions, new_flops, groups):
    """Partner of each new flop.

    new_flops: list of (name, anchor (x, y), unit prefix, group index).
    groups: list of chain index lists, whose lengths are balanced together.
    Returns {name: partner} and a list of report lines."""
    lengths = chains.lengths()
    partners = {}
    lines = []
    for group_index, group in enumerate(groups):
        members = [flop for flop in new_flops if flop[3] == group_index]
        if not members:
            continue
        total = sum(lengths[c] for c in group) + len(members)
        longest = max(max(lengths[c] for c in group), math.ceil(total / len(group)))
        slots = [c for c in group for _ in range(longest - lengths[c])]
        if len(slots) < len(members):
            raise SystemExit(f"scan_balance: {len(members)} new flops for {len(slots)} places")

        # Usable partners: registers whose output feeds the next scan input
        # directly, by chain.
        usable = defaultdict(list)
        for c in group:
            for flop in chains.chains[c]:
                if chains.direct.get(flop) and flop in positions and chains.successor.get(flop) in positions:
                    usable[c].append(flop)

        def link_cost(anchor, unit, flop):
            x, y = anchor
            px, py = positions[flop]
            sx, sy = positions[chains.successor[flop]]
            distance = abs(px - x) + abs(py - y) + abs(sx - x) + abs(sy - y)
            return distance + (0.0 if flop.startswith(unit) else UNIT_PENALTY)

        ranked = {}
        for name, anchor, unit, _ in members:
            for c in group:
                ranked[(name, c)] = sorted(usable[c], key=lambda f: link_cost(anchor, unit, f))
        cost = []
        for name, anchor, unit, _ in members:
            row = []
            for slot, c in enumerate(slots):
                # The n-th place on a chain costs the n-th best link, so that
                # no chain takes more new flops than it has registers to link.
                nth = slot - slots.index(c)
                best = ranked[(name, c)]
                row.append(link_cost(anchor, unit, best[nth]) if len(best) > nth else NO_PARTNER)
            cost.append(row)
        assignment = hungarian(cost)
        taken = set()
        for (name, anchor, unit, _), slot in zip(members, assignment):
            c = slots[slot]
            if not ranked[(name, c)]:
                raise SystemExit(f"scan_balance: no chain with room has a register to link {name} after")
            partner = next((f for f in ranked[(name, c)] if f not in taken), None)
            if partner is None:
                raise SystemExit(f"scan_balance: no partner left on chain {c} for {name}")
            taken.add(partner)
            partners[name] = partner
            lines.append(f"{name}: chain {c}, after {partner} "
                         f"({link_cost(anchor, unit, partner):.1f} um of new scan wiring)")
        after = {c: lengths[c] + sum(1 for s in assignment if slots[s] == c) for c in group}
        lines.append(f"group {group_index}: chains {' '.join(str(c) for c in group)}, lengths before "
                     f"{' '.join(str(lengths[c]) for c in group)}, after "
                     f"{' '.join(str(after[c]) for c in group)}")
    return partners, lines
