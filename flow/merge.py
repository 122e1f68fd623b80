# ==============================================================================
# merge.py : seal ring and tiled fill added to the chip's top cell
# ==============================================================================

import klayout.db as db

chip = db.Layout()
chip.read(chip_gds)
top = chip.cell(top_name)
if top is None:
    raise RuntimeError(f"merge: no cell {top_name} in {chip_gds}")

# ------------------------------------------------------------------------------
# Seal ring
# ------------------------------------------------------------------------------
ring = db.Layout()
ring.read(sealring_gds)
top.copy_tree(ring.top_cell())


def layer(number, datatype=0):
    return chip.layer(number, datatype)


def microns(value):
    return int(round(value / chip.dbu))


# ------------------------------------------------------------------------------
# Bond pad exits
# ------------------------------------------------------------------------------
# The kit recommends 7 um of metal past a bond pad's passivation opening
# (Pad.fR). The layout holds each bond pad's exit strap on Metal5 alone; the
# same strap is drawn here on the pad's other layers, Metal3, Metal4 and the
# two top metals.
exits = 0
for instance in top.each_inst():
    if not instance.cell.name.startswith("bondpad"):
        continue
    pad = instance.bbox()
    straps = [shape.bbox() for shape in top.shapes(layer(67)).each_touching(pad)
              if not pad.contains(shape.bbox().center())]
    if len(straps) != 1:
        raise RuntimeError(f"merge: {len(straps)} Metal5 exit straps at the bond pad at {pad}")
    for number in (30, 50, 126, 134):
        top.shapes(layer(number)).insert(straps[0])
    exits += 1
print(f"merge: {exits} bond pad exits")

# The fill stays clear of the seal ring by a few microns.
inside = db.Region(top.begin_shapes_rec(layer(39))).merged().holes().sized(-microns(3.0))
if inside.is_empty():
    raise RuntimeError("merge: the seal ring has no inner edge")

# ------------------------------------------------------------------------------
# Cell outlines by layer
# ------------------------------------------------------------------------------
# Cells are left whole: every fill keeps its distance from the outline of any
# cell that draws on its layer, so the cells' own shapes need not be flattened.
used = {}


def draws_on(cell, index):
    key = (cell.cell_index(), index)
    if key not in used:
        used[key] = not cell.bbox(index).empty()
    return used[key]


def outlines(numbers, skip=("sealring", "fill_")):
    found = db.Region()
    indexes = [layer(number, datatype) for number in numbers for datatype in (0, 2)]
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith(skip):
            continue
        if any(draws_on(cell, index) for index in indexes):
            found.insert(instance.bbox())
    return found.merged()


def drawn(numbers):
    found = db.Region()
    for number in numbers:
        for datatype in (0, 2):
            found.insert(top.shapes(layer(number, datatype)))
    return found.merged()


def pattern(name, number, size_x, size_y, pitch_x, pitch_y):
    """A fill cell holding one rectangle, centred in its pitch box."""
    cell = chip.create_cell(name)
    gap_x, gap_y = microns((pitch_x - size_x) / 2), microns((pitch_y - size_y) / 2)
    cell.shapes(layer(number, 22)).insert(db.Box(gap_x, gap_y, gap_x + microns(size_x), gap_y + microns(size_y)))
    return cell, db.Box(0, 0, microns(pitch_x), microns(pitch_y))


def fill(name, number, region, size_x, size_y, pitch_x, pitch_y):
    cell, footprint = pattern(name, number, size_x, size_y, pitch_x, pitch_y)
    top.fill_region(region, cell.cell_index(), footprint, None, None, db.Vector(), None, db.Box())
    count = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    print(f"merge: {name} {count} tiles of {size_x} x {size_y} um")
    return count * size_x * size_y


# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Activ and GatPoly fill stays 1.5 um from every cell, which holds the kit's
# distances to wells, contacts and gates inside the cells. Activ fill takes
# the lead in two blocks of three and GatPoly fill in the third, since GatPoly
# fill must keep 1.1 um from Activ and finds no room beside the Activ tiles.
cells_all = outlines([1, 5, 31, 8, 10, 30, 50, 67, 126, 134])
no_device = cells_all.sized(microns(1.5))
block = microns(100.0)
die = top.bbox()
checker = db.Region()
for column in range(die.width() // block + 1):
    for row in range(die.height() // block + 1):
        if (column + row) % 3:
            checker.insert(db.Box(column * block, row * block, (column + 1) * block, (row + 1) * block))
added = {}
device_room = inside - no_device - drawn([1]).sized(microns(1.1)) - db.Region(top.shapes(layer(1, 23)))
added[1] = fill("fill_activ", 1, device_room & checker, 3.4, 3.4, 4.4, 4.4)

activ_fill = db.Region(top.begin_shapes_rec(layer(1, 22)))
region = device_room - activ_fill.sized(microns(1.1)) - db.Region(top.shapes(layer(5, 23)))
added[5] = fill("fill_gatpoly", 5, region, 5.0, 1.4, 6.0, 2.6)

# Activ fill then takes what room GatPoly fill left in its own blocks.
gatpoly_fill = db.Region(top.begin_shapes_rec(layer(5, 22)))
region = device_room - activ_fill.sized(microns(0.5)) - gatpoly_fill.sized(microns(1.1))
added[1] += fill("fill_activ_rest", 1, region, 3.4, 3.4, 4.4, 4.4)

# Metal fill keeps at least 0.6 um from wires, from cells of its layer and
# from other fill, above the kit's 0.42 um; TopMetal fill keeps 3 um. Large
# squares go first, then bars along the layer's routing direction, then small
# squares, each into the room that the ones before leave.
metals = {8: "metal1", 10: "metal2", 30: "metal3", 50: "metal4", 67: "metal5", 126: "topmetal1", 134: "topmetal2"}
upright = {10, 50}
# Filler cells draw on Metal1 only their rails, which the top cell's rails
# cover, so Metal1 fill may stand between the rails inside them.
for number, name in metals.items():
    metal = drawn([number]) + outlines([number], ("sealring", "fill_", "sg13g2_fill_"))
    excluded = db.Region(top.shapes(layer(number, 23))) + db.Region(top.shapes(layer(number, 24)))
    if number in (126, 134):
        region = inside - metal.sized(microns(3.0)) - excluded
        added[number] = fill(f"fill_{name}", number, region, 7.0, 7.0, 10.0, 10.0)
        continue
    bar = (1.0, 3.0, 1.6, 3.6) if number in upright else (3.0, 1.0, 3.6, 1.6)
    added[number] = 0.0
    for part, tile in (("large", (3.0, 3.0, 3.6, 3.6)), ("bar", bar), ("small", (1.0, 1.0, 1.6, 1.6))):
        placed = db.Region(top.begin_shapes_rec(layer(number, 22)))
        region = inside - metal.sized(microns(0.3)) - placed.sized(microns(0.3)) - excluded
        added[number] += fill(f"fill_{name}_{part}", number, region, *tile)

# ------------------------------------------------------------------------------
# Density estimate
# ------------------------------------------------------------------------------
# Each cell's own area on a layer, times its placements, plus the top cell's
# shapes and the fill; cells do not overlap, so the sum is close.
die = top.bbox()
die_area = die.width() * die.height() * chip.dbu * chip.dbu
own = {}
for number in [1, 5] + list(metals):
    index = layer(number)
    total = db.Region(top.shapes(index)).merged().area()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("fill_") or cell.name.startswith("sealring"):
            continue
        key = (cell.cell_index(), number)
        if key not in own:
            own[key] = db.Region(cell.begin_shapes_rec(index)).merged().area()
        total += own[key]
    total = total * chip.dbu * chip.dbu + added.get(number, 0.0)
    print(f"merge: layer {number:3d} density {100 * total / die_area:5.1f} % with fill")

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
top.write(output, options)
print(f"merge: {output}, die {die.width() * chip.dbu:.0f} x {die.height() * chip.dbu:.0f} um")
