#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# splice_nets.py         Routed nets of a scratch DEF into the base DEF
# ------------------------------------------------------------------------------
"""Write the base DEF with the listed nets' entries taken from scratch DEFs,
each with its own list, new nets where the writer would put them. Every other
line of the base stays as it is."""
import argparse
import re
import sys

ENTRY = re.compile(r"^    - (\S+) .*?;\n", re.M | re.S)


def nets_section(text, path):
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = text.find("\nEND NETS", start.end() if start else 0)
    if not start or end < 0:
        sys.exit(f"splice_nets: no NETS section in {path}")
    return start, end + 1


def entries(text, start, end):
    found = {}
    for match in ENTRY.finditer(text, start.end(), end):
        found[match.group(1).replace("\\", "")] = match
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", action="append", required=True, metavar="DEF=NETS",
                        help="a scratch DEF and the file of the nets taken from it, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    base = open(arguments.base).read()
    base_start, base_end = nets_section(base, arguments.base)
    base_entries = entries(base, base_start, base_end)

    routed_entries = {}
    names = []
    for item in arguments.routed:
        path, _, listing = item.partition("=")
        text = open(path).read()
        start, end = nets_section(text, path)
        found = entries(text, start, end)
        for name in (line.strip().replace("\\", "") for line in open(listing) if line.strip()):
            if name not in found:
                sys.exit(f"splice_nets: {name} is not in {path}")
            if "+ ROUTED" not in found[name].group(0):
                sys.exit(f"splice_nets: {name} has no wiring in {path}")
            if name in routed_entries:
                sys.exit(f"splice_nets: {name} is listed twice")
            routed_entries[name] = found[name]
            names.append(name)

    replaced = [name for name in names if name in base_entries]
    added = [name for name in names if name not in base_entries]

    # The writer keeps nets in the order of their names, so a new net goes
    # where the database would write it.
    pieces, position = [], base_start.end()
    pending = sorted((routed_entries[name].group(1), name) for name in added)
    for match in sorted(base_entries.values(), key=lambda m: m.start()):
        while pending and pending[0][0] < match.group(1):
            pieces.append(base[position:match.start()])
            pieces.append(routed_entries[pending.pop(0)[1]].group(0))
            position = match.start()
        name = match.group(1).replace("\\", "")
        if name in replaced:
            pieces.append(base[position:match.start()])
            pieces.append(routed_entries[name].group(0))
            position = match.end()
    pieces.append(base[position:base_end])
    for _, name in pending:
        pieces.append(routed_entries[name].group(0))
    pieces.insert(0, base[:base_start.end()])
    pieces.append(base[base_end:])
    text = "".join(pieces)
    count = int(base_start.group(1)) + len(added)
    text = text[:base_start.start()] + f"NETS {count} ;\n" + text[base_start.end():]

    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"splice_nets: {len(replaced)} nets replaced, {len(added)} added: {' '.join(names)}")


if __name__ == "__main__":
    main()
