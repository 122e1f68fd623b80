#!/usr/bin/env python3
# ==============================================================================
# unit_picture.py : placed picture coloured by unit
# ==============================================================================

import argparse
import collections
import re

import klayout.db as db
import klayout.lay as lay

# Units by instance name, in the order of the legend
UNITS = [
    ("pixel front end", 0xe6194b, ("u_core.u_pix_if.", "u_core.u_fifo.", "u_core.u_threshold.", "u_core.u_sync_")),
    ("run encoder", 0xf58231, ("u_core.u_run_enc.",)),
    ("labeler", 0x3cb44b, ("u_core.u_labeler.",)),
    ("moment generator", 0xffe119, ("u_core.u_moment.",)),
    ("bank slices", 0x4363d8, ("u_core.u_bank.",)),
    ("feature", 0x911eb4, ("u_core.u_feature.",)),
    ("descriptor port", 0x42d4f4, ("u_core.u_dsc.",)),
    ("SPI, BIST, reset", 0xf032e6, ("u_core.u_spi.", "u_core.u_mbist.", "u_core.u_clk_rst.", "u_core.u_rst",
                                    "u_core.u_reset")),
]
OTHER = ("unassigned", 0x808080)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    cells = {}
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", components):
        cells[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    members = []
    for block in nets.split(";"):
        if "USE CLOCK" in block or "USE POWER" in block or "USE GROUND" in block:
            continue
        names = [name.replace("\\", "") for name, _ in re.findall(r"\( (\S+) (\S+) \)", block) if name != "PIN"]
        if 1 < len(names) <= 40:
            members.append(names)
    return die, cells, members


def assign(cells, members):
    unit_of = {}
    for name in cells:
        for index, (_, _, prefixes) in enumerate(UNITS):
            if name.startswith(prefixes):
                unit_of[name] = index
    neighbours = collections.defaultdict(list)
    for names in members:
        for name in names:
            neighbours[name].extend(other for other in names if other != name)
    # Synthesis keeps names on registers and macros only, so gates and repair
    # buffers join the unit of most of the cells on their nets.
    for _ in range(8):
        added = {}
        for name in cells:
            if name in unit_of or name not in neighbours:
                continue
            votes = collections.Counter(unit_of[other] for other in neighbours[name] if other in unit_of)
            if votes:
                added[name] = votes.most_common(1)[0][0]
        if not added:
            break
        unit_of.update(added)
    return unit_of


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells, members = read_def(args.def_file)
    unit_of = assign(cells, members)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = [layout.layer(index + 1, 0) for index in range(len(UNITS) + 3)]
    other_layer, macro_layer, outline_layer = layers[len(UNITS)], layers[len(UNITS) + 1], layers[len(UNITS) + 2]
    counts = collections.Counter()
    for name, (master, x, y, orient) in cells.items():
        if master not in sizes or master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_Filler")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "bondpad")):
            top.shapes(macro_layer).insert(box)
        elif name in unit_of:
            top.shapes(layers[unit_of[name]]).insert(box)
            counts[unit_of[name]] += 1
        else:
            top.shapes(other_layer).insert(box)
            counts[len(UNITS)] += 1
    x1, y1, x2, y2 = die
    frame = db.Region(db.Box(db.DBox(x1, y1, x2, y2).to_itype(layout.dbu))) \
        - db.Region(db.Box(db.DBox(x1 + 2, y1 + 2, x2 - 2, y2 - 2).to_itype(layout.dbu)))
    top.shapes(outline_layer).insert(frame)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    colours = [colour for _, colour, _ in UNITS] + [OTHER[1], 0x404040, 0x000000]
    for index, layer in enumerate(layers):
        node = lay.LayerProperties()
        node.source = f"{index + 1}/0"
        node.fill_color = colours[index]
        node.frame_color = colours[index]
        node.dither_pattern = 5 if index == len(UNITS) + 1 else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.output, args.width, args.width)

    # Nets between units, which set where each unit sits
    links = collections.Counter()
    for names in members:
        found = sorted({unit_of[name] for name in names if name in unit_of})
        for first in range(len(found)):
            for second in range(first + 1, len(found)):
                links[(found[first], found[second])] += 1
    for (first, second), count in links.most_common(14):
        print(f"unit_picture: nets {UNITS[first][0]:18s} to {UNITS[second][0]:18s} {count:6d}")

    for index, count in sorted(counts.items()):
        label = UNITS[index][0] if index < len(UNITS) else OTHER[0]
        colour = UNITS[index][1] if index < len(UNITS) else OTHER[1]
        print(f"unit_picture: {label:18s} #{colour:06x} {count:7d} cells")


if __name__ == "__main__":
    main()
