#!/usr/bin/env python3
# ==============================================================================
# reset_fault.py : netlist copy with an output register never reset
# ==============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
sys.path.insert(0, str(Path(__file__).resolve().parent))
from cut_chain import tie_pin  # noqa: E402
from scan_shift import PASS_PINS, Netlist, NetlistError, Tracer  # noqa: E402


def output_register(netlist, tracer, port):
    """Flop that drives a port in functional mode, through buffers, inverters and multiplexers."""
    instance, _ = netlist.drivers.get(port, (None, None))
    if instance is None or tracer.kinds[instance] != "pad_out":
        raise NetlistError(f"no output pad drives {port}")
    net = netlist.pin(instance, "c2p")
    for _ in range(200):
        if net not in netlist.drivers:
            break
        instance, _ = netlist.drivers[net]
        kind = tracer.kinds[instance]
        if kind == "scan_flop":
            return instance
        if kind in PASS_PINS:
            net = netlist.pin(instance, PASS_PINS[kind][0])
        elif kind == "mux":
            if not tracer.is_port(netlist.pin(instance, "S"), "test_mode"):
                break
            net = netlist.pin(instance, "A0")
        elif kind == "clock_gate":
            net = netlist.pin(instance, "CLK")
        else:
            break
    raise NetlistError(f"no register found behind {port}")


def main():
    parser = argparse.ArgumentParser(description="Tie the reset of the register behind an output inactive")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--port", default="dsc_clk")
    arguments = parser.parse_args()
    try:
        netlist = Netlist(arguments.netlist)
        register = output_register(netlist, Tracer(netlist), arguments.port)
        text = tie_pin(Path(arguments.netlist).read_text(), register, "RESET_B", 1, "fault_no_reset")
    except (NetlistError, OSError) as error:
        print(f"reset_fault: {error}")
        return 1
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)
    print(f"reset_fault: RESET_B of {register}, behind {arguments.port}, tied high, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
