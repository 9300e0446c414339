# ------------------------------------------------------------------------------
# gds.py                 Routed DEF merged with the cells' GDS
# ------------------------------------------------------------------------------

# Run by KLayout in batch mode, with the inputs given as -rd variables:
#   klayout -zz -rd def_file=D -rd design=N -rd tech=T.lyt -rd lefs="..." \
#           -rd gds="..." -rd empty=REGEX -rd out=O.gds -r flow/gds.py

import os
import re
import sys

import pya

# ------------------------------------------------------------------------------
# DEF with the platform's layer map
# ------------------------------------------------------------------------------

# The LEF files are named with full paths, because a relative one counts from
# the DEF's folder. A LEF not found leaves only a warning: the vias are lost,
# or a block becomes a dummy of no size, and its mirrored copies land one
# block width off their places.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

# Placement blockages and regions are no layout. Streamed, the macro halos
# reached 1 um past the die and moved the cell's bounding box, by which the
# mirrored copies are found at the top.
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds.py: no cell {design} in the DEF")

# ------------------------------------------------------------------------------
# Cell views from the GDS files
# ------------------------------------------------------------------------------

# Cells drawn from their LEF are emptied, so that each takes the shapes of its
# GDS. Vias made from the DEF keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in gds.split():
    layout.read(path)

# Cells that the design does not use came in with the libraries.
used = set(top.called_cells()) | {top.cell_index()}
for index in [cell.cell_index() for cell in layout.each_cell()]:
    if index not in used:
        layout.delete_cell(index)

# ------------------------------------------------------------------------------
# Checks and output
# ------------------------------------------------------------------------------

allowed = re.compile(empty) if empty else None
missing = []
for cell in layout.each_cell():
    if cell.is_empty() and cell.cell_index() != top.cell_index():
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"gds.py: {cell.name} has no GDS and stays a black box")
        else:
            missing.append(cell.name)
if missing:
    sys.exit(f"gds.py: {len(missing)} cells without GDS: {' '.join(sorted(missing)[:10])}")

# No time stamps in the library and structure headers, so that an equal
# layout gives an equal file and its hash repeats from one build to the next.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"gds.py: wrote {out}, {layout.cells()} cells")
