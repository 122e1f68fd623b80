#!/usr/bin/env python3
# =============================================================================
# eco_nets.py
# Nets whose pins or wiring differ between two routed DEFs
# =============================================================================

import argparse
import re
import sys


def read_nets(path):
    """Pins and routing text of each regular net, and the placed cells."""
    nets = {}
    cells = {}
    section = None
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "NETS", "SPECIALNETS", "PINS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);", line)
                if match:
                    cells[match.group(1)] = (match.group(2), match.group(3).strip())
            elif section == "NETS":
                match = re.match(r"\s*-\s+(\S+)(.*)", line)
                if match:
                    if name is not None:
                        nets[name] = " ".join(lines)
                    name = match.group(1)
                    lines = [match.group(2).strip()]
                else:
                    lines.append(line.strip())
    if name is not None:
        nets[name] = " ".join(lines)
    return nets, cells


def pins_of(text):
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def wire_length(text):
    """Length of the routed segments in DEF units."""
    total = 0
    for segment in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment)
        last = None
        for x, y in points:
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return total


def main():
    parser = argparse.ArgumentParser(description="Lists the nets that differ between two routed DEFs.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--units", type=float, default=1000.0, help="DEF units a micron")
    arguments = parser.parse_args()
    nets_before, cells_before = read_nets(arguments.before)
    nets_after, cells_after = read_nets(arguments.after)

    changed_cells = sorted(name for name in set(cells_before) | set(cells_after)
                           if cells_before.get(name) != cells_after.get(name))
    print(f"{'net':<44} {'pins':>10} {'before_um':>10} {'after_um':>10}")
    rewired, rerouted = 0, 0
    for name in sorted(set(nets_before) | set(nets_after)):
        before = nets_before.get(name)
        after = nets_after.get(name)
        if before == after:
            continue
        pins_changed = before is None or after is None or pins_of(before) != pins_of(after)
        rewired += pins_changed
        rerouted += 1
        print(f"{name.replace(chr(92), ''):<44} {'changed' if pins_changed else 'same':>10} "
              f"{(wire_length(before) / arguments.units if before else 0):10.1f} "
              f"{(wire_length(after) / arguments.units if after else 0):10.1f}")
    print(f"eco_nets: {rerouted} nets differ, {rewired} of them in their pins; "
          f"{len(changed_cells)} cells differ in master, place or orientation")
    for name in changed_cells[:20]:
        print(f"eco_nets: cell {name}: {cells_before.get(name)} -> {cells_after.get(name)}")
    return 1 if changed_cells else 0


if __name__ == "__main__":
    sys.exit(main())
