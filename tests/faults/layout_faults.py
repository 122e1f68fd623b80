#!/usr/bin/env python3
# ==============================================================================
# layout_faults.py : bad copies of the routed chip for the layout checks
# ==============================================================================
# Deliberate test bugs: each copy must fail one layout check.

import argparse
import bisect
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_layout as checks  # noqa: E402

# Gap left between the two TopMetal2 lines, and the utilization that the
# shrunken core is aimed at.
TM2_GAP = 2.0
UTIL_AIM = 60.0


def components_of(text):
    """Start and end of the component statements in the DEF text."""
    head = re.search(r"^COMPONENTS\s+\d+\s*;\n", text, re.M)
    tail = re.search(r"^END COMPONENTS", text, re.M)
    if not head or not tail:
        sys.exit("layout_faults: the DEF has no COMPONENTS section")
    return head, tail


def drop_components(text, names):
    """The DEF without the named components and their net connections."""
    head, tail = components_of(text)
    kept, dropped, skipping = [], 0, False
    for line in text[head.end():tail.start()].splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["-"]:
            skipping = words[1].replace("\\", "") in names
            dropped += skipping
        if not skipping:
            kept.append(line)
    if dropped != len(names):
        sys.exit(f"layout_faults: found {dropped} of {len(names)} components to remove")
    count = int(head[0].split()[1]) - dropped
    rest = text[tail.start():]
    pattern = re.compile(r" \( (?:" + "|".join(re.escape(name) for name in names) + r") \S+ \)")
    rest = pattern.sub("", rest)
    return text[:head.start()] + f"COMPONENTS {count} ;\n" + "".join(kept) + rest


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    print(f"layout_faults: wrote {path}")


# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
def cell_in_keepout(text, layout):
    """The first placed logic cell goes to the middle of the keep-out."""
    keepout, scale = layout.keepout, layout.scale
    x = (keepout[0] + keepout[2]) // 2
    y = (keepout[1] + keepout[3]) // 2
    cell = re.search(r"^(\s*-\s+(\S+)\s+sg13g2_(?!fill|decap|antenna)\w+\s+\+\s+PLACED\s+)\(\s*-?\d+\s+-?\d+\s*\)",
                     text, re.M)
    if not cell:
        sys.exit("layout_faults: no placed standard cell in the DEF")
    print(f"layout_faults: cell {cell[2]} to ({x / scale:.2f} {y / scale:.2f})")
    return text[:cell.start()] + f"{cell[1]}( {x} {y} )" + text[cell.end():]


def wire_in_keepout(text, layout):
    """The first routed signal net gets a 40 um Metal3 wire in the keep-out."""
    keepout, scale = layout.keepout, layout.scale
    nets = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    routed = re.compile(r"^(\s*-\s+(\S+)[^;]*?\n\s*\+ ROUTED [^\n;]*\n)", re.M).search(text, nets.end()) if nets else None
    if not routed:
        sys.exit("layout_faults: no routed net in the DEF")
    x = (keepout[0] + keepout[2]) // 2
    y = (keepout[1] + keepout[3]) // 2
    line = f"      NEW Metal3 ( {x - round(20 * scale)} {y} ) ( {x + round(20 * scale)} {y} )\n"
    print(f"layout_faults: net {routed[2]} gets a Metal3 wire at ({x / scale:.2f} {y / scale:.2f})")
    return text[:routed.end()] + line + text[routed.end():]


def decap_window(text, layout, flow, masters):
    """Every decap cell of the fullest window of the logic area is removed."""
    pieces = checks.logic_rows(layout, flow, masters)
    _, held, size = checks.decap_windows(layout, flow, pieces, masters)
    room = {}
    for x1, y1, x2, y2 in pieces:
        for column in range((x1 - layout.core[0]) // size, (x2 - layout.core[0] - 1) // size + 1):
            left = max(x1, layout.core[0] + column * size)
            right = min(x2, layout.core[0] + (column + 1) * size)
            key = (column, (y1 - layout.core[1]) // size)
            room[key] = room.get(key, 0) + right - left
    window = max(sorted(held), key=lambda key: room.get(key, 0))
    names = {component.name for component in held[window]}
    print(f"layout_faults: {len(names)} decap cells out of the window at"
          f" ({(layout.core[0] + window[0] * size) / layout.scale:.0f}"
          f" {(layout.core[1] + window[1] * size) / layout.scale:.0f})")
    return drop_components(text, names)


def spare_group(text, layout, flow, masters):
    """The spare group farthest from its neighbours, if without it some point
    of the logic area lies out of reach."""
    centres, _ = checks.spare_groups(layout, masters, flow)
    width = checks.group_width(masters, flow, layout.scale)
    pieces = [piece for piece in checks.logic_rows(layout, flow, masters) if piece[2] - piece[0] > width]
    reach = flow["reach"] * layout.scale

    def lonely(group):
        x, y = centres[group]
        return min((x - other[0]) ** 2 + (y - other[1]) ** 2 for key, other in centres.items() if key != group)

    for group in sorted(centres, key=lonely, reverse=True)[:20]:
        x, y = centres[group]
        near = [piece for piece in pieces
                if piece[0] < x + 2 * reach and piece[2] > x - 2 * reach and abs(piece[1] - y) < 2 * reach]
        others = [centre for key, centre in centres.items() if key != group]
        worst, where = checks.farthest(near, others, layout.site_height)
        if worst > reach + layout.site_height:
            print(f"layout_faults: spare group {group} removed, which leaves"
                  f" ({where[0] / layout.scale:.1f} {where[1] / layout.scale:.1f})"
                  f" {worst / layout.scale:.1f} um from a group")
            names = {component.name for component in layout.components
                     if re.match(rf"^spare_{group}_\w+$", component.name)}
            return drop_components(text, names)
    sys.exit("layout_faults: no spare group leaves the logic area out of reach when removed")


def topmetal2_pair(text, layout):
    """The closest parallel pair of TopMetal2 straps with a wide one is brought
    to within 2 um, by moving the narrower strap across."""
    scale = layout.scale
    head = re.search(r"^SPECIALNETS\s+\d+\s*;", text, re.M)
    tail = re.search(r"^END SPECIALNETS", text, re.M)
    if not head or not tail:
        sys.exit("layout_faults: the DEF has no SPECIALNETS section")
    stripe = re.compile(r"(?:ROUTED|NEW) TopMetal2 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    starts = [(match.start(), match[1])
              for match in re.compile(r"^\s*- (\S+)", re.M).finditer(text, head.end(), tail.start())]
    positions = [start for start, _ in starts]
    lines = []
    for match in stripe.finditer(text, head.end(), tail.start()):
        net = starts[bisect.bisect_right(positions, match.start()) - 1][1]
        width = int(match[1])
        x1, y1 = int(match[2]), int(match[3])
        x2 = x1 if match[4] == "*" else int(match[4])
        y2 = y1 if match[5] == "*" else int(match[5])
        if y1 == y2:
            box = (min(x1, x2), y1 - width // 2, max(x1, x2), y1 + width // 2)
        else:
            box = (x1 - width // 2, min(y1, y2), x1 + width // 2, max(y1, y2))
        lines.append((match, net, width, box))

    # Straps of two supplies are preferred, as a short between them is the
    # worst outcome of the rule.
    wide, run = round(checks.TM2_WIDE * scale), round(checks.TM2_RUN * scale)
    best = None
    for index, (match_a, net_a, width_a, a) in enumerate(lines):
        for match_b, net_b, width_b, b in lines[index + 1:]:
            if max(width_a, width_b) <= wide:
                continue
            gap_x = max(a[0], b[0]) - min(a[2], b[2])
            gap_y = max(a[1], b[1]) - min(a[3], b[3])
            for gap, length, axis in ((gap_x, -gap_y, 0), (gap_y, -gap_x, 1)):
                rank = (net_a == net_b, gap)
                if gap > 0 and length > run and (best is None or rank < best[0]):
                    if width_a <= width_b:
                        best = (rank, axis, match_a, a, b, f"{net_a} and {net_b}")
                    else:
                        best = (rank, axis, match_b, b, a, f"{net_b} and {net_a}")
    if best is None:
        sys.exit("layout_faults: no parallel TopMetal2 pair with a wide strap")
    (_, gap), axis, moved, box, other, nets = best
    shift = (gap - round(TM2_GAP * scale)) * (-1 if box[axis] > other[axis] else 1)
    values = [int(moved[2]), int(moved[3])]
    ends = [moved[4], moved[5]]
    values[axis] += shift
    if ends[axis] != "*":
        ends[axis] = str(int(ends[axis]) + shift)
    replacement = moved[0].replace(f"( {moved[2]} {moved[3]} ) ( {moved[4]} {moved[5]} )",
                                   f"( {values[0]} {values[1]} ) ( {ends[0]} {ends[1]} )")
    print(f"layout_faults: {nets}: TopMetal2 strap at ({box[0] / scale:.2f} {box[1] / scale:.2f}) moved by"
          f" {shift / scale:.2f} um to {TM2_GAP:g} um from the strap at ({other[0] / scale:.2f} {other[1] / scale:.2f})")
    return text[:moved.start()] + replacement + text[moved.end():]


def shrunken_core(text, layout, flow, masters):
    """Rows are cut back toward the core's lower-left corner so that the cells
    and macros fill 60% of what is left outside the keep-out."""
    scale = layout.scale
    cells, macros, _ = checks.cell_areas(layout, masters, flow)
    width, height = (layout.core[2] - layout.core[0]) / scale, (layout.core[3] - layout.core[1]) / scale
    wanted = (cells + macros) / (UTIL_AIM / 100) + flow["keepout"] ** 2
    factor = (wanted / (width * height)) ** 0.5
    x0, y0 = layout.core[0], layout.core[1]
    right = x0 + factor * (layout.core[2] - x0)
    top = y0 + factor * (layout.core[3] - y0)

    def shrink(match):
        x, y, step = int(match["x"]), int(match["y"]), int(match["step"])
        if y + layout.site_height > top or x >= right:
            return ""
        count = min(int(match["count"]), int((right - x) // step))
        return f"{match['name']}{x} {y} {match['orient']} DO {count} BY 1 STEP {step} 0 ;\n"

    row = re.compile(r"^(?P<name>ROW \S+ \S+ )(?P<x>-?\d+) (?P<y>-?\d+) (?P<orient>\S+)"
                     r" DO (?P<count>\d+) BY 1 STEP (?P<step>\d+) 0 ;\n", re.M)
    print(f"layout_faults: rows cut back to {factor:.3f} of the core's width and height, aimed at {UTIL_AIM:g}%")
    return row.sub(shrink, text)


def gds_in_keepout(path, layout):
    """A GDS of the die holding fill and one Metal2 shape in the keep-out."""
    import klayout.db as db
    chip = db.Layout()
    chip.dbu = 1.0 / layout.scale
    top = chip.create_cell(layout.design)
    top.shapes(chip.layer(189, checks.OUTLINE_DATATYPE)).insert(db.Box(*layout.die))
    x = (layout.keepout[0] + layout.keepout[2]) // 2
    y = (layout.keepout[1] + layout.keepout[3]) // 2
    size = round(10 * layout.scale)
    for number in (134, 67, 1):
        top.shapes(chip.layer(number, checks.FILL_DATATYPE)).insert(db.Box(x - 3 * size, y, x - 2 * size, y + size))
    top.shapes(chip.layer(10, 0)).insert(db.Box(x, y, x + size, y + size))
    chip.write(path)
    print(f"layout_faults: wrote {path}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Writes bad copies of a routed DEF, one for each layout check.")
    parser.add_argument("def_file", help="routed DEF that passes the layout checks")
    parser.add_argument("out_dir", help="folder for the copies")
    parser.add_argument("--settings", default="flow/settings.mk", help="flow settings (make syntax)")
    parser.add_argument("--backend", default="flow/backend.mk", help="back-end settings (make syntax)")
    arguments = parser.parse_args()
    os.makedirs(arguments.out_dir, exist_ok=True)

    flow, masters, sites = checks.read_flow(arguments.settings, arguments.backend)
    layout = checks.Layout()
    with open(arguments.def_file, errors="replace") as handle:
        checks.read_header(handle, layout)
        checks.frame(layout, flow, sites)
        checks.read_components(handle, layout)
    with open(arguments.def_file, errors="replace") as handle:
        text = handle.read()

    def out(name):
        return os.path.join(arguments.out_dir, name)

    write(out("keepout_cell.def"), cell_in_keepout(text, layout))
    write(out("keepout_wire.def"), wire_in_keepout(text, layout))
    gds_in_keepout(out("keepout.gds"), layout)
    write(out("decap_window.def"), decap_window(text, layout, flow, masters))
    write(out("spare_group.def"), spare_group(text, layout, flow, masters))
    write(out("topmetal2.def"), topmetal2_pair(text, layout))
    write(out("utilization.def"), shrunken_core(text, layout, flow, masters))


if __name__ == "__main__":
    try:
        main()
    except checks.ParseError as error:
        sys.exit(f"layout_faults: cannot parse: {error}")
