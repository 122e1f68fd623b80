#!/usr/bin/env python3
# ==============================================================================
# eqcheck_job.py : job file for the placed-netlist equivalence check
# ==============================================================================
import os
import sys


# The kit's pad Liberty makes boxes of the pads, which would cut the constants
# held on test_mode and scan_en off from the core. A Liberty of plain buffers
# with the same names takes its place. Their supply pins must stay out of it and
# be named as supplies in the job, or the constants stop at the pads again.
SUPPLY_PADS = ["sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"]


def pad_cell(name, pins):
    text = f"  cell ({name}) {{\n    area : 1 ;\n"
    for pin, direction, function in pins:
        text += f"    pin ({pin}) {{ direction : {direction} ; "
        text += f'function : "{function}" ; }}\n' if function else "capacitance : 0.001 ; }\n"
    return text + "  }\n"


def pad_library():
    text = "library (pad_models) {\n  delay_model : table_lookup ;\n  time_unit : \"1ns\" ;\n"
    text += "  capacitive_load_unit (1, pf) ;\n"
    text += pad_cell("sg13g2_IOPadIn", [("pad", "input", None), ("p2c", "output", "pad")])
    for strength in ("4mA", "16mA", "30mA"):
        text += pad_cell(f"sg13g2_IOPadOut{strength}", [("c2p", "input", None), ("pad", "output", "c2p")])
    for name in SUPPLY_PADS:
        text += pad_cell(name, [])
    return text + "}\n"


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    folder = os.path.realpath(sys.argv[1])
    inputs = os.path.join(folder, "in")
    top = os.environ["DESIGN_TOP"]
    libraries = ["in/pads.lib"]
    libraries += [lib for lib in os.environ["LIB_SLOW"].split() if "sg13g2_io" not in lib]
    clocks = os.environ["EQUIV_CLOCKS"].split()
    constants = dict(item.split("=") for item in os.environ["EQUIV_CONSTANTS"].split())
    resets = dict(item.split("=") for item in os.environ["EQUIV_RESET"].split())

    # An x, an undriven net or a full_case in the RTL lets the netlist take any value there.
    golden_x = "free"
    with open(os.path.join(inputs, "reference.findings")) as findings:
        kinds = {line.split()[0] for line in findings if line.strip()}
    if kinds & {"x", "undriven", "full_case", "parallel_case"}:
        golden_x = "dont_care"

    # Several asynchronous clocks: pulses and crossings are left to the crossing check.
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/5_place.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
        "reset: {" + ", ".join(f"{name}: {value}" for name, value in resets.items()) + "}",
        f"reset_cycles: {os.environ['EQUIV_RESET_CYCLES']}",
        "supply_pins: {iovdd: 1, vdd: 1, iovss: 0, vss: 0}",
        "control_rule: off",
        f"ignored_cells: {quoted(SUPPLY_PADS)}",
        "hints: ['in/hints']",
        "report_json: report.json",
        "log_file: run.log",
        f"threads: {os.environ['THREADS']}",
        f"budget_wall_s: {os.environ['EQUIV_WALL']}",
    ]
    with open(os.path.join(inputs, "pads.lib"), "w") as models:
        models.write(pad_library())
    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
