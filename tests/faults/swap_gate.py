#!/usr/bin/env python3
# ==============================================================================
# swap_gate.py : netlist copy with one gate of inverse function
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_shift import PASS_PINS, Netlist, NetlistError, Tracer  # noqa: E402

# Cell, its inverse, and the output pin of each
INVERSES = {
    "sg13g2_xor2_1": ("sg13g2_xnor2_1", "X", "Y"),
    "sg13g2_xnor2_1": ("sg13g2_xor2_1", "Y", "X"),
}


def reference(name):
    """Name as it is written in the netlist text."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def ungated(netlist, tracer, net):
    """Whether a clock pin reaches a root multiplexer through buffers and inverters alone."""
    for _ in range(200):
        driver = netlist.drivers.get(net)
        if driver is None:
            return False
        instance, _ = driver
        kind = tracer.kinds[instance]
        if kind == "mux":
            return True
        if kind not in PASS_PINS:
            return False
        net = netlist.pin(instance, PASS_PINS[kind][0])
    return False


def candidate(netlist, tracer):
    """First gate, by name, that alone drives the D pin of a chained flop on an ungated clock."""
    for name in sorted(netlist.cells):
        cell = netlist.cells[name][0]
        if cell not in INVERSES:
            continue
        output = netlist.pin(name, INVERSES[cell][1])
        loads = netlist.loads.get(output, [])
        if len(loads) != 1 or loads[0][1] != "D":
            continue
        flop = loads[0][0]
        if tracer.kinds[flop] != "scan_flop" or flop.startswith("spare_"):
            continue
        if ungated(netlist, tracer, netlist.pin(flop, "CLK")):
            return name, flop
    raise NetlistError("no gate of the kinds swapped drives a flop on an ungated clock alone")


def main():
    parser = argparse.ArgumentParser(description="Swap one gate for its inverse in a netlist copy")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        netlist = Netlist(arguments.netlist)
        gate, flop = candidate(netlist, Tracer(netlist))
        cell = netlist.cells[gate][0]
        inverse, old_pin, new_pin = INVERSES[cell]
        text = Path(arguments.netlist).read_text()
        head = re.search(r"^\s*" + re.escape(cell) + r"\s+" + re.escape(reference(gate)) + r"\s*\(", text, re.M)
        if head is None:
            raise NetlistError(f"instance {gate} not found in the text")
        end = text.index(";", head.end())
        statement = text[head.start():end].replace(cell, inverse, 1)
        statement, swapped = re.subn(r"\.%s\s*\(" % old_pin, f".{new_pin}(", statement)
        if swapped != 1:
            raise NetlistError(f"pin {old_pin} of {gate} not found")
        text = text[:head.start()] + statement + text[end:]
    except (NetlistError, OSError) as error:
        print(f"swap_gate: {error}")
        return 1
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)
    print(f"swap_gate: {gate} is {inverse} instead of {cell}; it feeds {flop}, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
