#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# mask_diff.py           Layers that differ between two GDS layouts
# ------------------------------------------------------------------------------
"""Compare two GDS files of one design layer by layer. Cells other than the
top must be equal in both. In the top, its own shapes and the shapes of the
instances found in one file only are XORed on each layer, so a layer that
differs is a mask that the change costs. Layers named as base layers (those
below the first metal) must not differ."""
import argparse
import re
import sys

import klayout.db as db

BASE_LAYERS = {"well", "fin", "Gate", "Dummy", "GCut", "Active", "Nselect", "Pselect", "LIG", "LISD",
               "V0", "SDT", "Poly", "Boundary"}


def layer_names(path):
    """GDS layer/datatype to 'NAME purpose' from a KLayout layer properties file."""
    names = {}
    text = open(path).read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        match = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s*(.*)", name)
        spec = re.match(r"(\d+)/(\d+)", source)
        if match and spec:
            names[(int(spec.group(1)), int(spec.group(2)))] = (match.group(3), match.group(4).strip())
    return names


def instances(cell, layout):
    result = {}
    for instance in cell.each_inst():
        key = (layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.is_regular_array(),
               str(instance.a), str(instance.b), instance.na, instance.nb)
        result[key] = result.get(key, 0) + 1
    return result


def cell_signature(layout, cell):
    parts = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            parts.append((info.layer, info.datatype, tuple(shapes)))
    parts.append(tuple(sorted(instances(cell, layout).items())))
    return hash(tuple(parts))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    names = layer_names(arguments.layers)
    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        if layout.cell(arguments.top) is None:
            sys.exit(f"mask_diff: no cell {arguments.top} in {path}")
        layouts.append(layout)
    before, after = layouts
    if abs(before.dbu - after.dbu) > 1e-12:
        sys.exit("mask_diff: the two files have different database units")

    # Cells below the top must be the same
    faults = []
    names_before = {cell.name for cell in before.each_cell()}
    names_after = {cell.name for cell in after.each_cell()}
    for name in sorted(names_before ^ names_after):
        if name != arguments.top:
            faults.append(f"cell {name} is in one file only")
    for name in sorted(names_before & names_after):
        if name == arguments.top:
            continue
        if cell_signature(before, before.cell(name)) != cell_signature(after, after.cell(name)):
            faults.append(f"cell {name} differs")

    # Instances of the top found in one file only
    top_before, top_after = before.cell(arguments.top), after.cell(arguments.top)
    counts_before, counts_after = instances(top_before, before), instances(top_after, after)
    only_before = {key for key in counts_before if counts_before[key] != counts_after.get(key, 0)}
    only_after = {key for key in counts_after if counts_after[key] != counts_before.get(key, 0)}
    lone_cells = sorted({key[0] for key in only_before | only_after})

    def lone_instances(layout, top, lone):
        found = []
        for instance in top.each_inst():
            key = (layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.is_regular_array(),
                   str(instance.a), str(instance.b), instance.na, instance.nb)
            if key in lone:
                if instance.is_regular_array():
                    sys.exit(f"mask_diff: array of {key[0]} in one file only, which is not handled")
                found.append((instance.cell_index, instance.cplx_trans))
        return found

    lone_before = lone_instances(before, top_before, only_before)
    lone_after = lone_instances(after, top_after, only_after)

    def region(layout, top, index, lone):
        result = db.Region(top.shapes(index))
        for cell_index, transform in lone:
            result += db.Region(layout.cell(cell_index).begin_shapes_rec(index)).transformed(transform)
        return result

    # Layer by layer
    keys = {(before.get_info(i).layer, before.get_info(i).datatype) for i in before.layer_indexes()}
    keys |= {(after.get_info(i).layer, after.get_info(i).datatype) for i in after.layer_indexes()}
    rows, differing = [], []
    for layer, datatype in sorted(keys):
        index_before = before.find_layer(layer, datatype)
        index_after = after.find_layer(layer, datatype)
        empty = db.Region()
        shapes_before = region(before, top_before, index_before, lone_before) if index_before is not None else empty
        shapes_after = region(after, top_after, index_after, lone_after) if index_after is not None else empty
        difference = shapes_before ^ shapes_after
        name, purpose = names.get((layer, datatype), (f"{layer}/{datatype}", ""))
        if difference.is_empty():
            continue
        area = difference.area() * before.dbu * before.dbu
        rows.append(f"{name:<8} {purpose:<10} {layer:>3}/{datatype:<3} {difference.count():>6} pieces "
                    f"{area:>10.4f} um2")
        differing.append((name, purpose))
        if name in BASE_LAYERS:
            faults.append(f"base layer {name} {purpose} differs")

    masks = sorted({name for name, purpose in differing if purpose in ("drawing", "")},
                   key=lambda n: (n[0], int(re.sub(r"\D", "", n) or 0)))
    lines = [f"before {arguments.before}", f"after  {arguments.after}", "",
             "Layers that differ (XOR of the top's wiring and of instances found in one file only):"]
    lines += rows or ["none"]
    lines += ["", f"instances in one file only: {len(only_before)} before, {len(only_after)} after"
              + (f" ({', '.join(lone_cells[:12])})" if lone_cells else ""),
              f"masks that differ: {len(masks)} ({' '.join(masks)})"]
    lines += [f"FAULT {fault}" for fault in faults]
    lines.append("MASK DIFF FAIL" if faults else "MASK DIFF PASS")
    with open(arguments.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
