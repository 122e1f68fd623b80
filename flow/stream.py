# ==============================================================================
# stream.py : routed DEF to GDS with the cells' own layouts
# ==============================================================================

import os

import klayout.db as db

# The kit's bond pad generator draws the pad centred on its origin, where the
# LEF has it at its lower left corner; such a cell is moved onto the LEF's
# origin. Standard cells reach a little below and left of theirs on purpose.
cell_layouts = []
for path in gds.split():
    layout = db.Layout()
    layout.read(path)
    for cell in layout.top_cells():
        box = cell.bbox()
        if box.left < 0 and box.center() == db.Point(0, 0):
            cell.transform(db.Trans(-box.left, -box.bottom))
    cell_layouts.append(layout)

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.read_lef_with_def = False
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.macro_layouts = cell_layouts
# Cells come from their GDS, found by the LEF's FOREIGN name; LEF shapes
# stand in for none of them.
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False

chip = db.Layout()
chip.read(def_file, options)
if not chip.has_cell(top):
    raise RuntimeError(f"stream: the DEF has no cell {top}")

missing = [chip.cell(index).name for index in chip.cell(top).each_child_cell() if chip.cell(index).bbox().empty()]
if missing:
    raise RuntimeError(f"stream: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
chip.cell(top).write(output, options)
print(f"stream: {output} with {chip.cells()} cells")
