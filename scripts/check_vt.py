#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_vt.py            SLVT share of a level's standard cells
# ------------------------------------------------------------------------------

import argparse
import re
import sys

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def components(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"{path}: no COMPONENTS section")
    return re.findall(r"^\s*- (\S+) (\S+)", text[start:end], re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=float, default=35.0)
    args = parser.parse_args()

    counts = {name: 0 for name in FLAVOURS.values()}
    unknown = []
    for _, master in components(args.def_file):
        if any(kind in master for kind in PHYSICAL):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if match:
            counts[FLAVOURS[match.group(1)]] += 1
        elif not master.startswith(("fakeram", "tcal_")):
            unknown.append(master)

    if unknown:
        sys.exit(f"cells of no known flavour: {sorted(set(unknown))[:5]}")
    total = sum(counts.values())
    if total == 0:
        sys.exit("no standard cells found")

    share = 100.0 * counts["SLVT"] / total
    for name, count in counts.items():
        print(f"{name:5s} {count:8d}  {100.0 * count / total:5.1f}%")
    print(f"SLVT share {share:.1f}% against at most {args.limit:.1f}%")
    if share > args.limit:
        sys.exit("SLVT share over the limit")


if __name__ == "__main__":
    main()
