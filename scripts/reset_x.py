#!/usr/bin/env python3
# ==============================================================================
# reset_x.py : outputs after reset from an unknown state
# ==============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import Netlist, NetlistError, model_files  # noqa: E402

BENCH = Path(__file__).resolve().parent.parent / "tb" / "reset_x_tb.sv"

# The interface gives spi_miso as 0 outside a read's data bits, dsc_valid as 0
# while the buffer is empty and irq from reset registers, so none may float.
# dsc_data is cleared by the descriptor port reset and has no unknown case.
CONTROL = ["dsc_clk", "dsc_valid", "irq", "spi_miso"]
DATA = [f"dsc_data[{bit}]" for bit in range(16)]


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("reset_x.out", "files.f"):
        (out / stale).unlink(missing_ok=True)
    netlist = Netlist(arguments.netlist)
    missing = [port for port in ["clk", "rst_n", "pix_clk", "spi_sclk", "test_mode", "scan_en"] + CONTROL
               if port not in netlist.ports]
    if missing:
        raise NetlistError("ports missing from the netlist: " + ", ".join(missing))
    files = [f"+incdir+{BENCH.parent}"] + model_files(netlist, arguments.pdk_root) \
        + [Path(arguments.netlist).resolve(), BENCH]
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))
    (out / "netlist.txt").write_text(f"{arguments.netlist}\n")
    return 0


def check(arguments):
    out = Path(arguments.out)
    result = out / "reset_x.out"
    lines = result.read_text().splitlines() if result.is_file() else []
    if not lines or lines[-1] != "end":
        print(f"FAIL reset X: the simulation wrote no complete result ({result})")
        return 1
    header = lines[0].split()
    release, stop = float(header[1]), float(header[3])
    record = {}
    for line in lines[1:-1]:
        name, first, last, in_reset, toggles, final = line.split()
        record[name] = (float(first), float(last), float(in_reset), int(toggles), final)
    missing = [name for name in CONTROL + DATA if name not in record]
    if missing:
        print("FAIL reset X: no record of " + ", ".join(missing))
        return 1

    failures = []
    print(f"{'output':<14} {'after reset':<26} {'late in reset':<14} {'toggles':>7} {'final':>5}")
    for name in CONTROL + DATA:
        first, last, in_reset, toggles, final = record[name]
        after = "known" if first < 0 else f"X/Z {first:.1f} to {last:.1f} ns"
        during = "known" if in_reset < 0 else "X/Z"
        print(f"{name:<14} {after:<26} {during:<14} {toggles:>7} {final:>5}")
        if first >= 0:
            failures.append(f"FAIL {name}: X or Z after reset, from {first:.1f} ns to {last:.1f} ns")
    data_x = [name for name in DATA if record[name][0] >= 0]
    print("data outputs X after reset: " + (", ".join(data_x) if data_x else "none"))
    for failure in failures:
        print(failure)
    print(f"reset X: rst_n released at {release:.1f} ns, outputs watched to {stop:.1f} ns, "
          f"{len(failures)} of {len(CONTROL) + len(DATA)} outputs X or Z, "
          f"{(out / 'netlist.txt').read_text().strip()}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Outputs of a netlist after reset from an unknown state")
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare")
    first.add_argument("--netlist", required=True)
    first.add_argument("--out", required=True)
    first.add_argument("--pdk-root", default="/opt/pdk")
    second = steps.add_parser("check")
    second.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.step == "prepare" else check(arguments)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"FAIL reset X: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
