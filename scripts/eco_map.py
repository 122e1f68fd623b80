#!/usr/bin/env python3
# =============================================================================
# eco_map.py
# Maps a patched netlist's new logic onto spare cells
# =============================================================================
"""Finds the registers whose next state differs between a routed netlist and a
resynthesized patched netlist, and builds the difference from the routed
netlist's own nets and its spare NAND2, NOR2, inverter and buffer cells.

Nets of the two netlists are matched by their values over random vectors of
every register, memory output and input port. The match is a guide, not a
proof: the equivalence check of the edited netlist against the patched one
decides. The edits are written as lines of a Tcl file that the layout stage
reads.
"""

import argparse
import csv
import hashlib
import math
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 64
MAX_FANOUT = 8
ALL_ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.next_state = None
        self.clear = None
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        stack = []
        group_re = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
        attr_re = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
        with open(path) as handle:
            for line in handle:
                if "{" in line:
                    group = group_re.match(line)
                    kind, name = (group.group(1), group.group(2).strip().strip('"')) if group else ("", "")
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, Cell(name))
                    if kind in ("ff", "latch", "statetable") and cell is not None:
                        cell.sequential = True
                else:
                    attr = attr_re.match(line)
                    if attr and cell is not None and len(stack) == 3:
                        key, value = attr.group(1), attr.group(2).strip()
                        kind, name = stack[-1]
                        if kind in ("pin", "bus"):
                            if key == "direction":
                                if value == "input":
                                    cell.inputs.add(name)
                                elif value in ("output", "inout"):
                                    cell.outputs.setdefault(name, None)
                            elif key == "function":
                                cell.outputs[name] = value
                        elif kind == "ff":
                            if key == "next_state":
                                cell.next_state = value
                            elif key == "clear":
                                cell.clear = value
                for _ in range(line.count("}")):
                    if stack:
                        stack.pop()
                    if len(stack) < 2:
                        cell = None
    return cells


# Liberty function strings to Python expressions over numpy words
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9\[\]]*|[!'*&+|^()]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = ("or", left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = ("xor", left, parse_and())
        return left

    def parse_and():
        left = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = ("and", left, parse_not())
        return left

    def parse_not():
        if peek() == "!":
            take()
            node = ("not", parse_not())
        else:
            node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            take()
            return node
        if token == "0":
            return ("const", 0)
        if token == "1":
            return ("const", 1)
        return ("var", token)

    tree = parse_or()
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return np.full(WORDS, ALL_ONES if tree[1] else 0, dtype=np.uint64)
    if kind == "not":
        return ~evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] in ("not", "and", "or", "xor"):
        for child in tree[1:]:
            variables(child, found)
    return found


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, cells):
        self.insts = {}
        self.inputs = []
        self.outputs = []
        self.driver = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in split_statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                for name in expand_declaration(words[1]):
                    (self.inputs if words[0] == "input" else self.outputs).append(name)
                continue
            if words[0] in ("wire", "assign", "supply0", "supply1"):
                if words[0] == "assign":
                    raise SystemExit(f"eco_map: assign in {path} is not read: {statement[:80]}")
                continue
            master = words[0]
            match = re.match(r"(\\\S+|\S+)\s*\((.*)\)\s*$", words[1], re.S)
            if not match:
                raise SystemExit(f"eco_map: unread line in {path}: {statement[:80]}")
            name = match.group(1).lstrip("\\")
            pins = {}
            for pin, expr in connections(match.group(2)):
                nets = expand_net_expr(expr)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
            self.insts[name] = (master, pins)
            cell = cells.get(master)
            for pin, net in pins.items():
                if net is None:
                    continue
                base = pin.split("[")[0]
                if cell is not None and (pin in cell.outputs or base in cell.outputs) \
                        and base not in cell.inputs:
                    if master.startswith("sg13g2_IOPad") and base == "pad":
                        continue
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def fanout(self, net):
        return len(self.loads.get(net, []))


def split_statements(body):
    statement = []
    escaped = False
    for char in body:
        if escaped:
            statement.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            statement.append(char)
            continue
        if char == ";":
            yield "".join(statement).strip()
            statement = []
            continue
        statement.append(char)


def expand_declaration(text):
    text = text.strip()
    match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text)
    names = []
    if match:
        high, low = int(match.group(1)), int(match.group(2))
        for name in match.group(3).split(","):
            name = name.strip().lstrip("\\")
            for bit in range(min(high, low), max(high, low) + 1):
                names.append(f"{name}[{bit}]")
    else:
        for name in text.split(","):
            names.append(name.strip().lstrip("\\"))
    return names


def connections(text):
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return
        open_at = text.index("(", start)
        pin = text[start + 1:open_at].strip()
        depth = 0
        index = open_at
        escaped = False
        while True:
            char = text[index]
            if escaped:
                if char.isspace():
                    escaped = False
            elif char == "\\":
                escaped = True
            elif char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        yield pin, text[open_at + 1:index].strip()
        position = index + 1


def expand_net_expr(expr):
    expr = expr.strip()
    if not expr:
        return [None]
    if expr.startswith("{"):
        parts = []
        for part in re.findall(r"\\\S+|[^,{}\s]+", expr[1:-1]):
            parts.append(net_name(part))
        return parts
    return [net_name(expr)]


def net_name(token):
    token = token.strip()
    if token in ("1'b0", "1'h0"):
        return "<const0>"
    if token in ("1'b1", "1'h1"):
        return "<const1>"
    return token.lstrip("\\").strip()


# -----------------------------------------------------------------------------
# Random simulation
# -----------------------------------------------------------------------------
def random_word(key):
    digest = hashlib.sha256(key.encode()).digest()
    seed = int.from_bytes(digest[:8], "little")
    return np.random.default_rng(seed).integers(0, 2 ** 63, size=WORDS, dtype=np.uint64) * 2 \
        + np.random.default_rng(seed + 1).integers(0, 2, size=WORDS, dtype=np.uint64)


def simulate(netlist, cells, held):
    """Values of every net, with sequential outputs and inputs as sources."""
    compiled = {}
    values = {"<const0>": np.zeros(WORDS, dtype=np.uint64),
              "<const1>": np.full(WORDS, ALL_ONES, dtype=np.uint64)}
    for port in netlist.inputs:
        if port in held:
            values[port] = np.full(WORDS, ALL_ONES if held[port] else 0, dtype=np.uint64)
        else:
            values[port] = random_word("port:" + port)
    pending = {}
    waiting = defaultdict(list)
    for name, (master, pins) in netlist.insts.items():
        cell = cells.get(master)
        outputs = [pin for pin in pins if cell is not None and pin in cell.outputs
                   and not (master.startswith("sg13g2_IOPad") and pin == "pad")]
        if cell is None or cell.sequential or master.startswith("RM_"):
            for pin, net in pins.items():
                if net is not None and netlist.driver.get(net) == (name, pin):
                    values[net] = random_word(f"source:{name}/{pin}")
            continue
        for pin in outputs:
            net = pins[pin]
            if net is None or cell.outputs[pin] is None:
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile_function(cell.outputs[pin])
            needed = [pins.get(var) for var in variables(compiled[key])]
            pending[(name, pin)] = (compiled[key], needed, net)
    ready = []
    counts = {}
    for key, (tree, needed, net) in pending.items():
        missing = [n for n in needed if n not in values]
        counts[key] = len(missing)
        for n in missing:
            waiting[n].append(key)
        if not missing:
            ready.append(key)
    while ready:
        key = ready.pop()
        tree, needed, net = pending[key]
        inst, pin = key
        master, pins = netlist.insts[inst]
        local = {var: values[pins[var]] for var in variables(tree)}
        values[net] = evaluate(tree, local)
        for follower in waiting.pop(net, []):
            counts[follower] -= 1
            if counts[follower] == 0:
                ready.append(follower)
    undriven = set()
    for key, count in counts.items():
        if count > 0:
            undriven.add(key)
    return values, undriven


def next_state(netlist, cells, values, inst):
    master, pins = netlist.insts[inst]
    cell = cells[master]
    tree = compile_function(cell.next_state)
    local = {var: values[pins[var]] for var in variables(tree)}
    return evaluate(tree, local)


def key_of(word):
    return word.tobytes()


# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
def read_def_places(path):
    places = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# -----------------------------------------------------------------------------
# Logic of the patch
# -----------------------------------------------------------------------------
class Patch:
    """New gates over the routed netlist's nets, as NAND2, NOR2 and inverters."""

    def __init__(self, old, new, old_values, new_values, cells, places, target):
        self.old = old
        self.new = new
        self.cells = cells
        self.places = places
        self.target = target
        self.new_values = new_values
        self.prefix = "eco"
        self.gates = []
        self.added_loads = defaultdict(int)
        self.index = defaultdict(list)
        self.known = {}
        excluded = {"<const0>", "<const1>"}
        for net, word in old_values.items():
            if net in excluded or net not in old.driver or net.startswith("clknet"):
                continue
            inst, pin = old.driver[net]
            master = old.insts[inst][0]
            if master.startswith(("sg13g2_tie", "sg13g2_slgcp", "sg13g2_IOPadOut")):
                continue
            self.index[key_of(word)].append(net)
        self.new_registers = set()
        self.splits = []

    # Nearest pin of a routed net to a point
    def net_distance(self, net, point):
        best = math.inf
        members = [self.old.driver[net]] if net in self.old.driver else []
        members += self.old.loads.get(net, [])
        for inst, _ in members:
            if inst in self.places:
                best = min(best, distance(self.places[inst], point))
        return best

    def delay_cell(self, net):
        inst, _ = self.old.driver[net]
        return self.old.insts[inst][0].startswith("sg13g2_dlygate")

    def old_net(self, word, point, loads=1):
        """The routed net with this value that has room for more loads, nearest first."""
        best = None
        for net in self.index.get(key_of(word), []):
            if self.old.fanout(net) + self.added_loads[net] + loads > MAX_FANOUT:
                continue
            cost = self.net_distance(net, point) + (1000.0 if self.delay_cell(net) else 0.0)
            if best is None or cost < best[0]:
                best = (cost, net)
        return None if best is None else best[1]

    def take_net(self, word, point):
        """A routed net with this value for one more load, split by a spare buffer if all are full."""
        net = self.old_net(word, point)
        if net is not None:
            self.added_loads[net] += 1
            return ("old", net)
        full = self.index.get(key_of(word), [])
        if not full:
            return None
        net = min(full, key=lambda candidate: self.net_distance(candidate, point))
        loads = sorted(self.old.loads[net], key=lambda load: distance(self.places.get(load[0], point), point))
        moved = loads[:self.old.fanout(net) + self.added_loads[net] + 1 - MAX_FANOUT]
        reference = self.add_gate("buf", [("old", net)], word)
        self.gates[reference[1]]["moved"] = moved
        self.splits.append((net, moved))
        return reference

    def has_room(self, word):
        return any(self.old.fanout(net) < MAX_FANOUT for net in self.index.get(key_of(word), []))

    def has_old(self, word):
        return key_of(word) in self.index

    # Literals are (word, source) where source is ("old", net), ("gate", index),
    # ("register", name) or ("and", left, right) over literals.
    def from_new_net(self, net, depth=0):
        word = self.new_values[net]
        if self.has_room(word) or self.has_room(~word):
            return ("leaf", word)
        inst, pin = self.new.driver[net]
        if inst in self.new_registers:
            return ("register", word, inst)
        master, pins = self.new.insts[inst]
        cell = self.cells[master]
        if cell.sequential or master.startswith("RM_") or depth > 40:
            raise SystemExit(f"eco_map: {net} from {inst} has no routed net of equal value")
        return self.from_tree(compile_function(cell.outputs[pin]), pins, depth + 1)

    def from_tree(self, tree, pins, depth):
        kind = tree[0]
        if kind == "var":
            return self.from_new_net(pins[tree[1]], depth)
        if kind == "not":
            return ("not", self.from_tree(tree[1], pins, depth))
        left = self.from_tree(tree[1], pins, depth)
        right = self.from_tree(tree[2], pins, depth)
        if kind == "and":
            return ("and", left, right)
        if kind == "or":
            return ("not", ("and", ("not", left), ("not", right)))
        either = ("and", left, ("not", right))
        other = ("and", ("not", left), right)
        return ("not", ("and", ("not", either), ("not", other)))

    def value(self, node):
        kind = node[0]
        if kind in ("leaf", "register"):
            return node[1]
        if kind == "not":
            return ~self.value(node[1])
        return self.value(node[1]) & self.value(node[2])

    # Gates needed for a node in the wanted polarity, before sharing
    def cost(self, node, inverted, memo):
        word = self.value(node)
        word = ~word if inverted else word
        if self.has_room(word) or key_of(word) in self.known:
            return 0
        memo_key = (id(node), inverted)
        if memo_key in memo:
            return memo[memo_key]
        kind = node[0]
        if kind == "not":
            result = self.cost(node[1], not inverted, memo)
        elif kind in ("leaf", "register"):
            result = 1
        else:
            left, right = node[1], node[2]
            if inverted:
                nand = 1 + self.cost(left, False, memo) + self.cost(right, False, memo)
                result = min(nand, 2 + self.cost(left, True, memo) + self.cost(right, True, memo))
            else:
                nor = 1 + self.cost(left, True, memo) + self.cost(right, True, memo)
                result = min(nor, 2 + self.cost(left, False, memo) + self.cost(right, False, memo))
        memo[memo_key] = result
        return result

    def emit(self, node, inverted, point):
        """Returns a reference to a net that carries the node, inverted if asked."""
        word = self.value(node)
        word = ~word if inverted else word
        if key_of(word) in self.known:
            return self.known[key_of(word)]
        reference = self.take_net(word, point)
        if reference is not None:
            return reference
        kind = node[0]
        if kind == "not":
            return self.emit(node[1], not inverted, point)
        if kind in ("leaf", "register"):
            if kind == "register" and not inverted:
                return ("register", node[2])
            if key_of(~word) in self.known:
                source = self.known[key_of(~word)]
            elif kind == "register":
                source = ("register", node[2])
            else:
                source = self.take_net(~word, point)
                if source is None:
                    raise SystemExit("eco_map: a leaf of the patch has no routed net")
            return self.add_gate("inv", [source], word)
        left, right = node[1], node[2]
        memo = {}
        if inverted:
            nand = self.cost(left, False, memo) + self.cost(right, False, memo)
            other = 1 + self.cost(left, True, memo) + self.cost(right, True, memo)
            if nand < other or (nand == other and self.count("nand") <= self.count("nor")):
                return self.add_gate("nand", [self.emit(left, False, point), self.emit(right, False, point)], word)
            inner = self.add_gate("nor", [self.emit(left, True, point), self.emit(right, True, point)], ~word)
            return self.add_gate("inv", [inner], word)
        nor = self.cost(left, True, memo) + self.cost(right, True, memo)
        other = 1 + self.cost(left, False, memo) + self.cost(right, False, memo)
        if nor < other or (nor == other and self.count("nor") <= self.count("nand")):
            return self.add_gate("nor", [self.emit(left, True, point), self.emit(right, True, point)], word)
        inner = self.add_gate("nand", [self.emit(left, False, point), self.emit(right, False, point)], ~word)
        return self.add_gate("inv", [inner], word)

    def count(self, kind):
        return sum(gate["kind"] == kind for gate in self.gates)

    def add_gate(self, kind, inputs, word):
        index = len(self.gates)
        self.gates.append({"kind": kind, "inputs": inputs, "net": f"{self.prefix}_net_{index}", "loads": []})
        for position, source in enumerate(inputs):
            if source[0] == "gate":
                self.gates[source[1]]["loads"].append(("gate", index, position))
        reference = ("gate", index)
        self.known[key_of(word)] = reference
        return reference


def subnodes(node, found=None):
    found = [] if found is None else found
    found.append(node)
    if node[0] == "not":
        subnodes(node[1], found)
    elif node[0] == "and":
        subnodes(node[1], found)
        subnodes(node[2], found)
    return found


def kind_fits(kind, old_word, word):
    if kind == "and":
        return not np.any(word & ~old_word)
    return not np.any(old_word & ~word)


# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
ROLE_OF = {"sg13g2_nand2_2": "nand", "sg13g2_nor2_2": "nor", "sg13g2_inv_2": "inv",
           "sg13g2_buf_2": "buf", "sg13g2_sdfrbpq_1": "flop"}
OUTPUT_PIN = {"nand": "Y", "nor": "Y", "inv": "Y", "buf": "X", "flop": "Q"}
INPUT_PINS = {"nand": ["A", "B"], "nor": ["A", "B"], "inv": ["A"], "buf": ["A"]}


def read_spares(path):
    spares = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            role = ROLE_OF.get(row["cell"])
            if role:
                spares.append({"group": int(row["group"]), "role": role, "inst": row["instance"],
                               "place": (float(row["x"]), float(row["y"]))})
    return spares


def take_spare(spares, used, role, point):
    best = None
    for spare in spares:
        if spare["inst"] in used or spare["role"] != role:
            continue
        gap = distance(spare["place"], point)
        if best is None or gap < best[0]:
            best = (gap, spare)
    if best is None:
        raise SystemExit(f"eco_map: no spare {role} left")
    used.add(best[1]["inst"])
    return best[1]


def trace_back(netlist, net, cells):
    """Follows a net back through buffers to the net that feeds them."""
    while net in netlist.driver:
        inst, pin = netlist.driver[net]
        master, pins = netlist.insts[inst]
        cell = cells.get(master)
        if cell is None or cell.outputs.get(pin) != "A":
            break
        net = pins["A"]
    return net


def forward_to_scan_input(netlist, net, cells):
    """The scan input that a register output reaches through buffers and delay cells."""
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in netlist.loads.get(current, []):
            master, pins = netlist.insts[inst]
            if pin == "SCD":
                return inst, current
            cell = cells.get(master)
            if cell is not None and not cell.sequential and list(cell.outputs.values()) == ["A"]:
                output = [p for p in pins if p in cell.outputs][0]
                frontier.append(pins[output])
    raise SystemExit(f"eco_map: {net} reaches no scan input")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for places")
    parser.add_argument("--new", required=True, help="resynthesized patched netlist")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--spares", required=True, help="spare map of the routed design")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in function")
    parser.add_argument("--stitch", nargs="*", default=[], help="NEW=BEFORE: scan order of new registers")
    parser.add_argument("--group-gap", type=float, default=230.0,
                        help="least distance in um between the centres of two groups put to use")
    parser.add_argument("--edits", required=True, help="Tcl edits for the layout")
    parser.add_argument("--report", required=True)
    parser.add_argument("--renamed", help="file of spare cells that now hold a register, as CELL<tab>REGISTER")
    parser.add_argument("--prefix", default="eco1", help="name of the change, which starts the names of its nets")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    places = read_def_places(args.def_file)
    old_values, old_open = simulate(old, cells, held)
    new_values, new_open = simulate(new, cells, held)
    if old_open or new_open:
        raise SystemExit(f"eco_map: {len(old_open)} routed and {len(new_open)} patched outputs "
                         f"could not be evaluated (combinational loop or unknown cell)")
    report = []

    # Registers whose next state or clear differs
    register_names = [name for name, (master, _) in new.insts.items()
                      if cells.get(master) is not None and cells[master].next_state]
    added = []
    changed = []
    for name in sorted(register_names):
        if name not in old.insts:
            added.append(name)
            continue
        new_next = next_state(new, cells, new_values, name)
        old_next = next_state(old, cells, old_values, name)
        if not np.array_equal(new_next, old_next):
            changed.append(name)
        new_clear = new_values[new.insts[name][1]["RESET_B"]]
        old_clear = old_values[old.insts[name][1]["RESET_B"]]
        if not np.array_equal(new_clear, old_clear):
            raise SystemExit(f"eco_map: the reset of {name} changed, which spares can't build")
    removed = [name for name, (master, _) in old.insts.items()
               if cells.get(master) is not None and cells[master].next_state
               and name not in new.insts and not name.startswith("spare_")]
    if removed:
        report.append(f"registers of the routed netlist that the patched one lacks: {len(removed)}")
        for name in removed[:20]:
            report.append(f"  {name}")

    # Output pads and memory inputs must not change
    for name, (master, pins) in new.insts.items():
        if not (master.startswith("RM_") or master.startswith("sg13g2_IOPadOut")):
            continue
        for pin, net in pins.items():
            if pin in ("pad",) or net is None or new.driver.get(net) == (name, pin):
                continue
            old_net = old.insts[name][1].get(pin)
            if not np.array_equal(new_values[net], old_values[old_net]):
                raise SystemExit(f"eco_map: {name}/{pin} changed; only registers are patched")

    report.append(f"registers added:   {len(added)}")
    report.append(f"registers changed: {len(changed)}")
    for name in added + changed:
        report.append(f"  {name}")

    print("\n".join(report), file=sys.stderr)

    # Target point: the changed registers' centre
    points = [places[name] for name in changed if name in places]
    target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    patch = Patch(old, new, old_values, new_values, cells, places, target)
    patch.prefix = args.prefix
    patch.new_registers = set(added)
    spares = read_spares(args.spares)
    used = set()
    edits = []

    # Each new register takes the spare flop nearest to its neighbours
    flop_of = {}
    stitch = dict(item.split("=") for item in args.stitch)
    for name in added:
        before = next((old_name for old_name in old.insts
                       if old_name.split("$")[0] == stitch.get(name.split("$")[0])), None)
        anchor = places[before] if before else target
        centre = ((anchor[0] + target[0]) / 2, (anchor[1] + target[1]) / 2)
        flop = take_spare(spares, used, "flop", centre)
        flop_of[name] = flop
        q_net = new.insts[name][1]["Q"]
        patch.known[key_of(new_values[q_net])] = ("register", name)

    # Next-state logic of each added or changed register. A changed register
    # may keep its old logic and take the difference by one AND or OR term,
    # where that costs fewer gates than its whole new logic.
    old_names = [net for net in old_values if net in old.driver]
    old_matrix = np.stack([old_values[net] for net in old_names])
    new_names = [net for net in new_values if net in new.driver]
    new_matrix = np.stack([new_values[net] for net in new_names])
    roots = []
    for name in added + changed:
        master, pins = new.insts[name]
        d_net = pins["D"]
        point = places.get(name, target)
        word = new_values[d_net]
        reference = patch.take_net(word, point)
        if reference is not None:
            roots.append((name, reference))
            continue
        options = [(patch.cost(patch.from_new_net(d_net), False, {}), "whole", patch.from_new_net(d_net))]
        if name in changed:
            # The old next state is taken from the net on the register's D pin
            # itself, so that a hold cell in front of it stays in the path and
            # keeps a load.
            old_net_d = old.insts[name][1]["D"]
            old_word = old_values[old_net_d]
            old_leaf = ("leaf", old_word)
            patch.known[key_of(old_word)] = ("old", old_net_d)
            for kind in ("and", "or"):
                if kind == "and" and np.any(word & ~old_word):
                    continue
                if kind == "or" and np.any(old_word & ~word):
                    continue
                for matrix, names, netlist in ((old_matrix, old_names, "old"), (new_matrix, new_names, "new")):
                    for inverted in (False, True):
                        terms = ~matrix if inverted else matrix
                        joined = (terms & old_word) if kind == "and" else (terms | old_word)
                        for row in np.nonzero(np.all(joined == word, axis=1))[0][:50]:
                            net = names[row]
                            try:
                                term = ("leaf", old_values[net]) if netlist == "old" \
                                    else patch.from_new_net(net)
                            except SystemExit:
                                continue
                            if inverted:
                                term = ("not", term)
                            if kind == "and":
                                node = ("and", old_leaf, term)
                            else:
                                node = ("not", ("and", ("not", old_leaf), ("not", term)))
                            options.append((patch.cost(node, False, {}), f"{kind} {netlist} {net}", node))
            # Terms inside the whole new logic, such as one product of an AND-OR gate
            for term in subnodes(options[0][2]):
                value = patch.value(term)
                for inverted in (False, True):
                    value_in = ~value if inverted else value
                    literal = ("not", term) if inverted else term
                    if kind_fits("and", old_word, word) and np.array_equal(value_in & old_word, word):
                        node = ("and", old_leaf, literal)
                    elif kind_fits("or", old_word, word) and np.array_equal(value_in | old_word, word):
                        node = ("not", ("and", ("not", old_leaf), ("not", literal)))
                    else:
                        continue
                    options.append((patch.cost(node, False, {}), "term of the new logic", node))
        options.sort(key=lambda option: option[0])
        report.append(f"{name.split('$')[0]}: {options[0][1]}, about {options[0][0]} gates "
                      f"(whole logic {options[-1][0] if len(options) == 1 else min(o[0] for o in options if o[1] == 'whole')})")
        roots.append((name, patch.emit(options[0][2], False, point)))

    # Groups for the gates: as few as the gates fill, nearest to the target
    # first and apart from each other, so that the groups left unused still
    # reach every point of the logic area
    group_place = defaultdict(list)
    for spare in spares:
        group_place[spare["group"]].append(spare["place"])
    centre_of = {group: (sum(p[0] for p in places_) / len(places_), sum(p[1] for p in places_) / len(places_))
                 for group, places_ in group_place.items()}
    chosen_groups = [flop["group"] for flop in flop_of.values()]
    needed = {kind: sum(gate["kind"] == kind for gate in patch.gates) for kind in ("nand", "nor", "inv", "buf")}
    rows_needed = max(list(needed.values()) + [len(chosen_groups)])
    for group in sorted(centre_of, key=lambda group: distance(centre_of[group], target)):
        if len(chosen_groups) >= rows_needed:
            break
        if group in chosen_groups:
            continue
        if all(math.dist(centre_of[group], centre_of[other]) >= args.group_gap for other in chosen_groups):
            chosen_groups.append(group)
    if len(chosen_groups) < rows_needed:
        raise SystemExit(f"eco_map: {rows_needed} groups {args.group_gap:g} um apart are not to be had")
    allowed = [spare for spare in spares if spare["group"] in chosen_groups]
    for gate in patch.gates:
        gate["spare"] = take_spare(allowed, used, gate["kind"], target)
    spares = allowed
    # Refine: each gate moves to the free spare nearest to its pins, twice over
    for _ in range(2):
        for gate in patch.gates:
            pins_at = []
            for source in gate["inputs"]:
                if source[0] == "old":
                    pins_at.append(nearest_pin(old, places, source[1], gate["spare"]["place"]))
                elif source[0] == "gate":
                    pins_at.append(patch.gates[source[1]]["spare"]["place"])
                elif source[0] == "register":
                    pins_at.append(flop_of[source[1]]["place"])
            for load in gate["loads"]:
                pins_at.append(patch.gates[load[1]]["spare"]["place"])
            for name, reference in roots:
                if reference == ("gate", patch.gates.index(gate)):
                    pins_at.append(flop_of[name]["place"] if name in flop_of else places[name])
            centre = (sum(p[0] for p in pins_at) / len(pins_at), sum(p[1] for p in pins_at) / len(pins_at))
            used.discard(gate["spare"]["inst"])
            gate["spare"] = take_spare(spares, used, gate["kind"], centre)

    # Edits
    def net_of(reference):
        if reference[0] == "old":
            return reference[1]
        if reference[0] == "gate":
            return patch.gates[reference[1]]["net"]
        return register_net(reference[1])

    def register_net(name):
        return name.split("$")[0]

    for name in added:
        edits.append(("create_net", register_net(name)))
        edits.append(("connect", flop_of[name]["inst"], "Q", register_net(name)))
    for gate in patch.gates:
        edits.append(("create_net", gate["net"]))
        edits.append(("connect", gate["spare"]["inst"], OUTPUT_PIN[gate["kind"]], gate["net"]))
    for gate in patch.gates:
        for pin, source in zip(INPUT_PINS[gate["kind"]], gate["inputs"]):
            edits.append(("connect", gate["spare"]["inst"], pin, net_of(source)))
    for gate in patch.gates:
        for inst, pin in gate.get("moved", []):
            edits.append(("connect", inst, pin, gate["net"]))
    for name, reference in roots:
        inst = flop_of[name]["inst"] if name in flop_of else name
        edits.append(("connect", inst, "D", net_of(reference)))

    # Clear, scan enable and scan order of each added register
    for name in added:
        flop = flop_of[name]
        master, pins = new.insts[name]
        reset = patch.old_net(new_values[pins["RESET_B"]], flop["place"])
        if reset is None:
            raise SystemExit(f"eco_map: no reset net with room for {name}")
        patch.added_loads[reset] += 1
        edits.append(("connect", flop["inst"], "RESET_B", reset))
        enables = {old.insts[inst][1]["SCE"] for inst, (m, _) in old.insts.items()
                   if m.startswith("sg13g2_sdf") and not inst.startswith("spare_")}
        enable = min((net for net in enables
                      if old.fanout(net) + patch.added_loads[net] < MAX_FANOUT),
                     key=lambda net: patch.net_distance(net, flop["place"]))
        patch.added_loads[enable] += 1
        edits.append(("connect", flop["inst"], "SCE", enable))
        before = next(old_name for old_name in old.insts
                      if old_name.split("$")[0] == stitch[name.split("$")[0]])
        successor, feed = forward_to_scan_input(old, old.insts[before][1]["Q"], cells)
        edits.append(("connect", flop["inst"], "SCD", feed))
        edits.append(("connect", successor, "SCD", register_net(name)))
        report.append(f"scan: {register_net(name)} on {flop['inst']} between "
                      f"{before.split('$')[0]} and {successor.split('$')[0]}")
        clock_root = trace_back(old, old.insts[flop["inst"]][1]["CLK"], cells)
        before_root = trace_back(old, old.insts[before][1]["CLK"], cells)
        report.append(f"clock: {flop['inst']} on {old.insts[flop['inst']][1]['CLK']}, "
                      f"root {clock_root}; {before.split('$')[0]} root {before_root}")

    # Fanout of every net that gains a load
    gained = defaultdict(int)
    for edit in edits:
        if edit[0] == "connect" and edit[2] not in ("Y", "X", "Q"):
            gained[edit[3]] += 1
    lost = defaultdict(int)
    for edit in edits:
        if edit[0] == "connect" and edit[2] not in ("Y", "X", "Q"):
            previous = old.insts[edit[1]][1].get(edit[2])
            if previous is not None:
                lost[previous] += 1
    worst = 0
    for net, count in gained.items():
        fanout = old.fanout(net) + count - lost.get(net, 0)
        worst = max(worst, fanout)
        if fanout > MAX_FANOUT:
            raise SystemExit(f"eco_map: {net} would drive {fanout} pins")

    # Report
    report.append(f"gates: {len(patch.gates)} "
                  + ", ".join(f"{sum(g['kind'] == k for g in patch.gates)} {k}" for k in ("nand", "nor", "inv")))
    report.append(f"largest fanout of a net that gains a load: {worst}")
    report.append("")
    report.append(f"{'spare':<18} {'group':>5} {'cell':<5} {'x':>8} {'y':>8}  output net          inputs")
    for name in added:
        flop = flop_of[name]
        report.append(f"{flop['inst']:<18} {flop['group']:>5} {'flop':<5} {flop['place'][0]:8.1f} "
                      f"{flop['place'][1]:8.1f}  {register_net(name)}")
    for gate in patch.gates:
        spare = gate["spare"]
        inputs = " ".join(net_of(source) for source in gate["inputs"])
        report.append(f"{spare['inst']:<18} {spare['group']:>5} {gate['kind']:<5} {spare['place'][0]:8.1f} "
                      f"{spare['place'][1]:8.1f}  {gate['net']:<18} {inputs}")
    report.append("")
    for name, reference in roots:
        report.append(f"D of {register_net(name)} <- {net_of(reference)}")
    distances = [distance(patch.gates[i]["spare"]["place"], target) for i in range(len(patch.gates))]
    if distances:
        report.append(f"farthest spare gate from the changed registers' centre: {max(distances):.1f} um")

    with open(args.edits, "w") as handle:
        handle.write("# Written by scripts/eco_map.py; do not edit by hand.\n")
        for edit in edits:
            handle.write(" ".join(tcl_word(word) for word in edit) + "\n")
    if args.renamed:
        with open(args.renamed, "w") as handle:
            handle.write("# Written by scripts/eco_map.py: spare cells that hold a register of the patched RTL\n")
            for name in added:
                handle.write(f"{flop_of[name]['inst']}\t{name}\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:12]))


def nearest_pin(netlist, places, net, point):
    members = [netlist.driver[net]] if net in netlist.driver else []
    members += netlist.loads.get(net, [])
    candidates = [places[inst] for inst, _ in members if inst in places]
    return min(candidates, key=lambda place: distance(place, point)) if candidates else point


def tcl_word(word):
    return "{" + word + "}"


if __name__ == "__main__":
    sys.exit(main())
