#!/usr/bin/env python3
# ==============================================================================
# supply_points.py : IR feed points at the core supply pads
# ==============================================================================

import argparse
import re
import sys

PAD_MASTERS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS"}
PAD_SIZE = (80.0, 180.0)


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    pads = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", components):
        if master in PAD_MASTERS:
            pads.append((name, PAD_MASTERS[master], float(x) / units, float(y) / units, orient))
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    wires = {}
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        for layer, width, shape, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", block):
            if shape not in ("STRIPE", "RING") or not layer.startswith("TopMetal"):
                continue
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            wires.setdefault((net, shape), []).append(
                (layer, float(width) / units, float(x1) / units, float(y1) / units,
                 float(x2) / units, float(y2) / units))
    rings = wires[("VDD", "RING")] + wires[("VSS", "RING")]
    ring = [min(w[2] for w in rings), min(w[3] for w in rings), max(w[4] for w in rings), max(w[5] for w in rings)]
    return pads, wires, ring


# The pad ring's supply bus joins the core ring by short straps on the west
# and east sides only, so a pad on the north or south side feeds the core
# ring through the bus and the strap nearest to it. The feed point is the
# middle of that strap; the bus resistance up to it is left out.
def feed_point(pad, wires, ring):
    name, net, x, y, orient = pad
    width, height = PAD_SIZE if orient in ("N", "S", "FN", "FS") else PAD_SIZE[::-1]
    cx, cy = x + width / 2, y + height / 2
    best = None
    for layer, _, x1, y1, x2, y2 in wires.get((net, "STRIPE"), []):
        if max(x2 - x1, y2 - y1) > 200.0 or not (x1 < ring[0] - 10 or x2 > ring[2] + 10 or y1 < ring[1] - 10 or y2 > ring[3] + 10):
            continue
        mx, my = (x1 + x2) / 2, (y1 + y2) / 2
        distance = abs(mx - cx) + abs(my - cy)
        if best is None or distance < best[0]:
            best = (distance, layer, mx, my)
    if best is None:
        sys.exit(f"supply_points: no strap of {net} for {name}")
    print(f"# {name}: strap {best[0]:.0f} um from the pad's centre", file=sys.stderr)
    return best[1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    pads, wires, ring = read_def(args.def_file)
    points = {}
    for pad in sorted(pads):
        points.setdefault(pad[1], []).append(feed_point(pad, wires, ring))
    for net in ("VDD", "VSS"):
        if len(points.get(net, [])) != 6:
            sys.exit(f"supply_points: {len(points.get(net, []))} pads of {net}, not 6")
        entries = ", ".join(f'["{layer}", {x:.2f}, {y:.2f}]' for layer, x, y in points[net])
        print(f"sources.{net} = [{entries}]")


if __name__ == "__main__":
    main()
