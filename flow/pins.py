#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# pins.py                Port places on the spine-facing edge
# ------------------------------------------------------------------------------

import argparse
import json
import re
import sys
import tomllib

# ------------------------------------------------------------------------------
# Track grids of the pin layers (offset, pitch) across the edge
# ------------------------------------------------------------------------------

TRACKS = {
    "M4": (0.012, 0.048),
    "M5": (0.012, 0.048),
    "M6": (0.016, 0.064),
    "M7": (0.016, 0.064),
}

WIDTHS = {"M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}


def read_ports(path, design):
    text = open(path).read()
    module = re.search(rf"module\s+{design}\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not module:
        sys.exit(f"pins.py: no module {design} in {path}")
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                             module.group(2), re.M):
        direction, high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if high is None:
                ports.append(name)
            else:
                step = -1 if int(high) >= int(low) else 1
                for bit in range(int(low), int(high) - step, -step):
                    ports.append(f"{name}[{bit}]")
    return ports


def on_track(value, layer):
    offset, pitch = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 4)


def under_strap(y, layer, grid):
    strap = grid.get(layer)
    if strap is None:
        return False
    clearance = strap["spacing"] + WIDTHS[layer] / 2
    low = strap["offset"] - strap["width"] / 2 - clearance
    high = strap["offset"] + 1.5 * strap["width"] + strap["spacing"] + clearance
    phase = (y - low) % strap["pitch"]
    return phase < high - low


def group_of(port, prefixes):
    for prefix in prefixes:
        if port.startswith(prefix):
            return prefix
    return None


def bit_order(port):
    match = re.match(r"(.*?)(?:\[(\d+)\])?$", port)
    return (match.group(1), int(match.group(2) or 0))


# ------------------------------------------------------------------------------
# Places: groups stacked outwards from the clock pin
# ------------------------------------------------------------------------------

def place(settings, plan, ports):
    pins = settings["pins"]
    x_low, y_low, x_high, y_high = plan["die"]
    middle = (y_low + y_high) / 2
    layers = pins["layers"]
    pitch = pins["pitch"]

    groups = {}
    for port in ports:
        if port == pins["clock"]:
            continue
        prefix = group_of(port, pins["south"] + pins["north"])
        if prefix is None:
            sys.exit(f"pins.py: port {port} is in no group")
        groups.setdefault(prefix, []).append(port)
    for members in groups.values():
        members.sort(key=bit_order)

    # Supply straps on a pin layer run to the edge (the offset is the first
    # strap's centre), so a pin that would fall on one goes to the other layer.
    grid = plan.get("grid", {})
    clock_y = middle
    while under_strap(clock_y, pins["clock_layer"], grid):
        clock_y += TRACKS[pins["clock_layer"]][1]
    places = [(pins["clock"], pins["clock_layer"], clock_y)]

    # South of the clock the groups are stacked downwards, north of it upwards.
    for side, direction in (("south", -1), ("north", 1)):
        y = middle + direction * pins["gap"]
        for prefix in pins[side]:
            members = groups.get(prefix, [])
            if direction < 0:
                members = list(reversed(members))
            for index, port in enumerate(members):
                layer = layers[index % len(layers)]
                if under_strap(on_track(y, layer), layer, grid):
                    layer = layers[(index + 1) % len(layers)]
                places.append((port, layer, y))
                y += direction * pitch
            y += direction * (pins["gap"] - pitch)
        if not y_low < y < y_high:
            sys.exit(f"pins.py: the {side} groups run off the edge at {y:.2f} um")

    x = x_high if pins["edge"] == "east" else x_low
    return [(port, layer, x, on_track(y, layer)) for port, layer, y in places]


# ------------------------------------------------------------------------------
# Places along the south and north edges, centred on the spine
# ------------------------------------------------------------------------------

def edge_groups(edge, ports):
    taken = set()

    def members(prefix):
        chosen = sorted((p for p in ports if p.startswith(prefix) and p not in taken), key=bit_order)
        taken.update(chosen)
        return chosen

    middle = members(edge["middle"]["prefix"])
    beside = members(edge["beside"]["prefix"])
    half = (len(beside) + 1) // 2
    west = [(members(group["prefix"]), group["layers"]) for group in edge["west"]]
    east = [(members(group["prefix"]), group["layers"]) for group in edge["east"]]
    sequence = [group for group in reversed(west)]
    sequence.append((beside[:half], edge["beside"]["layers"]))
    sequence.append((middle, edge["middle"]["layers"]))
    sequence.append((beside[half:], edge["beside"]["layers"]))
    sequence.extend(east)
    return sequence, len(west) + 1, taken


def lay_out_edge(settings, edge, ports, blocked=None):
    """Positions along the edge from 0, and the centre of the middle group."""
    pins = settings["pins"]
    sequence, middle_index, taken = edge_groups(edge, ports)
    places = []
    last = {}
    cursor = 0.0
    middle_span = None
    for index, (members, layers) in enumerate(sequence):
        if not members:
            continue
        step = max(pins["tracks"][layer] * TRACKS[layer][1] for layer in layers) / len(layers)
        first = cursor
        for number, port in enumerate(members):
            layer = layers[number % len(layers)]
            least = pins["tracks"][layer] * TRACKS[layer][1]
            x = max(cursor, last.get(layer, -1e9) + least)
            x = on_track(x, layer)
            while (layer in last and x < last[layer] + least - 1e-6) or (blocked and blocked(x, layer)):
                x = round(x + TRACKS[layer][1], 4)
            places.append((port, layer, x))
            last[layer] = x
            cursor = x + step
        if index == middle_index:
            middle_span = (first, cursor - step)
        cursor += pins["gap"]
    return places, middle_span, taken


def edge_span(settings, ports):
    spans = {}
    for side in ("south", "north"):
        places, middle, taken = lay_out_edge(settings, settings["pins"][side], ports)
        spans[side] = places[-1][2] - places[0][2] if places else 0.0
    return spans


def place_edges(settings, plan, ports):
    x_low, y_low, x_high, y_high = plan["die"]
    spine_centre = (plan["spine"][0] + plan["spine"][2]) / 2
    placed = []
    taken_all = set()
    core_x = plan["core"][0]
    clear = settings["pins"].get("clear_straps", [])
    for side in ("south", "north"):
        places, middle, taken = lay_out_edge(settings, settings["pins"][side], ports)
        taken_all |= taken
        shift = spine_centre - (middle[0] + middle[1]) / 2

        # Vertical supply straps stop short of the edge, and a pin right above
        # one has no way down on its own layer: the router left spacing faults
        # there. Such a pin moves along to the next track clear of the straps.
        def blocked(x, layer):
            return layer in clear and under_strap(on_track(x + shift, layer) - core_x, layer, plan["grid"])

        places, middle, taken = lay_out_edge(settings, settings["pins"][side], ports, blocked)
        y = y_low if side == "south" else y_high
        for port, layer, x in places:
            placed.append((port, layer, on_track(x + shift, layer), y))
    missing = [port for port in ports if port not in taken_all]
    if missing:
        sys.exit(f"pins.py: ports in no group {missing[:5]}")
    return placed


def write_edges(places, path):
    with open(path, "w") as out:
        for port, layer, x, y in places:
            width = WIDTHS[layer]
            length = 10 * width
            inward = 1 if y < 1 else -1
            out.write(f"place_pin -pin_name {{{port}}} -layer {layer} "
                      f"-location {{{x:.4f} {y + inward * length / 2:.4f}}} "
                      f"-pin_size {{{width:.3f} {length:.3f}}}\n")


def write_order(places, path, settings_path, edge_of):
    """The pin order of a level, edge by edge, for chip integration."""
    if not path:
        return
    with open(path, "w") as out:
        out.write(f"# Generated by flow/pins.py from {settings_path}; pin centres in um\n")
        out.write("pin,edge,layer,x,y\n")
        for port, layer, x, y in sorted(places, key=lambda p: (edge_of(p[3]), p[2], p[3])):
            out.write(f"{port},{edge_of(y)},{layer},{x:.4f},{y:.4f}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--order", help="pin order table for integration, written as well")
    args = parser.parse_args()

    settings = tomllib.load(open(args.settings, "rb"))
    plan = json.load(open(args.plan))
    ports = read_ports(args.netlist, settings["design"])
    if settings["level"] == "top":
        places = place_edges(settings, plan, ports)
        write_edges(places, args.tcl)
        write_order(places, args.order, args.settings, lambda y: "south" if y < 1 else "north")
        print(f"pins: {len(places)} ports on the south and north edges")
        return
    places = place(settings, plan, ports)

    seen = {}
    for port, layer, x, y in places:
        key = (layer, y)
        if key in seen:
            sys.exit(f"pins.py: {port} and {seen[key]} share {layer} at y {y}")
        seen[key] = port

    with open(args.tcl, "w") as out:
        for port, layer, x, y in places:
            width = WIDTHS[layer]
            length = 10 * width
            inward = -1 if settings["pins"]["edge"] == "east" else 1
            x += inward * length / 2
            out.write(f"place_pin -pin_name {{{port}}} -layer {layer} -location {{{x:.4f} {y:.4f}}} "
                      f"-pin_size {{{length:.3f} {width:.3f}}}\n")
    write_order(places, args.order, args.settings, lambda y: settings["pins"]["edge"])
    print(f"pins: {len(places)} ports on the {settings['pins']['edge']} edge")


if __name__ == "__main__":
    main()
