#!/usr/bin/env python3
# ==============================================================================
# power_summary.py : power and IR drop of a sign-off run, with its map
# ==============================================================================

import argparse
import hashlib
import json
import os
import re
import struct
import sys
import zlib

import numpy as np

PANEL = 640
GAP = 16
BAR = 14
BACKGROUND = (224, 224, 224)
# Blue through green and yellow to red, from no drop to the worst of both rails.
RAMP = np.array([(48, 18, 59), (40, 110, 230), (30, 200, 160), (160, 230, 50), (250, 185, 40), (200, 30, 10)],
                dtype=float)

BREAKDOWN = (("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
             ("leakage", "leakage_power_mw"))
GROUPS = (("clock tree", "clock_power_mw"), ("registers", "sequential_power_mw"),
          ("logic", "combinational_power_mw"), ("SRAM macros", "macro_power_mw"), ("pads", "pad_power_mw"))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_of(report, name):
    check = report["checks"].get(name)
    if not check or not check.get("items"):
        sys.exit(f"power_summary: the sign-off run has no {name} check: run it with --only power,ir")
    return check


def figure(check, name):
    value = check.get("figures", {}).get(name, {}).get("value")
    if value is None:
        sys.exit(f"power_summary: the sign-off run gives no figure {name}")
    return value


# ------------------------------------------------------------------------------
# IR analysis of one rail
# ------------------------------------------------------------------------------
def read_rail(folder, net):
    log = os.path.join(folder, "ir", f"{net}.log")
    voltages = os.path.join(folder, "ir", f"{net}.voltage.csv")
    for path in (log, voltages):
        if not os.path.exists(path):
            sys.exit(f"power_summary: no {path}")
    text = open(log).read()
    values = {}
    for key, label in (("supply", "Supply voltage"), ("worst", "Worstcase IR drop"), ("average", "Average IR drop"),
                       ("percent", "Percentage drop"), ("current", "Maximum current")):
        match = re.search(rf"^{label}\s*:\s*(\S+)", text, re.M)
        if not match:
            sys.exit(f"power_summary: {log} gives no '{label}'")
        values[key] = float(match.group(1))
    points = np.loadtxt(voltages, delimiter=",", skiprows=1, usecols=(3, 4, 5), ndmin=2)
    if not len(points):
        sys.exit(f"power_summary: {voltages} holds no points")
    values["points"] = points
    values["drop"] = np.abs(points[:, 2] - values["supply"])
    return values


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
def colour(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(RAMP) - 1)
    low = np.minimum(position.astype(int), len(RAMP) - 2)
    weight = (position - low)[..., None]
    return (RAMP[low] * (1 - weight) + RAMP[low + 1] * weight).astype(np.uint8)


def panel(rail, die, scale_mv):
    height = round(PANEL * die[1] / die[0])
    image = np.empty((height, PANEL, 3), dtype=np.uint8)
    image[:] = BACKGROUND
    worst = np.full((height, PANEL), -1.0)
    columns = np.clip((rail["points"][:, 0] / die[0] * PANEL).astype(int), 0, PANEL - 1)
    rows = np.clip(height - 1 - (rail["points"][:, 1] / die[1] * height).astype(int), 0, height - 1)
    np.maximum.at(worst, (rows, columns), rail["drop"] * 1000.0)
    # Cell rows are finer than the pixels but leave every other pixel row
    # empty; an empty pixel takes its neighbour's value above or below.
    for shift in (1, -1):
        empty = worst < 0
        worst[empty] = np.roll(worst, shift, axis=0)[empty]
    seen = worst >= 0
    image[seen] = colour(worst[seen] / scale_mv)
    return image


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def picture(path, rails, die, scale_mv):
    panels = [panel(rail, die, scale_mv) for rail in rails.values()]
    height = panels[0].shape[0]
    ramp = colour(np.linspace(0.0, 1.0, PANEL))
    width = len(panels) * PANEL + (len(panels) + 1) * GAP
    image = np.empty((height + BAR + 3 * GAP, width, 3), dtype=np.uint8)
    image[:] = 255
    for index, part in enumerate(panels):
        left = GAP + index * (PANEL + GAP)
        image[GAP:GAP + height, left:left + PANEL] = part
        image[2 * GAP + height:2 * GAP + height + BAR, left:left + PANEL] = ramp[None, :, :]
    write_png(path, image)


# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Power and IR summary of a sign-off run.")
    parser.add_argument("signoff_dir")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF handed off")
    parser.add_argument("--nets", nargs="+", required=True, help="supply nets of the IR map")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--picture", required=True)
    arguments = parser.parse_args()

    path = os.path.join(arguments.signoff_dir, "report.json")
    if not os.path.exists(path):
        sys.exit(f"power_summary: no {path}: run the sign-off's power and ir checks into {arguments.signoff_dir}")
    report = json.load(open(path))
    if sha256(arguments.def_file) not in report.get("inputs", {}).values():
        sys.exit(f"power_summary: the sign-off run in {arguments.signoff_dir} did not judge {arguments.def_file}")
    power, ir = check_of(report, "power"), check_of(report, "ir")

    die = None
    with open(arguments.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (values[2] / scale, values[3] / scale)
                break
    if die is None:
        sys.exit(f"power_summary: {arguments.def_file} has no DIEAREA")

    rails = {net: read_rail(arguments.signoff_dir, net) for net in arguments.nets}
    scale_mv = max(rail["drop"].max() for rail in rails.values()) * 1000.0
    picture(arguments.picture, rails, die, scale_mv)

    total = figure(power, "power_mw")
    items = {item["name"]: item for item in power["items"] + ir["items"]}
    lines = [
        "# power.txt : power and static IR drop of the chip",
        f"# Generated by scripts/power_summary.py from the sign-off run of run {arguments.run}"
        f" (commit {arguments.commit}).",
        "# Do not edit: make handoff writes it again.",
        "",
        f"power check   {power['status']}: {items['total']['text'] if 'total' in items else 'no total'}",
        f"ir check      {ir['status']}",
        "",
        f"{'Power':<16} {'mW':>8} {'share':>7}",
        f"{'total':<16} {total:>8.2f} {100.0:>6.1f}%",
    ]
    for name, key in BREAKDOWN + GROUPS:
        value = figure(power, key)
        lines.append(f"{name:<16} {value:>8.2f} {100 * value / total:>6.1f}%")
        if key == BREAKDOWN[-1][1]:
            lines.append("")
    lines += ["", f"{'Rail':<6} {'supply (V)':>10} {'power (mW)':>10} {'worst (mV)':>10} {'mean (mV)':>10}"
              f" {'drop':>7} {'max current (mA)':>17}  limit"]
    for net, rail in rails.items():
        item = items.get(f"drop/{net}")
        limit = re.search(r"\(at most ([0-9.]+)\)", item["text"]).group(1) + " %" if item else "none"
        reported = re.search(r"^Total power\s*:\s*(\S+)", open(os.path.join(arguments.signoff_dir, "ir", f"{net}.log")
                                                                 ).read(), re.M)
        lines.append(f"{net:<6} {rail['supply']:>10.2f} {float(reported.group(1)) * 1000:>10.1f}"
                     f" {rail['worst'] * 1000:>10.2f} {rail['average'] * 1000:>10.2f} {rail['percent']:>6.2f}%"
                     f" {rail['current'] * 1000:>17.2f}  {limit}")
    lines += ["", "Worst points:"] + [f"  {item['name']}: {item['text']}" for item in ir["items"]]
    lines += ["", "Notes of the sign-off:"] + [f"  {note}" for note in power.get("notes", []) + ir.get("notes", [])]
    lines += ["", f"The IR map ({os.path.basename(arguments.picture)}) shows the worst drop at the cell supply pins"
              f" of {' and '.join(rails)},", f"left to right, over the die; the colour runs from 0 mV (dark blue) to"
              f" {scale_mv:.2f} mV (red), as the bar below each panel does.", "Grey is die without cell pins."]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"power_summary: {total:.1f} mW, worst drop {scale_mv:.2f} mV, to {arguments.output} and {arguments.picture}")


if __name__ == "__main__":
    main()
