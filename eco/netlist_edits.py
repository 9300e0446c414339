#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# netlist_edits.py       Edits that turn one flat netlist into another
# ------------------------------------------------------------------------------
"""List the database edits that turn a layout's netlist into its patched copy:
cells to add and remove, and pins to connect, one edit a line."""
import argparse
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from netlist_patch import Netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the layout")
    parser.add_argument("--new", required=True, help="patched netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="edit list")
    arguments = parser.parse_args()

    old = Netlist(arguments.old, arguments.top, assigns=True)
    new = Netlist(arguments.new, arguments.top, assigns=True)
    if getattr(old, "assigns", None) != getattr(new, "assigns", None):
        raise SystemExit("netlist_edits: the patched netlist changes a port's assign, which is not handled")
    ports = set(new.inputs) | set(new.outputs)

    removed = [name for name in old.cells if name not in new.cells]
    added = [name for name in new.cells if name not in old.cells]
    resized = [name for name in new.cells
               if name in old.cells and new.cells[name][0] != old.cells[name][0]]
    if resized:
        raise SystemExit(f"netlist_edits: {len(resized)} cells change master, such as {resized[0]}")

    lines = []
    for name in removed:
        lines.append(f"remove\t{name}")
    for name in added:
        lines.append(f"add\t{name}\t{new.cells[name][0]}")
    connections = 0
    for name, (master, pins) in new.cells.items():
        before = old.cells.get(name, [master, {}])[1]
        for pin, net in pins.items():
            if before.get(pin) == net:
                continue
            kind = "port" if net in ports else "net"
            lines.append(f"connect\t{name}\t{pin}\t{kind}\t{net}")
            connections += 1
        for pin in before:
            if pin not in pins:
                lines.append(f"disconnect\t{name}\t{pin}")
                connections += 1

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"netlist_edits: {len(added)} cells added, {len(removed)} removed, "
          f"{connections} pin connections changed")


if __name__ == "__main__":
    main()
