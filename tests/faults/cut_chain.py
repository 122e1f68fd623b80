#!/usr/bin/env python3
# ==============================================================================
# cut_chain.py : netlist copy with one scan chain cut
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_shift import Netlist, NetlistError, Tracer  # noqa: E402

TIES = {0: ("sg13g2_tielo", "L_LO"), 1: ("sg13g2_tiehi", "L_HI")}


def reference(name):
    """Name as it is written in the netlist text."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def tie_pin(text, instance, pin, level, net):
    """Text with the pin of an instance moved onto a new tie net."""
    head = re.search(r"\s" + re.escape(reference(instance)) + r"\s*\(", text)
    if head is None:
        raise NetlistError(f"instance {instance} not found in the text")
    end = text.index(";", head.end())
    statement = text[head.end():end]
    connection = re.compile(r"\.%s\s*\((\\\S+\s|[^()\s]*)\s*\)" % re.escape(pin))
    if len(connection.findall(statement)) != 1:
        raise NetlistError(f"pin {pin} of {instance} not found")
    statement = connection.sub(f".{pin}({net})", statement)
    text = text[:head.end()] + statement + text[end:]

    cell, output = TIES[level]
    first_wire = re.search(r"^\s*wire\s", text, re.M)
    text = text[:first_wire.start()] + f" wire {net};\n" + text[first_wire.start():]
    tail = text.rindex("endmodule")
    return text[:tail] + f" {cell} {net}_cell (.{output}({net}));\n" + text[tail:]


def main():
    parser = argparse.ArgumentParser(description="Cut a scan chain at a flop in its middle")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain", type=int, default=3)
    arguments = parser.parse_args()
    try:
        netlist = Netlist(arguments.netlist)
        trace = Tracer(netlist).chain(arguments.chain)
        if "error" in trace:
            raise NetlistError(f"chain {arguments.chain} of the good netlist: {trace['error']}")
        flops = [element["instance"] for element in trace["elements"] if element["kind"] == "scan_flop"]
        middle = flops[len(flops) // 2]
        text = tie_pin(Path(arguments.netlist).read_text(), middle, "SCD", 0, "fault_cut_chain")
    except (NetlistError, OSError, IndexError) as error:
        print(f"cut_chain: {error}")
        return 1
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)
    print(f"cut_chain: chain {arguments.chain} cut at flop {len(flops) // 2 + 1} of {len(flops)} ({middle}), "
          f"SCD tied low, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
