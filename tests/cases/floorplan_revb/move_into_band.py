#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# move_into_band.py      Deliberate test bug: an ECO cell in the hold band
# ------------------------------------------------------------------------------
"""Copy of revision B's routed slice in which the first cell that the ECO
added stands in the width table's hold band, for the floorplan check of
revision B, which must then fail on the hold band."""

import argparse
import os
import re
import sys
import tomllib

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(root, "scripts"))
import check_floorplan  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--before", required=True, help="revision A's routed DEF")
    parser.add_argument("--after", required=True, help="revision B's routed DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = tomllib.load(open(args.settings, "rb"))
    masters = check_floorplan.read_lef(args.lef)
    before = check_floorplan.read_def(args.before)["components"]
    after = check_floorplan.read_def(args.after)
    table_master = settings["macros"]["table_master"]
    blocks = {name: c for name, c in after["components"].items() if c["master"] == table_master}
    if len(blocks) != 1:
        raise SystemExit(f"move_into_band: {len(blocks)} width tables")
    band = check_floorplan.hold_band_box(settings, blocks, {settings["hold_band"]["macro"]: list(blocks)},
                                         masters)
    added = sorted(name for name, c in after["components"].items()
                   if name not in before and not c["master"].startswith(check_floorplan.PHYSICAL))
    if not added:
        raise SystemExit("move_into_band: the ECO added no cell")
    name = added[0]

    # A site and row inside the band, in database units.
    text = open(args.after).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x = round((band[0] + band[2]) / 2 / settings["outline"]["site_width"]) * settings["outline"]["site_width"]
    y = round((band[1] + band[3]) / 2 / settings["outline"]["row_height"]) * settings["outline"]["row_height"]
    pattern = re.compile(r"^(\s*- " + re.escape(name)
                         + r" \S+.*?\+ PLACED \( )-?\d+ -?\d+( \))", re.M)
    text, count = pattern.subn(lambda m: f"{m.group(1)}{round(x * units)} {round(y * units)}{m.group(2)}",
                               text, count=1)
    if count != 1:
        raise SystemExit(f"move_into_band: {name} not found placed in {args.after}")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(text)
    print(f"move_into_band: {name} moved to ({x:.3f}, {y:.3f}) in the band "
          f"{[round(v, 2) for v in band]}")


if __name__ == "__main__":
    main()
