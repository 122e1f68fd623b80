#!/usr/bin/env python3
# ==============================================================================
# scan_capture.py : scan capture check against the RTL's next state
# ==============================================================================

import argparse
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import FALLING_CAPTURE, UNKNOWN, ChainModel, protocol, trace_chains  # noqa: E402
from scan_shift import CHAINS, Netlist, NetlistError, kind_of, model_files  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
GATE_BENCH = ROOT / "tb" / "scan_capture_tb.sv"
RTL_BENCH = ROOT / "tb" / "scan_capture_rtl_tb.sv"
CELL_MODELS = ROOT / "tb" / "cells"
STRIDE = 1 << 20
SHOWN = 20

# Capture inputs: bits 8 to 14 of a bench word, after pix_data[7:0]
EXTRA_INPUTS = ["pix_data[8]", "pix_data[9]", "pix_lval", "pix_fval", "dsc_ready", "spi_csn", "spi_mosi"]


def rtl_name(instance):
    return instance.split("$")[0]


def stored_inverted(instance, cell):
    """A register that resets to 1 on a flip-flop that resets to 0 holds its complement."""
    match = re.search(r"\$_S?DFFE?_[PN][PN]([01])", instance)
    return int(bool(match) and match.group(1) == "1" and re.match(r"sg13g2_s?dfrbpq?_", cell) is not None)


def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def read_record(path):
    """Kept registers with their polarity, and the RTL names of removed ones."""
    kept, removed = {}, []
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) < 5:
            raise NetlistError(f"{path}: unread line '{line}'")
        source, fate, instance, _, polarity = fields[:5]
        if fate == "kept":
            kept[instance] = int(polarity == "inverted")
        elif fate == "removed":
            removed.append(source)
        else:
            raise NetlistError(f"{path}: register {source} is {fate}")
    return kept, removed


def macro_width(cell):
    match = re.search(r"_\d+x(\d+)_", cell)
    if match is None:
        raise NetlistError(f"no word width in macro cell {cell}")
    return int(match.group(1))


# ------------------------------------------------------------------------------
# Preparation
# ------------------------------------------------------------------------------
def prepare(arguments):
    out = Path(arguments.out)
    for folder in ("gate", "rtl"):
        (out / folder).mkdir(parents=True, exist_ok=True)
        for stale in (out / folder).glob("*"):
            if stale.is_file():
                stale.unlink()
    (out / "capture.json").unlink(missing_ok=True)

    # Cells that hold a register of the RTL under another name, such as a
    # spare flip-flop that a change put to use
    renamed = {}
    if arguments.renamed:
        for line in Path(arguments.renamed).read_text().splitlines():
            if line and not line.startswith("#"):
                cell, register = line.split("\t")
                renamed[cell] = register
        if not renamed:
            raise NetlistError(f"{arguments.renamed} names no cell")

    netlist = Netlist(arguments.netlist)
    tracer, chains = trace_chains(netlist)
    length = max(sum(element["kind"] == "scan_flop" for element in chain["elements"]) for chain in chains) + 2
    patterns = arguments.patterns
    enable = protocol(length, patterns)
    cycles = len(enable)
    capture_words = [cycle for cycle, value in enumerate(enable) if value == 0]
    generator = random.Random(arguments.seed)

    # Stimulus: scan-in streams, capture inputs and SRAM output words
    streams = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
    capture_inputs = [generator.getrandbits(8 + len(EXTRA_INPUTS)) for _ in range(patterns)]
    for pattern, cycle in enumerate(capture_words):
        for chain in range(CHAINS):
            streams[chain][cycle] = (capture_inputs[pattern] >> chain) & 1
    macros = sorted((name, macro_width(cell[0])) for name, cell in netlist.cells.items()
                    if cell[0].startswith("RM_IHPSG13_"))
    if not macros:
        raise NetlistError("the netlist holds no SRAM macro")
    macro_words = [[generator.getrandbits(width) for _, width in macros] for _ in range(patterns)]

    # Chain model: what every element holds and where every capture shows
    registers, strobes, outputs, falling = [], [], [], []
    for chain in chains:
        model = ChainModel(chain["elements"])
        loaded, labels = model.run(enable, lambda capture: STRIDE * (capture + 1))
        if len(loaded) != patterns:
            raise NetlistError(f"chain {chain['index']}: {len(loaded)} captures, {patterns} expected")
        for index, element in enumerate(chain["elements"]):
            kind = model.kinds[index]
            if kind == "latch":
                continue
            register_name = renamed.get(element["instance"], element["instance"])
            polarity = stored_inverted(register_name, netlist.cells[element["instance"]][0])
            states = []
            for pattern in range(patterns):
                label = int(loaded[pattern][index])
                if label < 0 and kind == "rising":
                    raise NetlistError(f"chain {chain['index']}: {element['instance']} is not loaded before "
                                       f"capture {pattern}")
                states.append(streams[chain["index"]][label] ^ element["inverted"] ^ polarity if label >= 0 else 0)
            registers.append({"instance": element["instance"], "register": register_name,
                              "chain": chain["index"], "index": index,
                              "inverted": element["inverted"] ^ polarity, "polarity": polarity, "edge": kind,
                              "states": states})
            if kind == "falling":
                falling.append(element["instance"])
        strobes.append([int(label) for label in labels])
        outputs.append(chain["inverted"])

    # Bench words: pix_data[7:0], the other capture inputs, scan_en
    pattern = 0
    with open(out / "gate" / "vectors.hex", "w") as stream:
        for cycle in range(cycles):
            inputs = capture_inputs[min(pattern, patterns - 1)]
            word = (inputs & ~0xFF) | (enable[cycle] << 15)
            for chain in range(CHAINS):
                word |= streams[chain][cycle] << chain
            stream.write(f"{word:04x}\n")
            if enable[cycle] == 0:
                pattern += 1

    # SRAM outputs are forced to the same word in both simulations.
    words_text = "".join(f"{word:016x}\n" for words in macro_words for word in words)
    (out / "gate" / "macro_words.hex").write_text(words_text)
    (out / "rtl" / "macro_words.hex").write_text(words_text)
    # The benches call force_outputs after each change of the words.
    force_lines = [f"localparam int MACROS = {len(macros)};", "logic [63:0] macro_word [MACROS];", "",
                   "task automatic force_outputs();"]
    rtl_force_lines = list(force_lines)
    # On the netlist the input pins that read a macro output are forced, behind their wire
    # delays, since a macro timed at its pins drives its loads from its own model.
    for number, (name, width) in enumerate(macros):
        bits = netlist.cells[name][1].get("A_DOUT", [])
        if len(bits) != width:
            raise NetlistError(f"{name}: A_DOUT has {len(bits)} bits, {width} expected")
        for bit, net in zip(range(width - 1, -1, -1), bits):
            for load, pin in netlist.loads.get(net, []):
                if load.startswith("assign:"):
                    raise NetlistError(f"{name}: A_DOUT[{bit}] reaches an assignment")
                force_lines.append(f"  force u_chip.{identifier(load)}.{pin} = macro_word[{number}][{bit}];")
        rtl_force_lines.append(f"  force u_chip.{name}.A_DOUT = macro_word[{number}][{width - 1}:0];")
    force_lines.append("endtask")
    rtl_force_lines.append("endtask")
    (out / "gate" / "capture_macros.svh").write_text("\n".join(force_lines) + "\n")

    # Polarity and unused registers from the synthesis record
    unused = []
    if arguments.registers:
        kept, unused = read_record(arguments.registers)
        for register in registers:
            recorded = kept.get(register["register"])
            if recorded is None:
                raise NetlistError(f"{register['register']} is not kept in {arguments.registers}")
            if recorded != register["polarity"]:
                raise NetlistError(f"{register['instance']}: the record and the name disagree on its polarity")

    # RTL: every chained register loaded by name, then read back after the pulse. Registers that
    # synthesis removed as unused get random values, since an unknown one would spread through
    # the RTL's arithmetic.
    count = len(registers)
    loaded_names = [rtl_name(register["register"]) for register in registers] + unused
    lines = [f"localparam int REGISTERS = {count};", f"localparam int LOADED = {len(loaded_names)};", ""]
    lines += rtl_force_lines + ["", f"task automatic load_state(input logic [{len(loaded_names) - 1}:0] state);"]
    lines += [f"  u_chip.{name} = state[{number}];" for number, name in enumerate(loaded_names)]
    lines += ["endtask", "", f"task automatic read_state(output logic [{count - 1}:0] state);"]
    lines += [f"  state[{number}] = u_chip.{rtl_name(register['register'])};"
              for number, register in enumerate(registers)]
    lines.append("endtask")
    (out / "rtl" / "capture_registers.svh").write_text("\n".join(lines) + "\n")
    with open(out / "rtl" / "states.bin", "w") as stream:
        for pattern in range(patterns):
            extra = "".join(str(generator.randint(0, 1)) for _ in unused)
            stream.write(extra + "".join(str(register["states"][pattern]) for register in reversed(registers))
                         + "\n")
    (out / "rtl" / "inputs.hex").write_text("".join(f"{inputs:04x}\n" for inputs in capture_inputs))

    timing = []
    if arguments.input_ns is not None:
        timing.append(f"+input_ns={arguments.input_ns}")
    if arguments.strobe_ns is not None:
        timing.append(f"+strobe_ns={arguments.strobe_ns}")
    gate_files = model_files(netlist, arguments.pdk_root) + [Path(arguments.netlist).resolve(), GATE_BENCH]
    (out / "gate" / "files.f").write_text("".join(f"{line}\n" for line in
                                                  [f"+incdir+{(out / 'gate').resolve()}", f"+incdir+{ROOT / 'tb'}"] + timing + gate_files))
    design = json.loads((ROOT / "design.json").read_text())
    reference = Path(arguments.pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    rtl_files = ([ROOT / name for name in design["files"]] + sorted(CELL_MODELS.glob("*.v"))
                 + [reference / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
                 + [reference / f"{cell}.v" for cell in sorted({netlist.cells[name][0] for name, _ in macros})]
                 + [RTL_BENCH])
    missing = [str(path) for path in rtl_files if not path.is_file()]
    if missing:
        raise NetlistError("missing sources: " + ", ".join(missing))
    (out / "rtl" / "files.f").write_text("".join(f"{line}\n" for line in
                                                 [f"+incdir+{(out / 'rtl').resolve()}", f"+incdir+{ROOT / 'tb'}"] + rtl_files))

    # Registers that are on no chain
    chained = {register["instance"] for register in registers}
    outside = []
    for name, (cell, _) in sorted(netlist.cells.items()):
        kind = kind_of(cell)
        sequential = kind == "scan_flop" or (re.match(r"sg13g2_(s?df\w*|dl[hl]\w*)_\d+$", cell) and kind != "lockup")
        if not sequential or name in chained:
            continue
        if kind == "scan_flop" and name.startswith("spare_"):
            reason = "spare cell, no RTL register behind it"
        elif kind == "scan_flop":
            reason = "functional scan flip-flop on no chain"
        else:
            reason = f"{cell} is no scan cell"
        outside.append({"instance": name, "cell": cell, "reason": reason})
    gates = [name for name, (cell, _) in netlist.cells.items() if kind_of(cell) == "clock_gate"]
    gates_on_scan_en = [name for name in gates if tracer.is_port(netlist.pin(name, "SCE"), "scan_en")]

    setup = {"netlist": str(arguments.netlist), "patterns": patterns, "cycles": cycles, "length": length,
             "registers": [{key: register[key] for key in ("instance", "chain", "index", "inverted", "edge")}
                           for register in registers],
             "streams": streams, "strobes": strobes, "outputs": outputs, "falling": falling,
             "outside": outside, "macros": [name for name, _ in macros],
             "clock_gates": len(gates), "clock_gates_on_scan_en": len(gates_on_scan_en),
             "input_ns": arguments.input_ns, "strobe_ns": arguments.strobe_ns, "unused": unused,
             "record": arguments.registers}
    (out / "capture.json").write_text(json.dumps(setup))
    print(f"scan capture: {patterns} patterns of {length} shift cycles, {count} chained registers, "
          f"{len(macros)} SRAM outputs forced, {cycles} cycles")
    return 0


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
def window(value, default):
    return f"{default if value is None else value:g}"


def read_result(path, width, rows=None):
    lines = path.read_text().split() if path.is_file() else []
    if not lines or lines[-1] != "end":
        raise NetlistError(f"the simulation wrote no complete result ({path})")
    lines = lines[:-1]
    if (rows is not None and len(lines) != rows) or any(len(line) != width for line in lines):
        raise NetlistError(f"{path}: {len(lines)} rows of the wrong size")
    return lines


def check(arguments):
    out = Path(arguments.out)
    setup = json.loads((out / "capture.json").read_text())
    registers = setup["registers"]
    count, patterns = len(registers), setup["patterns"]
    samples = read_result(out / "gate" / "capture.out", CHAINS, setup["cycles"])
    rows = read_result(out / "rtl" / "next_state.bin", count, patterns)
    by_place = {(register["chain"], register["index"]): number for number, register in enumerate(registers)}
    next_state = [row[::-1] for row in rows]

    failures, compared, passed_through, seen = [], 0, 0, set()
    for chain in range(CHAINS):
        inverted_out = setup["outputs"][chain]
        for cycle, label in enumerate(setup["strobes"][chain]):
            observed = samples[cycle][CHAINS - 1 - chain]
            if label == UNKNOWN:
                continue
            if label == FALLING_CAPTURE:
                failures.append(f"chain {chain}: strobe {cycle} would show a falling-edge capture")
                continue
            if label >= STRIDE:
                capture, index = label // STRIDE - 1, label % STRIDE
                number = by_place[(chain, index)]
                register = registers[number]
                expected = next_state[capture][number]
                seen.add((capture, number))
                compared += 1
                if expected not in "01":
                    failures.append(f"{register['instance']}: the RTL's next state is {expected} in pattern "
                                    f"{capture}")
                    continue
                flip = register["inverted"] ^ inverted_out
                if observed != str(int(expected) ^ flip):
                    captured = str(int(observed) ^ flip) if observed in "01" else observed
                    failures.append(f"{register['instance']}: captured {captured}, the RTL gives {expected} in "
                                    f"pattern {capture} (chain {chain}, strobe {cycle})")
            else:
                expected = str(setup["streams"][chain][label] ^ inverted_out)
                passed_through += 1
                if observed != expected:
                    failures.append(f"chain {chain}: strobe {cycle} is {observed}, {expected} expected from the "
                                    f"scan-in bit of cycle {label}")

    rising = [number for number, register in enumerate(registers) if register["edge"] == "rising"]
    unseen = [(pattern, number) for pattern in range(patterns) for number in rising if (pattern, number) not in seen]
    for pattern, number in unseen[:SHOWN]:
        failures.append(f"{registers[number]['instance']}: capture {pattern} is never strobed")

    report = [f"netlist            {setup['netlist']}",
              f"patterns           {patterns} of {setup['length']} shift cycles, {setup['cycles']} cycles",
              f"input, strobe      {window(setup['input_ns'], 10)} ns, {window(setup['strobe_ns'], 30)} ns after the "
              "rising edge",
              f"registers          {count} on chains, {len(rising)} compared in each pattern",
              f"captures compared  {compared}",
              f"shift bits seen    {passed_through}",
              f"SRAM outputs       {len(setup['macros'])} macros, forced to one random word a pattern",
              f"clock gates        {setup['clock_gates']}, {setup['clock_gates_on_scan_en']} with SCE on scan_en",
              "", "Registers not compared"]
    for name in setup["falling"]:
        report.append(f"  {name}  falling edge: captures before the capture edge, overwritten by the first "
                      "unload shift")
    for register in setup["outside"]:
        report.append(f"  {register['instance']}  on no chain: {register['reason']}")
    report += ["", f"Differences ({len(failures)})"] + [f"  {failure}" for failure in failures]
    (out / "capture.rpt").write_text("\n".join(report) + "\n")

    lost = [register for register in setup["outside"] if not register["reason"].startswith("spare")]
    for register in lost:
        failures.append(f"{register['instance']}: {register['reason']}")
    for failure in failures[:SHOWN]:
        print(f"FAIL scan capture: {failure}")
    if len(failures) > SHOWN:
        print(f"FAIL scan capture: {len(failures) - SHOWN} more differences in {out / 'capture.rpt'}")
    if failures and not setup["record"]:
        print("scan capture: no register record of the synthesis was given, so registers that it removed stay "
              "unknown in the RTL")
    spares = len(setup["outside"]) - len(lost)
    print(f"scan capture: {compared} captures of {len(rising)} registers in {patterns} patterns compared with "
          f"the RTL, {len(failures)} differ; not compared: {len(setup['falling'])} falling-edge, {spares} spare; "
          f"{setup['netlist']}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Scan capture check of a netlist against the RTL")
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare")
    first.add_argument("--netlist", required=True)
    first.add_argument("--out", required=True)
    first.add_argument("--pdk-root", default="/opt/pdk")
    first.add_argument("--patterns", type=int, default=8)
    first.add_argument("--seed", type=int, default=1)
    first.add_argument("--registers", help="register record of the synthesis")
    first.add_argument("--renamed", help="cells that hold a register under another name, as CELL<tab>REGISTER lines")
    first.add_argument("--input-ns", type=float)
    first.add_argument("--strobe-ns", type=float)
    second = steps.add_parser("check")
    second.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.step == "prepare" else check(arguments)
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL scan capture: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
