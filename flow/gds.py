# ============================================================================
# gds.py : merge the final DEF with the cell layouts
# ============================================================================
import os
import re
import sys

import klayout.db as db

environment = os.environ
design = environment["DESIGN_NAME"]
def_file = environment["GDS_DEF"]
output = environment["GDS_OUT"]
allow_empty = re.compile(environment["GDS_ALLOW_EMPTY"])

technology = db.Technology()
technology.load(environment["KLAYOUT_TECH"])
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [os.path.abspath(name) for name in environment["GDS_LEF_FILES"].split()]

# Cells come from their own GDS, never from LEF shapes. A cell without a
# layout stays empty, which only the macros named in GDS_ALLOW_EMPTY may be.
cell_layouts = []
for name in environment["GDS_CELL_FILES"].split():
    cell_layout = db.Layout()
    cell_layout.read(name)
    cell_layouts.append(cell_layout)
config.macro_resolution_mode = 2
config.macro_layouts = cell_layouts

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds.py: no cell {design} in {def_file}")

# Missing layouts
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0 and not allow_empty.match(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit("gds.py: cells without a layout: " + " ".join(sorted(missing)))

# Cells of the DEF that no instance uses
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        layout.delete_cell_rec(cell.cell_index())

# The GDS carries no time stamps, so that the same DEF gives the same bytes:
# a level rebuilt without change keeps the GDS that its own sign-off run
# judged, which the top's sign-off holds it to.
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(output, options)
print(f"gds.py: wrote {output} with {layout.cells()} cells")
