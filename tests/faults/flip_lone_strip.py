#!/usr/bin/env python3
# ==============================================================================
# flip_lone_strip.py : turns strip 10 so its pins face up
# ==============================================================================
# Deliberate test bug: the floorplan check of the derivative must reject it.

import re
import sys

path = sys.argv[1]
text = open(path).read()

strip = re.search(r"^(\s*-\s+(\S*g_strip\\\[10\\\]\S*)\s+RM_IHPSG13_\w+\s+\+\s+FIXED\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)N\b",
                  text, re.M)
if not strip:
    sys.exit("flip_lone_strip: no fixed strip 10 facing down in the DEF")
text = text[:strip.end() - 1] + "FS" + text[strip.end():]
open(path, "w").write(text)
print(f"flip_lone_strip: turned {strip[2]} to FS")
