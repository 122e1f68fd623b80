#!/usr/bin/env python3
# ==============================================================================
# move_bondpad.py : a copy of the merged GDS with one bond pad moved
# ==============================================================================
# Deliberate test bug: the pinout check must fail on this copy.

import argparse
import sys

import klayout.db as db

# Moved along its own edge, so that the bond pad stays in the ring.
SHIFT = 20.0

parser = argparse.ArgumentParser(description="Moves the south-westernmost bond pad along its edge.")
parser.add_argument("gds")
parser.add_argument("output")
parser.add_argument("--bondpad", required=True, help="bond pad cell")
parser.add_argument("--top", required=True, help="top cell")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"move_bondpad: no cell {arguments.top} in {arguments.gds}")
pads = [instance for instance in top.each_inst() if instance.cell.name == arguments.bondpad]
if not pads:
    sys.exit(f"move_bondpad: no instance of {arguments.bondpad}")

pad = min(pads, key=lambda instance: (instance.bbox().left + instance.bbox().bottom, instance.bbox().left))
box, die = pad.bbox(), top.bbox()
along_x = min(box.bottom - die.bottom, die.top - box.top) < min(box.left - die.left, die.right - box.right)
step = round(SHIFT / layout.dbu)
pad.transform(db.Trans(step, 0) if along_x else db.Trans(0, step))
print(f"move_bondpad: bond pad at ({box.center().x * layout.dbu:.3f}, {box.center().y * layout.dbu:.3f})"
      f" moved {SHIFT} um along {'x' if along_x else 'y'}")

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
top.write(arguments.output, options)
