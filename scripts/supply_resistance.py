#!/usr/bin/env python3
# ==============================================================================
# supply_resistance.py : supply path from bond pad to core ring, and its drop
# ==============================================================================

import argparse
import os
import re
import sys
import tomllib

# One solver thread, since the networks are small and the machine is shared.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy  # noqa: E402
import klayout.db as db  # noqa: E402
import klayout.pex as pex  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import supply_points as supply  # noqa: E402

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
TECH_LEF = os.path.join(KIT, "libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
IO_LEF = os.path.join(KIT, "libs.ref/sg13g2_io/lef/sg13g2_io.lef")
IO_GDS = os.path.join(KIT, "libs.ref/sg13g2_io/gds/sg13g2_io.gds")
LAYER_MAP = os.path.join(KIT, "libs.tech/klayout/tech/sg13g2.map")
DBU = 0.001

# DEF orientation as KLayout's rotation in quarter turns and mirror at x
ROTATION = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
            "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}


class Error(Exception):
    pass


# ------------------------------------------------------------------------------
# Kit data
# ------------------------------------------------------------------------------
def read_tech(path):
    """Routing layers with their sheet resistance, and each cut between two of them."""
    metals, cuts, kinds, ohms = [], [], {}, {}
    block, layer = None, None
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0].upper()
            if block:
                if key == "END" and words[1:2] == [block]:
                    block = None
                continue
            if key in ("VIA", "VIARULE", "SITE", "MACRO") and len(words) > 1:
                block = words[1]
            elif key == "LAYER" and len(words) == 2:
                layer = words[1]
            elif key == "TYPE" and layer:
                kinds[layer] = words[1].upper()
                if kinds[layer] == "ROUTING":
                    metals.append(layer)
                elif kinds[layer] == "CUT" and metals:
                    cuts.append([layer, metals[-1], None])
            elif key == "RESISTANCE" and layer:
                ohms[layer] = float(words[2] if words[1].upper() == "RPERSQ" else words[1])
            elif key == "END" and words[1:2] == [layer]:
                layer = None
    for cut in cuts:
        above = metals[metals.index(cut[1]) + 1:]
        cut[2] = above[0] if above else None
    cuts = [tuple(cut) for cut in cuts if cut[2]]
    missing = [name for name in metals + [cut[0] for cut in cuts] if name not in ohms]
    if missing:
        raise Error(f"{path} gives no resistance for {', '.join(missing)}")
    return metals, cuts, ohms


def read_map(path):
    numbers = {}
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if len(words) == 4 and "VIA" in words[1].split(","):
                numbers.setdefault(words[0], (int(words[2]), int(words[3])))
    return numbers


def bond_layers(path, numbers, metals):
    """The metals that the bond pad's own layout draws; the pad cell's pin meets it on these."""
    library = db.Layout()
    library.read(path)
    drawn = {(info.layer, info.datatype) for info in (library.get_info(index) for index in library.layer_indexes())
             if not library.top_cell().bbox_per_layer(library.find_layer(info)).empty()}
    found = [name for name in metals if numbers.get(name) in drawn]
    if not found:
        raise Error(f"{path} draws no metal")
    return found


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def box_of(rect):
    return db.Box(round(rect.x1 / DBU), round(rect.y1 / DBU), round(rect.x2 / DBU), round(rect.y2 / DBU))


def placement(component, size):
    x, y, orient = component
    rotation, mirror = ROTATION[orient]
    width, height = size
    turned = db.Trans(rotation, mirror, 0, 0) * db.Box(0, 0, round(width / DBU), round(height / DBU))
    return db.Trans(rotation, mirror, round(x / DBU) - turned.left, round(y / DBU) - turned.bottom)


class PadCells:
    """Merged metal and cuts of the cells of the pad ring, from the kit's GDS."""

    def __init__(self, path, numbers, layers):
        self.library = db.Layout()
        self.library.read(path)
        self.numbers, self.layers, self.cache = numbers, layers, {}

    def regions(self, master):
        if master not in self.cache:
            cell = self.library.cell(master)
            if cell is None:
                raise Error(f"the IO GDS has no cell {master}")
            regions = {}
            for name in self.layers:
                index = self.library.find_layer(*self.numbers[name])
                shapes = db.Region() if index is None else db.Region(cell.begin_shapes_rec(index))
                regions[name] = shapes.merged()
            self.cache[master] = regions
        return self.cache[master]

    def around(self, pad, layout, masters, reach):
        """The pad and its neighbours in the ring, cut off at the reach along the edge."""
        low, high = pad.span()
        if pad.vertical:
            window = supply.Rect(None, layout.die.x1, low - reach, layout.die.x2, high + reach)
        else:
            window = supply.Rect(None, low - reach, layout.die.y1, high + reach, layout.die.y2)
        band = stretched(pad.box, pad, layout.die)
        cells = [(pad.master, pad.component)]
        others = layout.ring_cells + [(other.name, other.master, other.component) for other in layout.pads]
        for name, master, component in others:
            size = masters[master]["size"]
            box = supply.placed(supply.Rect(None, 0, 0, *size), component, size)
            if name != pad.name and box.overlap(window) and box.overlap(band):
                cells.append((master, component))
        clip = db.Region(box_of(window))
        geometry = {name: db.Region() for name in self.layers}
        for master, component in cells:
            transform = placement(component, masters[master]["size"])
            for name, region in self.regions(master).items():
                geometry[name] += region.transformed(transform)
        return {name: (region & clip).merged() for name, region in geometry.items()}


# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
class Stack:
    def __init__(self, metals, cuts, ohms):
        self.metals, self.cuts, self.ohms = metals, cuts, ohms

    def connected(self, geometry, seeds):
        """The shapes of the geometry that touch the seed ports, layer by layer."""
        found = {name: db.Region() for name in self.metals}
        for layer, polygon in seeds:
            found[layer] += geometry[layer].interacting(db.Region(polygon))
        while True:
            grown = False
            for cut, below, above in self.cuts:
                for start, end in ((below, above), (above, below)):
                    reached = geometry[end].interacting(geometry[cut].interacting(found[start]))
                    extra = reached - found[end]
                    if not extra.is_empty():
                        found[end] = (found[end] + reached).merged()
                        grown = True
            if not grown:
                return found

    def resistance(self, geometry, first, second):
        """Resistance between two groups of port polygons, given as (layer, polygon)."""
        for name in self.metals + [cut[0] for cut in self.cuts]:
            geometry.setdefault(name, db.Region())
        metal = self.connected(geometry, first)
        for layer, polygon in second:
            if metal[layer].interacting(db.Region(polygon)).is_empty():
                return None
        index = {name: number for number, name in enumerate(self.metals + [cut[0] for cut in self.cuts])}
        tech = pex.RExtractorTech()
        shapes = {}
        for name in self.metals:
            conductor = pex.RExtractorTechConductor()
            conductor.layer, conductor.resistance = index[name], self.ohms[name]
            tech.add_conductor(conductor)
            shapes[index[name]] = metal[name]
        for cut, below, above in self.cuts:
            holes = geometry[cut].interacting(metal[below]).interacting(metal[above])
            if holes.is_empty():
                continue
            # The extractor takes ohms times square microns; each cut then
            # keeps the kit's resistance at the typical cut size.
            areas = sorted(polygon.area() for polygon in holes.each())
            via = pex.RExtractorTechVia()
            via.cut_layer, via.bottom_conductor, via.top_conductor = index[cut], index[below], index[above]
            via.resistance = self.ohms[cut] * areas[len(areas) // 2] * DBU * DBU
            via.merge_distance = 0.0
            tech.add_via(via)
            shapes[index[cut]] = holes
        ports = {}
        groups = {}
        for group, members in (("first", first), ("second", second)):
            for layer, polygon in members:
                ports.setdefault(index[layer], []).append(polygon)
                groups[(index[layer], len(ports[index[layer]]) - 1)] = group
        network = pex.RNetExtractor(DBU).extract(tech, shapes, {}, ports)
        return solve(network, groups)


def solve(network, groups):
    """Two-terminal resistance of a network whose port nodes form two groups."""
    keys = {}

    def key(node):
        if node.type().to_i() != pex.RNode.Internal.to_i():
            group = groups.get((node.layer(), node.port_index()))
            if group:
                return group
        return node.object_id()

    for node in network.each_node():
        keys.setdefault(key(node), len(keys))
    if "first" not in keys or "second" not in keys:
        return None
    size = len(keys)
    conductance = numpy.zeros((size, size))
    for element in network.each_element():
        a, b = keys[key(element.a())], keys[key(element.b())]
        if a == b:
            continue
        value = 1.0 / element.resistance()
        conductance[a, a] += value
        conductance[b, b] += value
        conductance[a, b] -= value
        conductance[b, a] -= value
    ground = keys["second"]
    kept = [number for number in range(size) if number != ground]
    current = numpy.zeros(len(kept))
    current[kept.index(keys["first"])] = 1.0
    voltage = numpy.linalg.solve(conductance[numpy.ix_(kept, kept)], current)
    return float(voltage[kept.index(keys["first"])])


# ------------------------------------------------------------------------------
# Pad ring bus
# ------------------------------------------------------------------------------
def full_width(rects, width):
    return [rect for rect in rects if rect.x1 <= 0.0 and rect.x2 >= width]


def bus_ohms_per_um(bands, ohms):
    return 1.0 / sum((rect.y2 - rect.y1) / ohms[rect.layer] for rect in bands)


class BusLoop:
    """The bus of one net as a rectangle around the die, at the TopMetal1 band."""

    def __init__(self, pads, net):
        lines = {}
        for pad in pads:
            if pad.net != net:
                continue
            band = next(rect for rect in pad.bus if rect.layer == "TopMetal1")
            depth = sum(pad.depth(band)) / 2
            outer = {"west": pad.box.x1 + depth, "east": pad.box.x2 - depth,
                     "south": pad.box.y1 + depth, "north": pad.box.y2 - depth}[pad.side]
            lines.setdefault(pad.side, outer)
        if len(lines) != 4:
            raise Error(f"the {net} pads do not stand on all four sides")
        self.west, self.east, self.south, self.north = (lines[side] for side in ("west", "east", "south", "north"))

    def position(self, side, x, y):
        width, height = self.east - self.west, self.north - self.south
        return {"south": x - self.west, "east": width + y - self.south,
                "north": width + height + self.east - x, "west": 2 * width + height + self.north - y}[side]

    def length(self, one, other):
        perimeter = 2 * (self.east - self.west + self.north - self.south)
        distance = abs(self.position(*one) - self.position(*other))
        return min(distance, perimeter - distance)


def stretched(rect, pad, die):
    if pad.vertical:
        return supply.Rect(rect.layer, rect.x1, die.y1, rect.x2, die.y2)
    return supply.Rect(rect.layer, die.x1, rect.y1, die.x2, rect.y2)


def bus_straps(layout, net):
    """Every strap from the bus of a net to its core ring, on any side."""
    straps, seen = [], set()
    for frame in layout.pads:
        if frame.net != net:
            continue
        bus = [stretched(rect, frame, layout.die) for rect in frame.bus]
        for strap in supply.straps_of(frame, layout, bus=bus):
            if strap.point() not in seen:
                seen.add(strap.point())
                straps.append(strap)
    return straps


# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------
class Path:
    def __init__(self, pad, strap, bus_um, cell, bus, wires):
        self.pad, self.strap, self.bus_um = pad, strap, bus_um
        self.cell, self.bus, self.wires = cell, bus, wires

    def total(self):
        return self.cell + self.bus + self.wires


def pad_path(pad, strap, bus_um, stack, cells, pins, bus_ohms, context):
    """Bond pad to the bus under the strap, along the bus, then the strap to the ring."""
    layout, masters, reach, bond_layers = context
    transform = placement(pad.component, pad.size)
    width, height = pad.size
    contact = [(rect.layer, db.Polygon(box_of(rect)).transformed(transform))
               for rect in pins[pad.master] if rect.y2 < height / 2 and rect.layer in bond_layers]
    if bus_um:
        bands = full_width([rect for rect in pins[pad.master] if rect.y1 > height / 2], width)
        landing = [(rect.layer, db.Polygon(box_of(rect)).transformed(transform)) for rect in bands]
    else:
        landing = [(strap.landing.layer, db.Polygon(box_of(strap.landing)))]
    cell = stack.resistance(cells.around(pad, layout, masters, reach), contact, landing)
    if cell is None:
        raise Error(f"{pad.name}: no metal path in the pad cell from the bond pad to the bus")

    geometry = {}
    for rect in strap.pieces + [strap.landing, strap.entry]:
        geometry.setdefault(rect.layer, db.Region())
        geometry[rect.layer].insert(box_of(rect))
    for bottom, top, x, y, cuts in strap.vias:
        for cut in cuts:
            geometry.setdefault(cut.layer, db.Region())
            geometry[cut.layer].insert(box_of(cut))
    geometry = {name: region.merged() for name, region in geometry.items()}
    wires = stack.resistance(geometry, [(strap.landing.layer, db.Polygon(box_of(strap.landing)))],
                             [(strap.entry.layer, db.Polygon(box_of(strap.entry)))])
    if wires is None:
        raise Error(f"{pad.name}: the strap does not connect its landing on the bus to the ring")
    return Path(pad, strap, bus_um, cell, bus_um * bus_ohms, wires)


def supply_paths(layout, stack, cells, pins, ohms, along_bus, context):
    paths, misses = [], []
    loops = {net: BusLoop(layout.pads, net) for net in ("VDD", "VSS")}
    every = {net: bus_straps(layout, net) for net in ("VDD", "VSS")} if along_bus else {}
    for pad in sorted(layout.pads, key=lambda pad: pad.name):
        width, height = pad.size
        bands = full_width([rect for rect in pins[pad.master] if rect.y1 > height / 2], width)
        bus_ohms = bus_ohms_per_um(bands, ohms)
        strap, bus_um = supply.own_strap(pad, layout), 0.0
        if strap is None and along_bus:
            centre = (pad.side, *pad.box.centre())
            lengths = [(loops[pad.net].length(centre, (other.pad.side, *other.landing.centre())), other)
                       for other in every[pad.net]]
            if lengths:
                bus_um, strap = min(lengths, key=lambda item: item[0])
        if strap is None:
            misses.append(f"{pad.name} ({pad.net}, {pad.side}) has no strap to the core ring")
            continue
        paths.append(pad_path(pad, strap, bus_um, stack, cells, pins, bus_ohms, context))
    return paths, misses


# ------------------------------------------------------------------------------
# Sign-off figures
# ------------------------------------------------------------------------------
def read_ir(folder):
    """Power, supply and worst static drop of each net from the sign-off's IR logs."""
    figures = {}
    for net in ("VDD", "VSS"):
        path = os.path.join(folder, "ir", f"{net}.log")
        text = open(path).read()
        values = {}
        for key, label in (("power", "Total power"), ("supply", "Supply voltage"), ("drop", "Worstcase IR drop")):
            found = re.search(rf"^{label}\s*:\s*(\S+)\s*[WV]\s*$", text, re.M)
            if not found:
                raise Error(f"{path} has no '{label}' line")
            values[key] = float(found[1])
        figures[net] = values
    return figures


def read_limit(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle).get("limits", {})
    if "ir_drop_pct" not in limits:
        raise Error(f"{path} has no [limits] ir_drop_pct")
    return float(limits["ir_drop_pct"])


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def report(paths, figures, limit, arguments):
    volts = figures["VDD"]["supply"]
    amps = figures["VDD"]["power"] / volts
    print(f"DEF          {arguments.def_file}")
    print(f"sign-off     {arguments.signoff}")
    print(f"core power   {figures['VDD']['power'] * 1e3:.2f} mW at {volts:.2f} V, "
          f"{amps * 1e3:.2f} mA shared equally by the {supply.PADS_PER_NET} pads of each net")
    print()
    print(f"{'pad':14s} {'net':4s} {'side':6s} {'entry into the core ring':32s} {'bus um':>7s} "
          f"{'cell':>7s} {'bus':>7s} {'strap':>7s} {'total':>7s} {'drop mV':>8s}")
    print(f"{'':14s} {'':4s} {'':6s} {'':32s} {'':>7s} {'mohm':>7s} {'mohm':>7s} {'mohm':>7s} {'mohm':>7s}")
    share = amps / supply.PADS_PER_NET
    for path in paths:
        layer, x, y = path.strap.point()
        print(f"{path.pad.name:14s} {path.pad.net:4s} {path.pad.side:6s} {layer:9s} ({x:8.2f} {y:8.2f})     "
              f"{path.bus_um:7.0f} {path.cell * 1e3:7.1f} {path.bus * 1e3:7.1f} {path.wires * 1e3:7.1f} "
              f"{path.total() * 1e3:7.1f} {path.total() * share * 1e3:8.2f}")
    print()
    print(f"{'net':4s} {'grid mV':>8s} {'pad path mV':>12s} {'total mV':>9s} {'total %':>8s} {'limit %':>8s}")
    for net in ("VDD", "VSS"):
        worst = max((path.total() * share for path in paths if path.pad.net == net), default=0.0)
        grid = figures[net]["drop"]
        total = grid + worst
        print(f"{net:4s} {grid * 1e3:8.2f} {worst * 1e3:12.2f} {total * 1e3:9.2f} {100 * total / volts:8.2f} "
              f"{limit:8.2f}")


def main():
    parser = argparse.ArgumentParser(description="Supply path resistance from bond pad to core ring")
    parser.add_argument("def_file")
    parser.add_argument("--signoff", required=True, help="output folder of the sign-off's ir check")
    parser.add_argument("--limits", default="signoff/bfe_chip.limits.toml")
    parser.add_argument("--along-bus", action="store_true",
                        help="feed a pad without a strap of its own over the bus, at the nearest strap")
    parser.add_argument("--bondpad-gds", default="build/flow/gds/bondpad_70x70.gds")
    parser.add_argument("--reach", type=float, default=160.0,
                        help="um of the pad ring on each side of the pad whose bus shares the current")
    parser.add_argument("--tech-lef", default=TECH_LEF)
    parser.add_argument("--io-lef", default=IO_LEF)
    parser.add_argument("--io-gds", default=IO_GDS)
    parser.add_argument("--layer-map", default=LAYER_MAP)
    arguments = parser.parse_args()

    try:
        metals, cuts, ohms = read_tech(arguments.tech_lef)
        stack = Stack(metals, cuts, ohms)
        masters = supply.read_pad_lef(arguments.io_lef)
        pins = {name: master["pin"] for name, master in masters.items()}
        numbers = read_map(arguments.layer_map)
        cells = PadCells(arguments.io_gds, numbers, metals + [cut[0] for cut in cuts])
        bonded = bond_layers(arguments.bondpad_gds, numbers, metals)
        layout = supply.read_def(arguments.def_file, masters)
        figures = read_ir(arguments.signoff)
        limit = read_limit(arguments.limits)
        context = (layout, masters, arguments.reach, bonded)
        paths, misses = supply_paths(layout, stack, cells, pins, ohms, arguments.along_bus, context)
    except (OSError, Error, supply.SupplyError) as error:
        sys.exit(f"supply_resistance: {error}")
    if misses:
        for text in misses:
            print(f"supply_resistance: {text}", file=sys.stderr)
        sys.exit(1)
    report(paths, figures, limit, arguments)


if __name__ == "__main__":
    main()
