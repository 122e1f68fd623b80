#!/usr/bin/env python3
# ==============================================================================
# io_rail_drop.py : static drop on the pad ring's IOVDD and IOVSS
# ==============================================================================
#
# The pad ring carries IOVDD and IOVSS in bands that run through every pad,
# filler and corner cell. Each ring cell becomes a node at its centre, joined to
# its neighbours by the resistance of the bands. Only the TopMetal1 bands are
# counted, since they are the only ones that the IO LEF shows unbroken in every
# pad cell; the other layers of the stack only lower the drop. A corner cell is
# taken as a band of twice its side, as its LEF shows the bands at its edges
# only. The IO supply pads hold their node at the supply, and every pad cell
# draws its whole power from IOVDD at the power corner's IO voltage, returning
# it on IOVSS.

import argparse
import csv
import re
import sys
import tomllib

import numpy

RING_LAYER = "TopMetal1"
RAILS = {"iovdd": "sg13g2_IOPadIOVdd", "iovss": "sg13g2_IOPadIOVss"}
SUPPLY_PADS = 6


class RingError(Exception):
    pass


def is_pad(master):
    return master["class"].startswith("PAD") and master["class"] != "PAD SPACER"


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_io_lef(path):
    """Masters of the IO LEF: size, class and the ring layer's pin rectangles."""
    masters = {}
    master = pin = layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"class": None, "size": None, "rects": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and master["class"] is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin in RAILS and layer == RING_LAYER:
                master["rects"].setdefault(pin, []).append(tuple(float(word) for word in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = layer = None
    return masters


def read_sheet_resistance(path, layer_name):
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer == layer_name and words[:2] == ["RESISTANCE", "RPERSQ"]:
                return float(words[2])
    raise RingError(f"no RESISTANCE RPERSQ for {layer_name} in {path}")


def read_ring_cells(path, masters):
    """Placed IO cells of the DEF: name, master, bounding box in um."""
    units = None
    die = None
    cells = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = numbers
            match = pattern.match(line)
            if match and match.group(2) in masters:
                name, master, x, y, orient = match.groups()
                width, height = masters[master]["size"]
                if orient in ("W", "E", "FW", "FE"):
                    width, height = height, width
                x0 = float(x) / units
                y0 = float(y) / units
                cells.append({"name": name, "master": master, "box": (x0, y0, x0 + width, y0 + height)})
    if units is None or die is None:
        raise RingError(f"{path}: no UNITS or DIEAREA")
    if not cells:
        raise RingError(f"{path}: no IO cell placed")
    return cells, [value / units for value in die]


def read_pad_power(path):
    power = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            power[row["instance"]] = max(float(row["total_w"]), 0.0)
    if not power:
        raise RingError(f"{path}: no instance power")
    return power


# ------------------------------------------------------------------------------
# Ring
# ------------------------------------------------------------------------------
def band_conductance(master, rail, sheet):
    """Conductance times length (S um) of the bands that span the whole cell."""
    width = master["size"][0]
    rects = master["rects"].get(rail, [])
    spanning = [rect for rect in rects if rect[0] <= 0.0 and rect[2] >= width]
    if not spanning:
        raise RingError(f"no {RING_LAYER} band of {rail} spans the cell")
    return sum(rect[3] - rect[1] for rect in spanning) / sheet


def corner_conductance(master, rail, sheet):
    size = master["size"][0]
    edge = [rect for rect in master["rects"].get(rail, []) if rect[2] >= size and rect[0] >= size - 5.0]
    if not edge:
        raise RingError(f"no {RING_LAYER} band of {rail} at the corner's edge")
    return sum(rect[3] - rect[1] for rect in edge) / sheet


def order_ring(cells, die):
    """Cells in order round the ring (anticlockwise from the south-west corner),
    each with its length along the ring; a gap between neighbours opens it."""
    x_low, y_low, x_high, y_high = die
    corners = [cell for cell in cells if cell["master"] == "sg13g2_Corner"]
    if len(corners) != 4:
        raise RingError(f"{len(corners)} corner cells, 4 expected")
    ring_low = min(cell["box"][0] for cell in corners)
    ring_high = max(cell["box"][2] for cell in corners)

    def side(cell):
        x0, y0, x1, y1 = cell["box"]
        if cell["master"] == "sg13g2_Corner":
            return "corner"
        if abs(y0 - ring_low) < 0.01:
            return "south"
        if abs(x1 - ring_high) < 0.01:
            return "east"
        if abs(y1 - ring_high) < 0.01:
            return "north"
        if abs(x0 - ring_low) < 0.01:
            return "west"
        raise RingError(f"{cell['name']} lies on no edge of the ring")

    sides = {"south": [], "east": [], "north": [], "west": []}
    for cell in cells:
        where = side(cell)
        if where != "corner":
            sides[where].append(cell)
    by_corner = {}
    for cell in corners:
        x0, y0 = cell["box"][:2]
        by_corner[("west" if x0 < (x_low + x_high) / 2 else "east",
                   "south" if y0 < (y_low + y_high) / 2 else "north")] = cell

    # span of a cell along its side, in the direction of travel
    walk = [
        (by_corner[("west", "south")], "south", lambda box: (box[0], box[2]), False),
        (by_corner[("east", "south")], "east", lambda box: (box[1], box[3]), False),
        (by_corner[("east", "north")], "north", lambda box: (box[0], box[2]), True),
        (by_corner[("west", "north")], "west", lambda box: (box[1], box[3]), True),
    ]
    ordered = []
    for corner, edge, span, backwards in walk:
        ordered.append((corner, 2 * (corner["box"][2] - corner["box"][0])))
        run = sorted(sides[edge], key=lambda cell: span(cell["box"])[0], reverse=backwards)
        start, end = span(corner["box"])
        reach = start if backwards else end
        for cell in run:
            low, high = span(cell["box"])
            near = high if backwards else low
            if abs(near - reach) > 0.005:
                raise RingError(f"ring open on the {edge} side before {cell['name']} "
                                f"({abs(near - reach):.3f} um gap)")
            reach = low if backwards else high
            ordered.append((cell, high - low))
        following = {"south": ("east", "south"), "east": ("east", "north"),
                     "north": ("west", "north"), "west": ("west", "south")}[edge]
        low, high = span(by_corner[following]["box"])
        near = high if backwards else low
        if abs(near - reach) > 0.005:
            raise RingError(f"ring open at the end of the {edge} side ({abs(near - reach):.3f} um gap)")
    return ordered


def solve_rail(ordered, masters, rail, sheet, power, volts):
    """Node voltages of one rail: drop from the supply at each cell centre."""
    count = len(ordered)
    resistance = []
    for cell, length in ordered:
        master = masters[cell["master"]]
        try:
            if cell["master"] == "sg13g2_Corner":
                conductance = corner_conductance(master, rail, sheet)
            else:
                conductance = band_conductance(master, rail, sheet)
        except RingError as error:
            raise RingError(f"{cell['name']} ({cell['master']}): {error}")
        resistance.append(length / conductance)

    sources = [index for index, (cell, _) in enumerate(ordered) if cell["master"] == RAILS[rail]]
    if len(sources) != SUPPLY_PADS:
        raise RingError(f"{len(sources)} {RAILS[rail]} pads on the ring, {SUPPLY_PADS} expected")

    matrix = numpy.zeros((count, count))
    load = numpy.zeros(count)
    for index in range(count):
        following = (index + 1) % count
        branch = 1.0 / ((resistance[index] + resistance[following]) / 2.0)
        matrix[index, index] += branch
        matrix[following, following] += branch
        matrix[index, following] -= branch
        matrix[following, index] -= branch
    for index, (cell, _) in enumerate(ordered):
        if is_pad(masters[cell["master"]]):
            load[index] = power.get(cell["name"], 0.0) / volts

    free = [index for index in range(count) if index not in sources]
    drop = numpy.zeros(count)
    reduced = matrix[numpy.ix_(free, free)]
    drop[free] = numpy.linalg.solve(reduced, load[free])
    return drop, resistance, load


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="static drop on the pad ring's IO rails")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--io-lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off's power check")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--volts", type=float, required=True, help="IO supply at the power corner")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.limits, "rb") as stream:
            limit_pct = tomllib.load(stream)["limits"]["ir_drop_pct"]
        masters = read_io_lef(arguments.io_lef)
        sheet = read_sheet_resistance(arguments.tech_lef, RING_LAYER)
        cells, die = read_ring_cells(arguments.def_file, masters)
        power = read_pad_power(arguments.power)
        pads = [cell for cell in cells if is_pad(masters[cell["master"]])]
        missing = [cell["name"] for cell in pads if cell["name"] not in power]
        if missing:
            raise RingError(f"no power for {len(missing)} pads, such as {missing[0]}")
        ordered = order_ring(cells, die)
        results = {rail: solve_rail(ordered, masters, rail, sheet, power, arguments.volts) for rail in RAILS}
    except (RingError, OSError, KeyError, ValueError, numpy.linalg.LinAlgError) as error:
        print(f"FAIL io rail drop: {error}")
        return 1

    failed = False
    lines = [
        "# IO rail drop of the pad ring, written by scripts/io_rail_drop.py",
        f"# def    {arguments.def_file}",
        f"# power  {arguments.power}",
        f"# model  {RING_LAYER} bands only ({sheet} ohm/sq), ideal supply at the {SUPPLY_PADS} pads of each rail,",
        "#        every pad cell's whole power drawn from IOVDD and returned on IOVSS",
        "",
        f"{'rail':<7}{'cells':>7}{'current_mA':>12}{'ring_ohm':>10}{'drop_mV':>10}{'drop_pct':>10}"
        f"{'limit_pct':>11}  worst",
    ]
    for rail, (drop, resistance, load) in results.items():
        worst = int(numpy.argmax(drop))
        percent = 100.0 * drop[worst] / arguments.volts
        failed |= percent > limit_pct
        lines.append(f"{rail.upper():<7}{len(ordered):>7}{1000 * load.sum():>12.3f}{sum(resistance):>10.3f}"
                     f"{1000 * drop[worst]:>10.3f}{percent:>10.4f}{limit_pct:>11}  {ordered[worst][0]['name']}")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines[6:]:
        print(f"io rail drop: {line}")
    if failed:
        print(f"FAIL io rail drop: a rail drops more than {limit_pct}% of {arguments.volts} V")
        return 1
    print(f"io rail drop: both rails within {limit_pct}%, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
