#!/usr/bin/env python3
# ==============================================================================
# check_layout.py : routed chip against floorplan, grid, decap and spares
# ==============================================================================

import argparse
import bisect
import math
import os
import re
import sys
import time
from collections import defaultdict
from types import SimpleNamespace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import ORIENT, core_of, read_lef, setting  # noqa: E402

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------
# The outline was fixed at RTL freeze from the cells of the routed run R7, so
# that cells and macros then filled 53%. Cells added or removed after the
# freeze move the figure: run R7 held about 10,000 hold buffers, and the
# chains in leaf order, the earlier SRAM clocks and the smaller hold margin
# take about half of them out again. The window of 3 points on either side
# holds a change of about 190,000 um2 of cells, 11% of their area.
UTIL_BELOW = 3.0
UTIL_ABOVE = 3.0

# Rule TM2.bR of the kit. A pair is held to it when at least one of the two
# lines is wider than the limit.
TM2_LAYER = "TopMetal2"
TM2_WIDE  = 5.0
TM2_SPACE = 5.0
TM2_RUN   = 50.0

# The merge step draws its fill tiles on the kit's FILL purpose (datatype 22)
# of Activ, GatPoly and every metal. The keep-out holds fill alone, so Activ
# and GatPoly fill are allowed there as well as metal fill. Datatype 4 holds
# outlines, which are allowed only as the die's own outline.
FILL_DATATYPE    = 22
FILL_LAYERS      = {1, 5, 8, 10, 30, 50, 67, 126, 134}
OUTLINE_DATATYPE = 4

CHECKS = ("utilization", "keep-out", "topmetal2", "decap", "spares")
SHOWN = 10

ORIENTS = set(ORIENT)
SWAPPED = {"E", "W", "FE", "FW"}


class ParseError(Exception):
    pass


results = []


def verdict(name, figure, detail, passed):
    results.append(passed)
    print(f"{name:<19} {figure:>12}   {detail:<62} {'PASS' if passed else 'FAIL'}")


def counted(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def note(text):
    print(f"  {text}")


# ------------------------------------------------------------------------------
# Technology LEF: wire widths and via shapes
# ------------------------------------------------------------------------------
class Via:
    def __init__(self):
        self.layers = []
        self.boxes = []

    def box(self):
        if not self.boxes:
            raise ParseError("a via has no shapes")
        return (min(box[1] for box in self.boxes), min(box[2] for box in self.boxes),
                max(box[3] for box in self.boxes), max(box[4] for box in self.boxes))


def read_tech(path, scale):
    """Default widths of the routing layers and the shapes of the vias."""
    widths, kinds, vias = {}, {}, {}
    layer, via, via_layer = None, None, None
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            key = words[0].upper()
            if via is not None:
                if key == "LAYER":
                    via_layer = words[1]
                    via.layers.append(via_layer)
                elif key == "RECT":
                    values = [round(float(value) * scale) for value in words[1:5]]
                    via.boxes.append((via_layer, min(values[0], values[2]), min(values[1], values[3]),
                                      max(values[0], values[2]), max(values[1], values[3])))
                elif key == "END" and len(words) > 1 and words[1] == name:
                    via = None
                continue
            if key == "VIA" and len(words) > 1:
                name = words[1]
                via = vias[name] = Via()
            elif key == "LAYER" and len(words) > 1:
                layer = words[1]
            elif key == "TYPE" and layer:
                kinds[layer] = words[1]
            elif key == "WIDTH" and layer and len(words) > 2 and words[2] == ";":
                widths[layer] = round(float(words[1]) * scale)
            elif key == "END" and len(words) > 1 and words[1] == layer:
                layer = None
    return {name: width for name, width in widths.items() if kinds.get(name) == "ROUTING"}, vias


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
class Component:
    __slots__ = ("name", "master", "placed", "x", "y", "orient")

    def __init__(self, name, master, placed, x, y, orient):
        self.name, self.master, self.placed = name, master, placed
        self.x, self.y, self.orient = x, y, orient


class Layout:
    def __init__(self):
        self.design = None
        self.scale = None
        self.die = None
        self.rows = []
        self.vias = {}
        self.rules = defaultdict(dict)
        self.components = []
        self.core = None
        self.keepout = None
        self.site_height = None


def words_of(line):
    return line.replace(";", " ; ").split() if ";" in line else line.split()


def number(word, what):
    try:
        return int(word)
    except ValueError:
        raise ParseError(f"{what}: '{word}' is no integer") from None


def statements(handle, section):
    """Token lists of the statements of a section, up to its END line."""
    tokens = []
    for line in handle:
        words = words_of(line)
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section and not tokens:
            return
        for word in words:
            if word == ";":
                if tokens:
                    yield tokens
                tokens = []
            else:
                tokens.append(word)
    raise ParseError(f"the {section} section has no END")


def raw_statements(handle, section):
    """Lines of each statement of a section, untokenized."""
    lines = []
    for line in handle:
        if line.startswith("END ") and line.split()[1:2] == [section] and not lines:
            return
        lines.append(line)
        if line.rstrip().endswith(";"):
            yield lines
            lines = []
    raise ParseError(f"the {section} section has no END")


def read_via_statement(tokens, layout):
    """A via of the DEF's VIAS section, from its rule parameters or rectangles."""
    via = Via()
    index, rule = 2, {}
    while index < len(tokens):
        if tokens[index] != "+":
            raise ParseError(f"via {tokens[1]}: unexpected '{tokens[index]}'")
        key = tokens[index + 1]
        if key == "VIARULE":
            index += 3
        elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
            rule[key] = [number(word, f"via {tokens[1]}") for word in tokens[index + 2:index + 4]]
            index += 4
        elif key in ("ENCLOSURE", "OFFSET"):
            rule[key] = [number(word, f"via {tokens[1]}") for word in tokens[index + 2:index + 6]]
            index += 6
        elif key == "LAYERS":
            rule[key] = tokens[index + 2:index + 5]
            index += 5
        elif key == "RECT":
            values = [number(word, f"via {tokens[1]}") for word in
                      (tokens[index + 4], tokens[index + 5], tokens[index + 8], tokens[index + 9])]
            via.layers.append(tokens[index + 2])
            via.boxes.append((tokens[index + 2], min(values[0], values[2]), min(values[1], values[3]),
                              max(values[0], values[2]), max(values[1], values[3])))
            index += 11
        else:
            raise ParseError(f"via {tokens[1]}: unknown keyword {key}")
    if "LAYERS" in rule:
        missing = {"CUTSIZE", "CUTSPACING", "ENCLOSURE"} - set(rule)
        if missing:
            raise ParseError(f"via {tokens[1]}: no {', '.join(sorted(missing))}")
        rows, columns = rule.get("ROWCOL", [1, 1])
        width = columns * rule["CUTSIZE"][0] + (columns - 1) * rule["CUTSPACING"][0]
        height = rows * rule["CUTSIZE"][1] + (rows - 1) * rule["CUTSPACING"][1]
        left, bottom_edge = -(width // 2), -(height // 2)
        origin = rule.get("ORIGIN", [0, 0])
        offset = rule.get("OFFSET", [0, 0, 0, 0])
        bottom, cut, top = rule["LAYERS"]
        enclosure = rule["ENCLOSURE"]
        for name, grow_x, grow_y, shift_x, shift_y in (
                (bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                (cut, 0, 0, 0, 0),
                (top, enclosure[2], enclosure[3], offset[2], offset[3])):
            x = origin[0] + shift_x
            y = origin[1] + shift_y
            via.boxes.append((name, x + left - grow_x, y + bottom_edge - grow_y,
                              x + left + width + grow_x, y + bottom_edge + height + grow_y))
        via.layers = [bottom, cut, top]
    layout.vias[tokens[1]] = via


def read_rule_statement(tokens, layout):
    name, index = tokens[1], 2
    while index < len(tokens):
        if tokens[index] == "LAYER":
            layer = tokens[index + 1]
            if tokens[index + 2] == "WIDTH":
                layout.rules[name][layer] = number(tokens[index + 3], f"rule {name}")
            index += 2
        else:
            index += 1


def read_header(handle, layout):
    """Units, die, rows, vias and rules: everything before the components."""
    for line in handle:
        words = words_of(line)
        if not words:
            continue
        key = words[0]
        if key == "DESIGN" and len(words) > 1:
            layout.design = words[1]
        elif key == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            layout.scale = number(words[3], "UNITS")
        elif key == "DIEAREA":
            values = [number(word, "DIEAREA") for word in words if word not in ("DIEAREA", "(", ")", ";")]
            if len(values) != 4:
                raise ParseError("DIEAREA is no rectangle")
            layout.die = tuple(values)
        elif key == "ROW":
            if len(words) < 11 or words[6] != "DO" or words[8] != "BY":
                raise ParseError(f"row {words[1]} has no DO ... BY")
            step = [number(word, "ROW") for word in words[11:13]] if words[10:11] == ["STEP"] else [0, 0]
            layout.rows.append((words[2], number(words[3], "ROW"), number(words[4], "ROW"),
                                number(words[7], "ROW"), number(words[9], "ROW"), *step))
        elif key == "VIAS":
            for tokens in statements(handle, "VIAS"):
                read_via_statement(tokens, layout)
        elif key == "NONDEFAULTRULES":
            for tokens in statements(handle, "NONDEFAULTRULES"):
                read_rule_statement(tokens, layout)
        elif key == "PROPERTYDEFINITIONS":
            for _ in raw_statements(handle, key):
                pass
        elif key == "COMPONENTS":
            break
    else:
        raise ParseError("no COMPONENTS section")
    if layout.design is None or layout.scale is None or layout.die is None or not layout.rows:
        raise ParseError("the header has no DESIGN, UNITS, DIEAREA or ROW")


def read_components(handle, layout):
    for tokens in statements(handle, "COMPONENTS"):
        if tokens[0] != "-" or len(tokens) < 3:
            raise ParseError(f"component statement '{' '.join(tokens[:4])}'")
        placed, x, y, orient = False, 0, 0, "N"
        for index, word in enumerate(tokens):
            if word in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                if tokens[index + 1] != "(" or tokens[index + 4] != ")" or tokens[index + 5] not in ORIENTS:
                    raise ParseError(f"component {tokens[1]} has no location")
                placed = True
                x, y = number(tokens[index + 2], tokens[1]), number(tokens[index + 3], tokens[1])
                orient = tokens[index + 5]
                break
        layout.components.append(Component(tokens[1].replace("\\", ""), tokens[2], placed, x, y, orient))


# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP",
               "FIXEDBUMP", "FREQUENCY", "XTALK", "VOLTAGE", "SHIELDNET"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}


class Wiring:
    """Turns the wiring of a net statement into rectangles, handed to a sink as
    (net, layer or None for a via, kind, x1, y1, x2, y2) in database units."""

    def __init__(self, layout, widths, lef_vias, sink):
        self.layout, self.sink = layout, sink
        self.vias = dict(lef_vias)
        self.vias.update(layout.vias)
        self.via_boxes = {}
        self.last_via = None
        self.widths = dict(widths)
        # Tapered and rule wires are all taken at the widest width their layer has.
        for rule in layout.rules.values():
            for layer, width in rule.items():
                self.widths[layer] = max(self.widths.get(layer, 0), width)

    def via_box(self, name, orient):
        key = (name, orient)
        if key not in self.via_boxes:
            via = self.vias.get(name)
            if via is None:
                raise ParseError(f"unknown via or keyword '{name}'")
            x1, y1, x2, y2 = via.box()
            corners = [ORIENT[orient](x, y) for x in (x1, x2) for y in (y1, y2)]
            self.via_boxes[key] = (min(corner[0] for corner in corners), min(corner[1] for corner in corners),
                                   max(corner[0] for corner in corners), max(corner[1] for corner in corners))
        return self.via_boxes[key]

    def net(self, tokens, special):
        name = tokens[1].replace("\\", "")
        index, depth = 2, 0
        while index < len(tokens) and (depth or tokens[index] != "+"):
            depth += {"(": 1, ")": -1}.get(tokens[index], 0)
            index += 1
        while index < len(tokens):
            if tokens[index] != "+" or index + 1 >= len(tokens):
                raise ParseError(f"net {name}: unexpected '{tokens[index]}'")
            key = tokens[index + 1]
            if key in WIRING:
                index = self.wiring(tokens, index + (3 if key == "SHIELD" else 2), name, special)
            elif special and key in ("RECT", "POLYGON", "VIA"):
                index = self.shape(tokens, index + 1, name)
            elif key in NET_OPTIONS:
                index += 2
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            else:
                raise ParseError(f"net {name}: unknown keyword {key}")

    def point(self, tokens, index, last, name):
        if tokens[index] != "(":
            raise ParseError(f"net {name}: '(' expected, not '{tokens[index]}'")
        end = index + 1
        while end < len(tokens) and tokens[end] != ")":
            end += 1
        values = tokens[index + 1:end]
        if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
            raise ParseError(f"net {name}: point ( {' '.join(values)} )")
        x = last[0] if values[0] == "*" else number(values[0], name)
        y = last[1] if values[1] == "*" else number(values[1], name)
        extension = None if len(values) == 2 else number(values[2], name)
        return (x, y, extension), end + 1

    def wiring(self, tokens, index, name, special):
        layer, width, last = None, 0, None
        while index < len(tokens):
            word = tokens[index]
            if layer is None:
                layer = word
                index += 1
                if special:
                    width = number(tokens[index], name)
                    index += 1
                else:
                    width = self.widths.get(layer)
                    if width is None:
                        raise ParseError(f"net {name}: layer {layer} has no width in the LEF")
                continue
            if word == "(":
                point, index = self.point(tokens, index, last, name)
                if last is not None:
                    self.segment(name, layer, width, last, point, special)
                last = point
            elif word == "NEW":
                layer, last = None, None
                index += 1
            elif word == "+":
                if index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                else:
                    return index
            elif word in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                index += 1 if word == "TAPER" else 2
            elif word == "RECT":
                if last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise ParseError(f"net {name}: RECT without a point")
                dx1, dy1, dx2, dy2 = (number(value, name) for value in tokens[index + 2:index + 6])
                self.sink(name, layer, "rect", last[0] + min(dx1, dx2), last[1] + min(dy1, dy2),
                          last[0] + max(dx1, dx2), last[1] + max(dy1, dy2))
                index += 7
            elif word == "VIRTUAL":
                last, index = self.point(tokens, index + 1, last, name)
            elif word == "DO":
                if self.last_via is None or tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                    raise ParseError(f"net {name}: via array without a via")
                columns, rows = number(tokens[index + 1], name), number(tokens[index + 3], name)
                step_x, step_y = number(tokens[index + 5], name), number(tokens[index + 6], name)
                x1, y1, x2, y2 = self.last_via
                self.sink(name, None, "via", x1, y1, x2 + (columns - 1) * step_x, y2 + (rows - 1) * step_y)
                index += 7
            else:
                if last is None:
                    raise ParseError(f"net {name}: via {word} without a point")
                orient = "N"
                if index + 1 < len(tokens) and tokens[index + 1] in ORIENTS:
                    orient = tokens[index + 1]
                    index += 1
                x1, y1, x2, y2 = self.via_box(word, orient)
                self.last_via = (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)
                self.sink(name, None, "via", *self.last_via)
                # A regular path goes on from a via on the via's other metal.
                via_layers = [item for item in self.vias[word].layers if item in self.widths]
                if not special and layer in via_layers and len(via_layers) == 2:
                    layer = via_layers[1 - via_layers.index(layer)]
                    width = self.widths[layer]
                index += 1
        return index

    def segment(self, name, layer, width, start, end, special):
        half = width // 2
        # Special wires end at their points, as the database and the stream
        # read them. Regular wires go on by half their width unless a point
        # gives its own extension.
        head = start[2] if start[2] is not None else (0 if special else half)
        tail = end[2] if end[2] is not None else (0 if special else half)
        if start[1] == end[1]:
            if start[0] > end[0]:
                start, end, head, tail = end, start, tail, head
            self.sink(name, layer, "wire", start[0] - head, start[1] - half, end[0] + tail, end[1] + half)
        elif start[0] == end[0]:
            if start[1] > end[1]:
                start, end, head, tail = end, start, tail, head
            self.sink(name, layer, "wire", start[0] - half, start[1] - head, end[0] + half, end[1] + tail)
        else:
            raise ParseError(f"net {name}: diagonal wire on {layer}")

    def shape(self, tokens, index, name):
        key, item = tokens[index], tokens[index + 1]
        index += 2
        while tokens[index] == "+" and tokens[index + 1] in ("MASK", "SHAPE"):
            index += 3
        if key == "VIA":
            via = item
            orient = "N"
            if tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            x1, y1, x2, y2 = self.via_box(via, orient)
            while index < len(tokens) and tokens[index] == "(":
                point, index = self.point(tokens, index, None, name)
                self.sink(name, None, "via", point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)
            return index
        layer = item
        points, last = [], None
        while index < len(tokens) and tokens[index] == "(":
            last, index = self.point(tokens, index, last, name)
            points.append(last)
        if len(points) < 2:
            raise ParseError(f"net {name}: {key} on {layer} has under two points")
        xs, ys = [point[0] for point in points], [point[1] for point in points]
        kind = "rect" if key == "RECT" or (len(points) == 4 and len(set(xs)) == 2 and len(set(ys)) == 2) \
            else "polygon"
        self.sink(name, layer, kind, min(xs), min(ys), max(xs), max(ys))
        return index


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def box_of(component, masters, scale):
    master = masters.get(component.master)
    if master is None:
        raise ParseError(f"component {component.name} has a master {component.master} that no LEF gives")
    width, height = round(master.width * scale), round(master.height * scale)
    if component.orient in SWAPPED:
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlap(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def logic_rows(layout, flow, masters):
    """The logic area as row pieces: the core less the keep-out and the macros
    with their halo, on whole rows and sites. The floorplan cuts the rows
    around the macros already, and they are cut here again so that the checks
    do not rest on it."""
    halo = round(flow["halo"] * layout.scale)
    blocked = [layout.keepout]
    for component in layout.components:
        if component.placed and masters[component.master].kind.startswith("BLOCK"):
            x1, y1, x2, y2 = box_of(component, masters, layout.scale)
            blocked.append((x1 - halo, y1 - halo, x2 + halo, y2 + halo))
    pieces = []
    height = layout.site_height
    for row_site, x, y, columns, rows, step_x, step_y in layout.rows:
        if row_site != flow["site"]:
            continue
        if rows != 1:
            raise ParseError(f"a row of {row_site} at {x} {y} is {rows} rows high")
        spans = [(x, x + columns * step_x)]
        for box in blocked:
            if box[1] < y + height and y < box[3]:
                spans = [part for left, right in spans
                         for part in ((left, min(right, box[0])), (max(left, box[2]), right)) if part[1] > part[0]]
        pieces.extend((left, y, right, y + height) for left, right in spans)
    return pieces


def microns(value, scale):
    return value / scale


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def cell_areas(layout, masters, flow):
    """Standard-cell, macro and decap areas in um2. Standard cells leave out
    fill and decap and keep the antenna diodes, which at a few dozen cells
    move utilization by under 0.01 point."""
    cells = macros = decap = 0.0
    for component in layout.components:
        master = masters.get(component.master)
        if master is None:
            raise ParseError(f"component {component.name} has a master {component.master} that no LEF gives")
        area = master.width * master.height
        if master.kind.startswith("BLOCK"):
            macros += area
        elif master.kind.startswith("CORE"):
            if component.master in flow["decap"]:
                decap += area
            elif component.master not in flow["fill"] and not re.match(r"^sg13g2_(fill|decap)", component.master):
                cells += area
    return cells, macros, decap


def check_utilization(layout, masters, flow):
    core = [microns(value, layout.scale) for value in layout.core]
    cells, macros, _ = cell_areas(layout, masters, flow)
    free = (core[2] - core[0]) * (core[3] - core[1]) - flow["keepout"] ** 2
    utilization = 100.0 * (cells + macros) / free
    low, high = 100 * flow["target"] - UTIL_BELOW, 100 * flow["target"] + UTIL_ABOVE
    note(f"utilization: cells {cells:.0f} um2 and macros {macros:.0f} um2 over the core less keep-out,"
         f" {free:.0f} um2")
    verdict("utilization", f"{utilization:.2f} %",
            f"target {100 * flow['target']:.0f} %, window {low:.2f} to {high:.2f} %", low <= utilization <= high)


def check_keepout(layout, masters, hits):
    scale, keepout = layout.scale, layout.keepout
    inside = [component for component in layout.components
              if component.placed and overlap(box_of(component, masters, scale), keepout)]
    for component in inside[:SHOWN]:
        note(f"keep-out: cell {component.name} ({component.master}) at"
             f" ({microns(component.x, scale):.2f} {microns(component.y, scale):.2f}) lies in it")
    for net, layer, kind, box in hits[:SHOWN]:
        where = f"on {layer}" if layer else "at"
        note(f"keep-out: net {net} {kind} {where} ({microns(box[0], scale):.2f} {microns(box[1], scale):.2f})"
             f" ({microns(box[2], scale):.2f} {microns(box[3], scale):.2f}) lies in it")
    vias = sum(1 for hit in hits if hit[2] == "via")
    total = len(inside) + len(hits)
    verdict("keep-out", counted(total, "shape"),
            f"cells {len(inside)}, wires {len(hits) - vias}, vias {vias} in ({microns(keepout[0], scale):.2f}"
            f" {microns(keepout[1], scale):.2f}) ({microns(keepout[2], scale):.2f} {microns(keepout[3], scale):.2f})",
            total == 0)


def check_keepout_gds(path, layout):
    try:
        import klayout.db as db
    except ImportError:
        verdict("keep-out (GDS)", "not run", "Python has no klayout module", False)
        return
    if not os.path.isfile(path):
        verdict("keep-out (GDS)", "not run", f"no GDS at {path}", False)
        return
    chip = db.Layout()
    chip.read(path)
    if not chip.has_cell(layout.design):
        verdict("keep-out (GDS)", "not run", f"the GDS has no cell {layout.design}", False)
        return
    top = chip.cell(layout.design)
    ratio = layout.scale * chip.dbu
    die = db.Box(*(round(value / ratio) for value in layout.die))
    if top.bbox() != die:
        verdict("keep-out (GDS)", "not run", f"the GDS spans {top.bbox()}, the DEF die {die}", False)
        return

    area = db.Box(*(round(value / ratio) for value in layout.keepout))
    core = db.Box(*(round(value / ratio) for value in layout.core))
    found, layers = {}, 0
    for index in chip.layer_indexes():
        info = chip.get_info(index)
        if info.datatype == FILL_DATATYPE and info.layer in FILL_LAYERS:
            continue
        layers += 1
        count = 0
        shapes = top.begin_shapes_rec_overlapping(index, area)
        while not shapes.at_end():
            polygon = shapes.shape().polygon
            if polygon is not None:
                polygon = polygon.transformed(shapes.trans())
                outline = info.datatype == OUTLINE_DATATYPE and core.inside(polygon.bbox())
                if not outline and not (db.Region(polygon) & db.Region(area)).is_empty():
                    count += 1
            shapes.next()
        if count:
            found[f"{info.layer}/{info.datatype}"] = count
    for name, count in sorted(found.items())[:SHOWN]:
        note(f"keep-out (GDS): layer {name} holds {count} shape{'s' if count != 1 else ''} in it")
    verdict("keep-out (GDS)", counted(sum(found.values()), "shape"),
            f"{len(found)} of {layers} layers other than fill draw in the keep-out", not found)


def check_topmetal2(shapes, scale):
    wide, space, run = (round(value * scale) for value in (TM2_WIDE, TM2_SPACE, TM2_RUN))
    close, nearest = [], None
    for first in range(len(shapes)):
        net_a, a = shapes[first]
        a_wide = min(a[2] - a[0], a[3] - a[1]) > wide
        for second in range(first + 1, len(shapes)):
            net_b, b = shapes[second]
            if not a_wide and min(b[2] - b[0], b[3] - b[1]) <= wide:
                continue
            gap_x = max(a[0], b[0]) - min(a[2], b[2])
            gap_y = max(a[1], b[1]) - min(a[3], b[3])
            for gap, length in ((gap_x, -gap_y), (gap_y, -gap_x)):
                if gap > 0 and length > run:
                    nearest = gap if nearest is None else min(nearest, gap)
                    if gap < space:
                        close.append((gap, length, net_a, a, net_b, b))
    for gap, length, net_a, a, net_b, b in sorted(close)[:SHOWN]:
        note(f"TopMetal2: {net_a} at ({microns(a[0], scale):.2f} {microns(a[1], scale):.2f}) and {net_b} at"
             f" ({microns(b[0], scale):.2f} {microns(b[1], scale):.2f}) are {microns(gap, scale):.2f} um apart"
             f" over {microns(length, scale):.1f} um")
    count = sum(1 for _, box in shapes if min(box[2] - box[0], box[3] - box[1]) > wide)
    closest = f"{microns(nearest, scale):.2f} um" if nearest is not None else "none"
    verdict("TopMetal2 spacing", counted(len(close), "pair"),
            f"{counted(len(shapes), 'line')}, {count} wider than {TM2_WIDE:g} um, closest wide pair {closest}",
            not close and len(shapes) > 0)


def decap_windows(layout, flow, pieces, masters):
    """Windows of the logic area and windows holding decap, as grid indexes.
    Windows stand on a grid from the core's lower-left corner. A row piece
    belongs to the windows that hold its lower edge, and a decap cell to the
    window that holds its lower-left corner, as the flow placed them. A
    window counts only where a row piece in it is as wide as the narrowest
    decap cell, since a sliver at the core's edge can hold none."""
    size = round(flow["window"] * layout.scale)
    least = min(round(masters[name].width * layout.scale) for name in flow["decap"] if name in masters)
    x0, y0 = layout.core[0], layout.core[1]
    windows = set()
    for x1, y1, x2, y2 in pieces:
        for column in range((x1 - x0) // size, (x2 - x0 - 1) // size + 1):
            left, right = max(x1, x0 + column * size), min(x2, x0 + (column + 1) * size)
            if right - left >= least:
                windows.add((column, (y1 - y0) // size))
    held = defaultdict(list)
    for component in layout.components:
        if component.placed and component.master in flow["decap"]:
            held[((component.x - x0) // size, (component.y - y0) // size)].append(component)
    return windows, held, size


def check_decap(layout, masters, flow):
    scale = layout.scale
    cells, _, decap = cell_areas(layout, masters, flow)
    share = 100.0 * decap / cells if cells else 0.0
    verdict("decap share", f"{share:.2f} %",
            f"decap {decap:.0f} um2 over standard cells {cells:.0f} um2, least {100 * flow['share']:.0f} %",
            share >= 100 * flow["share"])

    windows, held, size = decap_windows(layout, flow, logic_rows(layout, flow, masters), masters)
    empty = sorted((key for key in windows if key not in held), key=lambda key: (key[1], key[0]))
    for column, row in empty[:SHOWN]:
        note(f"decap: window at ({microns(layout.core[0] + column * size, scale):.0f}"
             f" {microns(layout.core[1] + row * size, scale):.0f}) holds no decap")
    verdict("decap windows", f"{len(empty)} empty",
            f"{len(windows)} windows of {flow['window']:g} x {flow['window']:g} um in the logic area",
            not empty and len(windows) > 0)


def spare_groups(layout, masters, flow):
    """Centres of the complete spare groups, and the groups that are not.
    A group holds one cell of each spare kind and the two ties that hold
    their inputs low."""
    groups = defaultdict(list)
    for component in layout.components:
        match = re.match(r"^spare_(\d+)_(\w+)$", component.name)
        if match:
            groups[int(match[1])].append(component)
    wanted = sorted(flow["spares"] + [flow["tie"]] * 2)
    centres, broken = {}, []
    for group, members in sorted(groups.items()):
        kinds = sorted(component.master for component in members)
        if kinds != wanted or not all(component.placed for component in members):
            broken.append((group, kinds))
            continue
        boxes = [box_of(component, masters, layout.scale) for component in members]
        centres[group] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                          (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    return centres, broken


def group_width(masters, flow, scale):
    return sum(round(masters[cell].width * scale) for cell in flow["spares"] + [flow["tie"]] * 2)


def envelope(centres, y):
    """Lower envelope over x of the squared distances from the line at height
    y to the centres, less x squared: lines a x + b and their breakpoints."""
    lines = sorted(((-2 * cx, cx * cx + (cy - y) ** 2) for cx, cy in centres), key=lambda line: (-line[0], line[1]))
    hull = []
    for slope, offset in lines:
        if hull and hull[-1][0] == slope:
            continue
        while len(hull) >= 2:
            (a1, b1), (a2, b2) = hull[-2], hull[-1]
            if (offset - b1) * (a1 - a2) <= (b2 - b1) * (a1 - slope):
                hull.pop()
            else:
                break
        hull.append((slope, offset))
    breaks = [(b2 - b1) / (a1 - a2) for (a1, b1), (a2, b2) in zip(hull, hull[1:])]
    return hull, breaks


def farthest(pieces, centres, height):
    """Farthest point of the pieces from its nearest centre. Each row is read
    exactly along five lines a quarter row apart, so no point of the pieces
    lies more than an eighth of a row farther."""
    worst, where = -1.0, None
    lines = defaultdict(list)
    for x1, y1, x2, y2 in pieces:
        for step in range(5):
            lines[y1 + step * height / 4].append((x1, x2))
    for y, spans in lines.items():
        hull, breaks = envelope(centres, y)
        for x1, x2 in spans:
            for x in [x1, x2] + breaks[bisect.bisect_right(breaks, x1):bisect.bisect_left(breaks, x2)]:
                slope, offset = hull[bisect.bisect_left(breaks, x)]
                distance = math.sqrt(max(0.0, x * x + slope * x + offset))
                if distance > worst:
                    worst, where = distance, (x, y)
    return worst, where


def check_spares(layout, masters, flow, used=()):
    scale = layout.scale
    centres, broken = spare_groups(layout, masters, flow)
    taken = sorted({int(re.match(r"^spare_(\d+)_", name)[1]) for name in used})
    if taken:
        note(f"spares: {len(taken)} groups with cells in use are left out: {' '.join(map(str, taken))}")
        for group in taken:
            centres.pop(group, None)
    for group, kinds in broken[:SHOWN]:
        note(f"spares: group {group} holds {' '.join(kinds) or 'nothing'}")
    verdict("spare groups", f"{len(centres)} whole",
            f"{len(broken)} groups lack cells of SPARE_CELLS or their two ties", not broken and len(centres) > 0)
    if not centres:
        verdict("spare reach", "not run", "no whole spare group", False)
        return

    # Row pieces narrower than a group take no group, as in the flow, and are
    # reported apart.
    width = group_width(masters, flow, scale)
    margin = layout.site_height / 8
    pieces = logic_rows(layout, flow, masters)
    wide = [piece for piece in pieces if piece[2] - piece[0] > width]
    narrow = [piece for piece in pieces if piece[2] - piece[0] <= width]
    worst, where = farthest(wide, list(centres.values()), layout.site_height)
    if narrow:
        far, spot = farthest(narrow, list(centres.values()), layout.site_height)
        note(f"spares: {len(narrow)} row pieces narrower than a group ({microns(width, scale):.2f} um) reach"
             f" {microns(far, scale):.1f} um at ({microns(spot[0], scale):.1f} {microns(spot[1], scale):.1f})"
             f" and are not held to the reach")
    note(f"spares: farthest point at ({microns(where[0], scale):.1f} {microns(where[1], scale):.1f}),"
         f" within {microns(margin, scale):.2f} um of the true one")
    verdict("spare reach", f"{microns(worst, scale):.1f} um",
            f"Euclidean to the nearest of {len(centres)} group centres, most {flow['reach']:g} um",
            worst + margin <= flow["reach"] * scale)


# ------------------------------------------------------------------------------
# Loading
# ------------------------------------------------------------------------------
def read_flow(settings, backend):
    """Flow settings, cell masters and sites."""
    flow = {
        "decap":  setting("DECAP_CELLS", backend).split(),
        "fill":   setting("FILL_CELLS", backend).split(),
        "window": float(setting("DECAP_WINDOW", backend)),
        "spares": setting("SPARE_CELLS", backend).split(),
        "tie":    setting("SPARE_TIE_CELL", backend),
        "reach":  float(setting("SPARE_REACH", backend)),
        "share":  float(setting("DECAP_SHARE", settings)),
        "target": float(setting("CORE_UTILIZATION", settings)),
        "site":   setting("SITE", settings),
        "keepout": float(setting("KEEPOUT_SIZE", settings)),
        "halo":   float(setting("MACRO_HALO", settings)),
        "tech":   setting("TECH_LEF", settings),
    }
    masters, _, sites = read_lef([flow["tech"]] + setting("CELL_LEFS", settings).split())
    for cell in flow["spares"] + [flow["tie"]] + flow["decap"]:
        if cell not in masters:
            raise ParseError(f"no LEF gives the cell {cell}")
    if flow["site"] not in sites:
        raise ParseError(f"no LEF gives the site {flow['site']}")
    return flow, masters, sites


def frame(layout, flow, sites):
    """Core, keep-out and row height of a layout whose header is read."""
    scale = layout.scale
    rows = [(row[0], row[1] / scale, row[2] / scale, row[3], row[4], row[5] / scale, row[6] / scale)
            for row in layout.rows]
    site = flow["site"]
    layout.core = tuple(round(value * scale) for value in core_of(SimpleNamespace(rows=rows), site, sites[site]))
    size = round(flow["keepout"] * scale)
    layout.keepout = (layout.core[2] - size, layout.core[3] - size, layout.core[2], layout.core[3])
    layout.site_height = round(sites[site][1] * scale)


def skip_or_read(handle, layout, wiring, chosen):
    """The sections after the components, read as the checks need them."""
    seen = {"COMPONENTS"}
    needs_wires = chosen & {"keep-out", "topmetal2"}
    for line in handle:
        words = line.split()
        if not words:
            continue
        section = words[0]
        if section in ("SPECIALNETS", "NETS") and needs_wires:
            if section == "NETS" and "keep-out" not in chosen:
                # Only the statements that reach TopMetal2 need reading.
                for lines in raw_statements(handle, section):
                    if any(TM2_LAYER in text for text in lines):
                        wiring.net([word for word in words_of(" ".join(lines)) if word != ";"], False)
            else:
                for tokens in statements(handle, section):
                    if tokens[0] != "-":
                        raise ParseError(f"{section} statement '{' '.join(tokens[:4])}'")
                    wiring.net(tokens, section == "SPECIALNETS")
        elif section in ("PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
                         "SCANCHAINS", "GROUPS", "REGIONS", "STYLES"):
            for _ in raw_statements(handle, section):
                pass
        elif section == "END" and words[1:2] == ["DESIGN"]:
            seen.add("DESIGN")
            break
        else:
            raise ParseError(f"unknown section {section}")
        seen.add(section)
    wanted = {"DESIGN"} | ({"SPECIALNETS", "NETS"} if needs_wires else set())
    if wanted - seen:
        raise ParseError(f"no {', '.join(sorted(wanted - seen))} section or END DESIGN")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Holds a routed DEF of bfe_chip to its layout targets.")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--gds", help="merged GDS, checked in the keep-out")
    parser.add_argument("--only", help=f"comma-separated checks out of {', '.join(CHECKS)}")
    parser.add_argument("--settings", default="flow/settings.mk", help="flow settings (make syntax)")
    parser.add_argument("--backend", default="flow/backend.mk", help="back-end settings (make syntax)")
    parser.add_argument("--used-spares", help="file of spare cells in use, one a line, whose groups do not count")
    arguments = parser.parse_args()
    start = time.time()

    chosen = set(arguments.only.split(",")) if arguments.only else set(CHECKS)
    if chosen - set(CHECKS):
        parser.error(f"unknown checks {', '.join(sorted(chosen - set(CHECKS)))}")
    flow, masters, sites = read_flow(arguments.settings, arguments.backend)

    layout = Layout()
    hits, tm2_shapes, counts = [], [], defaultdict(int)
    with open(arguments.def_file, errors="replace") as handle:
        read_header(handle, layout)
        frame(layout, flow, sites)
        scale, core, keepout = layout.scale, layout.core, layout.keepout
        print(f"check_layout: {arguments.def_file}, core ({microns(core[0], scale):.2f} {microns(core[1], scale):.2f})"
              f" ({microns(core[2], scale):.2f} {microns(core[3], scale):.2f})")

        def sink(net, layer, kind, x1, y1, x2, y2):
            counts[kind] += 1
            box = (x1, y1, x2, y2)
            if x1 < keepout[2] and keepout[0] < x2 and y1 < keepout[3] and keepout[1] < y2:
                hits.append((net, layer, kind, box))
            if layer == TM2_LAYER and kind != "via":
                if kind == "polygon":
                    raise ParseError(f"net {net}: a TopMetal2 polygon, which the spacing check cannot judge")
                tm2_shapes.append((net, box))

        widths, lef_vias = read_tech(flow["tech"], scale)
        read_components(handle, layout)
        skip_or_read(handle, layout, Wiring(layout, widths, lef_vias, sink), chosen)
    print(f"check_layout: read in {time.time() - start:.1f} s, {len(layout.components)} components,"
          f" {counts['wire'] + counts['rect'] + counts['polygon']} wires, {counts['via']} vias")

    if "utilization" in chosen:
        check_utilization(layout, masters, flow)
    if "keep-out" in chosen:
        check_keepout(layout, masters, hits)
        if arguments.gds:
            check_keepout_gds(arguments.gds, layout)
        else:
            note("keep-out (GDS): not checked, no GDS given")
    elif arguments.gds:
        note("keep-out (GDS): not checked, as the keep-out check is not chosen")
    if "topmetal2" in chosen:
        check_topmetal2(tm2_shapes, scale)
    if "decap" in chosen:
        check_decap(layout, masters, flow)
    if "spares" in chosen:
        used = []
        if arguments.used_spares:
            with open(arguments.used_spares) as handle:
                used = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
            if not used:
                raise ParseError(f"{arguments.used_spares} names no spare cell")
        check_spares(layout, masters, flow, used)

    failed = results.count(False)
    print(f"check_layout: {len(results)} checks, {failed} failed, {time.time() - start:.1f} s")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ParseError as error:
        print(f"check_layout: cannot parse: {error}")
        sys.exit(1)
    except (OSError, IndexError, KeyError, ValueError) as error:
        print(f"check_layout: cannot read the input: {error}")
        sys.exit(1)
