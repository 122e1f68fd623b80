#!/usr/bin/env python3
# ==============================================================================
# move_macro.py : shifts one SRAM macro by one site
# ==============================================================================
# Deliberate test bug: the floorplan check against the release must reject it.

import re
import sys

path = sys.argv[1]
text = open(path).read()

macro = re.search(r"^(\s*-\s+(\S+)\s+RM_IHPSG13_\w+\s+\+\s+FIXED\s+)\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
if not macro:
    sys.exit("move_macro: no fixed SRAM macro in the DEF")
x = int(macro[3]) + 480
text = text[:macro.start()] + f"{macro[1]}( {x} {macro[4]} )" + text[macro.end():]
open(path, "w").write(text)
print(f"move_macro: moved {macro[2]} by 0.48 um in x")
