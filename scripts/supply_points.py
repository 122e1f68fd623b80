#!/usr/bin/env python3
# ==============================================================================
# supply_points.py : IR feed points where each supply pad's strap meets the ring
# ==============================================================================

import argparse
import os
import re
import sys

SUPPLY_MASTERS = {"sg13g2_IOPadVdd": ("VDD", "vdd"), "sg13g2_IOPadVss": ("VSS", "vss")}
PADS_PER_NET = 6
TOP_LAYERS = ("TopMetal1", "TopMetal2")
KIT_IO_LEF = "ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
TOLERANCE = 1e-3

# Cell coordinates to placed coordinates, before the shift to the origin
ORIENT = {
    "N":  lambda x, y, w, h: (x, y),         "S":  lambda x, y, w, h: (w - x, h - y),
    "W":  lambda x, y, w, h: (h - y, x),     "E":  lambda x, y, w, h: (y, w - x),
    "FN": lambda x, y, w, h: (w - x, y),     "FS": lambda x, y, w, h: (x, h - y),
    "FW": lambda x, y, w, h: (y, x),         "FE": lambda x, y, w, h: (h - y, w - x),
}


class SupplyError(Exception):
    pass


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
class Rect:
    __slots__ = ("layer", "x1", "y1", "x2", "y2")

    def __init__(self, layer, x1, y1, x2, y2):
        self.layer = layer
        self.x1, self.x2 = min(x1, x2), max(x1, x2)
        self.y1, self.y2 = min(y1, y2), max(y1, y2)

    def overlap(self, other):
        x1, y1 = max(self.x1, other.x1), max(self.y1, other.y1)
        x2, y2 = min(self.x2, other.x2), min(self.y2, other.y2)
        if x1 > x2 + TOLERANCE or y1 > y2 + TOLERANCE:
            return None
        return Rect(self.layer, x1, y1, max(x1, x2), max(y1, y2))

    def holds(self, x, y):
        return (self.x1 - TOLERANCE <= x <= self.x2 + TOLERANCE
                and self.y1 - TOLERANCE <= y <= self.y2 + TOLERANCE)

    def centre(self):
        return (self.x1 + self.x2) / 2, (self.y1 + self.y2) / 2

    def __repr__(self):
        return f"{self.layer} ({self.x1:.2f} {self.y1:.2f}) ({self.x2:.2f} {self.y2:.2f})"


def placed(rect, component, size):
    """A rectangle of a cell, in the coordinates of its placement."""
    x0, y0, orient = component
    width, height = size
    transform = ORIENT[orient]
    corners = [transform(x, y, width, height) for x in (rect.x1, rect.x2) for y in (rect.y1, rect.y2)]
    return Rect(rect.layer, x0 + min(x for x, _ in corners), y0 + min(y for _, y in corners),
                x0 + max(x for x, _ in corners), y0 + max(y for _, y in corners))


# ------------------------------------------------------------------------------
# Kit IO LEF: cell sizes and the core supply bus of each supply pad
# ------------------------------------------------------------------------------
def read_pad_lef(path):
    """Size of each cell of the IO library, and the core supply pin of each supply pad."""
    masters = {}
    macro, pin, layer = None, None, None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"size": None, "pin": []}
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and macro in SUPPLY_MASTERS and pin == SUPPLY_MASTERS[macro][1]:
                masters[macro]["pin"].append(Rect(layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    for master in SUPPLY_MASTERS:
        if master not in masters or masters[master]["size"] is None:
            raise SupplyError(f"{path} has no macro {master}")
    return masters


def bus_of(master):
    """The pin's top-metal rectangles on the core side of the cell: the bus."""
    height = master["size"][1]
    return [rect for rect in master["pin"] if rect.layer in TOP_LAYERS and rect.y1 > height / 2]


# ------------------------------------------------------------------------------
# DEF: supply pads, top-metal supply wiring and its vias
# ------------------------------------------------------------------------------
class Layout:
    def __init__(self):
        self.scale = None
        self.die = None
        self.via_rules = {}
        self.pads = []
        self.wires = {"VDD": [], "VSS": []}
        self.rings = {"VDD": [], "VSS": []}
        self.vias = {"VDD": [], "VSS": []}
        self.ring_cells = []


def statements(handle, section):
    """Text of each statement of a section, up to its END line."""
    lines = []
    for line in handle:
        if line.startswith("END " + section) and not lines:
            return
        lines.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(lines)
            lines = []
    raise SupplyError(f"the DEF's {section} section has no END")


def read_via(text, layout):
    words = text.replace(";", " ").split()
    name, rule = words[1], {}
    for key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
        if key in words:
            index = words.index(key)
            rule[key] = [int(word) for word in words[index + 1:index + 3]]
    if "LAYERS" in words:
        index = words.index("LAYERS")
        rule["LAYERS"] = words[index + 1:index + 4]
    rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout.via_rules[name] = (rule, rects)


def via_cuts(layout, name, x, y):
    """Bottom layer, top layer and the cut rectangles of a placed via."""
    if name not in layout.via_rules:
        raise SupplyError(f"via {name} is not defined in the DEF's VIAS section")
    rule, rects = layout.via_rules[name]
    scale = layout.scale
    if "LAYERS" in rule:
        bottom, cut, top = rule["LAYERS"]
        rows, columns = rule.get("ROWCOL", [1, 1])
        size_x, size_y = rule["CUTSIZE"]
        space_x, space_y = rule["CUTSPACING"]
        origin_x, origin_y = rule.get("ORIGIN", [0, 0])
        left = origin_x - (columns * size_x + (columns - 1) * space_x) / 2
        low = origin_y - (rows * size_y + (rows - 1) * space_y) / 2
        cuts = []
        for row in range(rows):
            for column in range(columns):
                cut_x = left + column * (size_x + space_x)
                cut_y = low + row * (size_y + space_y)
                cuts.append(Rect(cut, x + cut_x / scale, y + cut_y / scale,
                                 x + (cut_x + size_x) / scale, y + (cut_y + size_y) / scale))
        return bottom, top, cuts
    layers = []
    for layer, *values in rects:
        if layer not in layers:
            layers.append(layer)
    if len(layers) != 3:
        raise SupplyError(f"via {name} does not have three layers")
    cuts = [Rect(layer, x + int(x1) / scale, y + int(y1) / scale, x + int(x2) / scale, y + int(y2) / scale)
            for layer, x1, y1, x2, y2 in rects if layer == layers[1]]
    return layers[0], layers[2], cuts


WIRE = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ \S+ \S+)* \+ SHAPE (\w+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) "
                  r"(?:\( (\S+) (\S+)(?: -?\d+)? \)|(\w+))")


def read_special(text, layout):
    net = text.split()[1]
    if net not in layout.wires:
        return
    scale = layout.scale
    for layer, width, shape, x1, y1, x2, y2, via in WIRE.findall(text):
        if shape not in ("RING", "STRIPE"):
            continue
        x1, y1 = int(x1) / scale, int(y1) / scale
        if via:
            bottom, top, cuts = via_cuts(layout, via, x1, y1)
            if bottom in TOP_LAYERS and top in TOP_LAYERS:
                layout.vias[net].append((bottom, top, x1, y1, cuts))
            continue
        if layer not in TOP_LAYERS:
            continue
        x2 = x1 if x2 == "*" else int(x2) / scale
        y2 = y1 if y2 == "*" else int(y2) / scale
        half = int(width) / scale / 2
        if y1 == y2:
            rect = Rect(layer, x1, y1 - half, x2, y1 + half)
        elif x1 == x2:
            rect = Rect(layer, x1 - half, y1, x1 + half, y2)
        else:
            raise SupplyError(f"net {net}: diagonal {layer} wire at ({x1} {y1})")
        (layout.rings if shape == "RING" else layout.wires)[net].append(rect)


def read_def(path, masters):
    layout = Layout()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout.scale = float(words[3])
            elif words[0] == "DIEAREA":
                values = [int(word) / layout.scale for word in words if re.fullmatch(r"-?\d+", word)]
                layout.die = Rect(None, *values[:4])
            elif words[0] == "VIAS":
                for text in statements(handle, "VIAS"):
                    read_via(text, layout)
            elif words[0] == "COMPONENTS":
                for text in statements(handle, "COMPONENTS"):
                    found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    if found and found[2] in masters:
                        name, master, x, y, orient = found.groups()
                        component = (int(x) / layout.scale, int(y) / layout.scale, orient)
                        if master in SUPPLY_MASTERS:
                            layout.pads.append(Pad(name, master, masters[master], component, layout))
                        else:
                            layout.ring_cells.append((name, master, component))
            elif words[0] == "SPECIALNETS":
                for text in statements(handle, "SPECIALNETS"):
                    read_special(text, layout)
            elif words[0] == "NETS":
                break
    if layout.scale is None or layout.die is None:
        raise SupplyError(f"{path} has no UNITS or DIEAREA")
    return layout


# ------------------------------------------------------------------------------
# Pads and their straps
# ------------------------------------------------------------------------------
class Pad:
    def __init__(self, name, master, lef, component, layout):
        self.name, self.master = name.replace("\\", ""), master
        self.net = SUPPLY_MASTERS[master][0]
        self.component, self.size = component, lef["size"]
        self.box = placed(Rect(None, 0, 0, *self.size), component, self.size)
        die = layout.die
        edges = {"west": self.box.x1 - die.x1, "east": die.x2 - self.box.x2,
                 "south": self.box.y1 - die.y1, "north": die.y2 - self.box.y2}
        self.side = min(edges, key=edges.get)
        self.vertical = self.side in ("west", "east")
        self.bus = [placed(rect, component, self.size) for rect in bus_of(lef)]

    def depth(self, rect):
        """Depth range of a rectangle, inward from the pad's outer edge."""
        box = self.box
        return {"west": (rect.x1 - box.x1, rect.x2 - box.x1), "east": (box.x2 - rect.x2, box.x2 - rect.x1),
                "south": (rect.y1 - box.y1, rect.y2 - box.y1), "north": (box.y2 - rect.y2, box.y2 - rect.y1)}[self.side]

    def along(self, rect):
        """Span of a rectangle along the pad's edge of the die."""
        return (rect.y1, rect.y2) if self.vertical else (rect.x1, rect.x2)

    def span(self):
        return self.along(self.box)

    def inward(self):
        return max(self.box.x2 - self.box.x1, self.box.y2 - self.box.y1)


class Strap:
    def __init__(self, pad, pieces, vias, landing, ring, entry):
        self.pad, self.pieces, self.vias = pad, pieces, vias
        self.landing, self.ring, self.entry = landing, ring, entry

    def point(self):
        x, y = self.entry.centre()
        return self.ring.layer, round(x, 2), round(y, 2)

    def offset(self):
        low, high = self.pad.span()
        a, b = self.pad.along(self.pieces[0])
        return abs((a + b) / 2 - (low + high) / 2)


def joined(one, other, vias):
    """Overlap of two top-metal shapes of a net, where they connect."""
    common = one.overlap(other)
    if common is None:
        return None
    if one.layer == other.layer:
        return common
    layers = {one.layer, other.layer}
    for bottom, top, x, y, _ in vias:
        if {bottom, top} == layers and common.holds(x, y):
            return common
    return None


def ring_edge(pad, layout):
    """Depth of the core ring's outer edge on the pad's side."""
    edges = []
    for rings in layout.rings.values():
        for rect in rings:
            low, high = pad.along(rect)
            if high - low > pad.inward():
                edges.append(pad.depth(rect)[0])
    if not edges:
        raise SupplyError(f"no core ring on the {pad.side} side")
    return min(edges)


def straps_of(pad, layout, bus=None, span=None):
    """Each chain of strap wires from the bus to the core ring of the pad's net."""
    bus = pad.bus if bus is None else bus
    wires, vias, rings = layout.wires[pad.net], layout.vias[pad.net], layout.rings[pad.net]
    outer = ring_edge(pad, layout)
    gap = [wire for wire in wires if pad.depth(wire)[0] < outer - TOLERANCE]
    straps = []
    for first in gap:
        low, high = pad.along(first)
        if span is not None and not span[0] <= (low + high) / 2 <= span[1]:
            continue
        if pad.depth(first)[1] <= pad.inward():
            continue
        landings = [(rect, joined(first, rect, vias)) for rect in bus]
        landings = [Rect(rect.layer, common.x1, common.y1, common.x2, common.y2)
                    for rect, common in landings if common is not None]
        if not landings:
            continue
        landings.sort(key=lambda rect: rect.layer != first.layer)
        chain, frontier = [first], [first]
        while frontier:
            wire = frontier.pop()
            for other in gap:
                if other not in chain and joined(wire, other, vias):
                    chain.append(other)
                    frontier.append(other)
        entries = [(ring, joined(wire, ring, vias)) for wire in chain for ring in rings]
        entries = [(ring, entry) for ring, entry in entries if entry is not None]
        if not entries:
            continue
        ring, entry = min(entries, key=lambda item: pad.depth(item[1])[0])
        entry = Rect(ring.layer, entry.x1, entry.y1, entry.x2, entry.y2)
        inside = [via for via in vias if any(wire.holds(via[2], via[3]) for wire in chain)]
        straps.append(Strap(pad, chain, inside, landings[0], ring, entry))
    return straps


def own_strap(pad, layout):
    """The strap from the pad's own bus, nearest the pad's centre."""
    straps = straps_of(pad, layout, span=pad.span())
    return min(straps, key=Strap.offset) if straps else None


def feed_points(layout):
    """One feed point per pad; every miss is named before the exit."""
    points, misses = {}, []
    for pad in sorted(layout.pads, key=lambda pad: pad.name):
        strap = own_strap(pad, layout)
        if strap is None:
            misses.append(f"{pad.name} ({pad.net}, {pad.side}) has no strap from its bus to the core ring")
            continue
        points[pad.name] = (pad, strap)
    owners = {}
    for name, (pad, strap) in points.items():
        owner = owners.setdefault(strap.point(), name)
        if owner != name:
            misses.append(f"{owner} and {name} give the same point {strap.point()}")
    for net in ("VDD", "VSS"):
        count = sum(1 for pad in layout.pads if pad.net == net)
        if count != PADS_PER_NET:
            misses.append(f"{count} {net} pads, not {PADS_PER_NET}")
    return points, misses


# ------------------------------------------------------------------------------
# Sign-off configuration
# ------------------------------------------------------------------------------
HEADER = ("# Each core supply pad feeds the core ring where its own strap enters it, one\n"
          "# point per pad in the order of the pad names. Written by\n"
          "# scripts/supply_points.py from the routed DEF; do not edit by hand.\n")


def sources_text(points):
    lines = []
    for net in ("VDD", "VSS"):
        entries = [f'["{layer}", {x:.2f}, {y:.2f}]'
                   for pad, strap in points.values() if pad.net == net for layer, x, y in [strap.point()]]
        head = f"sources.{net} = ["
        rows = [entries[index:index + 3] for index in range(0, len(entries), 3)]
        text = head + (",\n" + " " * len(head)).join(", ".join(row) for row in rows) + "]"
        lines.append(text)
    return "\n".join(lines) + "\n"


def write_toml(path, points):
    """Replace the sources of the [power] table and the comment above it."""
    lines = open(path).read().splitlines(keepends=True)
    if "[power]\n" not in lines:
        raise SupplyError(f"{path} has no [power] table")
    start = lines.index("[power]\n")
    top = start
    while top > 0 and lines[top - 1].startswith("#") and not lines[top - 1].startswith("# ---"):
        top -= 1
    end = start + 1
    body = []
    while end < len(lines) and not lines[end].startswith("["):
        body.append(lines[end])
        end += 1
    kept, depth = [], 0
    for line in body:
        if depth == 0 and not re.match(r"sources\.\w+\s*=", line):
            kept.append(line)
        depth += line.count("[") - line.count("]")
    text = "".join(lines[:top]) + HEADER + "[power]\n" + sources_text(points) + "".join(kept or ["\n"])
    text += "".join(lines[end:])
    changed = text != "".join(lines)
    if changed:
        with open(path, "w") as handle:
            handle.write(text)
    return changed


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="IR feed points of the core supply pads")
    parser.add_argument("def_file")
    parser.add_argument("--io-lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_IO_LEF))
    parser.add_argument("--toml", help="sign-off configuration whose [power] sources are rewritten")
    args = parser.parse_args()

    try:
        masters = read_pad_lef(args.io_lef)
        layout = read_def(args.def_file, masters)
        points, misses = feed_points(layout)
    except (OSError, SupplyError) as error:
        sys.exit(f"supply_points: {error}")

    for name, (pad, strap) in points.items():
        layer, x, y = strap.point()
        print(f"{name:14s} {pad.net}  {pad.side:5s}  {len(strap.pieces)} wires  "
              f"{layer} ({x:.2f} {y:.2f})", file=sys.stderr)
    if misses:
        for text in misses:
            print(f"supply_points: {text}", file=sys.stderr)
        sys.exit(1)

    if args.toml:
        changed = write_toml(args.toml, points)
        print(f"supply_points: {args.toml} {'rewritten' if changed else 'unchanged'}")
    else:
        print(sources_text(points), end="")


if __name__ == "__main__":
    main()
