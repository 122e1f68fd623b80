#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py : scan chain trace and shift simulation check
# ==============================================================================

import argparse
import json
import math
import random
import re
import sys
from pathlib import Path

CHAINS = 8
PDK_REF = "ihp-sg13g2/libs.ref"
BENCH = Path(__file__).resolve().parent.parent / "tb" / "scan_shift_tb.sv"

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "p2c", "L_HI", "L_LO", "A_DOUT"}


class NetlistError(Exception):
    pass


class Netlist:
    """Flat gate-level netlist: cells, port directions, drivers and loads."""

    def __init__(self, path):
        self.path = Path(path)
        self.cells = {}
        self.ports = {}
        self.ranges = {}
        self.drivers = {}
        self.loads = {}
        self._parse(self.path.read_text())
        self._connect()

    def _parse(self, text):
        tokens = []
        for match in TOKEN.finditer(COMMENT.sub(" ", text)):
            escaped, word, based, number, symbol = match.groups()
            if escaped is not None:
                tokens.append(("id", escaped))
            elif word is not None:
                tokens.append(("kw" if word in KEYWORDS else "id", word))
            elif based is not None:
                tokens.append(("const", based))
            elif number is not None:
                tokens.append(("num", number))
            else:
                tokens.append(("sym", symbol))
        self.tokens = tokens
        self.position = 0
        self._expect("kw", "module")
        self.name = self._next()[1]
        self._skip_until(";")
        while True:
            kind, value = self._next()
            if kind == "kw" and value == "endmodule":
                break
            if kind == "kw" and value in ("input", "output", "inout", "wire"):
                self._declaration(value)
            elif kind == "kw" and value == "assign":
                self._assign()
            elif kind == "id":
                self._instance(value)
            else:
                raise NetlistError(f"unexpected '{value}' at token {self.position}")
        del self.tokens

    def _next(self):
        if self.position >= len(self.tokens):
            raise NetlistError("netlist ends inside the module")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def _peek(self):
        return self.tokens[self.position]

    def _expect(self, kind, value=None):
        token = self._next()
        if token[0] != kind or (value is not None and token[1] != value):
            raise NetlistError(f"expected '{value or kind}', found '{token[1]}' at token {self.position}")
        return token

    def _skip_until(self, symbol):
        while self._next() != ("sym", symbol):
            pass

    def _declaration(self, direction):
        span = None
        if self._peek() == ("sym", "["):
            self._next()
            msb = int(self._expect("num")[1])
            self._expect("sym", ":")
            lsb = int(self._expect("num")[1])
            self._expect("sym", "]")
            span = (msb, lsb)
        while True:
            name = self._expect("id")[1]
            if span:
                self.ranges[name] = span
            if direction != "wire":
                self.ports[name] = direction
            separator = self._next()
            if separator == ("sym", ";"):
                return
            if separator != ("sym", ","):
                raise NetlistError(f"bad declaration of {name}")

    def _expression(self):
        """Bits of a connection, most significant first."""
        kind, value = self._peek()
        if kind == "sym" and value == ")":
            return []
        self._next()
        if kind == "sym" and value == "{":
            bits = []
            while True:
                bits += self._expression()
                separator = self._next()
                if separator == ("sym", "}"):
                    return bits
                if separator != ("sym", ","):
                    raise NetlistError("bad concatenation")
        if kind == "const":
            return constant_bits(value)
        if kind != "id":
            raise NetlistError(f"bad connection '{value}'")
        if self._peek() == ("sym", "["):
            self._next()
            index = self._expect("num")[1]
            self._expect("sym", "]")
            return [f"{value}[{index}]"]
        if value in self.ranges:
            msb, lsb = self.ranges[value]
            step = -1 if msb >= lsb else 1
            return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
        return [value]

    def _instance(self, cell_type):
        name = self._expect("id")[1]
        self._expect("sym", "(")
        pins = {}
        while self._peek() != ("sym", ")"):
            self._expect("sym", ".")
            pin = self._expect("id")[1]
            self._expect("sym", "(")
            pins[pin] = self._expression()
            self._expect("sym", ")")
            if self._peek() == ("sym", ","):
                self._next()
        self._next()
        self._expect("sym", ";")
        self.cells[name] = (cell_type, pins)

    def _assign(self):
        left = self._expression()
        self._expect("sym", "=")
        right = self._expression()
        self._expect("sym", ";")
        for index, (target, source) in enumerate(zip(left, right)):
            self.cells[f"assign:{target}:{index}"] = ("assign", {"A": [source], "X": [target]})

    def _connect(self):
        for name, (cell_type, pins) in self.cells.items():
            for pin, bits in pins.items():
                output = pin in OUTPUT_PINS or (pin == "pad" and "Out" in cell_type) or (cell_type == "assign" and pin == "X")
                for bit in bits:
                    if output:
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))

    def pin(self, instance, pin):
        bits = self.cells[instance][1].get(pin, [])
        return bits[0] if len(bits) == 1 else None


def constant_bits(text):
    width, digits = text.split("'")
    base, digits = digits.lstrip("sS")[0].lower(), digits.lstrip("sS")[1:].replace("_", "").lower()
    width = int(width or 32)
    if any(digit in "xz?" for digit in digits):
        return ["1'bx"] * width
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}

# ------------------------------------------------------------------------------
# Cell kinds
# ------------------------------------------------------------------------------
KINDS = [
    ("scan_flop", re.compile(r"sg13g2_sdfrbpq?_\d+$")),
    ("lockup", re.compile(r"sg13g2_dllrq_\d+$")),
    ("buffer", re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_\d+)$|assign$")),
    ("inverter", re.compile(r"sg13g2_inv_\d+$")),
    ("mux", re.compile(r"sg13g2_mux2_\d+$")),
    ("clock_gate", re.compile(r"sg13g2_slgcp_\d+$")),
    ("pad_in", re.compile(r"sg13g2_IOPadIn$")),
    ("pad_out", re.compile(r"sg13g2_IOPad(Tri)?Out\d+mA$")),
    ("tie_high", re.compile(r"sg13g2_tiehi$")),
    ("tie_low", re.compile(r"sg13g2_tielo$")),
]
PASS_PINS = {"buffer": ("A", "X"), "inverter": ("A", "Y")}


def kind_of(cell_type):
    for kind, pattern in KINDS:
        if pattern.match(cell_type):
            return kind
    return "logic"


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.kinds = {name: kind_of(cell[0]) for name, cell in netlist.cells.items()}

    def source(self, net):
        """Port or constant behind a net through buffers and inverters, with inversion."""
        inverted = False
        for _ in range(200):
            if net in ("1'b0", "1'b1"):
                return net, inverted
            if net in self.netlist.ports:
                return net, inverted
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return None, inverted
            instance, pin = driver
            kind = self.kinds[instance]
            if kind in PASS_PINS:
                inverted ^= kind == "inverter"
                net = self.netlist.pin(instance, PASS_PINS[kind][0])
            elif kind == "pad_in":
                net = self.netlist.pin(instance, "pad")
            elif kind == "tie_high":
                return "1'b1", inverted
            elif kind == "tie_low":
                return "1'b0", inverted
            else:
                return instance, inverted
        return None, inverted

    def is_port(self, net, port, inverted=False):
        return self.source(net) == (port, inverted)

    def clock_phase(self, net):
        """Inversion of a clock pin against scan_clk in test mode, or an error text."""
        inverted = False
        for _ in range(500):
            if net == "scan_clk":
                return inverted
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return f"clock net {net} has no driver"
            instance, pin = driver
            kind = self.kinds[instance]
            if kind in PASS_PINS:
                inverted ^= kind == "inverter"
                net = self.netlist.pin(instance, PASS_PINS[kind][0])
            elif kind == "pad_in":
                net = self.netlist.pin(instance, "pad")
            elif kind == "clock_gate":
                enable = self.netlist.pin(instance, "SCE")
                if not (self.is_port(enable, "scan_en") or self.is_port(enable, "test_mode")):
                    return f"clock gate {instance} is not opened by scan_en or test_mode"
                net = self.netlist.pin(instance, "CLK")
            elif kind == "mux":
                if not self.is_port(self.netlist.pin(instance, "S"), "test_mode"):
                    return f"clock multiplexer {instance} is not selected by test_mode"
                net = self.netlist.pin(instance, "A1")
            else:
                return f"clock reaches {instance} ({self.netlist.cells[instance][0]}) instead of scan_clk"
        return f"clock path from {net} does not end"

    def scan_loads(self, net):
        """Chain elements and scan outputs fed by a net through buffers, inverters and scan-out multiplexers."""
        found, functional_pads = [], []
        pending, seen = [(net, False)], set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.netlist.loads.get(net, []):
                kind = self.kinds[instance]
                if kind in PASS_PINS and pin == PASS_PINS[kind][0]:
                    pending.append((self.netlist.pin(instance, PASS_PINS[kind][1]), inverted ^ (kind == "inverter")))
                elif kind == "scan_flop" and pin == "SCD":
                    found.append((instance, inverted))
                elif kind == "lockup" and pin == "D":
                    found.append((instance, inverted))
                elif kind == "mux" and pin == "A1" and self.is_port(self.netlist.pin(instance, "S"), "test_mode"):
                    pending.append((self.netlist.pin(instance, "X"), inverted))
                elif kind == "pad_out" and pin == "c2p":
                    target = ("pad", self.netlist.pin(instance, "pad"))
                    (found if self._behind_mux(net) else functional_pads).append((target, inverted))
        return found or functional_pads

    def _behind_mux(self, net):
        for _ in range(50):
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return False
            instance, pin = driver
            kind = self.kinds[instance]
            if kind == "mux":
                return self.is_port(self.netlist.pin(instance, "S"), "test_mode")
            if kind not in PASS_PINS:
                return False
            net = self.netlist.pin(instance, PASS_PINS[kind][0])
        return False

    def chain(self, index):
        """Elements of chain index from pix_data[index] to dsc_data[index]."""
        start = f"pix_data[{index}]"
        pads = [name for name, _ in self.netlist.loads.get(start, []) if self.kinds[name] == "pad_in"]
        if len(pads) != 1:
            return {"error": f"{start} reaches {len(pads)} input pads"}
        net, inverted, elements = self.netlist.pin(pads[0], "p2c"), False, []
        visited = set()
        while True:
            loads = self.scan_loads(net)
            last = elements[-1]["instance"] if elements else start
            if not loads:
                return {"error": f"trace stops after {last}: no scan load on net {net}", "elements": elements}
            if len(loads) > 1:
                names = ", ".join(str(load[0]) for load in loads[:4])
                return {"error": f"trace forks after {last} into {names}", "elements": elements}
            target, step_inverted = loads[0]
            inverted ^= step_inverted
            if isinstance(target, tuple):
                if target[1] != f"dsc_data[{index}]":
                    return {"error": f"chain ends at {target[1]}, not dsc_data[{index}]", "elements": elements}
                return {"elements": elements, "inverted": inverted}
            if target in visited:
                return {"error": f"trace loops back to {target}", "elements": elements}
            visited.add(target)
            element = self._element(target)
            if "error" in element:
                return {"error": element["error"], "elements": elements}
            element["inverted"] = inverted
            elements.append(element)
            if element["kind"] == "lockup":
                net = self.netlist.pin(target, "Q")
            elif self.netlist.pin(target, "Q") and self.scan_loads(self.netlist.pin(target, "Q")):
                net = self.netlist.pin(target, "Q")
            elif self.netlist.pin(target, "Q_N"):
                net, inverted = self.netlist.pin(target, "Q_N"), not inverted
            else:
                net = self.netlist.pin(target, "Q")
            if net is None:
                return {"error": f"{target} has no output", "elements": elements}

    def _element(self, instance):
        kind = self.kinds[instance]
        clock_pin = "CLK" if kind == "scan_flop" else "GATE_N"
        phase = self.clock_phase(self.netlist.pin(instance, clock_pin))
        if isinstance(phase, str):
            return {"error": f"{instance}: {phase}"}
        if kind == "scan_flop" and not self.is_port(self.netlist.pin(instance, "SCE"), "scan_en"):
            return {"error": f"{instance}: SCE is not driven by scan_en"}
        return {"instance": instance, "kind": kind, "clock_inverted": phase}


# ------------------------------------------------------------------------------
# Shift latency
# ------------------------------------------------------------------------------
def latency(elements):
    """Cycles from a bit driven on pix_data to its sample on dsc_data."""
    # Time runs in half periods of scan_clk, with rising edges at even times.
    # The bench drives each bit at 0.5 and samples at 1.5 after a rising edge.
    ready = 0.5
    for element in elements:
        rising = not element["clock_inverted"]
        if element["kind"] == "scan_flop":
            edge = math.floor(ready) + 1
            if (edge % 2 == 0) != rising:
                edge += 1
            ready = edge
        else:
            # a lockup latch is open while its GATE_N is low
            phase = (ready - (1 if rising else 0)) % 2
            if phase >= 1:
                ready += 2 - phase
    cycles = 0
    while 2 * cycles + 1.5 < ready:
        cycles += 1
    return cycles


# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------
def model_files(netlist, pdk_root):
    reference = Path(pdk_root) / PDK_REF
    files = [reference / "sg13g2_stdcell/verilog/sg13g2_udp.v",
             reference / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
             reference / "sg13g2_io/verilog/sg13g2_io.v"]
    macros = sorted({cell[0] for cell in netlist.cells.values() if cell[0].startswith("RM_IHPSG13_1P_")})
    if macros:
        files.append(reference / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
        files += [reference / f"sg13g2_sram/verilog/{macro}.v" for macro in macros]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise NetlistError("missing cell models: " + ", ".join(missing))
    return files


def patterns(length, seed):
    """Per chain: a walking one, then a random word, each longer than the chain."""
    segment = length + 16
    sequences = []
    for index in range(CHAINS):
        walking = [0] * segment
        walking[5 + 3 * index] = 1
        generator = random.Random(seed * 100 + index)
        word = [generator.randint(0, 1) for _ in range(segment)]
        sequences.append(walking + word)
    return sequences


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("scan_shift.out", "chains.json", "files.f", "scan_shift.hex"):
        (out / stale).unlink(missing_ok=True)
    netlist = Netlist(arguments.netlist)
    tracer = Tracer(netlist)

    chains, traces = [], []
    for index in range(CHAINS):
        trace = tracer.chain(index)
        traces.append(trace)
        elements = trace.get("elements", [])
        record = {
            "index": index,
            "flops": sum(element["kind"] == "scan_flop" for element in elements),
            "lockups": sum(element["kind"] == "lockup" for element in elements),
            "falling": sum(element["clock_inverted"] for element in elements if element["kind"] == "scan_flop"),
            "first": elements[0]["instance"] if elements else None,
            "last": elements[-1]["instance"] if elements else None,
        }
        if "error" in trace:
            record["error"] = trace["error"]
        else:
            record["inverted"] = trace["inverted"]
            record["latency"] = latency(elements)
        chains.append(record)
        status = record.get("error", f"{record['flops']} flops, {record['lockups']} lockup latches, "
                                     f"latency {record.get('latency')}")
        print(f"chain {index}: {status}")

    chained = {element["instance"] for index in range(CHAINS) for element in traces[index].get("elements", [])}
    outside = sum(kind == "scan_flop" and name not in chained for name, kind in tracer.kinds.items())
    print(f"scan flops in no chain: {outside} (spare cells included)")

    longest = max([chain.get("latency", chain["flops"]) for chain in chains] + [1])
    sequences = patterns(longest, arguments.seed)
    cycles = len(sequences[0]) + longest + 8
    with open(out / "scan_shift.hex", "w") as stream:
        for cycle in range(cycles):
            word = 0
            for index in range(CHAINS):
                if cycle < len(sequences[index]):
                    word |= sequences[index][cycle] << index
            stream.write(f"{word:02x}\n")
    files = [f"+incdir+{BENCH.parent}"] + model_files(netlist, arguments.pdk_root) \
        + [Path(arguments.netlist).resolve(), BENCH]
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))
    (out / "chains.json").write_text(json.dumps({"netlist": str(arguments.netlist), "cycles": cycles,
                                                 "sequences": sequences, "chains": chains}, indent=1))
    return 0


def check(arguments):
    out = Path(arguments.out)
    setup = json.loads((out / "chains.json").read_text())
    result = out / "scan_shift.out"
    lines = result.read_text().split() if result.is_file() else []
    if not lines or lines[-1] != "end":
        print(f"FAIL scan shift: the simulation wrote no complete result ({result})")
        return 1
    samples = lines[:-1]
    if len(samples) != setup["cycles"] or any(len(sample) != CHAINS for sample in samples):
        print(f"FAIL scan shift: {len(samples)} samples in {result}, {setup['cycles']} expected")
        return 1

    failures = []
    print(f"{'chain':<6} {'flops':>6} {'lockup':>6} {'falling':>7} {'latency':>7} {'seen':>6}  result")
    for chain in setup["chains"]:
        index = chain["index"]
        observed = "".join(sample[CHAINS - 1 - index] for sample in samples)
        driven = "".join(str(bit) for bit in setup["sequences"][index])
        driven += "0" * (len(observed) - len(driven))
        seen = best_delay(observed, driven)
        message = compare(chain, observed, driven)
        if message:
            failures.append(f"FAIL chain {index}: {message}")
        latency_text = str(chain.get("latency", "-"))
        seen_text = "-" if seen is None else str(seen)
        print(f"{index:<6} {chain['flops']:>6} {chain['lockups']:>6} {chain['falling']:>7} {latency_text:>7} "
              f"{seen_text:>6}  {'FAIL' if message else 'pass'}")
    for failure in failures:
        print(failure)
    print(f"scan shift: {CHAINS - len(failures)} of {CHAINS} chains pass, {setup['cycles']} cycles, "
          f"{setup['netlist']}")
    return 1 if failures else 0


def compare(chain, observed, driven):
    """First difference between a chain output and its delayed input, or an empty text."""
    index = chain["index"]
    if "error" in chain:
        return chain["error"]
    delay = chain["latency"]
    expected = driven.translate(str.maketrans("01", "10")) if chain["inverted"] else driven
    for cycle in range(delay, len(observed)):
        got, want = observed[cycle], expected[cycle - delay]
        if got not in "01":
            return f"{got} on dsc_data[{index}] in cycle {cycle}, after the chain filled"
        if got != want:
            return (f"dsc_data[{index}] is {got} in cycle {cycle}, {want} expected from pix_data[{index}] "
                    f"{delay} cycles earlier")
    return ""


def best_delay(observed, driven):
    """Smallest delay at which the output follows the input, either polarity, or None."""
    inverse = driven.translate(str.maketrans("01", "10"))
    for delay in range(len(observed) - 64):
        tail = observed[delay:]
        if tail == driven[:len(tail)] or tail == inverse[:len(tail)]:
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift check of a netlist")
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare")
    first.add_argument("--netlist", required=True)
    first.add_argument("--out", required=True)
    first.add_argument("--pdk-root", default="/opt/pdk")
    first.add_argument("--seed", type=int, default=1)
    second = steps.add_parser("check")
    second.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.step == "prepare" else check(arguments)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FAIL scan shift: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
