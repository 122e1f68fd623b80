#!/usr/bin/env python3
# ==============================================================================
# unstrap_pad.py : copy of a DEF with one supply pad's strap taken out
# ==============================================================================
# Deliberate test bug: supply_points.py must name the pad and fail.

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import supply_points as supply  # noqa: E402


def doomed(layout, pad):
    """Wire rectangles and via places of every strap of the pad."""
    straps = supply.straps_of(pad, layout, span=pad.span())
    wires = {(rect.layer, round(rect.x1, 3), round(rect.y1, 3), round(rect.x2, 3), round(rect.y2, 3))
             for strap in straps for rect in strap.pieces}
    pieces = [rect for strap in straps for rect in strap.pieces]
    others = [rect for rect in layout.wires[pad.net] if rect not in pieces]
    vias = {(round(via[2], 3), round(via[3], 3)) for strap in straps for via in strap.vias
            if not any(rect.holds(via[2], via[3]) for rect in others)}
    return wires, vias


def keeps(line, wires, vias, scale):
    """False for a wire or via line of the net that belongs to the strap."""
    found = supply.WIRE.search(line)
    if not found:
        return True
    layer, width, shape, x1, y1, x2, y2, via = found.groups()
    x1, y1 = int(x1) / scale, int(y1) / scale
    if via:
        return (round(x1, 3), round(y1, 3)) not in vias
    x2 = x1 if x2 == "*" else int(x2) / scale
    y2 = y1 if y2 == "*" else int(y2) / scale
    half = int(width) / scale / 2
    if y1 == y2:
        rect = supply.Rect(layer, x1, y1 - half, x2, y1 + half)
    else:
        rect = supply.Rect(layer, x1 - half, y1, x1 + half, y2)
    return (layer, round(rect.x1, 3), round(rect.y1, 3), round(rect.x2, 3), round(rect.y2, 3)) not in wires


def rewrite(lines, wires, vias, scale):
    """The net's statement without the strap; routed groups and the end mark stay valid."""
    kept, removed, opened = [], 0, False
    for line in lines:
        text = line.strip()
        if text.startswith(("+ ROUTED", "NEW")) and not keeps(line, wires, vias, scale):
            removed += 1
            opened = opened or text.startswith("+ ROUTED")
            continue
        if opened and text.startswith("NEW"):
            line = line.replace("NEW", "+ ROUTED", 1)
        if text.startswith(("+ ROUTED", "NEW")):
            opened = False
        kept.append(line)
    if not kept[-1].rstrip().endswith(";"):
        kept[-1] = kept[-1].rstrip() + " ;\n"
    return kept, removed


def main():
    parser = argparse.ArgumentParser(description="Remove one supply pad's strap from a copy of a DEF")
    parser.add_argument("def_file")
    parser.add_argument("out_file")
    parser.add_argument("--pad", help="pad to unstrap (default: the first, by name, that has a strap)")
    parser.add_argument("--io-lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), supply.KIT_IO_LEF))
    args = parser.parse_args()

    layout = supply.read_def(args.def_file, supply.read_pad_lef(args.io_lef))
    pads = sorted(layout.pads, key=lambda pad: pad.name)
    if args.pad:
        pads = [pad for pad in pads if pad.name == args.pad]
    pad = next((pad for pad in pads if supply.own_strap(pad, layout)), None)
    if pad is None:
        sys.exit(f"unstrap_pad: no {args.pad or 'supply pad'} with a strap of its own in {args.def_file}")
    wires, vias = doomed(layout, pad)

    removed, net, statement = 0, None, []
    with open(args.def_file) as source, open(args.out_file, "w") as copy:
        section = None
        for line in source:
            words = line.split()
            if words[:1] == ["SPECIALNETS"]:
                section = "SPECIALNETS"
            elif words[:2] == ["END", "SPECIALNETS"]:
                section = None
            if section and words[:1] == ["-"]:
                net = words[1]
            if section and net == pad.net:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    kept, count = rewrite(statement, wires, vias, layout.scale)
                    copy.writelines(kept)
                    removed += count
                    statement, net = [], None
                continue
            copy.write(line)
    if removed == 0:
        sys.exit(f"unstrap_pad: found no wire of the strap of {pad.name}")
    print(f"unstrap_pad: removed the strap of {pad.name} ({pad.net}, {pad.side}), {removed} wires and vias")


if __name__ == "__main__":
    main()
