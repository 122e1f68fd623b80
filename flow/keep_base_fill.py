# ==============================================================================
# keep_base_fill.py : device-layer fill of the released GDS kept after a change
# ==============================================================================

import klayout.db as db

# The merge keeps Activ and GatPoly fill 1.5 um from every cell instance, vias
# included, so new vias of a metal-only change would move that fill. The
# change's GDS takes the released fill of those layers instead; no rule joins
# them to the metals and vias that the change redrew.
BASE_FILL = ("fill_activ", "fill_gatpoly")

changed = db.Layout()
changed.read(changed_gds)
released = db.Layout()
released.read(released_gds)
top = changed.cell(top_name)
base_top = released.cell(top_name)
if top is None or base_top is None:
    raise RuntimeError(f"keep_base_fill: no cell {top_name} in both streams")

# Fill placements of the change's own merge come out
removed = 0
for instance in list(top.each_inst()):
    if instance.cell.name.startswith(BASE_FILL):
        instance.delete()
        removed += 1

# The released placements go in, cell by cell of the same name
kept = 0
for instance in base_top.each_inst():
    name = instance.cell.name
    if not name.startswith(BASE_FILL):
        continue
    target = changed.cell(name)
    if target is None:
        raise RuntimeError(f"keep_base_fill: the change's GDS has no fill cell {name}")
    array = instance.cell_inst.dup()
    array.cell_index = target.cell_index()
    top.insert(array)
    kept += 1
if kept == 0:
    raise RuntimeError("keep_base_fill: the released GDS holds no device-layer fill")
print(f"keep_base_fill: {removed} fill placements of the change replaced by {kept} released ones")

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
top.write(output, options)
print(f"keep_base_fill: {output}")
