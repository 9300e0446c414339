#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_count.py           Cells an ECO touched against its base layout
# ------------------------------------------------------------------------------
"""Count the cells that an ECO added, removed, resized or moved in a routed
DEF against the DEF that it started from, and fail when those added, moved or
resized exceed a share of the start's cells. A removed cell is reported but
not counted, since the specification limits the cells that an ECO adds or
moves. Cells that stay but have a pin on another net are reported as
reconnected, spare cells among them by name. Filler and tap cells are left
out, as the sign-off's count of placed cells leaves them out, and fill is
placed again after an ECO."""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|FIRM|LOCKED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def components(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"eco_count: no COMPONENTS section in {path}")
    cells = {}
    for match in COMPONENT.finditer(text[start:end]):
        name, master, rest = match.groups()
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        place = PLACEMENT.search(rest)
        cells[name] = (master, place.groups()[1:] if place else None)
    if not cells:
        raise SystemExit(f"eco_count: no cells read from {path}")
    return cells


NET = re.compile(r"^\s*-\s+(\S+)\s(.*?);", re.S | re.M)
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def connections(path):
    """Each cell's pins and the nets on them, from the NETS section."""
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"eco_count: no NETS section in {path}")
    pins = {}
    for match in NET.finditer(text[start:end]):
        net, body = match.groups()
        body = body.split("+", 1)[0]
        for cell, pin in PIN.findall(body):
            if cell != "PIN":
                pins.setdefault(cell, {})[pin] = net
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--limit-percent", type=float, required=True)
    parser.add_argument("--report")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of spare cells")
    arguments = parser.parse_args()

    before = components(arguments.before)
    after = components(arguments.after)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    common = set(before) & set(after)
    resized = sorted(name for name in common if before[name][0] != after[name][0])
    moved = sorted(name for name in common if before[name][1] != after[name][1])
    touched = len(added) + len(set(resized) | set(moved))
    pins_before = connections(arguments.before)
    pins_after = connections(arguments.after)
    reconnected = sorted(name for name in common
                         if pins_before.get(name, {}) != pins_after.get(name, {}))
    spares = [name for name in reconnected if name.startswith(arguments.spare_prefix)]
    limit = int(len(before) * arguments.limit_percent / 100)

    lines = [f"cells before   {len(before)}",
             f"added          {len(added)}",
             f"removed        {len(removed)}",
             f"resized        {len(resized)}",
             f"moved          {len(moved)}",
             f"reconnected    {len(reconnected)} ({len(spares)} spare cells)",
             f"added, moved or resized {touched}",
             f"limit          {limit} ({arguments.limit_percent:g}% of {len(before)})"]
    verdict = "PASS" if touched <= limit else "FAIL"
    lines.append(f"verdict        {verdict}")
    for title, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                         ("reconnected", reconnected)):
        lines.extend(f"{title}\t{name}" for name in names)
    text = "\n".join(lines) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as out:
            out.write(text)
    print("\n".join(lines[:9]))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
