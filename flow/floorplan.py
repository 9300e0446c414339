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

def plan_slice(settings, masters, cells):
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

    # Width: the utilization target over that height.
    width = (cell_area + macro_area) / outline["utilization"] / height
    width = snap_up(width, outline["width_step"])

    # Columns from the west edge.  A column's pins face east, so its north macro
    # is mirrored about the y axis and its south one turned by 180 degrees, which
    # puts both read ports next to the street.
    places = {}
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

    core = width * height
    return {
        "level": settings["level"],
        "design": settings["design"],
        "die": [0.0, 0.0, width, height],
        "core": [0.0, 0.0, width, height],
        "cell_area": round(cell_area, 2),
        "macro_area": round(macro_area, 2),
        "utilization": round((cell_area + macro_area) / core, 4),
        "east_region": round(east_region, 3),
        "macros": places,
        "halo": macros["halo"],
        "hold_band": [round(v, 4) for v in band_box],
        "grid": settings["grid"],
        "settings": {key: settings[key] for key in ("macros", "scan", "pins", "outline", "power")},
    }


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def write_tcl(plan, path):
    lines = [
        f"set die_area    {{{' '.join(f'{v:.4f}' for v in plan['die'])}}}",
        f"set core_area   {{{' '.join(f'{v:.4f}' for v in plan['core'])}}}",
        f"set macro_halo  {plan['halo']}",
        f"set hold_band   {{{' '.join(f'{v:.4f}' for v in plan['hold_band'])}}}",
    ]
    grid = plan["grid"]
    lines.append(f"set rail_width  {grid['rail_width']}")
    lines.append(f"set rail_pitch  {grid['rail_pitch']}")
    for layer in ("M5", "M6"):
        strap = grid[layer]
        lines.append(f"set strap_{layer}  {{{strap['width']} {strap['spacing']} {strap['pitch']} {strap['offset']}}}")
    macros = plan["settings"]["macros"]
    scan = plan["settings"]["scan"]
    lines.append(f"set table_master  {macros['table_master']}")
    lines.append(f"set bank_pattern  {{{macros['bank_pattern']}}}")
    lines.append(f"set scan_chains   {scan['chains']}")
    lines.append(f"set scan_enable   {scan['enable']}")
    lines.append(f"set scan_input    {scan['input']}")
    lines.append(f"set scan_output   {scan['output']}")
    lines.append(f"set scan_exclude  {{{' '.join(scan['exclude'])}}}")
    lines.append(f"set scan_swap     {{{' '.join(f'{k} {v}' for k, v in scan['swap'].items())}}}")
    power = plan["settings"]["power"]
    lines.append(f"set power_macro_mw {{{' '.join(f'{k} {v}' for k, v in power['macro_mw'].items())}}}")
    lines.append(f"set power_activity {power['activity']}")
    lines.append(f"set power_supply   {power['supply']}")
    lines.append(f"set power_limit    {power['limit_pct']}")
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
    args = parser.parse_args()

    settings = tomllib.load(open(args.settings, "rb"))
    masters = read_lef_masters(args.lef)
    cells = read_instances(args.netlist)
    plan = plan_slice(settings, masters, cells)

    json.dump(plan, open(args.json, "w"), indent=2)
    write_tcl(plan, args.tcl)
    die = plan["die"]
    print(f"floorplan: {die[2]:.3f} x {die[3]:.3f} um, cells {plan['cell_area']:.0f} um2, "
          f"macros {plan['macro_area']:.0f} um2, utilization {100 * plan['utilization']:.1f}%, "
          f"east region {plan['east_region']:.1f} um")


if __name__ == "__main__":
    main()
