#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# floorplan.py           Outline and macro places from the netlist
# ------------------------------------------------------------------------------

import argparse
import json
import math
import re
import sys
import tomllib

import pins


# ------------------------------------------------------------------------------
# Library and netlist reading
# ------------------------------------------------------------------------------

def read_lef_masters(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                rect = re.search(r"LAYER (\S+) ;\s+RECT ([-\d. ]+);", pin.group(2))
                if rect:
                    pins[pin.group(1)] = (rect.group(1), [float(v) for v in rect.group(2).split()])
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters


def read_instances(path):
    text = open(path).read()
    cells = []
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M):
        master, name = match.group(1), match.group(2)
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cells.append((master, name.lstrip("\\")))
    return cells


def snap(value, step):
    return round(round(value / step) * step, 4)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 4)


# ------------------------------------------------------------------------------
# Slice: columns of macros from the west edge, logic to the east
# ------------------------------------------------------------------------------

def plan_slice(settings, masters, cells, core_width=None):
    outline = settings["outline"]
    macros = settings["macros"]
    swap = settings["scan"]["swap"]

    # Every flop is counted at the size of its scan twin.
    cell_area = 0.0
    macro_area = 0.0
    macro_names = {}
    for master, name in cells:
        if master not in masters:
            sys.exit(f"floorplan.py: no LEF for {master} ({name})")
        base = master.split("_ASAP7")[0]
        if base in swap:
            master = master.replace(base, swap[base], 1)
        size = masters[master]["width"] * masters[master]["height"]
        if masters[master]["class"] == "BLOCK":
            macro_area += size
            macro_names.setdefault(master, []).append(name)
        else:
            cell_area += size

    # Roles by query: the table by master, the banks by master and index.
    roles = {}
    tables = macro_names.get(macros["table_master"], [])
    if len(tables) != 1:
        sys.exit(f"floorplan.py: expected one {macros['table_master']}, found {len(tables)}")
    roles["table"] = (tables[0], macros["table_master"])
    pattern = re.compile(macros["bank_pattern"])
    for name in macro_names.get(macros["bank_master"], []):
        found = pattern.search(name)
        if not found:
            sys.exit(f"floorplan.py: {name} does not match {macros['bank_pattern']}")
        role = f"bank{int(found.group(1))}"
        if role in roles:
            sys.exit(f"floorplan.py: {name} and {roles[role][0]} both give {role}")
        roles[role] = (name, macros["bank_master"])

    wanted = {column.get(side) for column in settings["column"] for side in ("north", "south")}
    wanted.discard(None)
    if set(roles) != wanted:
        sys.exit(f"floorplan.py: macros {sorted(roles)} do not fit the columns {sorted(wanted)}")

    # Height: two banks and the street, in whole rows.
    row = outline["row_height"]
    bank = masters[macros["bank_master"]]
    height = snap_up(2 * bank["height"] + outline["street"], row)

    # Width: the utilization target over that height, unless another
    # implementation's outline is kept.
    width = (cell_area + macro_area) / outline["utilization"] / height
    width = snap_up(width, outline["width_step"])
    if core_width is not None:
        width = core_width

    # Columns from the west edge.  A column's pins face east, so its north macro
    # is mirrored about the y axis and its south one turned by 180 degrees, which
    # puts both read ports next to the street.
    places = {}
    regions = {}
    x = 0.0
    for column in settings["column"]:
        column_width = 0.0
        for side in ("north", "south"):
            role = column.get(side)
            if role is None:
                continue
            master = masters[roles[role][1]]
            y = height - master["height"] if side == "north" else 0.0
            orient = "MY" if side == "north" else "R180"
            places[role] = {
                "instance": roles[role][0],
                "master": roles[role][1],
                "x": snap(x, outline["site_width"]),
                "y": round(y, 4),
                "width": master["width"],
                "height": master["height"],
                "orient": orient,
            }
            column_width = max(column_width, master["width"])

        # The units that own a column's macros are kept in the channel east of
        # it; the width table's unit may also use the area south of the table.
        halo = macros["halo"]
        east = x + column_width + halo
        boxes = [[east, 0.0, x + column_width + column.get("region", column["channel"]) - halo, height]]
        if column.get("south") is None:
            north = places[column["north"]]
            boxes.append([x, 0.0, x + column_width + halo, north["y"] - halo])
        owners = [column[side] for side in ("north", "south") if column.get(side)]
        regions[column["name"]] = {"roles": owners, "boxes": [[round(v, 4) for v in box] for box in boxes]}
        x += column_width + column["channel"]
    east_region = width - x
    if east_region < 0.25 * width:
        sys.exit(f"floorplan.py: only {east_region:.1f} um left east of the macros")

    # Hold band in front of the table's write-data pins.
    band = settings["hold_band"]
    table = places[band["macro"]]
    spans = [rect for pin, (layer, rect) in masters[table["master"]]["pins"].items()
             if pin.startswith(band["pins"])]
    low = min(rect[1] for rect in spans)
    high = max(rect[3] for rect in spans)
    if table["orient"] in ("MX", "R180"):
        low, high = table["height"] - high, table["height"] - low
    band_box = [table["x"] + table["width"], table["y"] + low,
                table["x"] + table["width"] + band["depth"], table["y"] + high]

    # The die leaves a thin margin round the core, because the grid's straps and
    # vias reach a little past the outer rails.
    margin = outline["core_margin"]
    for place in places.values():
        place["x"] = round(place["x"] + margin, 4)
        place["y"] = round(place["y"] + margin, 4)
    band_box = [band_box[0] + margin, band_box[1] + margin, band_box[2] + margin, band_box[3] + margin]

    # The router reaches a macro pin only on a track of its layer. A macro that
    # misses the tracks moves towards the street by the least step that puts
    # its pins on them (12 nm for a bank turned by 180 degrees).
    tracks = macros["pin_tracks"]
    for role, place in places.items():
        master = masters[place["master"]]
        layer, rect = next(value for pin, value in sorted(master["pins"].items())
                           if pin not in ("VDD", "VSS"))
        center = (rect[1] + rect[3]) / 2
        if place["orient"] in ("MX", "R180"):
            center = master["height"] - center
        off = round((place["y"] + center - tracks["offset"]) % tracks["pitch"], 4) % tracks["pitch"]
        if off < 1e-4:
            continue
        step = tracks["pitch"] - off if place["y"] < margin + height / 2 else -off
        place["y"] = round(place["y"] + step, 4)
        if role == band["macro"]:
            band_box = [band_box[0], band_box[1] + step, band_box[2], band_box[3] + step]
    for region in regions.values():
        region["boxes"] = [[round(v + margin, 4) for v in box] for box in region["boxes"]]

    core = width * height
    return {
        "level": settings["level"],
        "design": settings["design"],
        "die": [0.0, 0.0, round(width + 2 * margin, 4), round(height + 2 * margin, 4)],
        "core": [margin, margin, round(width + margin, 4), round(height + margin, 4)],
        "cell_area": round(cell_area, 2),
        "macro_area": round(macro_area, 2),
        "utilization": round((cell_area + macro_area) / core, 4),
        "east_region": round(east_region, 3),
        "macros": places,
        "regions": regions,
        "halo": macros["halo"],
        "hold_band": [round(v, 4) for v in band_box],
        "grid": settings["grid"],
        "settings": {key: settings[key] for key in ("macros", "scan", "pins", "outline", "power", "spares") if key in settings},
    }


# ------------------------------------------------------------------------------
# Top: two columns of slices around the spine, the top's logic in the spine
# ------------------------------------------------------------------------------

def plan_top(settings, masters, cells, ports):
    outline = settings["outline"]
    slices = settings["slices"]
    if slices["master"] not in masters:
        sys.exit(f"floorplan.py: no LEF for {slices['master']}")
    block = masters[slices["master"]]
    if outline["channel"] > outline["channel_max"]:
        sys.exit(f"floorplan.py: channel {outline['channel']} um over {outline['channel_max']}")

    pattern = re.compile(slices["pattern"])
    found = {}
    cell_area = 0.0
    for master, name in cells:
        if master == slices["master"]:
            index = pattern.search(name)
            if not index:
                sys.exit(f"floorplan.py: {name} does not match {slices['pattern']}")
            found[int(index.group(1))] = name
        elif master in masters:
            cell_area += masters[master]["width"] * masters[master]["height"]
        else:
            sys.exit(f"floorplan.py: no LEF for {master} ({name})")
    expected = list(range(2 * outline["rows"]))
    if sorted(found) != expected:
        sys.exit(f"floorplan.py: slices {sorted(found)}, expected {expected}")

    # The spine takes the wider of its least width and the pin rows.
    spans = pins.edge_span(settings, ports)
    spine = max(outline["spine_min"], max(spans.values()) + 2 * settings["pins"]["gap"])
    spine = snap_up(spine, outline["width_step"])

    row = outline["row_height"]
    margin = outline["core_margin"]
    width = 2 * outline["edge_x"] + 2 * block["width"] + spine
    height = 2 * outline["edge_y"] + outline["rows"] * block["height"] + (outline["rows"] - 1) * outline["channel"]
    width = snap_up(width, outline["width_step"])
    height = snap_up(height - 2 * margin, row) + 2 * margin

    places = {}
    for index, name in found.items():
        row_index, east = divmod(index, 2)
        x = outline["edge_x"] + (block["width"] + spine if east else 0.0)
        y = outline["edge_y"] + row_index * (block["height"] + outline["channel"])

        # The slice's pins lie on its own M4 and M6 tracks. They stay on the
        # top's tracks only where the slice stands on a whole step of both
        # pitches, the same for the mirrored copies.
        y = snap(y, slices["track_step"])
        places[f"slice{index}"] = {
            "instance": name,
            "master": slices["master"],
            "x": snap(x, outline["site_width"]),
            "y": round(y, 4),
            "width": block["width"],
            "height": block["height"],
            "orient": slices["east"] if east else slices["west"],
        }

    spine_box = [outline["edge_x"] + block["width"], margin,
                 outline["edge_x"] + block["width"] + spine, height - margin]
    return {
        "level": settings["level"],
        "design": settings["design"],
        "die": [0.0, 0.0, round(width, 4), round(height, 4)],
        "core": [margin, margin, round(width - margin, 4), round(height - margin, 4)],
        "spine": [round(v, 4) for v in spine_box],
        "pin_spans": spans,
        "cell_area": round(cell_area, 2),
        "spine_utilization": round(cell_area / (spine * height), 4),
        "macros": places,
        "halo": slices["halo"],
        "hold_band": None,
        "grid": settings["grid"],
        "settings": {key: settings[key] for key in ("slices", "scan", "pins", "outline", "spares") if key in settings},
    }


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def write_tcl(plan, path):
    lines = [
        f"set die_area    {{{' '.join(f'{v:.4f}' for v in plan['die'])}}}",
        f"set core_area   {{{' '.join(f'{v:.4f}' for v in plan['core'])}}}",
        f"set macro_halo  {plan['halo']}",
    ]
    if plan["hold_band"]:
        lines.append(f"set hold_band   {{{' '.join(f'{v:.4f}' for v in plan['hold_band'])}}}")
    if plan.get("spine"):
        lines.append(f"set spine       {{{' '.join(f'{v:.4f}' for v in plan['spine'])}}}")
    grid = plan["grid"]
    lines.append(f"set rail_width  {grid['rail_width']}")
    lines.append(f"set rail_pitch  {grid['rail_pitch']}")
    for layer, strap in grid.items():
        if not isinstance(strap, dict):
            continue
        lines.append(f"set strap_{layer}  {{{strap['width']} {strap['spacing']} {strap['pitch']} {strap['offset']}}}")
    scan = plan["settings"]["scan"]
    if "macros" in plan["settings"]:
        macros = plan["settings"]["macros"]
        lines.append(f"set table_master  {macros['table_master']}")
        lines.append(f"set bank_pattern  {{{macros['bank_pattern']}}}")
    else:
        slices = plan["settings"]["slices"]
        lines.append(f"set slice_master  {slices['master']}")
        lines.append(f"set slice_pattern {{{slices['pattern']}}}")
        for key in ("cal_chains", "cal_clock", "rd_clock", "slice_chains"):
            lines.append(f"set scan_{key:<12} {scan[key]}")
    lines.append(f"set scan_chains   {scan['chains']}")
    lines.append(f"set scan_enable   {scan['enable']}")
    lines.append(f"set scan_input    {scan['input']}")
    lines.append(f"set scan_output   {scan['output']}")
    lines.append(f"set scan_exclude  {{{' '.join(scan['exclude'])}}}")
    lines.append(f"set scan_swap     {{{' '.join(f'{k} {v}' for k, v in scan['swap'].items())}}}")
    power = plan["settings"].get("power")
    if power:
        lines.append(f"set power_macro_mw {{{' '.join(f'{k} {v}' for k, v in power['macro_mw'].items())}}}")
        lines.append(f"set power_activity {power['activity']}")
        lines.append(f"set power_supply   {power['supply']}")
        lines.append(f"set power_limit    {power['limit_pct']}")
    spares = plan["settings"].get("spares")
    if spares:
        suffix = f"_ASAP7_75t_{spares['flavour']}"
        lines.append(f"set spare_prefix   {spares['prefix']}")
        lines.append(f"set spare_pattern  {{{spares['pattern']}}}")
        lines.append(f"set spare_clusters {spares['clusters']}")
        lines.append(f"set spare_tie      {spares['tie']}{suffix}")
        lines.append(f"set spare_kit      {{{' '.join(cell + suffix for cell in spares['kit'])}}}")
    if plan.get("regions"):
        lines.append("set unit_regions {")
        for name, region in plan["regions"].items():
            boxes = " ".join("{" + " ".join(f"{v:.4f}" for v in box) + "}" for box in region["boxes"])
            lines.append(f"  {name:<10} {{{{{' '.join(region['roles'])}}} {{{boxes}}}}}")
        lines.append("}")
    lines.append("set macro_places {")
    for role, place in sorted(plan["macros"].items()):
        lines.append(f"  {role:<8} {{{place['master']} {place['x']:.4f} {place['y']:.4f} {place['orient']}}}")
    lines.append("}")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--core-width", type=float, help="slice core width in um, in place of the utilization's")
    args = parser.parse_args()

    settings = tomllib.load(open(args.settings, "rb"))
    masters = read_lef_masters(args.lef)
    cells = read_instances(args.netlist)
    if settings["level"] == "top":
        plan = plan_top(settings, masters, cells, pins.read_ports(args.netlist, settings["design"]))
        json.dump(plan, open(args.json, "w"), indent=2)
        write_tcl(plan, args.tcl)
        die = plan["die"]
        print(f"floorplan: {die[2]:.3f} x {die[3]:.3f} um, spine {plan['spine'][2] - plan['spine'][0]:.3f} um "
              f"(pin rows {plan['pin_spans']['south']:.1f} and {plan['pin_spans']['north']:.1f} um), "
              f"cells {plan['cell_area']:.0f} um2, {100 * plan['spine_utilization']:.1f}% of the spine")
        return
    plan = plan_slice(settings, masters, cells, args.core_width)

    json.dump(plan, open(args.json, "w"), indent=2)
    write_tcl(plan, args.tcl)
    die = plan["die"]
    print(f"floorplan: {die[2]:.3f} x {die[3]:.3f} um, cells {plan['cell_area']:.0f} um2, "
          f"macros {plan['macro_area']:.0f} um2, utilization {100 * plan['utilization']:.1f}%, "
          f"east region {plan['east_region']:.1f} um")


if __name__ == "__main__":
    main()
