#!/usr/bin/env python3
# ==============================================================================
# pinout.py : bond pad table of the chip from its final DEF
# ==============================================================================

import argparse
import re
import sys

# Pad numbering runs counter-clockwise seen from above, from the northernmost
# pad of the west edge, as package drawings number their leads.
SIDES = ("west", "south", "east", "north")
ROTATED = {"W", "E", "FW", "FE"}
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class DefError(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF: cell sizes and classes
# ------------------------------------------------------------------------------
def read_lef(paths):
    cells = {}
    for path in paths:
        name = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split("#")[0].replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS" and not cells[name]["class"]:
                    cells[name]["class"] = " ".join(words[1:])
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
    return cells


# ------------------------------------------------------------------------------
# Liberty: the supply pins that each pad cell's pad pin is referenced to
# ------------------------------------------------------------------------------
def read_pad_supplies(path):
    text = open(path, errors="replace").read()
    supplies = {}
    heads = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M))
    for index, head in enumerate(heads):
        end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
        body = text[head.end():end]
        pin = re.search(r"pin\s*\(\s*\"?pad\"?\s*\)\s*\{(.*?)\}", body, re.S)
        if not pin:
            continue
        power = re.search(r"related_power_pin\s*:\s*\"?(\w+)", pin.group(1))
        ground = re.search(r"related_ground_pin\s*:\s*\"?(\w+)", pin.group(1))
        if power and ground:
            supplies[head.group(1)] = (power.group(1), ground.group(1))
    return supplies


# ------------------------------------------------------------------------------
# DEF: die, components, ports and the connections of each net
# ------------------------------------------------------------------------------
def read_def(path, wanted):
    """Die, components whose master is wanted, ports, and for each net its
    (component, pin) pairs; a component of * stands for every cell."""
    design = {"scale": None, "die": None, "components": {}, "ports": {}, "nets": {}}
    section, statement, net, collecting = None, "", None, False
    with open(path, errors="replace") as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    design["scale"] = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(values) != 4:
                        raise DefError("DIEAREA is no rectangle")
                    design["die"] = tuple(values)
                elif text.split()[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = text.split()[0]
                continue
            if text == f"END {section}":
                section, net, collecting = None, None, False
                continue
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                 text)
                if match and match.group(2) in wanted:
                    name, master, x, y, orient = match.groups()
                    design["components"][name.replace("\\", "")] = (master, int(x), int(y), orient)
            elif section == "PINS":
                statement += " " + text
                if text.endswith(";"):
                    words = statement.split()
                    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
                    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
                    net_name = words[words.index("NET") + 1] if "NET" in words else words[1]
                    design["ports"][words[1].replace("\\", "")] = (net_name.replace("\\", ""), direction, use)
                    statement = ""
            else:
                if text.startswith("- "):
                    net = text.split()[1].replace("\\", "")
                    design["nets"].setdefault(net, [])
                    collecting = True
                if not collecting or text.startswith("+"):
                    collecting = False
                    continue
                head = text.split(" + ")[0].split(";")[0]
                design["nets"][net].extend((first.replace("\\", ""), second) for first, second in PAIR.findall(head))
                if " + " in text or text.endswith(";"):
                    collecting = False
    if design["scale"] is None or design["die"] is None:
        raise DefError("no UNITS or DIEAREA")
    return design


def box_of(component, cells, scale):
    master, x, y, orient = component
    size = cells[master]["size"]
    if size is None:
        raise DefError(f"the LEF gives no SIZE of {master}")
    width, height = (size[1], size[0]) if orient in ROTATED else size
    return (x / scale, y / scale, x / scale + width, y / scale + height)


def gap(one, other):
    dx = max(other[0] - one[2], one[0] - other[2], 0.0)
    dy = max(other[1] - one[3], one[1] - other[3], 0.0)
    return max(dx, dy)


def side_of(box, die):
    gaps = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(gaps, key=gaps.get)


def order_key(row):
    side, x, y = row["side"], row["x"], row["y"]
    along = {"west": -y, "south": x, "east": y, "north": -x}[side]
    return (SIDES.index(side), along)


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
def pinout(design, cells, supplies, bondpad):
    scale = design["scale"]
    die = tuple(value / scale for value in design["die"])
    pads = {name: box_of(component, cells, scale) for name, component in design["components"].items()
            if cells[component[0]]["class"].startswith("PAD") and "SPACER" not in cells[component[0]]["class"]}
    bonds = {name: box_of(component, cells, scale) for name, component in design["components"].items()
             if component[0] == bondpad}
    if not bonds:
        raise DefError(f"no bond pads of cell {bondpad}")
    if len(bonds) != len(pads):
        raise DefError(f"{len(bonds)} bond pads for {len(pads)} pad cells")

    net_of = {}
    wildcards = {}
    for net, pairs in design["nets"].items():
        for component, pin in pairs:
            if component in bonds:
                net_of[component] = net
            elif component == "*":
                wildcards[pin] = net
    port_of = {net: (port, direction, use) for port, (net, direction, use) in design["ports"].items()}

    rows, taken = [], {}
    for name, box in bonds.items():
        nearest = sorted(pads, key=lambda pad: gap(box, pads[pad]))
        if gap(box, pads[nearest[0]]) == gap(box, pads[nearest[1]]):
            raise DefError(f"bond pad {name} lies as near to {nearest[0]} as to {nearest[1]}")
        pad = nearest[0]
        if pad in taken:
            raise DefError(f"bond pads {taken[pad]} and {name} both face {pad}")
        taken[pad] = name
        if name not in net_of:
            raise DefError(f"bond pad {name} is on no net")
        net = net_of[name]
        if net not in port_of:
            raise DefError(f"bond pad {name} is on net {net}, which reaches no port")
        port, direction, use = port_of[net]
        master = design["components"][pad][0]
        kind = cells[master]["class"].split()
        if use in ("POWER", "GROUND"):
            signal, kind_word, supply = "-", use.lower(), net
        else:
            if master not in supplies:
                raise DefError(f"the Liberty gives no supply pins for the pad pin of {master}")
            missing = [pin for pin in supplies[master] if pin not in wildcards]
            if missing:
                raise DefError(f"no supply net reaches pin {missing[0]} of the pad cells")
            expected = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(direction)
            if len(kind) > 1 and kind[1].lower() != expected:
                raise DefError(f"port {port} is an {expected}, its pad cell {master} a {kind[1].lower()} pad")
            signal, kind_word = port, expected
            supply = "/".join(wildcards[pin] for pin in supplies[master])
        rows.append({"signal": signal, "type": kind_word, "cell": master, "side": side_of(pads[pad], die),
                     "x": (box[0] + box[2]) / 2, "y": (box[1] + box[3]) / 2, "supply": supply,
                     "pad": pad})
    rows.sort(key=order_key)
    return die, rows


def write(path, die, rows, arguments):
    counts = {side: sum(1 for row in rows if row["side"] == side) for side in SIDES}
    signals = sum(1 for row in rows if row["signal"] != "-")
    lines = [
        "# pinout.txt : bond pads of the chip for package and board",
        f"# Generated by scripts/pinout.py from the final DEF of run {arguments.run} (commit {arguments.commit}).",
        "# Do not edit: make handoff writes it again.",
        "#",
        "# Pads are numbered counter-clockwise seen from above, from the northernmost pad",
        "# of the west edge. x and y are bond pad centres in um, from the die's lower-left",
        "# corner. Supply is the net of a supply pad, or the supply pair that a signal",
        "# pad's buffer is referenced to. Instance is the pad cell in the netlist.",
        "#",
        f"# die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(rows)} pads: {signals} signal,"
        f" {len(rows) - signals} supply; " + ", ".join(f"{side} {counts[side]}" for side in SIDES),
        "#",
        f"# {'pad':>3}  {'side':<6} {'signal':<13} {'type':<7} {'pad cell':<20} {'x':>9} {'y':>9}  {'supply':<12} instance",
    ]
    for number, row in enumerate(rows, 1):
        lines.append(f"  {number:>3}  {row['side']:<6} {row['signal']:<13} {row['type']:<7} {row['cell']:<20}"
                     f" {row['x']:>9.3f} {row['y']:>9.3f}  {row['supply']:<12} {row['pad']}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Bond pad table from the final DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the pad and bond pad cells")
    parser.add_argument("--liberty", required=True, help="Liberty of the pad cells")
    parser.add_argument("--bondpad", required=True, help="bond pad cell")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    cells = read_lef(arguments.lef)
    if arguments.bondpad not in cells:
        sys.exit(f"pinout: no LEF cell {arguments.bondpad}")
    wanted = {name for name, cell in cells.items() if cell["class"].startswith("PAD") or name == arguments.bondpad}
    try:
        design = read_def(arguments.def_file, wanted)
        die, rows = pinout(design, cells, read_pad_supplies(arguments.liberty), arguments.bondpad)
    except DefError as error:
        sys.exit(f"pinout: {arguments.def_file}: {error}")
    write(arguments.output, die, rows, arguments)
    print(f"pinout: {len(rows)} pads to {arguments.output}")


if __name__ == "__main__":
    main()
