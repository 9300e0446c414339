#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# revc_spares.py         Revision C netlist patch from spare gates
# ------------------------------------------------------------------------------
"""Patch revision B's routed top so that PASS_DONE records carry the revision
code, with one spare gate and no other cell. A record's bit i is the D net of
the result link's spare data register i. Bit 62 is set in PASS_DONE records
alone (type 4'h4) and bit 0 of the code is the only one that is set, so the
new bit 0 is the old bit 0 ORed with bit 62."""
import argparse
import math
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from netlist_patch import Netlist, read_liberty, write_verilog  # noqa: E402
from scan_balance import read_positions  # noqa: E402

RECORD_REGISTER = "u_res.u_pins.spare_data[{}]$_DFF_P_"
SPARE_PREFIX = "spare_"
TIE_MASTERS = ("TIELO", "TIEHI")


def record_bit(netlist, bit):
    name = RECORD_REGISTER.format(bit)
    if name not in netlist.cells:
        raise SystemExit(f"revc_spares: no register {name}")
    return netlist.cells[name][1]["D"]


def buffered_copies(netlist, library, net, drivers, loads):
    """The net and every net that carries its value through plain buffers."""
    def is_buffer(cell):
        master = netlist.cells[cell][0]
        function = next(iter(library[master]["outputs"].values()), None) or ""
        inputs = library[master]["inputs"]
        return len(inputs) == 1 and function.replace(" ", "").strip("()") == inputs[0]

    root = net
    while root in drivers and is_buffer(drivers[root][0]):
        root = netlist.cells[drivers[root][0]][1][library[netlist.cells[drivers[root][0]][0]]["inputs"][0]]
    copies, pending = [], [root]
    while pending:
        current = pending.pop()
        copies.append(current)
        for cell, _ in loads.get(current, []):
            if is_buffer(cell):
                master = netlist.cells[cell][0]
                pending.append(netlist.cells[cell][1][next(iter(library[master]["outputs"]))])
    return copies


def spare_clusters(netlist, library):
    """Unused spare gates by cluster, with each cluster's tie net."""
    clusters = {}
    for name, (master, pins) in netlist.cells.items():
        if not name.startswith(SPARE_PREFIX):
            continue
        cluster = name.rsplit("_", 1)[0]
        entry = clusters.setdefault(cluster, {"gates": {}, "tie": None})
        if master.startswith(TIE_MASTERS):
            entry["tie"] = next(iter(pins.values()))
            continue
        outputs = library[master]["outputs"]
        if any(pin in pins for pin in outputs):
            continue
        entry["gates"][name] = master
    for cluster, entry in clusters.items():
        if entry["tie"] is None:
            raise SystemExit(f"revc_spares: cluster {cluster} has no tie cell")
        for name in entry["gates"]:
            pins = netlist.cells[name][1]
            if any(net != entry["tie"] for net in pins.values()):
                raise SystemExit(f"revc_spares: spare {name} has an input off its tie net")
    return clusters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="revision B's routed netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="revision B's routed DEF")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="tcal_top")
    parser.add_argument("--gate", default="OR2x2", help="spare kind that makes the OR")
    parser.add_argument("--code-bit", type=int, default=0)
    parser.add_argument("--type-bit", type=int, default=62)
    parser.add_argument("--net", default="revc_record_code_0", help="name of the new bit's net")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist, arguments.top, assigns=True)
    positions = read_positions(arguments.def_file)
    drivers = netlist.drivers(library)
    loads = netlist.loads(library)

    # Record bit 0, PASS_DONE decode and their places
    code_net = record_bit(netlist, arguments.code_bit)
    type_net = record_bit(netlist, arguments.type_bit)
    if code_net == type_net:
        raise SystemExit("revc_spares: code and type bits share a net")
    code_loads = loads[code_net]
    places = [positions[drivers[code_net][0]]] + [positions[cell] for cell, _ in code_loads]
    center = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))

    # Nearest unused spare of the kind
    clusters = spare_clusters(netlist, library)
    choices = []
    for cluster, entry in clusters.items():
        for name, master in entry["gates"].items():
            if master.startswith(arguments.gate + "_"):
                x, y = positions[name]
                choices.append((math.hypot(x - center[0], y - center[1]), name, cluster))
    if not choices:
        raise SystemExit(f"revc_spares: no unused spare {arguments.gate}")
    distance, gate, cluster = min(choices)
    master = netlist.cells[gate][0]
    inputs = library[master]["inputs"]
    output = next(iter(library[master]["outputs"]))
    if len(inputs) != 2:
        raise SystemExit(f"revc_spares: {master} is not a two-input gate")

    # The type bit is taken from the copy that passes nearest the spare
    spare_place = positions[gate]

    def reach(net):
        cells = [drivers[net][0]] + [cell for cell, _ in loads[net]]
        return min(math.hypot(positions[c][0] - spare_place[0], positions[c][1] - spare_place[1])
                   for c in cells if c in positions)

    copies = buffered_copies(netlist, library, type_net, drivers, loads)
    type_net = min(copies, key=reach)

    # Rewire: the spare takes over bit 0's loads
    if arguments.net in {net for _, pins in netlist.cells.values() for net in pins.values()}:
        raise SystemExit(f"revc_spares: net {arguments.net} exists")
    for cell, pin in code_loads:
        netlist.cells[cell][1][pin] = arguments.net
    pins = netlist.cells[gate][1]
    pins[inputs[0]] = code_net
    pins[inputs[1]] = type_net
    pins[output] = arguments.net
    write_verilog(netlist, arguments.out, library)

    # Record of the trace
    lines = [f"record bit {arguments.code_bit}: net {code_net}, driver {drivers[code_net][0]} "
             f"({netlist.cells[drivers[code_net][0]][0]}) at {positions[drivers[code_net][0]]}"]
    for cell, pin in code_loads:
        lines.append(f"  load {cell}/{pin} ({netlist.cells[cell][0]}) at {positions[cell]}")
    for net in copies:
        lines.append(f"record bit {arguments.type_bit} (PASS_DONE): net {net}, driver "
                     f"{drivers[net][0]} ({netlist.cells[drivers[net][0]][0]}) at "
                     f"{positions[drivers[net][0]]}, {len(loads[net])} loads, nearest cell "
                     f"{reach(net):.1f} um from the spare")
    for name, entry in sorted(clusters.items()):
        xs = [positions[g][0] for g in entry["gates"]]
        ys = [positions[g][1] for g in entry["gates"]]
        if xs:
            x, y = sum(xs) / len(xs), sum(ys) / len(ys)
            lines.append(f"cluster {name}: {len(entry['gates'])} unused gates around ({x:.1f}, {y:.1f}), "
                         f"{math.hypot(x - center[0], y - center[1]):.1f} um from bit {arguments.code_bit}'s cells")
    lines.append(f"spare used: {gate} ({master}) of {cluster} at {positions[gate]}, "
                 f"{distance:.1f} um from the centre of bit {arguments.code_bit}'s driver and loads")
    lines.append(f"  {inputs[0]} <- {code_net}, {inputs[1]} <- {type_net}, {output} -> {arguments.net} "
                 f"({len(code_loads)} loads taken over)")
    lines.append(f"cells added 0, removed 0, resized 0; nets changed: {code_net}, {type_net}, "
                 f"{clusters[cluster]['tie']}, {arguments.net} (new)")
    with open(arguments.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[-3:]))


if __name__ == "__main__":
    main()
