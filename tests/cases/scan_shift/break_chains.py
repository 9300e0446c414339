#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# break_chains.py        Deliberate test bug: slice netlist with broken chains
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(root, "scripts", "scan_shift"))
import netlist  # noqa: E402
import trace_chains  # noqa: E402

CUT_NET = "scan_shift_cut"


def flop_at(level, chain, position):
    """Scan flop at a position of a chain, counted from scan_in."""
    traced = trace_chains.trace(level, chain, {}, {}, {})
    if traced.faults:
        raise SystemExit(f"chain {chain} of the good netlist does not trace: {traced.faults[0]}")
    if position > traced.length:
        raise SystemExit(f"chain {chain} has only {traced.length} flops")
    return traced.own_flops[traced.length - position]


def reconnect(text, name, pin, net):
    head = re.search(rf"\s{re.escape(name)}\s*\(", text)
    if not head:
        raise SystemExit(f"instance {name} not found in the text")
    end = text.index(");", head.end())
    body = text[head.end():end]
    changed, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", body)
    if count != 1:
        raise SystemExit(f"pin {pin} of {name} found {count} times")
    return text[:head.end()] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Writes a slice netlist with one chain cut and one enable tied low")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit-models", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="+", default=[])
    parser.add_argument("--cut", default="3:100", help="CHAIN:POSITION whose SI is cut")
    parser.add_argument("--enable", default="5:200", help="CHAIN:POSITION whose SE is tied low")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = trace_chains.Library(args.kit_models, args.macro_models)
    module = netlist.read(args.netlist)["tcal_slice"]
    level = trace_chains.Level(module, library)

    cut_chain, cut_position = map(int, args.cut.split(":"))
    enable_chain, enable_position = map(int, args.enable.split(":"))
    cut_flop = flop_at(level, cut_chain, cut_position)
    enable_flop = flop_at(level, enable_chain, enable_position)

    # The cut SI hangs on a net of its own that nothing drives
    text = open(args.netlist).read()
    text = reconnect(text, cut_flop, "SI", CUT_NET)
    text = reconnect(text, enable_flop, "SE", "1'b0")
    first_wire = text.index("\n wire ")
    text = text[:first_wire] + f"\n wire {CUT_NET};" + text[first_wire:]

    with open(args.out, "w") as out:
        out.write(text)
    print(f"chain {cut_chain}: SI of {cut_flop} (flop {cut_position}) cut")
    print(f"chain {enable_chain}: SE of {enable_flop} (flop {enable_position}) tied low")


if __name__ == "__main__":
    main()
