#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py     Placed layout against floorplan and scan targets
# ------------------------------------------------------------------------------

import argparse
import re
import sys
import tomllib

ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
           "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
TURNED = {"R90", "R270", "MX90", "MY90"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
BUFFERS = ("BUF", "INV", "HB")


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                rect = re.search(r"RECT ([-\d. ]+);", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                if rect:
                    pins[pin.group(1)] = ([float(v) for v in rect.group(1).split()],
                                          use.group(1) if use else "SIGNAL")
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": ORIENTS[place.group(4)] if place else None,
        }

    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section(text, "PINS"), re.S | re.M):
        body = match.group(3)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", body)
        use = re.search(r"\+ USE (\w+)", body)
        shapes = []
        for layer, x1, y1, x2, y2 in layers:
            if place:
                px, py = float(place.group(1)), float(place.group(2))
                shapes.append((layer, (px + float(x1)) / units, (py + float(y1)) / units,
                               (px + float(x2)) / units, (py + float(y2)) / units))
        pins[match.group(1)] = {"net": match.group(2), "shapes": shapes,
                                "use": use.group(1) if use else "SIGNAL",
                                "placed": place is not None}

    blockages = []
    for match in re.finditer(r"^\s*- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             section(text, "BLOCKAGES"), re.M):
        box = [float(v) / units for v in match.groups()[1:]]
        blockages.append({"soft": "SOFT" in match.group(1), "box": box})

    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.S | re.M):
        terms = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0])
        layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", match.group(2)))
        nets[match.group(1)] = {"terms": terms, "layers": layers}

    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section(text, "SPECIALNETS")))
    return {"die": die, "components": components, "pins": pins, "blockages": blockages,
            "nets": nets, "special_layers": special_layers}


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def outline(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in TURNED:
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def transform(rect, orient, width, height):
    x1, y1, x2, y2 = rect
    if orient in ("MY", "R180"):
        x1, x2 = width - x2, width - x1
    if orient in ("MX", "R180"):
        y1, y2 = height - y2, height - y1
    return [x1, y1, x2, y2]


def pin_side(master, orient):
    signal = [rect for rect, use in master["pins"].values() if use == "SIGNAL"]
    west = sum(1 for rect in signal if rect[0] < 0.01)
    east = sum(1 for rect in signal if rect[2] > master["width"] - 0.01)
    side = "west" if west >= east else "east"
    if orient in ("MY", "R180"):
        side = "east" if side == "west" else "west"
    return side


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def judge(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")
        if ok:
            self.passes += 1
        else:
            self.failures += 1


def check(settings, layout, masters, report):
    if settings["level"] == "top":
        check_top(settings, layout, masters, report)
    else:
        check_slice(settings, layout, masters, report)


def check_slice(settings, layout, masters, report):
    die = layout["die"]
    margin = settings["outline"]["core_margin"]
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    components = layout["components"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = settings["macros"]

    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    report.judge("masters", not unknown, f"{len(unknown)} without LEF {unknown[:3]}")

    placed = {name: c for name, c in components.items() if c["master"] in masters}
    unplaced = [name for name, c in placed.items() if c["x"] is None]
    report.judge("placed", not unplaced, f"{len(unplaced)} unplaced cells")
    placed = {name: c for name, c in placed.items() if c["x"] is not None}

    # Utilization: cells, taps and macros over the core.
    macro_area = 0.0
    cell_area = 0.0
    for component in placed.values():
        master = masters[component["master"]]
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macro_area += area
        elif not component["master"].startswith(("FILLER", "DECAP")):
            cell_area += area
    utilization = (macro_area + cell_area) / core_area
    target = settings["outline"]["utilization"]
    tolerance = settings["outline"]["tolerance"]
    report.judge("utilization", abs(utilization - target) <= tolerance,
                 f"{100 * utilization:.1f}% (cells {cell_area:.0f}, macros {macro_area:.0f}, "
                 f"core {core_area:.0f} um2; target {100 * target:.0f} +- {100 * tolerance:.0f}%)")

    # Macros by query, their orientation, edges and pin sides.
    blocks = {name: c for name, c in placed.items() if masters[c["master"]]["class"] == "BLOCK"}
    wanted = {column.get(side) for column in settings["column"] for side in ("north", "south")}
    wanted.discard(None)
    roles = {}
    pattern = re.compile(macros["bank_pattern"])
    for name, component in blocks.items():
        if component["master"] == macros["table_master"]:
            roles.setdefault("table", []).append(name)
        elif component["master"] == macros["bank_master"] and pattern.search(name):
            roles.setdefault(f"bank{int(pattern.search(name).group(1))}", []).append(name)
    report.judge("macro roles", set(roles) == wanted and all(len(v) == 1 for v in roles.values())
                 and len(blocks) == len(wanted),
                 f"{len(blocks)} macros, roles {sorted(roles)}")

    turned = [name for name, c in blocks.items() if c["orient"] in TURNED]
    report.judge("macro orientation", not turned, f"{len(turned)} turned by 90 degrees {turned[:2]}")

    # A macro may stand off the edge by less than one track of its pin layer.
    reach = macros["pin_tracks"]["pitch"] - 1e-3
    loose = []
    for name, component in blocks.items():
        box = outline(component, masters[component["master"]])
        if abs(box[1] - core[1]) > reach and abs(box[3] - core[3]) > reach:
            loose.append(name)
    report.judge("macro edges", not loose, f"{len(loose)} macros off the north and south core edges")

    # A macro's pins face its logic: the cells on its signal nets lie on that side.
    facing = []
    by_instance = {}
    for net_name, net in layout["nets"].items():
        for instance, pin in net["terms"]:
            by_instance.setdefault(instance, []).append(net_name)
    for name, component in blocks.items():
        master = masters[component["master"]]
        side = pin_side(master, component["orient"])
        box = outline(component, master)
        xs = []
        for net_name in by_instance.get(name, []):
            for instance, pin in layout["nets"][net_name]["terms"]:
                other = placed.get(instance)
                if other and instance != name and masters[other["master"]]["class"] != "BLOCK":
                    xs.append(other["x"])
        if not xs:
            facing.append(f"{name}: no logic on its pins")
            continue
        centre = sum(xs) / len(xs)
        logic_side = "east" if centre > (box[0] + box[2]) / 2 else "west"
        if side != macros["pin_edge"] or side != logic_side:
            facing.append(f"{name}: pins {side}, logic {logic_side}")
    report.judge("macro pin edges", not facing, f"{len(facing)} macros not facing their logic {facing[:2]}")

    # Each channel holds the units that own the macros of the column west of it.
    strays = []
    for column in settings["column"]:
        names = [roles[column[side]][0] for side in ("north", "south")
                 if column.get(side) and column[side] in roles]
        if not names:
            continue
        east = max(outline(blocks[name], masters[blocks[name]["master"]])[2] for name in names)
        width = column.get("region", column["channel"])
        boxes = [[east, core[1], east + width, core[3]]]
        if not column.get("south"):
            box = outline(blocks[names[0]], masters[blocks[names[0]]["master"]])
            boxes.append([core[0], core[1], box[2], box[1]])
        owners = [name.rsplit(".", 2)[0] + "." for name in names]
        members = [c for name, c in placed.items() if name.startswith(tuple(owners))
                   and masters[c["master"]]["class"] != "BLOCK"]
        inside = [c for c in members if any(overlap(outline(c, masters[c["master"]]), box) for box in boxes)]
        share = len(inside) / len(members) if members else 0.0
        if share < 0.9:
            strays.append(f"{column['name']} {100 * share:.0f}%")
    report.judge("channels", not strays, f"columns whose units are under 90% in their channel {strays}")

    # Halos and the hold band.
    halo = macros["halo"]
    keep_outs = []
    for name, component in blocks.items():
        box = outline(component, masters[component["master"]])
        keep_outs.append((name, [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]))
    cells = {name: c for name, c in placed.items() if masters[c["master"]]["class"] != "BLOCK"}
    intruders = []
    for name, component in cells.items():
        box = outline(component, masters[component["master"]])
        for macro, keep_out in keep_outs:
            if overlap(box, keep_out):
                intruders.append(f"{name} in {macro}")
    report.judge("halos", not intruders, f"{len(intruders)} cells inside a halo {intruders[:2]}")

    band_box = hold_band_box(settings, blocks, roles, masters)
    if band_box is None:
        report.judge("hold band", False, "no width table")
    else:
        inside = [name for name, component in cells.items()
                  if not component["master"].startswith(PHYSICAL) and not name.startswith("hold")
                  and overlap(outline(component, masters[component["master"]]), band_box)]
        report.judge("hold band", not inside,
                     f"{len(inside)} logic cells in {[round(v, 2) for v in band_box]} {inside[:2]}")

    # Pins: one edge, allowed layers.
    pins = settings["pins"]
    edge_x = die[2] if pins["edge"] == "east" else die[0]
    misplaced = []
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            misplaced.append(f"{name} unplaced")
            continue
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            if layer not in pins["layers"] or not (abs(x1 - edge_x) < 1e-3 or abs(x2 - edge_x) < 1e-3):
                misplaced.append(f"{name} {layer} at x {x1:.3f}")
    report.judge("pins", not misplaced,
                 f"{len(misplaced)} signal pins off the {pins['edge']} edge or layers {pins['layers']} "
                 f"{misplaced[:2]}")

    check_layers(settings, layout, report)
    check_scan(settings, *scan_layout(layout, placed, masters), masters, report)


def hold_band_box(settings, blocks, roles, masters):
    """The band beside the width table's write-data pins that is kept for
    the table's hold buffers, or None without a table."""
    band = settings["hold_band"]
    table = blocks.get(roles.get(band["macro"], [None])[0])
    if table is None:
        return None
    master = masters[table["master"]]
    box = outline(table, master)
    spans = [transform(rect, table["orient"], master["width"], master["height"])
             for pin, (rect, use) in master["pins"].items() if pin.startswith(band["pins"])]
    low = box[1] + min(rect[1] for rect in spans)
    high = box[1] + max(rect[3] for rect in spans)
    if pin_side(master, table["orient"]) == "east":
        return [box[2], low, box[2] + band["depth"], high]
    return [box[0] - band["depth"], low, box[0], high]


def check_layers(settings, layout, report):
    top = int(settings["outline"]["layers"][1][1:])
    supply_top = int(settings["outline"]["supply_top"][1:])
    signal = set()
    supply = set(layout["special_layers"])
    for pin in layout["pins"].values():
        target = supply if pin["use"] in ("POWER", "GROUND") else signal
        target.update(shape[0] for shape in pin["shapes"])
    for net in layout["nets"].values():
        signal.update(net["layers"])
    above = sorted(layer for layer in signal if int(layer[1:]) > top)
    above += sorted(layer for layer in supply if int(layer[1:]) > supply_top)
    report.judge("layers", not above,
                 f"signal {sorted(signal)}, supply {sorted(supply)}, above the limits: {above}")


def check_scan(settings, layout, placed, masters, report):
    scan = settings["scan"]
    nets = layout["nets"]
    exclude = [re.compile(pattern.replace("*", ".*")) for pattern in scan["exclude"]]

    plain = [name for name, c in placed.items() if c["master"].startswith(("DFF", "SDF") )
             and not c["master"].startswith("SDF") and not any(p.fullmatch(name) for p in exclude)]
    report.judge("scan flops", not plain, f"{len(plain)} flops without scan {plain[:2]}")

    # Loads of each net, and the net that each cell output drives.
    loads = {}
    outputs = {}
    for net_name, net in nets.items():
        for instance, pin in net["terms"]:
            loads.setdefault(net_name, []).append((instance, pin))
            if pin in ("QN", "Q", "Y"):
                outputs[(instance, pin)] = net_name
    pin_net = {name: pin["net"] for name, pin in layout["pins"].items()}

    flops = {name for name, c in placed.items() if c["master"].startswith("SDF")}
    blocks = {name for name, c in placed.items() if masters[c["master"]]["class"] == "BLOCK"
              and f"{scan['input']}[0]" in masters[c["master"]]["pins"]}
    block_pins = {}
    for net_name, terms in loads.items():
        for instance, pin in terms:
            if instance in blocks:
                block_pins[(instance, pin)] = net_name

    def next_element(net, end):
        """The next flop, block scan input or end port behind buffers."""
        frontier = [net]
        visited = set()
        found = []
        while frontier and len(visited) < 64:
            current = frontier.pop(0)
            if current in visited or current is None:
                continue
            visited.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN" and pin == end:
                    found.append(("end", None, current))
                elif pin == "SI" and instance in flops:
                    found.append(("flop", instance, current))
                elif instance in blocks and pin.startswith(scan["input"] + "["):
                    found.append(("block", (instance, pin), current))
                elif pin == "A" and instance in placed and placed[instance]["master"].startswith(BUFFERS):
                    frontier.append(outputs.get((instance, "Y")))
        return found

    on_chain = {}
    block_chains = {}
    lengths = []
    broken = []
    for chain in range(scan["chains"]):
        net = pin_net.get(f"{scan['input']}[{chain}]")
        end = f"{scan['output']}[{chain}]"
        length = 0
        seen = set()
        reached = False
        while net is not None and net not in seen:
            seen.add(net)
            found = next_element(net, end)
            if len(found) != 1:
                broken.append(f"chain {chain} {'splits' if found else 'stops'} at {net}")
                break
            kind, element, net = found[0]
            if kind == "end":
                reached = True
                break
            if kind == "flop":
                on_chain[element] = chain
                length += 1
                net = outputs.get((element, "QN"))
            else:
                instance, pin = element
                block_chains.setdefault(element, []).append(chain)
                net = block_pins.get((instance, pin.replace(scan["input"], scan["output"], 1)))
        if not reached:
            broken.append(f"chain {chain} does not reach {end}")
        lengths.append(length)
    report.judge("scan chains", not broken and len(lengths) == scan["chains"],
                 f"{len(lengths)} chains, own flops {lengths} {broken[:2]}")

    missing = sorted(flops - set(on_chain))
    report.judge("flops on chains", not missing, f"{len(on_chain)} of {len(flops)} {missing[:2]}")

    # Each chain of each block is passed exactly once.
    if blocks:
        wanted = {(b, f"{scan['input']}[{k}]") for b in blocks for k in range(scan["slice_chains"])}
        twice = [key for key, chains in block_chains.items() if len(chains) > 1]
        unused = sorted(wanted - set(block_chains))
        report.judge("block chains", not twice and not unused,
                     f"{len(block_chains)} of {len(wanted)} block chains passed, "
                     f"{len(twice)} twice, unused {unused[:2]}")

    # Chains on one clock are balanced among themselves.
    groups = [range(scan["chains"])]
    if "cal_chains" in scan:
        groups = [range(scan["cal_chains"]), range(scan["cal_chains"], scan["chains"])]
    spreads = [max(lengths[i] for i in group) - min(lengths[i] for i in group) for group in groups]
    report.judge("chain balance", all(spread <= 1 for spread in spreads),
                 f"longest minus shortest {spreads}")


# ------------------------------------------------------------------------------
# Top: slices around the spine
# ------------------------------------------------------------------------------

def check_top(settings, layout, masters, report):
    die = layout["die"]
    frame = settings["outline"]
    slices = settings["slices"]
    components = layout["components"]

    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    report.judge("masters", not unknown, f"{len(unknown)} without LEF {unknown[:3]}")
    placed = {name: c for name, c in components.items() if c["master"] in masters and c["x"] is not None}
    unplaced = [name for name, c in components.items() if c["master"] in masters and c["x"] is None]
    report.judge("placed", not unplaced, f"{len(unplaced)} unplaced cells")

    # Slices by query: index, column and orientation.
    pattern = re.compile(slices["pattern"])
    found = {}
    for name, component in placed.items():
        if component["master"] == slices["master"]:
            match = pattern.search(name)
            found[int(match.group(1)) if match else -1] = (name, component)
    expected = list(range(2 * frame["rows"]))
    report.judge("slices", sorted(found) == expected, f"slice indices {sorted(found)}")

    wrong = []
    boxes = {}
    for index, (name, component) in found.items():
        master = masters[component["master"]]
        boxes[index] = outline(component, master)
        east = index % 2 == 1
        want = slices["east"] if east else slices["west"]
        if component["orient"] != want:
            wrong.append(f"slice {index} {component['orient']} for {want}")
    report.judge("slice orientation", not wrong, f"{len(wrong)} wrong {wrong[:2]}")

    # Spine between the columns, every slice's pins facing it.
    west = [boxes[i] for i in boxes if i % 2 == 0]
    east = [boxes[i] for i in boxes if i % 2 == 1]
    spine = [max(b[2] for b in west), die[1], min(b[0] for b in east), die[3]] if west and east else None
    facing = []
    for index, (name, component) in found.items():
        side = pin_side(masters[component["master"]], component["orient"])
        if side != ("west" if index % 2 else "east"):
            facing.append(f"slice {index} pins {side}")
    report.judge("slice pin edges", not facing and spine is not None,
                 f"spine {spine[2] - spine[0]:.1f} um wide, {len(facing)} slices facing away {facing[:2]}"
                 if spine else "no spine")

    # Channels: between slice rows and at the die edges.
    channels = []
    for column in (west, east):
        column = sorted(column, key=lambda b: b[1])
        channels.append(column[0][1] - die[1])
        channels.append(die[3] - column[-1][3])
        channels += [upper[1] - lower[3] for lower, upper in zip(column, column[1:])]
    channels += [min(b[0] for b in west) - die[0], die[2] - max(b[2] for b in east)]
    widest = max(channels)
    report.judge("channels", widest <= frame["channel_max"] and min(channels) >= 0,
                 f"widest {widest:.2f} um, narrowest {min(channels):.2f} um, limit {frame['channel_max']} um")

    # Halos around the slices.
    halo = slices["halo"]
    intruders = []
    for name, component in placed.items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK":
            continue
        box = outline(component, master)
        for index, slice_box in boxes.items():
            if overlap(box, [slice_box[0] - halo, slice_box[1] - halo, slice_box[2] + halo, slice_box[3] + halo]):
                intruders.append(f"{name} at slice {index}")
    report.judge("halos", not intruders, f"{len(intruders)} cells inside a halo {intruders[:2]}")

    # Pins: each group on its edge and layers, within the spine.
    misplaced = []
    pins = settings["pins"]
    for side in ("south", "north"):
        edge = pins[side]
        groups = [edge["middle"], edge["beside"]] + edge["west"] + edge["east"]
        edge_y = die[1] if side == "south" else die[3]
        for name, pin in layout["pins"].items():
            group = next((g for g in groups if name.startswith(g["prefix"])), None)
            if group is None or pin["use"] in ("POWER", "GROUND"):
                continue
            for layer, x1, y1, x2, y2 in pin["shapes"]:
                if layer not in group["layers"] or not (abs(y1 - edge_y) < 1e-3 or abs(y2 - edge_y) < 1e-3):
                    misplaced.append(f"{name} {layer} at y {y1:.2f}")
                elif spine and not (spine[0] <= x1 and x2 <= spine[2]):
                    misplaced.append(f"{name} outside the spine at x {x1:.2f}")
    signal_pins = [p for p in layout["pins"].values() if p["use"] not in ("POWER", "GROUND")]
    unplaced_pins = [name for name, p in layout["pins"].items()
                     if p["use"] not in ("POWER", "GROUND") and not p["shapes"]]
    report.judge("pins", not misplaced and not unplaced_pins,
                 f"{len(signal_pins)} signal pins, {len(misplaced)} off their edge, layers or the spine "
                 f"{misplaced[:2]}, {len(unplaced_pins)} unplaced")

    check_layers(settings, layout, report)
    check_scan(settings, *scan_layout(layout, placed, masters), masters, report)


def scan_layout(layout, placed, masters):
    """The layout whose scan chains are judged: the one given, or the one
    that --chains-def names (a routed ECO layout)."""
    other = layout.get("chains")
    if other is None:
        return layout, placed
    return other, {name: c for name, c in other["components"].items()
                   if c["master"] in masters and c["x"] is not None}


# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

def apply_eco(layout, before, after):
    """The placed layout with an ECO's cells: the cells that the routed
    layout after the ECO adds, moves or resizes against the routed layout
    before it take their place after it, and the cells that it removes go.
    Fill and taps, which the ECO places anew, are left as they were."""
    def logic(components):
        return {name: c for name, c in components.items() if not c["master"].startswith(PHYSICAL)}
    old, new = logic(before["components"]), logic(after["components"])
    removed = [name for name in old if name not in new]
    changed = [name for name, c in new.items()
               if name not in old or (c["master"], c["x"], c["y"], c["orient"])
               != (old[name]["master"], old[name]["x"], old[name]["y"], old[name]["orient"])]
    components = layout["components"]
    for name in removed:
        components.pop(name, None)
    for name in changed:
        components[name] = dict(new[name])
    return len(removed), len(changed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--eco", nargs=2, metavar=("BEFORE", "AFTER"),
                        help="routed layouts before and after an ECO, whose added, moved, resized "
                             "and removed cells are applied to --def")
    parser.add_argument("--chains-def", help="layout whose scan chains are judged in place of --def")
    args = parser.parse_args()

    settings = tomllib.load(open(args.settings, "rb"))
    masters = read_lef(args.lef)
    layout = read_def(args.def_file)
    if args.eco:
        removed, changed = apply_eco(layout, read_def(args.eco[0]), read_def(args.eco[1]))
        print(f"ECO: {changed} cells added, moved or resized and {removed} removed, "
              f"applied to {args.def_file}")
    if args.chains_def:
        layout["chains"] = read_def(args.chains_def)
        print(f"scan chains judged on {args.chains_def}")
    report = Report()
    check(settings, layout, masters, report)
    print(f"{report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
