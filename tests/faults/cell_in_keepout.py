#!/usr/bin/env python3
# ==============================================================================
# cell_in_keepout.py : moves one standard cell into the keep-out
# ==============================================================================
# Deliberate test bug: the floorplan check must reject this DEF.

import re
import sys

path = sys.argv[1]
keepout = float(sys.argv[2]) if len(sys.argv) > 2 else 350.0
text = open(path).read()

scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
rows = [(int(x), int(y), int(count) * int(step))
        for x, y, count, step in re.findall(r"^\s*ROW\s+\S+\s+CoreSite\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                                            text, re.M)]
right = max(x + width for x, _, width in rows)
top = max(y for _, y, _ in rows)
target = (right - int(keepout * scale / 2), top - int(keepout * scale / 2))

# The first placed logic cell goes to the middle of the keep-out.
cell = re.search(r"^(\s*-\s+\S+\s+sg13g2_(?!fill|decap)\w+\s+\+\s+PLACED\s+)\(\s*-?\d+\s+-?\d+\s*\)", text, re.M)
if not cell:
    sys.exit("cell_in_keepout: no placed standard cell in the DEF")
text = text[:cell.start()] + f"{cell[1]}( {target[0]} {target[1]} )" + text[cell.end():]
open(path, "w").write(text)
print(f"cell_in_keepout: moved {cell[1].split()[1]} to {target[0] / scale:.2f} {target[1] / scale:.2f}")
