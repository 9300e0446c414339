#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_count.py           Cells an ECO touched against its base layout
# ------------------------------------------------------------------------------
"""Count the cells that an ECO added, removed, resized or moved in a routed
DEF against the DEF that it started from, and fail when those added, moved or
resized exceed a share of the start's cells. A removed cell is reported but
not counted, since the specification limits the cells that an ECO adds or
moves. Filler and tap cells are left out, as the sign-off's count of
placed cells leaves them out, and fill is placed again after an ECO."""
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--limit-percent", type=float, required=True)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    before = components(arguments.before)
    after = components(arguments.after)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    common = set(before) & set(after)
    resized = sorted(name for name in common if before[name][0] != after[name][0])
    moved = sorted(name for name in common if before[name][1] != after[name][1])
    touched = len(added) + len(set(resized) | set(moved))
    limit = int(len(before) * arguments.limit_percent / 100)

    lines = [f"cells before   {len(before)}",
             f"added          {len(added)}",
             f"removed        {len(removed)}",
             f"resized        {len(resized)}",
             f"moved          {len(moved)}",
             f"added, moved or resized {touched}",
             f"limit          {limit} ({arguments.limit_percent:g}% of {len(before)})"]
    verdict = "PASS" if touched <= limit else "FAIL"
    lines.append(f"verdict        {verdict}")
    for title, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        lines.extend(f"{title}\t{name}" for name in names)
    text = "\n".join(lines) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as out:
            out.write(text)
    print("\n".join(lines[:8]))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
