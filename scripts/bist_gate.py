#!/usr/bin/env python3
# ==============================================================================
# bist_gate.py : memory BIST over SPI on the routed netlist
# ==============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import Netlist, NetlistError, model_files  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCH_FILES = [ROOT / "tb" / "bfe_tb_pkg.sv", ROOT / "tb" / "bfe_spi_master.sv", ROOT / "tb" / "bist_gate_tb.sv"]

# BIST_FAIL bit of each macro of a chip with MACROS macros, as BIST_SEL
# numbers them. Strip i takes bit i, and the labeler's three macros take the
# top bits, which move up with every strip beyond ten.
MACRO_BITS = [
    (re.compile(r"u_core\.u_bank\.g_strip\[(\d+)\]\.u_strip\.u_rec\.u_macro$"), None),
    (re.compile(r"u_core\.u_labeler\.u_row0\.u_macro$"), 10),
    (re.compile(r"u_core\.u_labeler\.u_row1\.u_macro$"), 11),
    (re.compile(r"u_core\.u_labeler\.u_parent\.u_macro$"), 12),
]
MACROS = 13
ID_VALUE = 0xBFE1
BIST_DONE = 0x20
BIST_FAILED = 0x40
STICKY = 0x7F
BIST_BUSY = 0x200


def macro_bits(netlist):
    strips = {}
    labeler = {}
    for name, (cell, _) in netlist.cells.items():
        if not cell.startswith("RM_IHPSG13_"):
            continue
        for pattern, bit in MACRO_BITS:
            match = pattern.match(name)
            if match:
                group, key = (strips, int(match.group(1))) if bit is None else (labeler, bit)
                if key in group:
                    raise NetlistError(f"macros {group[key]} and {name} take one BIST_FAIL bit")
                group[key] = name
                break
        else:
            raise NetlistError(f"macro {name} has no BIST_FAIL bit")
    if sorted(strips) != list(range(len(strips))) or len(labeler) != len(MACRO_BITS) - 1:
        raise NetlistError(f"strips {sorted(strips)} and labeler macros {sorted(labeler.values())} found, "
                           f"not strips from 0 without a gap and {len(MACRO_BITS) - 1} labeler macros")

    total = len(strips) + len(labeler)
    bits = dict(strips)
    bits.update({bit - MACROS + total: name for bit, name in labeler.items()})
    return bits, len(strips)


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("bist.out", "bist.json", "files.f", "bist_fault.svh"):
        (out / stale).unlink(missing_ok=True)
    netlist = Netlist(arguments.netlist)
    bits, strips = macro_bits(netlist)
    print(f"bist gate: {len(bits)} macros, {strips} of them record strips")
    fault = []
    if arguments.fault_macro is not None:
        if arguments.fault_macro not in bits:
            raise NetlistError(f"no macro {arguments.fault_macro} to hold at fault, the netlist has {len(bits)}")
        name = bits[arguments.fault_macro]
        fault = ["initial", f"  force u_chip.\\{name} .A_DOUT[{arguments.fault_bit}] = 1'b0;"]
        print(f"bist gate: A_DOUT[{arguments.fault_bit}] of {name} (macro {arguments.fault_macro}) held at 0")
    (out / "bist_fault.svh").write_text("\n".join(fault) + "\n")
    files = [f"+incdir+{out.resolve()}", f"+incdir+{ROOT / 'tb'}"] + model_files(netlist, arguments.pdk_root) \
        + [Path(arguments.netlist).resolve()] + BENCH_FILES
    (out / "files.f").write_text("".join(f"{line}\n" for line in files))
    (out / "bist.json").write_text(json.dumps({"netlist": str(arguments.netlist), "macros": bits,
                                               "fault_macro": arguments.fault_macro}))
    return 0


def check(arguments):
    out = Path(arguments.out)
    setup = json.loads((out / "bist.json").read_text())
    result = out / "bist.out"
    lines = result.read_text().split("\n") if result.is_file() else []
    if "end" not in lines:
        print(f"FAIL BIST: the simulation wrote no complete result ({result})")
        return 1
    values = {}
    for line in lines[:lines.index("end")]:
        name, value = line.split()
        values[name] = value
    try:
        identity, status = int(values["id"], 16), int(values["status"], 16)
        flags, ctrl = int(values["bist_fail"], 16), int(values["ctrl"], 16)
        duration = int(values["done_ns"])
    except (KeyError, ValueError):
        print(f"FAIL BIST: unknown or missing values in {result}: {values}")
        return 1

    failures = []
    if identity != ID_VALUE:
        failures.append(f"ID reads 0x{identity:04x}")
    if not status & BIST_DONE:
        failures.append(f"no BIST_DONE within {duration} ns (STATUS 0x{status:04x})")
    if status & BIST_BUSY:
        failures.append("BIST_BUSY still set")
    if flags:
        macros = setup["macros"]
        names = ", ".join(f"macro {bit} ({macros.get(str(bit), 'none in the netlist')})"
                          for bit in range(flags.bit_length()) if flags >> bit & 1)
        failures.append(f"BIST_FAIL 0x{flags:04x}: {names}")
    if bool(status & BIST_FAILED) != bool(flags):
        failures.append(f"STATUS 0x{status:04x} and BIST_FAIL 0x{flags:04x} disagree")
    if ctrl != 0:
        failures.append(f"CTRL reads 0x{ctrl:04x} after the release")
    for failure in failures:
        print(f"FAIL BIST: {failure}")
    print(f"bist gate: STATUS 0x{status:04x}, BIST_FAIL 0x{flags:04x}, irq {duration / 1000:.2f} us after "
          f"the start; {'fail' if failures else 'pass'}; {setup['netlist']}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Memory BIST over SPI on a netlist")
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare")
    first.add_argument("--netlist", required=True)
    first.add_argument("--out", required=True)
    first.add_argument("--pdk-root", default="/opt/pdk")
    first.add_argument("--fault-macro", type=int)
    first.add_argument("--fault-bit", type=int, default=0)
    second = steps.add_parser("check")
    second.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.step == "prepare" else check(arguments)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FAIL BIST: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
