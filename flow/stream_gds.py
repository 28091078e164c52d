import os
import sys

import klayout.db as db

# INPUTS
def_file, gds_file, tech_file = sys.argv[1:4]
lef_files = os.environ["TECH_LEF"].split() + os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split()
cell_gds = os.environ["GDS_FILES"].split()
black_boxes = os.environ["GDS_BLACK_BOXES"].split()
top_name = os.environ["DESIGN_NAME"]

# READER
# The layer map comes from the platform's technology file. Its LEF paths are relative to the
# folder of the DEF, so they are replaced with absolute paths; without the technology LEF the
# reader drops the signal vias with only a warning.
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.macro_layout_files = [os.path.abspath(path) for path in cell_gds]

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{def_file} has no cell {top_name}")

# CELLS
# Every cell placed in the design must have come with its layout, except the SRAMs, whose kit
# views have none and stay black boxes.
used = set(top.called_cells())
empty = []
for index in used:
    cell = layout.cell(index)
    if cell.is_empty() and cell.name not in black_boxes:
        empty.append(cell.name)
if empty:
    sys.exit(f"cells without layout: {' '.join(sorted(empty)[:20])}")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# VIAS
# The cells hold no V2, so V2 shapes can only come from the routing.
v2 = layout.find_layer(25, 0)
if v2 is None or top.begin_shapes_rec(v2).at_end():
    sys.exit("no V2 shape in the layout, so the signal vias were lost")

layout.write(gds_file)
print(f"{gds_file}: {len(used)} cells under {top_name}, black boxes: {' '.join(black_boxes)}")
