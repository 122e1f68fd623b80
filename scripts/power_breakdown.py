#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py : workload power of a sign-off run, by cell group
# ==============================================================================

import argparse
import collections
import json
import pathlib
import re
import statistics
import sys
import time

CLOCK_OF_MUX = {"clk": "clk", "pix": "pix_clk", "spi": "spi_sclk", "dsc": "dsc_clk_div"}
ROOT_MUX = re.compile(r"^u_core\.u_clk_rst\.u_mux_(\w+)\.u_cell$")
ROOT_COPY = re.compile(r"^clone_\d+_u_core_u_clk_rst_u_mux_(\w+)_u_cell$")
TEST_PORTS = ("scan_en", "test_mode", "rst_n")

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT"}
BUFFER_LIKE = re.compile(r"^sg13g2_(buf|inv|dlygate)")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp")
FLIP_FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_dl")
MACRO = re.compile(r"^RM_IHPSG13_")
PAD_CELL = re.compile(r"^sg13g2_IOPad")
PAD_RING = re.compile(r"^(sg13g2_Filler\d+|sg13g2_Corner|bondpad_\w+)$")
FILL = re.compile(r"^sg13g2_(fill|decap)_\d+$")
ANTENNA = re.compile(r"^sg13g2_antenna")
TIE = re.compile(r"^sg13g2_tie")

# The repairs name their buffers with a stem and one running number across stages.
NUMBERED = re.compile(r"^([a-z_]*[a-z])(\d+)$")
DESIGN_STEMS = {"fanout", "load_slew", "max_cap", "max_length", "wire"}
ADDED_NAME = re.compile(r"^(clkbuf_|clone_|spare_|scan_|port_split_|pad_diode_|ANTENNA_)|_rebuilt_inv$|"
                        r"^(hold|rebuffer|clkgate_enable|fanout|load_slew|max_cap|max_length|wire)\d+$")

GROUPS = ("clock tree", "registers", "SRAM macros", "pads", "logic from synthesis", "added")
ADDED_CLASSES = ("hold buffers", "design repair buffers", "setup repair buffers", "design and setup repair buffers",
                 "tie copies", "scan-enable and reset trees", "scan clock and tester input delays", "spares",
                 "port split buffers", "clock gate enable buffers", "antenna, decap and fill")
SIGNOFF_GROUPS = ("clock", "sequential", "combinational", "macro", "pad")
OWN_GROUP = {"clock": "clock tree", "sequential": "registers", "combinational": "logic from synthesis",
             "macro": "SRAM macros", "pad": "pads"}

BINS = ("stopped (0)", "(0, 1%]", "(1, 10%]", "(10, 50%]", "(50, 100%)", "free running (100%)")
# Rates carry six digits, so a register on the running root can read a hair below it.
FREE_RUNNING = 0.99995
TOLERANCE = 1e-3


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def clean(name):
    return name.replace("\\", "")


def milliwatts(watts):
    return f"{round(watts * 1e3, 3) + 0.0:.3f}"


def share(part, whole):
    return f"{100 * part / whole:.2f}" if whole else "n/a"


def count(number):
    return f"{number:,}"


def agree(first, second, whole):
    return abs(first - second) <= TOLERANCE * abs(whole)


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
NUMBER = re.compile(r"^[-+]?[\d,]*\.?\d+(e[-+]\d+)?$")


def table(header, rows):
    text = [[str(value) for value in row] for row in rows]
    widths = [max([len(title)] + [len(row[index]) for row in text]) for index, title in enumerate(header)]
    rule = "  ".join("-" * width for width in widths)
    print(rule)
    print("  ".join(f"{title:<{width}}" for title, width in zip(header, widths)).rstrip())
    print(rule)
    for row in text:
        cells = [f"{value:>{width}}" if index and NUMBER.match(value) else f"{value:<{width}}"
                 for index, (value, width) in enumerate(zip(row, widths))]
        print("  ".join(cells).rstrip())
    print(rule)
    print()


def heading(title, underline):
    print(title)
    print(underline * len(title))
    print()


def paragraph(*lines):
    for line in lines:
        print(line)
    print()


# ------------------------------------------------------------------------------
# Power sums
# ------------------------------------------------------------------------------
Row = collections.namedtuple("Row", "name master internal switching leakage total")


class Tally:
    def __init__(self, rows=()):
        self.cells = 0
        self.internal = self.switching = self.leakage = self.total = 0.0
        for row in rows:
            self.add(row)

    def add(self, row):
        self.cells += 1
        self.internal += row.internal
        self.switching += row.switching
        self.leakage += row.leakage
        self.total += row.total

    def merge(self, other):
        self.cells += other.cells
        self.internal += other.internal
        self.switching += other.switching
        self.leakage += other.leakage
        self.total += other.total

    def columns(self, whole):
        return [count(self.cells), milliwatts(self.internal), milliwatts(self.switching), milliwatts(self.leakage),
                milliwatts(self.total), share(self.total, whole)]

    def per_cell(self):
        return f"{self.total * 1e3 / self.cells:.5f}" if self.cells else "n/a"


POWER_HEADER = ["Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share %"]


# ------------------------------------------------------------------------------
# Power table
# ------------------------------------------------------------------------------
def read_instances(path):
    if not path.is_file():
        fail(f"no power table {path}")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                row = Row(fields[0], fields[1], *(float(field) for field in fields[2:]))
            except ValueError:
                fail(f"{path}:{number}: line not parsed: {line.strip()[:80]!r}")
            if row.name in rows:
                fail(f"{path}:{number}: instance {row.name} listed twice")
            rows[row.name] = row
    if not rows:
        fail(f"{path}: no instances")
    return rows


# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------
ACTIVITY = re.compile(r'^set "::so::activity\(([^"]+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    if not path.is_file():
        fail(f"no activity file {path}")
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            # The file ends with the loop that applies the values.
            if line.startswith("foreach "):
                break
            match = ACTIVITY.match(line)
            try:
                activity[clean(match[1])] = (float(match[2]), float(match[3]))
            except (TypeError, ValueError):
                fail(f"{path}:{number}: line not parsed: {line[:80]!r}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def rate(activity, pin):
    if pin not in activity:
        fail(f"no activity for the pin {pin}")
    return activity[pin][0]


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Netlist:
    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.loads = collections.defaultdict(list)
        self.drivers = {}

    def net(self, name, pin):
        nets = self.pins[name].get(pin)
        return nets[0] if nets else None

    def fanout(self, net):
        return self.loads.get(net, []) if net else []


def net_of(tokens, path, name):
    if len(tokens) == 1:
        return clean(tokens[0])
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return f"{clean(tokens[0])}[{tokens[2]}]"
    fail(f"{path}: connection {' '.join(tokens)} of {name} not parsed")


def connections(body, path, name):
    index = 0
    while index < len(body):
        if body[index] != "." or index + 2 >= len(body) or body[index + 2] != "(" or ")" not in body[index + 3:]:
            fail(f"{path}: connections of {name} not parsed")
        pin = body[index + 1]
        close = body.index(")", index + 3)
        expression = body[index + 3:close]
        if expression[:1] == ["{"]:
            if expression[-1] != "}":
                fail(f"{path}: concatenation at {name}.{pin} not parsed")
            parts = [[]]
            for token in expression[1:-1]:
                if token == ",":
                    parts.append([])
                else:
                    parts[-1].append(token)
        else:
            parts = [expression] if expression else []
        nets = [net_of(part, path, name) for part in parts]
        yield pin, [net for net in nets if "'" not in net]
        index = close + 1
        if index < len(body):
            if body[index] != ",":
                fail(f"{path}: connections of {name} not parsed")
            index += 1


def read_netlist(path):
    if not path.is_file():
        fail(f"no netlist {path}")
    statements = [[]]
    for token in TOKEN.findall(COMMENT.sub(" ", path.read_text())):
        if token == ";":
            statements.append([])
        else:
            statements[-1].append(token)
    if statements[-1] != ["endmodule"] or statements[0][:1] != ["module"]:
        fail(f"{path}: not one flat module")

    netlist = Netlist()
    for statement in statements[1:-1]:
        master = statement[0]
        if master in ("input", "output", "inout", "wire"):
            continue
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")" or master in ("assign", "module"):
            fail(f"{path}: statement {' '.join(statement[:6])} not parsed")
        name = clean(statement[1])
        if name in netlist.masters:
            fail(f"{path}: instance {name} declared twice")
        netlist.masters[name] = master
        netlist.pins[name] = {}
        for pin, nets in connections(statement[3:-1], path, name):
            netlist.pins[name][pin] = nets
            for net in nets:
                if pin not in OUTPUT_PINS:
                    netlist.loads[net].append((name, pin))
                elif net in netlist.drivers:
                    fail(f"{path}: net {net} has two drivers, {netlist.drivers[net][0]} and {name}")
                else:
                    netlist.drivers[net] = (name, pin)
    if not netlist.masters:
        fail(f"{path}: no instances")
    return netlist


def output_pin(master):
    if CLOCK_GATE.match(master):
        return "GCLK"
    if master.startswith("sg13g2_inv"):
        return "Y"
    return "X"


# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# A cell belongs to the stage in whose DEF it first appears. Within a stage the
# design repair holds a block of running numbers as long as its log counts,
# placed as high as the numbers of the other repairs and tie copies allow.
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
STAGE_FILE = re.compile(r"^(\d+)_(\w+)$")


def read_components(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                break
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line)
            if match:
                cells[clean(match[1])] = match[2]
    if not cells:
        fail(f"no components in {path}")
    return cells


def running_number(name, cells):
    match = NUMBERED.match(name)
    if match:
        return match[1], int(match[2])
    # Tie copies end in the running number
    copy = re.search(r"_(\d+)$", name)
    if copy and TIE.match(cells[name]) and not re.match(r"^(spare_|scan_tie_)", name):
        return "", int(copy[1])
    return None, None


def design_block(stage, added, cells, log):
    numbers = [number for stem, number in (running_number(name, cells) for name in added) if stem in DESIGN_STEMS]
    if not numbers:
        return None
    if not log.is_file():
        fail(f"no log {log} for the design repair of {stage}")
    counts = re.findall(r"RSZ-0038\] Inserted (\d+) buffers", log.read_text(errors="replace"))
    if not counts:
        fail(f"{log} gives no count of the design repair")
    inserted = sum(int(value) for value in counts)
    lowest = min(numbers)
    first = lowest - inserted + 1
    highest_start = lowest
    intruder = None
    for name in added:
        stem, number = running_number(name, cells)
        if stem is None or stem in DESIGN_STEMS:
            continue
        if number < lowest:
            first = max(first, number + 1)
        elif number - inserted < highest_start:
            highest_start = number - inserted
            intruder = name
    if highest_start < first:
        fail(f"{intruder} lies among the design repair's numbers {lowest} to {lowest + inserted - 1} of {stage}")
    return first, highest_start + inserted - 1


def read_stages(build):
    folder = build / "pnr"
    stages = sorted((int(match[1]), path.stem, path) for path in folder.glob("*.def")
                    if (match := STAGE_FILE.match(path.stem)))
    if not stages or not stages[0][1].endswith("_floorplan"):
        fail(f"no floorplan DEF among the stages of {folder}")
    placement = next((stage for _, stage, _ in stages if stage.endswith("_place")), None)
    if placement is None:
        fail(f"no placement DEF among the stages of {folder}")

    floorplan = read_components(stages[0][2])
    origin = {}
    blocks = {}
    previous = floorplan
    for _, stage, path in stages[1:]:
        cells = read_components(path)
        added = [name for name in cells if name not in previous]
        origin.update((name, stage) for name in added)
        block = design_block(stage, added, cells, build / "logs" / f"{stage}.log")
        if block:
            blocks[stage] = block
        previous = cells
    return {"floorplan": floorplan, "origin": origin, "blocks": blocks, "placement": placement}


# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
TreeCell = collections.namedtuple("TreeCell", "clock level parent")
Sink = collections.namedtuple("Sink", "clock driver kind")
Clocks = collections.namedtuple("Clocks", "roots primary tree trunk sources sinks")


def sink_kind(master, pin):
    if FLIP_FLOP.match(master) and pin == "CLK":
        return "register"
    if LATCH.match(master) and pin in ("GATE", "GATE_N"):
        return "register"
    if MACRO.match(master) and pin.endswith("CLK"):
        return "SRAM"
    if PAD_CELL.match(master):
        return "pad"
    return "other"


def trace_clocks(netlist):
    roots = {}
    for name in netlist.masters:
        match = ROOT_MUX.match(name) or ROOT_COPY.match(name)
        if match:
            roots[name] = CLOCK_OF_MUX.get(match[1], match[1])
    primary = {clock: name for name, clock in roots.items() if ROOT_MUX.match(name)}
    if not primary:
        fail("no root multiplexer of the clock trees in the netlist")
    copies = [clock for clock in roots.values() if clock not in primary]
    if copies:
        fail(f"a copy of the root multiplexer of {copies[0]} without the original")

    # Forward from the roots
    tree = {}
    sinks = {}
    for root, clock in sorted(roots.items()):
        tree[root] = TreeCell(clock, 0, None)
        walk = [root]
        while walk:
            cell = walk.pop()
            for load, pin in netlist.fanout(netlist.net(cell, output_pin(netlist.masters[cell]))):
                master = netlist.masters[load]
                if (BUFFER_LIKE.match(master) and pin == "A") or (CLOCK_GATE.match(master) and pin == "CLK"):
                    if load in tree:
                        fail(f"the clock trees reach {load} twice")
                    tree[load] = TreeCell(clock, tree[cell].level + 1, cell)
                    walk.append(load)
                else:
                    sinks[(load, pin)] = Sink(clock, cell, sink_kind(master, pin))

    # Back from the functional inputs
    trunk = {}
    sources = {}
    for root, clock in roots.items():
        net = netlist.net(root, "A0")
        while net in netlist.drivers:
            cell = netlist.drivers[net][0]
            master = netlist.masters[cell]
            if cell in tree or not (BUFFER_LIKE.match(master) or CLOCK_GATE.match(master)):
                sources[clock] = cell
                break
            trunk[cell] = clock
            net = netlist.net(cell, "CLK" if CLOCK_GATE.match(master) else "A")
    return Clocks(roots, primary, tree, trunk, sources, sinks)


def test_trees(netlist):
    cells = {}
    for port in TEST_PORTS:
        pads = [name for name, pins in netlist.pins.items()
                if PAD_CELL.match(netlist.masters[name]) and pins.get("pad") == [port]]
        if len(pads) != 1:
            fail(f"no single pad of the port {port}")
        walk = [netlist.net(pads[0], "p2c")]
        while walk:
            for load, _ in netlist.fanout(walk.pop()):
                master = netlist.masters[load]
                if BUFFER_LIKE.match(master) and load not in cells:
                    cells[load] = port
                    walk.append(netlist.net(load, output_pin(master)))
    return cells


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
def spare_use(name, netlist):
    loads = [load for pin, nets in netlist.pins[name].items() if pin in OUTPUT_PINS
             for net in nets for load, _ in netlist.fanout(net)]
    # A spare tie drives the idle spares, so only a load outside them counts.
    if TIE.match(netlist.masters[name]):
        loads = [load for load in loads if not load.startswith("spare_")]
    if loads:
        return "used by an ECO"
    return "idle flip-flops" if FLIP_FLOP.match(netlist.masters[name]) else "idle, other cells"


def repair_class(stem, number, stage, stages, tree_port):
    if stages is None:
        if tree_port:
            return "scan-enable and reset trees", f"{tree_port} tree"
        return "design and setup repair buffers", stem
    if stage in stages["blocks"]:
        first, last = stages["blocks"][stage]
        if first <= number <= last:
            if tree_port:
                return "scan-enable and reset trees", f"{tree_port} tree"
            return "design repair buffers", stem
        if number < first and stage == stages["placement"]:
            return "design repair buffers", "global placement"
    return "setup repair buffers", stem


def classify(name, master, netlist, stages, clocks, test_tree):
    """Group, class and kind of a cell; the class is empty outside the added cells."""
    if FILL.match(master):
        return "added", "antenna, decap and fill", master.split("_")[1]
    if ANTENNA.match(master):
        return "added", "antenna, decap and fill", "antenna diodes"
    if PAD_CELL.match(master):
        return "pads", "", "pad cells"
    if PAD_RING.match(master):
        return "pads", "", "pad ring fill, corners and bond pads"
    if MACRO.match(master):
        return "SRAM macros", "", "SRAM macros"
    if name.startswith("spare_"):
        return "added", "spares", spare_use(name, netlist)

    if stages:
        synthesized = name in stages["floorplan"]
    else:
        synthesized = not ADDED_NAME.search(name) and not (TIE.match(master) and re.search(r"_\d+$", name))
    if synthesized:
        if name in clocks.roots:
            return "clock tree", "", "root multiplexers"
        if CLOCK_GATE.match(master):
            return "clock tree", "", "clock gates"
        if name in clocks.tree or name in clocks.trunk:
            return "clock tree", "", "other cells on the clock"
        if FLIP_FLOP.match(master) or LATCH.match(master):
            return "registers", "", "flip-flops"
        return "logic from synthesis", "", "logic"

    if re.match(r"^scan_lockup_\d+$", name):
        return "registers", "", "lockup latches"
    if name.startswith("clkbuf_"):
        return "clock tree", "", "tree buffers"
    if name.startswith("clone_"):
        return "clock tree", "", "root multiplexers"
    if TIE.match(master):
        if name.startswith("scan_lockup_"):
            return "added", "tie copies", "lockup ties"
        return "added", "tie copies", "scan input ties" if name.startswith("scan_tie_") else "repair copies"
    if name.startswith("scan_balance_") or re.match(r"^scan_clk_root(_\d+)?$", name):
        return "added", "scan clock and tester input delays", "scan clock"
    if re.match(r"^scan_hold_.+_\d+$", name):
        return "added", "scan clock and tester input delays", "tester input delay cells"
    if name.endswith("_rebuilt_inv"):
        return "added", "scan-enable and reset trees", "rebuilt inverters"
    if name.startswith("port_split_"):
        return "added", "port split buffers", "port split buffers"
    match = NUMBERED.match(name)
    if not match:
        return None
    stem, number = match[1], int(match[2])
    if stem == "clkgate_enable":
        return "added", "clock gate enable buffers", "enable buffers"
    if stem == "hold":
        return "added", "hold buffers", "delay cells" if "dlygate" in master else "buffers"
    stage = stages["origin"].get(name, "final") if stages else ""
    return ("added",) + repair_class(stem, number, stage, stages, test_tree.get(name))


# ------------------------------------------------------------------------------
# Activity bins
# ------------------------------------------------------------------------------
def bin_of(ratio):
    if ratio <= 0:
        return BINS[0]
    for limit, label in zip((0.01, 0.10, 0.50), BINS[1:4]):
        if ratio <= limit:
            return label
    return BINS[4] if ratio < FREE_RUNNING else BINS[5]


def unit_of(name):
    parts = name.split(".")[:-1]
    return ".".join(parts[:2]) if parts else "(top level)"


def clock_order(clocks):
    known = list(CLOCK_OF_MUX.values())
    return sorted(clocks, key=lambda clock: (known.index(clock) if clock in known else len(known), clock))


# ------------------------------------------------------------------------------
# 1 Groups
# ------------------------------------------------------------------------------
def print_groups(rows, kinds, total, stages):
    heading("1 Power by Group", "=")
    groups = collections.defaultdict(Tally)
    classes = collections.defaultdict(Tally)
    by_kind = collections.defaultdict(Tally)
    for name, row in rows.items():
        group, added_class, kind = kinds[name]
        groups[group].add(row)
        if added_class:
            classes[added_class].add(row)
        by_kind[(group, added_class, kind)].add(row)
    summed = sum(tally.total for tally in groups.values())
    if not agree(summed, total, total):
        fail(f"the groups add up to {summed * 1e3:.3f} mW, instances.tsv to {total * 1e3:.3f} mW")

    lines = [[group] + groups[group].columns(total) for group in GROUPS[:-1]]
    lines.append(["cells added after synthesis"] + groups["added"].columns(total))
    lines += [[f"  {name}"] + classes[name].columns(total) for name in ADDED_CLASSES if name in classes]
    lines.append(["total"] + Tally(rows.values()).columns(total))
    paragraph("The following table gives the power of every group. The tree builder's buffers count as clock tree",
              "and the lockup latches as registers, although both were added after synthesis.")
    table(["Group"] + POWER_HEADER, lines)

    order = {name: index for index, name in enumerate(GROUPS + ("",) + ADDED_CLASSES)}
    lines = [[group, added_class, kind] + by_kind[(group, added_class, kind)].columns(total)
             for group, added_class, kind in sorted(by_kind, key=lambda key: (order[key[0]], order[key[1]],
                                                                             -by_kind[key].total))]
    paragraph("The following table splits the groups and the classes of added cells by kind.")
    table(["Group", "Class", "Kind"] + POWER_HEADER, lines)
    if stages is None:
        paragraph("The layout stages were not given, so the design and setup repair buffers are not told apart, and",
                  "the scan-enable and reset trees take the setup repair's buffers on them as well.")
    return groups


# ------------------------------------------------------------------------------
# 1.1 Sign-off groups
# ------------------------------------------------------------------------------
def signoff_group(name, master, groups):
    if MACRO.match(master):
        return "macro"
    if PAD_CELL.match(master) or PAD_RING.match(master):
        return "pad"
    return groups.get(name, "combinational")


def print_reconciliation(rows, kinds, signoff, groups, total):
    heading("1.1 Against the Sign-off Groups", "-")
    figures = signoff["figures"]
    cross = collections.defaultdict(Tally)
    theirs = collections.defaultdict(Tally)
    examples = {}
    for name, row in rows.items():
        group, added_class, _ = kinds[name]
        own = group if group != "added" else "added cells"
        target = signoff_group(name, row.master, signoff["groups"])
        cross[(own, target)].add(row)
        theirs[target].add(row)
        examples.setdefault((own, target), name)

    everything = Tally(rows.values())
    checks = [("total", everything.total, "power_mw"), ("internal", everything.internal, "internal_power_mw"),
              ("switching", everything.switching, "switching_power_mw"),
              ("leakage", everything.leakage, "leakage_power_mw")]
    checks += [(group, theirs[group].total, f"{group}_power_mw") for group in SIGNOFF_GROUPS]
    lines = []
    for label, value, key in checks:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"the report has no figure {key}")
        recorded = figures[key] / 1e3
        if not agree(value, recorded, total):
            fail(f"{label}: {value * 1e3:.3f} mW in instances.tsv, {recorded * 1e3:.3f} mW in the report, "
                 f"more than 0.1 % of the total apart")
        lines.append([label, milliwatts(value), milliwatts(recorded), milliwatts(value - recorded)])
    paragraph("The following table compares the sums of instances.tsv, put in groups as the sign-off does, with",
              "the figures of report.json. They must agree within 0.1 % of the total.")
    table(["Figure", "instances.tsv mW", "report.json mW", "Difference mW"], lines)

    owns = list(GROUPS[:-1]) + ["added cells"]
    lines = [[own] + [milliwatts(cross[(own, target)].total) for target in SIGNOFF_GROUPS] for own in owns]
    lines.append(["sign-off group"] + [milliwatts(theirs[target].total) for target in SIGNOFF_GROUPS])
    paragraph("The following table gives the power of each group of this breakdown (rows) by the sign-off group",
              "that holds it (columns), in mW.")
    table(["Group"] + list(SIGNOFF_GROUPS), lines)

    paragraph("The sign-off counts a cell as clock when a clock reaches one of its outputs, as sequential when it",
              "is a register and as combinational otherwise, after macros and pads. The groups differ as follows:")
    for target, own in OWN_GROUP.items():
        owned = {own, "added cells"} if target == "combinational" else {own}
        mine = sum(groups[name if name != "added cells" else "added"].total for name in owned)
        moved = [f"{milliwatts(cross[key].total)} mW of {key[0]} counted as {key[1]} ({count(cross[key].cells)} "
                 f"cells, such as {examples[key]})"
                 for key in sorted(cross) if (key[0] in owned) != (key[1] == target) and cross[key].cells]
        label = " and ".join(sorted(owned, key=owns.index))
        text = f"  {target} {milliwatts(theirs[target].total)} mW against {label} {milliwatts(mine)} mW"
        print(text + (": " + ", ".join(moved) if moved else ", the same cells") + ".")
    print()


# ------------------------------------------------------------------------------
# 2 Clock tree
# ------------------------------------------------------------------------------
def leaf_sinks(clocks):
    sinks = collections.Counter()
    for sink in clocks.sinks.values():
        if sink.kind in ("register", "SRAM"):
            sinks[sink.driver] += 1
    return sinks


def print_clock_tree(rows, activity, clocks, kinds, total):
    heading("2 Clock Tree", "=")
    leaves = leaf_sinks(clocks)
    paragraph("Each clock is traced from its root multiplexer (level 0) through buffers, inverters and clock gates",
              "to the clock pins of registers, latches and SRAMs. Leaf cells drive such pins. The trunk holds the",
              "cells between the clock's source and the multiplexer's functional input. Every table gives the",
              "masters and the power of the cells at each level.")
    for number, clock in enumerate(clock_order(clocks.primary), 1):
        root = clocks.primary[clock]
        heading(f"2.{number} {clock}", "-")
        paragraph(f"Root {root}, {rate(activity, root + '.X'):.5g} transitions/s at its output, fed from "
                  f"{clocks.sources.get(clock, 'no cell')}.")
        levels = collections.defaultdict(lambda: (Tally(), collections.Counter()))
        members = [(cell, (-1, "")) for cell, owner in clocks.trunk.items() if owner == clock]
        members += [(cell, (entry.level, "leaf" if cell in leaves else ""))
                    for cell, entry in clocks.tree.items() if entry.clock == clock]
        for cell, key in members:
            levels[key][0].add(rows[cell])
            levels[key][1][rows[cell].master.replace("sg13g2_", "")] += 1
        lines = []
        subtotal = Tally()
        for key in sorted(levels):
            tally, masters = levels[key]
            subtotal.merge(tally)
            level = "trunk" if key[0] < 0 else "root" if key[0] == 0 else key[0]
            lines.append([level, key[1], count(tally.cells), ", ".join(f"{master} {masters[master]}"
                                                                       for master in sorted(masters)),
                          milliwatts(tally.internal), milliwatts(tally.switching), milliwatts(tally.total)])
        lines.append(["total", "", count(subtotal.cells), "", milliwatts(subtotal.internal),
                      milliwatts(subtotal.switching), milliwatts(subtotal.total)])
        table(["Level", "Leaf", "Cells", "Masters", "Internal mW", "Switching mW", "Total mW"], lines)
        found = collections.Counter(sink.kind for sink in clocks.sinks.values() if sink.clock == clock)
        present = [f"{kind} {count(found[kind])}" for kind in ("register", "SRAM", "pad", "other") if found[kind]]
        paragraph("Sink pins: " + ", ".join(present) + ".")

    heading(f"2.{len(clocks.primary) + 1} Clock Tree by Role", "-")
    roles = collections.defaultdict(Tally)
    for cell in clocks.trunk:
        roles["root and trunk"].add(rows[cell])
    for cell in clocks.tree:
        if cell in clocks.roots:
            role = "root and trunk"
        elif CLOCK_GATE.match(rows[cell].master):
            role = "clock gates"
        elif cell in leaves:
            role = "leaf buffers"
        else:
            role = "upper levels"
        roles[role].add(rows[cell])
    traced = Tally()
    lines = []
    for role in ("leaf buffers", "upper levels", "root and trunk", "clock gates"):
        traced.merge(roles[role])
        lines.append([role] + roles[role].columns(total))
    lines.append(["traced clock cells"] + traced.columns(total))
    paragraph("The following table gives the traced cells of all clocks by role. Leaf buffers are the buffers and",
              "inverters that drive clock pins, and upper levels the others below the roots.")
    table(["Role"] + POWER_HEADER, lines)

    lines = []
    for clock in clock_order(clocks.primary):
        parts = collections.defaultdict(Tally)
        for cell, owner in clocks.trunk.items():
            if owner == clock:
                parts["ungated"].add(rows[cell])
        for cell, entry in clocks.tree.items():
            if entry.clock != clock:
                continue
            parent = entry.parent
            while parent is not None and not CLOCK_GATE.match(rows[parent].master):
                parent = clocks.tree[parent].parent
            if CLOCK_GATE.match(rows[cell].master):
                parts["clock gates"].add(rows[cell])
            else:
                parts["ungated" if parent is None else "behind gates"].add(rows[cell])
        lines += [[clock, part] + parts[part].columns(total) for part in ("ungated", "clock gates", "behind gates")
                  if part in parts]
    paragraph("The following table splits the traced cells of each clock into the part that no gate stops, the",
              "gates, and the part behind them.")
    table(["Clock", "Part"] + POWER_HEADER, lines)

    outside = collections.Counter(kinds[cell][1] or kinds[cell][0] for cell in list(clocks.tree) + list(clocks.trunk)
                                  if kinds[cell][0] != "clock tree")
    untraced = sorted(name for name, kind in kinds.items() if kind[0] == "clock tree"
                      and name not in clocks.tree and name not in clocks.trunk)
    paragraph("Traced cells outside the clock tree group: " +
              (", ".join(f"{outside[name]} {name}" for name in sorted(outside)) if outside else "none") + ".",
              f"Cells of the clock tree group off the traced trees: {len(untraced)}" +
              (f", such as {', '.join(untraced[:3])}." if untraced else "."))

    lines = []
    for clock in clock_order(clocks.primary):
        for label, gated in (("buffers", False), ("clock gates", True)):
            counts = [number for driver, number in leaves.items() if clocks.tree[driver].clock == clock
                      and bool(CLOCK_GATE.match(rows[driver].master)) == gated]
            if counts:
                lines.append([clock, label, count(len(counts)), count(sum(counts)), min(counts),
                              f"{statistics.mean(counts):.1f}", max(counts)])
    paragraph("The following table gives the register and SRAM clock pins per leaf cell.")
    table(["Clock", "Leaf cells", "Leaves", "Sinks", "Min", "Mean", "Max"], lines)


# ------------------------------------------------------------------------------
# 3 Registers
# ------------------------------------------------------------------------------
def print_registers(rows, activity, clocks, kinds, total):
    heading("3 Registers by Clock Activity", "=")
    clock_pin = {load: (pin, sink.clock) for (load, pin), sink in clocks.sinks.items() if sink.kind == "register"}
    references = {clock: rate(activity, f"{root}.X") for clock, root in clocks.primary.items()}
    bins = collections.defaultdict(Tally)
    free = collections.defaultdict(Tally)
    unclocked = Tally()
    above = 0
    for name, kind in kinds.items():
        if kind[0] != "registers":
            continue
        if name not in clock_pin:
            unclocked.add(rows[name])
            continue
        pin, clock = clock_pin[name]
        ratio = rate(activity, f"{name}.{pin}") / references[clock] if references[clock] else 0.0
        above += ratio > 1.0001
        label = bin_of(ratio)
        bins[(clock, label)].add(rows[name])
        if label == BINS[-1]:
            free[(clock, unit_of(name))].add(rows[name])

    paragraph("The flip-flops and latches of the registers group are put in bins by the transitions at their clock",
              "pin over those at the output of their clock's root multiplexer. The following table gives the roots.")
    table(["Clock", "Root", "Transitions/s"],
          [[clock, clocks.primary[clock], f"{references[clock]:.5g}"] for clock in clock_order(clocks.primary)])
    lines = []
    for clock in clock_order(clocks.primary):
        subtotal = Tally()
        for label in BINS:
            tally = bins.get((clock, label))
            if tally:
                subtotal.merge(tally)
                lines.append([clock, label, count(tally.cells), milliwatts(tally.total), tally.per_cell(),
                              share(tally.total, total)])
        if subtotal.cells:
            lines.append([clock, "all", count(subtotal.cells), milliwatts(subtotal.total), subtotal.per_cell(),
                          share(subtotal.total, total)])
    if unclocked.cells:
        lines.append(["none", "not on a traced tree", count(unclocked.cells), milliwatts(unclocked.total),
                      unclocked.per_cell(), share(unclocked.total, total)])
    paragraph("The following table gives the registers by the share of time that their clock runs.")
    table(["Clock", "Clock running", "Registers", "Total mW", "mW per register", "Share %"], lines)
    if above:
        paragraph(f"{above} registers see more clock transitions than their root.")

    lines = [[clock, unit, count(free[(clock, unit)].cells), milliwatts(free[(clock, unit)].total),
              free[(clock, unit)].per_cell(), share(free[(clock, unit)].total, total)]
             for clock, unit in sorted(free, key=lambda key: -free[key].total)]
    paragraph("The following table gives the free-running registers by unit.")
    table(["Clock", "Unit", "Registers", "Total mW", "mW per register", "Share %"], lines)


# ------------------------------------------------------------------------------
# 4 Clock gates
# ------------------------------------------------------------------------------
def print_clock_gates(rows, activity, clocks, total):
    heading("4 Clock Gates", "=")
    gates = [cell for cell in clocks.tree if CLOCK_GATE.match(rows[cell].master)]
    behind = collections.defaultdict(list)
    for (load, _), sink in clocks.sinks.items():
        cell = sink.driver
        while cell is not None and not CLOCK_GATE.match(rows[cell].master):
            cell = clocks.tree[cell].parent
        if cell is not None and sink.kind == "register":
            behind[cell].append(rows[load])

    bins = collections.defaultdict(lambda: (Tally(), Tally()))
    listing = []
    for gate in gates:
        incoming = rate(activity, f"{gate}.CLK")
        ratio = rate(activity, f"{gate}.GCLK") / incoming if incoming else 0.0
        gate_tally, register_tally = bins[(clocks.tree[gate].clock, bin_of(ratio))]
        gate_tally.add(rows[gate])
        subtree = Tally(behind[gate])
        register_tally.merge(subtree)
        listing.append((subtree.total + rows[gate].total, gate, clocks.tree[gate].clock, ratio, subtree))

    lines = []
    for clock in clock_order(clocks.primary):
        for label in BINS:
            if (clock, label) in bins:
                gate_tally, register_tally = bins[(clock, label)]
                lines.append([clock, label, count(gate_tally.cells), milliwatts(gate_tally.total),
                              count(register_tally.cells), milliwatts(register_tally.total),
                              share(gate_tally.total + register_tally.total, total)])
    paragraph(f"The traced trees hold {len(gates)} clock gates. A gate is taken to be open for the transitions at",
              "GCLK over those at CLK. The registers behind a gate are those whose nearest gate above them it is.")
    table(["Clock", "Open", "Gates", "Gate mW", "Registers behind", "Register mW", "Share %"], lines)

    others = Tally(row for name, row in rows.items() if CLOCK_GATE.match(row.master) and name not in clocks.tree)
    stopped = sum(1 for name, row in rows.items() if CLOCK_GATE.match(row.master) and name not in clocks.tree
                  and rate(activity, f"{name}.CLK") == 0)
    paragraph(f"Clock gates off the traced trees: {others.cells}, {stopped} of them with a stopped CLK, "
              f"{milliwatts(others.total)} mW.")

    lines = [[gate, clock, f"{100 * ratio:.2f}", milliwatts(rows[gate].total), count(subtree.cells),
              milliwatts(subtree.total)]
             for _, gate, clock, ratio, subtree in sorted(listing, reverse=True)[:10]]
    paragraph("The following table gives the ten gates with the most register power behind them.")
    table(["Gate", "Clock", "Open %", "Gate mW", "Registers", "Register mW"], lines)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_signoff(report, power):
    if not report.is_file():
        fail(f"no report {report}")
    log = power / "clocks.log"
    if not log.is_file():
        fail(f"no clock groups {log}, which the report's groups come from")
    try:
        figures = json.loads(report.read_text())["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{report} not parsed: {error}")
    groups = {name: group for group, name in re.findall(r"^GROUP (\w+) (\S+)$", log.read_text(), re.M)}
    if not groups:
        fail(f"{log} names no groups")
    return {"figures": figures, "groups": groups}


def check_names(rows, netlist):
    physical = {name for name, row in rows.items()
                if FILL.match(row.master) or ANTENNA.match(row.master) or PAD_RING.match(row.master)}
    missing = [name for name in rows if name not in netlist.masters and name not in physical]
    if missing:
        fail(f"{len(missing)} of the instances of instances.tsv are not in the netlist, "
             f"such as {', '.join(missing[:3])}")
    unpowered = [name for name in netlist.masters if name not in rows]
    if unpowered:
        fail(f"{len(unpowered)} of the instances of the netlist are not in instances.tsv, "
             f"such as {', '.join(unpowered[:3])}")
    changed = [name for name, master in netlist.masters.items() if rows[name].master != master]
    if changed:
        fail(f"{len(changed)} of the instances have another master in the netlist, such as {changed[0]}")
    return physical


def main():
    parser = argparse.ArgumentParser(description="Workload power of a sign-off run by cell group, clock tree level, "
                                                 "register clock activity and clock gate")
    parser.add_argument("--power", required=True, type=pathlib.Path, help="sign-off power folder")
    parser.add_argument("--activity", required=True, type=pathlib.Path, help="sign-off activity.tcl")
    parser.add_argument("--netlist", required=True, type=pathlib.Path, help="routed flat Verilog netlist")
    parser.add_argument("--report", type=pathlib.Path, help="sign-off report.json")
    parser.add_argument("--build", type=pathlib.Path,
                        help="layout build folder with pnr/ and logs/, to tell design from setup repair")
    args = parser.parse_args()
    started = time.time()

    try:
        rows = read_instances(args.power / "instances.tsv")
        activity = read_activity(args.activity)
        netlist = read_netlist(args.netlist)
        stages = read_stages(args.build) if args.build else None
        signoff = read_signoff(args.report, args.power) if args.report else None
        physical = check_names(rows, netlist)
        clocks = trace_clocks(netlist)
        test_tree = test_trees(netlist)

        kinds = {name: classify(name, row.master, netlist, stages, clocks, test_tree) for name, row in rows.items()}
        unknown = [name for name, kind in kinds.items() if kind is None]
        if unknown:
            fail(f"{len(unknown)} added cells of no known class, such as {', '.join(unknown[:3])}")

        everything = Tally(rows.values())
        total = everything.total
        parts = everything.internal + everything.switching + everything.leakage
        if not agree(parts, total, total):
            fail(f"internal, switching and leakage add up to {parts * 1e3:.3f} mW, the totals to {total * 1e3:.3f} mW")

        heading("Workload Power Breakdown", "=")
        table(["Input", "Path"], [["power", args.power], ["activity", args.activity], ["netlist", args.netlist],
                                  ["report", args.report or "not given"], ["layout stages", args.build or "not given"]])
        paragraph(f"instances.tsv holds {count(len(rows))} instances, of which {count(len(physical))} are fill, "
                  f"decap, antenna and pad ring cells that the netlist leaves out.",
                  f"Total {milliwatts(total)} mW: internal {milliwatts(everything.internal)} mW, switching "
                  f"{milliwatts(everything.switching)} mW, leakage {milliwatts(everything.leakage)} mW.")
        groups = print_groups(rows, kinds, total, stages)
        if signoff:
            print_reconciliation(rows, kinds, signoff, groups, total)
        print_clock_tree(rows, activity, clocks, kinds, total)
        print_registers(rows, activity, clocks, kinds, total)
        print_clock_gates(rows, activity, clocks, total)
    except BreakdownError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    print(f"Run time {time.time() - started:.0f} s.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
