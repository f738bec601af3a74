# GDS merge of a routed DEF

import re
import sys

import pya

# SRAM layouts hold bit-cell placeholders that are empty by design
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_")

# Read the DEF with the kit's layer map, taking every cell's layout from the kit's GDS files
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = cell_layouts.split()
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"flow: read {def_file}, top cell {top.name}, {layout.cells()} cells")

# Stop on cells that stayed empty, which would leave holes in the layout
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name):
        empty.append(cell.name)
if empty:
    print(f"flow: {len(empty)} cells have no layout, such as {empty[0]}")
    sys.exit(1)

# Write the GDS without time stamps, so that the same DEF always gives the same bytes and digest
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"flow: wrote {gds_file}")
