#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed chip against floorplan and scan targets
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# The outline was fixed at RTL freeze so that the routed design's cells and
# macros fill the target. The placed design comes before the spare groups,
# the clock trees and the hold buffers, which add 3 to 5 points, so it is
# held between 6 points below the target and 1 point above.
UTIL_BELOW = 6.0
UTIL_ABOVE = 1.0

SIGNAL_EDGES = {
    "west":  ["pix_clk", "pix_data[*]", "pix_lval", "pix_fval"],
    "east":  ["dsc_clk", "dsc_valid", "dsc_ready"] + [f"dsc_data[{bit}]" for bit in range(8)],
    "north": [f"dsc_data[{bit}]" for bit in range(8, 16)],
    "south": ["clk", "rst_n", "spi_sclk", "spi_csn", "spi_mosi", "spi_miso", "irq",
              "test_mode", "scan_en", "scan_clk"],
}
SIGNAL_PORTS = 42

SUPPLY_MASTERS = {
    "sg13g2_IOPadVdd":   "VDD",
    "sg13g2_IOPadVss":   "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
SUPPLY_COUNTS = {
    "west":  {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
    "east":  {"VDD": 2, "VSS": 2, "IOVDD": 1, "IOVSS": 1},
    "north": {"VDD": 2, "VSS": 2, "IOVDD": 2, "IOVSS": 2},
    "south": {"VDD": 1, "VSS": 1, "IOVDD": 2, "IOVSS": 2},
}

STRIP_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
PIN_CLEARANCE = 20.0

SCAN_IN = "pix_data[{}]"
SCAN_OUT = "dsc_data[{}]"
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate|dlyb)")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")

# Unit vectors of a pin edge under each DEF orientation.
ORIENT = {
    "N":  lambda x, y: (x, y),    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),   "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),   "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),    "FE": lambda x, y: (-y, -x),
}
SIDE = {(0, -1): "south", (0, 1): "north", (-1, 0): "west", (1, 0): "east"}

misses = []


def miss(text):
    misses.append(text)


def note(text):
    print(f"check_floorplan: {text}")


# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------
def setting(name, settings_file):
    """A flow variable: from the environment under make, else from the settings file."""
    if os.environ.get(name):
        return os.environ[name].strip()
    result = subprocess.run(
        ["make", "-s", "--no-print-directory", "-f", settings_file,
         "--eval", "print-%: ; @echo $($*)", f"print-{name}"],
        capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        sys.exit(f"check_floorplan: flow setting {name} not found in {settings_file}")
    return result.stdout.strip()


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.directions = {}
        self.signal_boxes = []


def read_lef(paths):
    masters, routing_layers, sites = {}, [], {}
    for path in paths:
        master, pin, use, in_port, layer_name, site = None, None, "SIGNAL", False, None, None
        properties = False
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split("#")[0].replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if key == "PROPERTYDEFINITIONS" or properties:
                    properties = not (key == "END" and words[1:2] == ["PROPERTYDEFINITIONS"])
                    continue
                if master is None:
                    if key == "LAYER" and len(words) > 1:
                        layer_name = words[1]
                    elif key == "TYPE" and layer_name and words[1] == "ROUTING" and layer_name not in routing_layers:
                        routing_layers.append(layer_name)
                    elif key == "SITE" and len(words) > 1:
                        site = words[1]
                    elif key == "SIZE" and site:
                        sites[site] = (float(words[1]), float(words[3]))
                        site = None
                    elif key == "MACRO":
                        master = masters.setdefault(words[1], Master(words[1]))
                    continue
                if pin is None:
                    if key == "CLASS":
                        master.kind = " ".join(word for word in words[1:] if word != ";")
                    elif key == "SIZE":
                        master.width, master.height = float(words[1]), float(words[3])
                    elif key == "PIN":
                        pin, use, in_port = words[1], "SIGNAL", False
                    elif key == "END" and len(words) > 1 and words[1] == master.name:
                        master = None
                    continue
                if key == "DIRECTION":
                    master.directions[pin] = words[1]
                elif key == "USE":
                    use = words[1]
                elif key == "PORT":
                    in_port = True
                elif key == "RECT" and in_port and use == "SIGNAL":
                    master.signal_boxes.append(tuple(float(value) for value in words[1:5]))
                elif key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif key == "END" and len(words) == 1:
                    in_port = False
    return masters, routing_layers, sites


def pin_side(master):
    """The edge of a macro, in its own frame, that holds all its signal pins."""
    if not master.signal_boxes:
        return None
    gaps = {
        (0, -1): max(box[3] for box in master.signal_boxes),
        (0, 1):  master.height - min(box[1] for box in master.signal_boxes),
        (-1, 0): max(box[2] for box in master.signal_boxes),
        (1, 0):  master.width - min(box[0] for box in master.signal_boxes),
    }
    side = min(gaps, key=gaps.get)
    return side if gaps[side] < 0.1 * min(master.width, master.height) else None


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name, self.master, self.status = name, master, status
        self.x, self.y, self.orient = x, y, orient
        self.pins = {}


class Design:
    def __init__(self):
        self.scale = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.port_net = {}
        self.supply_ports = set()
        self.blockages = defaultdict(list)
        self.wires = []


def statements(text):
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    design = Design()
    with open(path, errors="replace") as handle:
        text = handle.read()

    sections = {}
    for match in re.finditer(r"^\s*(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\b[^;]*;(.*?)^\s*END\s+\1\b",
                             text, re.M | re.S):
        sections[match[1]] = match[2]
    head = text[:min([text.find(f"\n{name} ") for name in ("COMPONENTS", "PINS", "NETS") if f"\n{name} " in text]
                     or [len(text)])]

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", head)
    design.scale = float(units[1]) if units else 1000.0
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", head)
    if not die:
        sys.exit(f"check_floorplan: {path} has no DIEAREA")
    design.die = tuple(int(value) / design.scale for value in die.groups())
    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"(?:\s+STEP\s+(\d+)\s+(\d+))?", head, re.M):
        design.rows.append((row[1], *(int(value or 0) / design.scale for value in row.groups()[1:3]),
                            int(row[4]), int(row[5]), int(row[6] or 0) / design.scale, int(row[7] or 0) / design.scale))

    for statement in statements(sections.get("COMPONENTS", "")):
        words = statement.split()
        if words[0] != "-":
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        status, x, y, orient = (place[1], int(place[2]) / design.scale, int(place[3]) / design.scale, place[4]) \
            if place else ("UNPLACED", 0.0, 0.0, "N")
        design.components[plain(words[1])] = Component(plain(words[1]), words[2], status, x, y, orient)

    for statement in statements(sections.get("PINS", "")):
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            design.supply_ports.add(plain(statement.split()[1]))

    for statement in statements(sections.get("BLOCKAGES", "")):
        kind = re.match(r"-\s*(LAYER\s+(\S+)|PLACEMENT)", statement)
        if not kind:
            continue
        layer = kind[2] if kind[2] else "PLACEMENT"
        for box in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            x1, y1, x2, y2 = (int(value) / design.scale for value in box.groups())
            design.blockages[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        for statement in statements(sections.get(section, "")):
            if not statement.startswith("-"):
                continue
            name = plain(statement.split()[1])
            body, _, routing = statement.partition("+")
            # Signal nets that reach a pad are written among the special nets.
            pins = [(plain(inst), plain(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
                    if inst != "*"]
            design.nets[name] = design.nets.get(name, []) + pins
            for inst, pin in pins:
                if inst == "PIN":
                    design.port_net[pin] = name
                elif inst in design.components:
                    design.components[inst].pins[pin] = name
            if routing:
                design.wires.extend((special, name, *wire) for wire in wire_segments("+" + routing, design.scale))
    return design


def wire_segments(text, scale):
    """(layer, x1, y1, x2, y2) of each routed segment or via point."""
    found = []
    for piece in re.split(r"\bNEW\b|\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\b", text):
        words = piece.split()
        if not words:
            continue
        layer, points, at = words[0], [], 1
        while at < len(words):
            if words[at] == "(":
                x, y = words[at + 1], words[at + 2]
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                at += 3
            elif words[at] == "+" and at + 1 < len(words) and words[at + 1] in ("SHAPE", "MASK", "STYLE"):
                at += 3
            elif words[at] == "+":
                break
            else:
                at += 1
        if not re.match(r"^[A-Za-z]\w*$", layer) or layer in ("SHAPE", "STYLE", "MASK", "RECT", "VIRTUAL"):
            continue
        for start, end in zip(points, points[1:] or points):
            found.append((layer, start[0] / scale, start[1] / scale, end[0] / scale, end[1] / scale))
    return found


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def box_of(component, masters):
    master = masters.get(component.master)
    if master is None:
        return None
    width, height = master.width, master.height
    if component.orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlaps(one, other, margin=1e-3):
    return (one[0] < other[2] - margin and other[0] < one[2] - margin
            and one[1] < other[3] - margin and other[1] < one[3] - margin)


def covered(target, boxes):
    """Whether the union of the boxes covers the target box."""
    xs = sorted({target[0], target[2], *(min(max(value, target[0]), target[2]) for box in boxes for value in (box[0], box[2]))})
    ys = sorted({target[1], target[3], *(min(max(value, target[1]), target[3]) for box in boxes for value in (box[1], box[3]))})
    for x1, x2 in ((x1, x2) for x1, x2 in zip(xs, xs[1:]) if x2 - x1 > 1e-3):
        for y1, y2 in ((y1, y2) for y1, y2 in zip(ys, ys[1:]) if y2 - y1 > 1e-3):
            middle = ((x1 + x2) / 2, (y1 + y2) / 2)
            if not any(box[0] <= middle[0] <= box[2] and box[1] <= middle[1] <= box[3] for box in boxes):
                return False
    return True


def crosses(segment, box, margin=1e-3):
    x1, y1, x2, y2 = segment
    return (min(x1, x2) < box[2] - margin and max(x1, x2) > box[0] + margin
            and min(y1, y2) < box[3] - margin and max(y1, y2) > box[1] + margin) or (
        box[0] + margin < x1 < box[2] - margin and box[1] + margin < y1 < box[3] - margin)


def core_of(design, site, size):
    """The core as the rows span it. Rows run horizontally, one site high."""
    rows = [row for row in design.rows if row[0] == site]
    if not rows or size is None:
        sys.exit(f"check_floorplan: the DEF or the LEF has no rows of site {site}")
    x1 = min(row[1] for row in rows)
    y1 = min(row[2] for row in rows)
    x2 = max(row[1] + row[3] * max(row[5], size[0]) for row in rows)
    y2 = max(row[2] + size[1] for row in rows)
    return tuple(round(value, 3) for value in (x1, y1, x2, y2))


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def check_utilization(design, masters, core, keepout, target):
    cell_area = macro_area = 0.0
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            miss(f"utilization: {component.name} has a master {component.master} that no LEF gives")
            continue
        area = master.width * master.height
        if master.kind.startswith("BLOCK"):
            macro_area += area
        elif master.kind.startswith("CORE") and "SPACER" not in master.kind \
                and not re.search(r"_(fill|decap)", master.name):
            cell_area += area
    free = (core[2] - core[0]) * (core[3] - core[1]) - keepout * keepout
    utilization = 100.0 * (cell_area + macro_area) / free
    note(f"utilization {utilization:.2f}% = (cells {cell_area:.0f} + macros {macro_area:.0f} um2)"
         f" / (core less keep-out {free:.0f} um2); target {100 * target:.0f}%"
         f" -{UTIL_BELOW:g} / +{UTIL_ABOVE:g} points")
    if not 100 * target - UTIL_BELOW <= utilization <= 100 * target + UTIL_ABOVE:
        miss(f"utilization: {utilization:.2f}% is outside {100 * target - UTIL_BELOW:g}% to"
             f" {100 * target + UTIL_ABOVE:g}%")


def check_keepout(design, masters, core, keepout, routing_layers):
    area = (core[2] - keepout, core[3] - keepout, core[2], core[3])
    note(f"keep-out ({area[0]:.2f} {area[1]:.2f}) ({area[2]:.2f} {area[3]:.2f})")

    inside = [component.name for component in design.components.values()
              if (box := box_of(component, masters)) and component.status != "UNPLACED" and overlaps(box, area)]
    for name in inside[:10]:
        miss(f"keep-out: {name} ({design.components[name].master}) lies in it")
    if len(inside) > 10:
        miss(f"keep-out: {len(inside) - 10} more instances lie in it")

    if not covered(area, design.blockages["PLACEMENT"]):
        miss("keep-out: no placement blockage covers it")
    for layer in routing_layers:
        if not covered(area, design.blockages[layer]):
            miss(f"keep-out: no routing blockage on {layer} covers it")

    wired = sorted({(name, layer) for special, name, layer, *segment in design.wires if crosses(segment, area)})
    for name, layer in wired[:10]:
        miss(f"keep-out: net {name} has a wire on {layer} in it")
    if len(wired) > 10:
        miss(f"keep-out: {len(wired) - 10} more nets have wires in it")


def matches(pattern, port):
    return re.fullmatch(re.escape(pattern).replace(r"\*", r"\d+"), port) is not None


def edge_of(box, die):
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    distances = {"west": centre[0] - die[0], "east": die[2] - centre[0],
                 "south": centre[1] - die[1], "north": die[3] - centre[1]}
    return min(distances, key=distances.get), centre


def pad_of_port(design, masters, port):
    for inst, pin in design.nets.get(design.port_net.get(port, ""), []):
        component = design.components.get(inst)
        if component and masters.get(component.master) and masters[component.master].kind.startswith("PAD"):
            return component
    return None


def check_pads(design, masters):
    die = design.die
    ports = sorted(set(design.port_net) - design.supply_ports)
    signal = [port for port in ports if pad_of_port(design, masters, port)]
    if len(signal) != SIGNAL_PORTS:
        miss(f"pads: {len(signal)} ports have a signal pad, not {SIGNAL_PORTS}")
    for port in ports:
        if port not in signal:
            miss(f"pads: port {port} has no pad")
            continue
        wanted = [edge for edge, names in SIGNAL_EDGES.items() if any(matches(name, port) for name in names)]
        pad = pad_of_port(design, masters, port)
        edge, centre = edge_of(box_of(pad, masters), die)
        if not wanted:
            miss(f"pads: port {port} has no edge in the pinout")
        elif edge != wanted[0]:
            miss(f"pads: {port} ({pad.name}) is on the {edge} edge, not the {wanted[0]}")
        elif port.startswith("dsc_data") and edge == "north" and centre[0] < (die[0] + die[2]) / 2:
            miss(f"pads: {port} ({pad.name}) is in the north edge's west half")

    counts = {edge: defaultdict(int) for edge in SUPPLY_COUNTS}
    for component in design.components.values():
        if component.master in SUPPLY_MASTERS:
            edge, _ = edge_of(box_of(component, masters), die)
            counts[edge][SUPPLY_MASTERS[component.master]] += 1
    for edge, wanted in SUPPLY_COUNTS.items():
        for supply, count in wanted.items():
            if counts[edge][supply] != count:
                miss(f"pads: {counts[edge][supply]} {supply} pads on the {edge} edge, not {count}")


def check_macros(design, masters, core, count=None, lone_strip=None):
    placed = [(component, box_of(component, masters)) for component in design.components.values()
              if masters.get(component.master) and masters[component.master].kind.startswith("BLOCK")]
    if count is not None and len(placed) != count:
        miss(f"macros: {len(placed)} macros placed, not {count}")
    facing = {}
    for component, box in placed:
        side = pin_side(masters[component.master])
        if side is None:
            miss(f"macros: {component.master} has no single pin edge in its LEF")
            continue
        facing[component.name] = SIDE[ORIENT[component.orient](*side)]
        if component.status not in ("FIXED", "COVER"):
            miss(f"macros: {component.name} is {component.status}, not FIXED")

    strips = [(component, box) for component, box in placed if component.master == STRIP_MASTER]
    lower = [(component, box) for component, box in strips if facing.get(component.name) == "north"]
    upper = [(component, box) for component, box in strips if facing.get(component.name) == "south"]
    for component, box in strips:
        if facing.get(component.name) not in ("north", "south"):
            miss(f"macros: strip {component.name} has its pins to the {facing.get(component.name)}")
    pairs, taken, alone = [], set(), []
    for component, box in lower:
        partners = []
        for other, above in upper:
            if other.name in taken or above[1] < box[3]:
                continue
            shared = min(box[2], above[2]) - max(box[0], above[0])
            channel = (max(box[0], above[0]), box[3], min(box[2], above[2]), above[1])
            if shared < 0.9 * (box[2] - box[0]):
                continue
            if any(overlaps(third, channel) for _, third in placed):
                continue
            partners.append((above[1] - box[3], other))
        if not partners:
            alone.append(f"{component.name} faces north")
            continue
        gap, other = min(partners, key=lambda pair: pair[0])
        taken.add(other.name)
        pairs.append((component.name, other.name, gap))
    alone += [f"{other.name} faces south" for other, _ in upper if other.name not in taken]
    for below, above, gap in pairs:
        note(f"strip pair {below} / {above}, channel {gap:.2f} um")
    if lone_strip:
        check_lone_strip(strips, facing, taken | {name for name, _, _ in pairs}, placed, lone_strip)
    # An odd strip count (EXT_DIRS = 10) leaves one strip without a partner.
    if len(pairs) != len(strips) // 2 or len(alone) > len(strips) % 2:
        for words in alone:
            miss(f"macros: strip {words} with no strip facing it across a free channel")
        miss(f"macros: {len(pairs)} face-to-face strip pairs for {len(strips)} strips, not {len(strips) // 2}")

    # Every other macro keeps room for its logic in front of its pin edge.
    for component, box in placed:
        if component.master == STRIP_MASTER or component.name not in facing:
            continue
        side = facing[component.name]
        front = {"north": (box[0], box[3], box[2], box[3] + PIN_CLEARANCE),
                 "south": (box[0], box[1] - PIN_CLEARANCE, box[2], box[1]),
                 "east":  (box[2], box[1], box[2] + PIN_CLEARANCE, box[3]),
                 "west":  (box[0] - PIN_CLEARANCE, box[1], box[0], box[3])}[side]
        if front[0] < core[0] or front[1] < core[1] or front[2] > core[2] or front[3] > core[3] \
                or any(overlaps(front, other) for peer, other in placed if peer is not component):
            miss(f"macros: {component.name} has under {PIN_CLEARANCE:g} um free in front of its pins ({side})")


# The strip without a partner stands at the top of its column with its pins
# facing down ("upper"), or at the bottom facing up ("lower"), and keeps the
# channel in front of its pins free.
def check_lone_strip(strips, facing, paired, placed, place):
    alone = [(component, box) for component, box in strips if component.name not in paired]
    if len(alone) != 1:
        miss(f"macros: {len(alone)} strips without a partner, not one")
        return
    component, box = alone[0]
    wanted = "south" if place == "upper" else "north"
    if facing.get(component.name) != wanted:
        miss(f"macros: the lone strip {component.name} has its pins to the {facing.get(component.name)}, not {wanted}")
    column = [other for _, other in strips if other is not box and min(box[2], other[2]) - max(box[0], other[0]) > 0]
    if place == "upper" and any(other[1] >= box[3] for other in column):
        miss(f"macros: the lone strip {component.name} is not the top of its column")
    if place == "lower" and any(other[3] <= box[1] for other in column):
        miss(f"macros: the lone strip {component.name} is not the bottom of its column")
    front = (box[0], box[1] - PIN_CLEARANCE, box[2], box[1]) if wanted == "south" \
        else (box[0], box[3], box[2], box[3] + PIN_CLEARANCE)
    if any(overlaps(front, other) for peer, other in placed if peer is not component):
        miss(f"macros: the lone strip {component.name} has under {PIN_CLEARANCE:g} um free in front of its pins")
    note(f"lone strip {component.name}, pins to the {facing.get(component.name)}")


def check_release(design, masters, release_file):
    release = read_def(release_file)
    placed = {name: component for name, component in design.components.items()
              if masters.get(component.master) and masters[component.master].kind.startswith("BLOCK")}
    released = {name: component for name, component in release.components.items()
                if masters.get(component.master) and masters[component.master].kind.startswith("BLOCK")}
    for name in sorted(set(placed) | set(released)):
        if name not in placed or name not in released:
            miss(f"release: macro {name} is {'missing' if name not in placed else 'new'} against {release_file}")
            continue
        now, then = placed[name], released[name]
        if (now.master, now.x, now.y, now.orient) != (then.master, then.x, then.y, then.orient):
            miss(f"release: macro {name} at ({now.x:.3f} {now.y:.3f}) {now.orient}, released at"
                 f" ({then.x:.3f} {then.y:.3f}) {then.orient}")
    note(f"release: {len(released)} macros in {release_file}, {len(placed)} placed")


def check_layers(design, signal_layers, adjustments, limits, routing_layers):
    top = limits.get("routing", {}).get("top_layer")
    wanted = [layer for layer in routing_layers if routing_layers.index(layer) <= routing_layers.index(top)] \
        if top in routing_layers else []
    if not wanted:
        miss(f"layers: the limits' top_layer {top} is no routing layer of the technology LEF")
        return
    low, _, high = signal_layers.partition("-")
    if low not in routing_layers or (high or low) not in routing_layers:
        miss(f"layers: SIGNAL_LAYERS {signal_layers} names no routing layers")
    else:
        given = routing_layers[routing_layers.index(low):routing_layers.index(high or low) + 1]
        if given != wanted:
            miss(f"layers: SIGNAL_LAYERS is {signal_layers}, not {wanted[0]}-{wanted[-1]}")
    for layer in adjustments.split()[0::2]:
        if layer not in wanted:
            miss(f"layers: ROUTE_ADJUST names {layer}, which carries no signals")
    above = sorted({layer for special, name, layer, *_ in design.wires if not special and layer in routing_layers
                    and layer not in wanted})
    for layer in above:
        miss(f"layers: signal nets are routed on {layer}")


def driver_and_loads(design, masters, net):
    driver, loads = None, []
    for inst, pin in design.nets.get(net, []):
        component = design.components.get(inst)
        if inst == "PIN" or component is None:
            continue
        direction = masters[component.master].directions.get(pin, "INPUT") if component.master in masters else "INPUT"
        if direction == "OUTPUT":
            driver = (component, pin)
        else:
            loads.append((component, pin))
    return driver, loads


def check_scan(design, masters, chains, lockup_cell):
    flops = {name for name, component in design.components.items() if SCAN_FLOP.match(component.master)}
    plain_flops = sorted(name for name, component in design.components.items() if PLAIN_FLOP.match(component.master))
    if plain_flops:
        miss(f"scan: {len(plain_flops)} flip-flops are no scan flip-flops, such as {plain_flops[0]}")
    if not flops:
        miss("scan: the design holds no scan flip-flop")
        return

    # The scan-out multiplexer of each chain, found back from the output pad.
    ends = {}
    for chain in range(chains):
        pad = pad_of_port(design, masters, SCAN_OUT.format(chain))
        net = pad.pins.get("c2p") if pad else None
        source = None
        for _ in range(64):
            driver, _ = driver_and_loads(design, masters, net) if net else (None, [])
            if driver is None:
                break
            source = driver[0]
            if not PASS_THROUGH.match(source.master):
                break
            net = source.pins.get("A")
        if source is None or not source.master.startswith("sg13g2_mux2"):
            miss(f"scan: no scan-out multiplexer drives {SCAN_OUT.format(chain)}")
            continue
        ends[source.name] = chain

    seen, lengths = set(), {}
    for chain in range(chains):
        pad = pad_of_port(design, masters, SCAN_IN.format(chain))
        net = pad.pins.get("p2c") if pad else None
        if net is None:
            miss(f"scan: chain {chain} has no scan-in pad on {SCAN_IN.format(chain)}")
            continue
        members, latches, finished = [], 0, False
        while not finished:
            # Follow buffers from the net to the one scan load it feeds.
            waiting, steps, found = [net], 0, []
            while waiting and steps < 256:
                current = waiting.pop()
                steps += 1
                for component, pin in driver_and_loads(design, masters, current)[1]:
                    if SCAN_FLOP.match(component.master) and pin == "SCD":
                        found.append((component, "flop"))
                    elif component.master == lockup_cell and pin == "D":
                        found.append((component, "latch"))
                    elif component.name in ends and pin == "A1":
                        found.append((component, "end"))
                    elif PASS_THROUGH.match(component.master) and pin == "A":
                        waiting.extend(net for pin, net in component.pins.items()
                                       if masters[component.master].directions.get(pin) == "OUTPUT")
            if len(found) != 1:
                where = members[-1] if members else SCAN_IN.format(chain)
                miss(f"scan: chain {chain} {'ends' if not found else 'forks'} after {where}"
                     + (f" into {', '.join(component.name for component, _ in found[:3])}" if found else ""))
                break
            component, role = found[0]
            if role == "end":
                if ends[component.name] != chain:
                    miss(f"scan: chain {chain} from {SCAN_IN.format(chain)} ends at"
                         f" {SCAN_OUT.format(ends[component.name])}")
                finished = True
                break
            if component.name in seen or component.name in members:
                miss(f"scan: chain {chain} meets {component.name} a second time")
                break
            if role == "latch":
                latches += 1
            else:
                members.append(component.name)
            net = component.pins.get("Q")
            if net is None:
                miss(f"scan: chain {chain} stops at {component.name}, whose Q is open")
                break
        if finished:
            lengths[chain] = len(members)
            note(f"chain {chain}: {SCAN_IN.format(chain)} to {SCAN_OUT.format(chain)},"
                 f" {len(members)} flip-flops, {latches} lockup latches")
        seen.update(members)

    if len(lengths) == chains:
        if max(lengths.values()) > 1.05 * min(lengths.values()) + 1:
            miss(f"scan: chains are unbalanced, {min(lengths.values())} to {max(lengths.values())} flip-flops")
    if flops - seen:
        left = sorted(flops - seen)
        miss(f"scan: {len(left)} scan flip-flops are on no chain, such as {left[0]}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF of bfe_chip to its floorplan and scan targets.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--settings", default="flow/settings.mk", help="flow settings (make syntax)")
    parser.add_argument("--limits", default="signoff/bfe_chip.limits.toml", help="the specification's limits")
    parser.add_argument("--release", help="released DEF whose macro places and orientations must be kept")
    parser.add_argument("--macros", type=int, help="number of macros the floorplan holds")
    parser.add_argument("--lone-strip", choices=("upper", "lower"),
                        help="place of the strip without a partner in its column")
    arguments = parser.parse_args()

    lefs = [setting("TECH_LEF", arguments.settings)] + setting("CELL_LEFS", arguments.settings).split()
    masters, routing_layers, sites = read_lef(lefs)
    with open(arguments.limits, "rb") as handle:
        limits = tomllib.load(handle)
    design = read_def(arguments.def_file)

    keepout = float(setting("KEEPOUT_SIZE", arguments.settings))
    site = setting("SITE", arguments.settings)
    core = core_of(design, site, sites.get(site))
    note(f"{arguments.def_file}: {len(design.components)} instances, core ({core[0]:.2f} {core[1]:.2f})"
         f" ({core[2]:.2f} {core[3]:.2f})")

    check_utilization(design, masters, core, keepout, float(setting("CORE_UTILIZATION", arguments.settings)))
    check_keepout(design, masters, core, keepout, routing_layers)
    check_pads(design, masters)
    check_macros(design, masters, core, arguments.macros, arguments.lone_strip)
    if arguments.release:
        check_release(design, masters, arguments.release)
    check_layers(design, setting("SIGNAL_LAYERS", arguments.settings), setting("ROUTE_ADJUST", arguments.settings),
                 limits, routing_layers)
    check_scan(design, masters, int(setting("SCAN_CHAINS", arguments.settings)),
               setting("LOCKUP_CELL", arguments.settings))

    for text in misses:
        print(f"MISS {text}")
    note(f"{len(misses)} misses" if misses else "passed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
