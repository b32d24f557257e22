# GDS merge
# Run as: klayout -b -rd def_file=DEF -rd out=GDS -rd lefs="..." -rd gds="..." -rd tech=LYT -r flow/gds.py

import os
import sys

import pya

def_path = os.path.realpath(def_file)

# Read the DEF with the platform's layer map. KLayout takes relative LEF paths
# from the DEF's real folder, and a via of a LEF it misses is dropped with only
# a warning, so the paths are given whole.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), "sg13g2.map")
options.lefdef_config.lef_files = [os.path.realpath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
print(f"gds: reading {def_path}")
layout.read(def_path, options)
top = layout.top_cell()
print(f"gds: top cell {top.name}, {layout.cells()} cells")

# Empty the abstract cells so that the kit's layouts take their place
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        abstracts.add(cell.name)

# Merge the kit's cell and SRAM layouts
for path in gds.split():
    print(f"gds: merging {path}")
    layout.read(path)

# Check that every cell placed in the design got its layout
empty = []
for instance in top.each_inst():
    cell = instance.cell
    if cell.name in abstracts and cell.bbox().empty():
        empty.append(cell.name)
empty = sorted(set(empty))
if empty:
    print(f"gds: ERROR cells without a layout: {' '.join(empty)}")
    sys.exit(1)

# Drop the kit's cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

layout.write(out)
print(f"gds: wrote {out}")
