# ----------------------------------------------------------------------
# def2gds.py
# GDS of the block from its DEF and the cells' GDS
# ----------------------------------------------------------------------
# Run as: klayout -zz -r scripts/def2gds.py -rd def_file=D -rd out=G -rd lyt=T
#         -rd lefs="L1 L2" -rd gds="G1 G2" -rd top=NAME
import os
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
# The technology's map file counts from its own folder, its LEF paths
# from the DEF's, so both are given in full
lefdef.map_file = os.path.join(os.path.dirname(lyt), lefdef.map_file)
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

cells = pya.Layout()
for path in gds.split():
    cells.read(path)

missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top_cell.cell_index() or not cell.is_ghost_cell() and not cell.is_empty():
        continue
    source = cells.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.copy_tree(source)

if missing:
    print("cells without GDS: " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(out)
print(f"wrote {out}")
