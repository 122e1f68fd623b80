#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py : scan chain description of the routed chip
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CHAINS, PASS_PINS, Netlist, NetlistError, Tracer  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
UNKNOWN = -1
FALLING_CAPTURE = -2


# ------------------------------------------------------------------------------
# Chain model
# ------------------------------------------------------------------------------
class ChainModel:
    """Moves labels through one chain edge by edge, as the testbenches clock it.

    Time runs in cycles of scan_clk. The word of cycle k is driven after the
    rising edge of cycle k and before its falling edge. A rising edge samples
    the word of the cycle before, a falling edge that of its own cycle. A
    lockup latch is open while scan_clk is low, and an element that samples on
    the falling edge sees the value that the latch held while closed, which is
    what hold timing in the scan mode guarantees.
    """

    def __init__(self, elements):
        self.elements = elements
        self.size = len(elements)
        kinds = []
        for element in elements:
            if element["kind"] == "lockup":
                if element["clock_inverted"]:
                    raise NetlistError(f"lockup latch {element['instance']} opens while scan_clk is high")
                kinds.append("latch")
            else:
                kinds.append("falling" if element["clock_inverted"] else "rising")
        self.kinds = kinds
        pin = self.size
        self.rising = numpy.array([i for i, kind in enumerate(kinds) if kind == "rising"], dtype=numpy.int64)
        self.falling = numpy.array([i for i, kind in enumerate(kinds) if kind == "falling"], dtype=numpy.int64)
        self.latches = numpy.array([i for i, kind in enumerate(kinds) if kind == "latch"], dtype=numpy.int64)

        # An open latch passes what stands before it; a closed one its own value.
        through_open = []
        for index in range(self.size):
            source = index - 1
            while source >= 0 and kinds[source] == "latch":
                source -= 1
            through_open.append(pin if source < 0 else source)
        self.open_source = numpy.array(through_open, dtype=numpy.int64)
        self.closed_source = numpy.array([pin if i == 0 else i - 1 for i in range(self.size)], dtype=numpy.int64)
        last = self.size - 1
        self.output = self.open_source[last] if kinds[last] == "latch" else last

    def run(self, scan_enable, capture_base):
        """Labels per cycle for words with the given scan_en values.

        Returns the label held by every element just before each capture edge,
        the label captured by every element at it, and the label at the scan
        output at each strobe. A scan-in bit is labelled by its word's cycle,
        a captured value by capture_base(capture) plus the element's index.
        """
        values = numpy.full(self.size + 1, UNKNOWN, dtype=numpy.int64)
        loaded, strobes = [], numpy.empty(len(scan_enable), dtype=numpy.int64)
        captures = 0
        for cycle, enable in enumerate(scan_enable):
            # rising edge
            before = scan_enable[cycle - 1] if cycle else 1
            values[self.size] = cycle - 1 if cycle else UNKNOWN
            current = values.copy()
            if before:
                values[self.rising] = current[self.open_source[self.rising]]
            else:
                loaded.append(current[:self.size].copy())
                values[self.rising] = capture_base(captures) + self.rising
                captures += 1
            values[self.latches] = current[self.open_source[self.latches]]

            # falling edge
            values[self.size] = cycle
            current = values.copy()
            if enable:
                values[self.falling] = current[self.closed_source[self.falling]]
            else:
                values[self.falling] = FALLING_CAPTURE
            strobes[cycle] = values[self.output]
        return loaded, strobes


def protocol(length, patterns):
    """scan_en by cycle: each pattern loads for length cycles, then one capture word."""
    words = []
    for _ in range(patterns):
        words += [1] * length + [0]
    return words + [1] * length


# ------------------------------------------------------------------------------
# Netlist and layout
# ------------------------------------------------------------------------------
def trace_chains(netlist):
    tracer = Tracer(netlist)
    chains = []
    for index in range(CHAINS):
        trace = tracer.chain(index)
        if "error" in trace:
            raise NetlistError(f"chain {index}: {trace['error']}")
        trace["index"] = index
        trace["scan_in"] = f"pix_data[{index}]"
        trace["scan_out"] = f"dsc_data[{index}]"
        trace["in_pad"] = pad_of(netlist, tracer, trace["scan_in"], "pad_in")
        trace["out_pad"] = pad_of(netlist, tracer, trace["scan_out"], "pad_out")
        trace["mux"] = scan_out_mux(netlist, tracer, trace["out_pad"])
        chains.append(trace)
    return tracer, chains


def pad_of(netlist, tracer, port, kind):
    pads = [name for name, pin in netlist.loads.get(port, []) + [netlist.drivers.get(port, (None, None))]
            if name and tracer.kinds.get(name) == kind]
    if len(pads) != 1:
        raise NetlistError(f"{port} reaches {len(pads)} pads")
    return pads[0]


def scan_out_mux(netlist, tracer, pad):
    net = netlist.pin(pad, "c2p")
    for _ in range(50):
        instance, _ = netlist.drivers[net]
        kind = tracer.kinds[instance]
        if kind == "mux":
            return instance
        if kind not in PASS_PINS:
            break
        net = netlist.pin(instance, PASS_PINS[kind][0])
    raise NetlistError(f"no scan-out multiplexer before {pad}")


def read_placement(path):
    """Instance locations in microns from the COMPONENTS section of a DEF."""
    placement, scale, statement, inside = {}, None, "", False
    with open(path) as stream:
        for line in stream:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if not inside:
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                             statement, re.S)
            if match:
                name = match.group(1).replace("\\", "")
                placement[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
            statement = ""
    if scale is None or not placement:
        raise NetlistError(f"{path} has no units or no placed components")
    return {name: (cell, x / scale, y / scale, orient) for name, (cell, x, y, orient) in placement.items()}


# ------------------------------------------------------------------------------
# Test-mode timing from the constraints
# ------------------------------------------------------------------------------
def tester_timing(constraints):
    clocks = (constraints / "clocks_scan.sdc").read_text()
    ports = (constraints / "ports_scan.sdc").read_text()
    period = re.search(r"create_clock\s+-name\s+scan_clk\s+-period\s+([\d.]+)", clocks)
    if period is None:
        raise NetlistError("clocks_scan.sdc creates no scan_clk")
    timing = {"period": float(period.group(1))}
    for name, command in (("inputs", "set_input_delay"), ("outputs", "set_output_delay")):
        group = re.search(r"set\s+tester_%s\s+\[get_ports\s+\{([^}]*)\}\]" % name, ports)
        if group is None:
            raise NetlistError(f"ports_scan.sdc lists no tester_{name}")
        timing[name] = group.group(1).replace("\\", " ").split()
        for side in ("max", "min"):
            delay = re.search(r"%s\s+-clock\s+scan_clk\s+-%s\s+([\d.]+)\s+\$tester_%s" % (command, side, name), ports)
            if delay is None:
                raise NetlistError(f"ports_scan.sdc has no -{side} {command} on tester_{name}")
            timing[f"{name}_{side}"] = float(delay.group(1))
    return timing


# ------------------------------------------------------------------------------
# Load and unload positions
# ------------------------------------------------------------------------------
def positions(chain, length):
    """Per element: the load word counted back from the capture, and the unload strobe after it."""
    model = ChainModel(chain["elements"])
    stride = 1 << 20
    loaded, strobes = model.run(protocol(length, 1), lambda capture: stride * (capture + 1))
    capture_cycle = length
    load = {}
    for index, label in enumerate(loaded[0]):
        if model.kinds[index] != "latch" and label >= 0:
            load[index] = capture_cycle - label
    unload = {}
    for cycle in range(capture_cycle + 1, len(strobes)):
        label = strobes[cycle]
        if label >= stride:
            unload[int(label - stride)] = cycle - capture_cycle
    return model, load, unload


# ------------------------------------------------------------------------------
# Description
# ------------------------------------------------------------------------------
def describe(netlist_path, def_path, constraints):
    netlist = Netlist(netlist_path)
    placement = read_placement(def_path)
    _, chains = trace_chains(netlist)
    timing = tester_timing(constraints)
    length = max(sum(element["kind"] == "scan_flop" for element in chain["elements"]) for chain in chains) + 2
    models = [positions(chain, length) for chain in chains]
    shifts = max(max(load.values()) for _, load, _ in models)

    period = timing["period"]
    rule = "# " + "=" * 78
    lines = [rule, "# scan_chains.txt : scan chains of bfe_chip", rule,
             f"# Generated by scripts/scan_chains.py from {Path(netlist_path).name} and {Path(def_path).name}",
             "# (routed netlist and DEF) and the scan-mode constraints. Do not edit.", ""]

    lines += ["Test-mode conditions", "--------------------",
              f"  {'test_mode':<12} 1 through shift and capture",
              f"  {'scan_en':<12} 1 shifts, 0 captures",
              f"  {'rst_n':<12} held high through shift and capture; pulse only while scan_clk is stopped",
              f"  {'scan_clk':<12} {1000.0 / period:g} MHz, period {period:g} ns; clocks every register through "
              "the root multiplexers",
              f"  {'clk':<12} not used in test mode, held low",
              f"  {'pix_clk':<12} not used in test mode, held low",
              f"  {'spi_sclk':<12} not used in test mode, held low",
              f"  {'dsc_clk':<12} output, carries scan_clk inverted", ""]

    inputs_min, inputs_max = timing["inputs_min"], timing["inputs_max"]
    strobe_from, strobe_to = period - timing["outputs_max"], period + timing["outputs_min"]
    lines += ["Shift timing at the pins", "------------------------",
              f"  Inputs change {inputs_min:g} to {inputs_max:g} ns after the rising edge of scan_clk: "
              + " ".join(timing["inputs"]),
              f"  Outputs are strobed {strobe_from:g} to {strobe_to:g} ns after the rising edge of scan_clk: "
              + " ".join(timing["outputs"]),
              f"  scan_clk is high for the first {period / 2:g} ns of each cycle.", "",
              "Pattern sequence", "----------------",
              f"  Load      {shifts} shift cycles with scan_en 1; a chain shorter than the load takes its",
              "            first bits as padding.",
              "  Capture   scan_en 0 in the input window after the last shift edge, one scan_clk cycle,",
              "            and scan_en 1 in the input window after the capture edge.",
              "  Unload    shift cycles with scan_en 1, overlapped with the next load. Strobe 1 is the",
              "            first strobe after the capture edge.",
              "  Load: the register holds the bit shifted in this many cycles before the capture",
              "  (1 is the last bit shifted in). Unload: the strobe after the capture edge that shows",
              "  the register's captured value (1 is the first).",
              "  The falling-edge register captures at the falling edge before the capture edge,",
              "  because scan_en is already 0 there, and the first unload shift overwrites it before",
              "  its successor samples, so its capture is not observed (unload '-'). Its strobe shows",
              "  the loaded bit of the register before it instead.", ""]

    lines += ["Chains", "------",
              f"  {'chain':<6}{'scan in':<13}{'pad':<19}{'scan out':<13}{'pad':<19}{'flops':>6}{'lockup':>8}"
              f"{'falling':>9}{'shifts':>8}"]
    details = []
    for chain, (model, load, unload) in zip(chains, models):
        elements = chain["elements"]
        flops = sum(element["kind"] == "scan_flop" for element in elements)
        lockups = sum(element["kind"] == "lockup" for element in elements)
        falling = sum(kind == "falling" for kind in model.kinds)
        lines.append(f"  {chain['index']:<6}{chain['scan_in']:<13}{chain['in_pad']:<19}{chain['scan_out']:<13}"
                     f"{chain['out_pad']:<19}{flops:>6}{lockups:>8}{falling:>9}{max(load.values()):>8}")

        details += ["", f"Chain {chain['index']}: {chain['scan_in']} ({chain['in_pad']}) to {chain['scan_out']} "
                    f"({chain['out_pad']}, through {chain['mux']})",
                    "-" * 60,
                    f"  {'pos':>5} {'load':>5} {'unload':>6}  {'element':<9}{'cell':<18}{'x um':>10}{'y um':>10}"
                    "  instance"]
        position = 0
        for index, element in enumerate(elements):
            instance = element["instance"]
            if instance not in placement:
                raise NetlistError(f"{instance} is not placed in {def_path}")
            cell, x, y, _ = placement[instance]
            kind = model.kinds[index]
            if kind == "latch":
                details.append(f"  {'':>5} {'':>5} {'':>6}  {'lockup':<9}{cell:<18}{x:>10.2f}{y:>10.2f}  {instance}")
                continue
            position += 1
            label = "falling" if kind == "falling" else "rising"
            unload_text = str(unload[index]) if index in unload and kind == "rising" else "-"
            details.append(f"  {position:>5} {load.get(index, '-'):>5} {unload_text:>6}  {label:<9}{cell:<18}"
                           f"{x:>10.2f}{y:>10.2f}  {instance}")
        if any(element["inverted"] for element in elements) or chain["inverted"]:
            details.append("  Note: the chain inverts between some elements; see the shift check.")
    lines += details
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Scan chain description from the routed netlist and DEF")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--constraints", default=str(ROOT / "constraints"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        text = describe(arguments.netlist, arguments.def_file, Path(arguments.constraints))
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"FAIL scan chains: {error}")
        return 1
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"scan chains: {CHAINS} chains written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
