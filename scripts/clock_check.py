#!/usr/bin/env python3
# ==============================================================================
# clock_check.py : clock tree figures of the corners against targets
# ==============================================================================

import argparse
import os
import re
import sys

# ------------------------------------------------------------------------------
# Targets (ns)
# ------------------------------------------------------------------------------
INSERTION_LIMIT   = 3.0
INSERTION_CORNERS = ("slow",)
SKEW_LIMIT        = 0.25
SKEW_CORNERS      = ("slow", "fast")
SLEW_CORNERS      = ("slow", "typ", "fast")

CORE_CLOCK   = "clk"
CLOCKS       = ("clk", "dsc_clk_div", "pix_clk", "spi_sclk")
SINK_CLASSES = ("register", "latch", "gate", "sram")
EDGE_OF      = {"slow": "late", "typ": "late", "fast": "early"}

# ------------------------------------------------------------------------------
# Corner outputs
# ------------------------------------------------------------------------------
VALUE  = r"-?[0-9]+(?:\.[0-9]+)?"
NUMBER = rf"({VALUE})"
LINES = [
    ("corner",      re.compile(r"corner (\S+)$")),
    ("edge",        re.compile(r"edge (late|early)$")),
    ("database",    re.compile(r"database (\S+)$")),
    ("parasitics",  re.compile(r"parasitics (\S+)$")),
    ("liberty",     re.compile(r"liberty (\S+)$")),
    ("clock_nets",  re.compile(r"clock_nets (\d+) port_nets (\d+) unannotated (\d+)$")),
    ("unannotated", re.compile(r"unannotated (\S+)$")),
    ("clock",       re.compile(rf"clock (\S+) pins (\d+) least {NUMBER} mean {NUMBER} most {NUMBER} "
                               r"earliest (\S+) latest (\S+)$")),
    ("sram",        re.compile(rf"sram (\S+) arrival {NUMBER} offset ([-+]?[0-9.]+)$")),
    ("slew timer",  re.compile(r"slew timer over (\d+)$")),
    ("slew",        re.compile(rf"slew (\S+) pins (\d+) worst (\S+) slew {NUMBER} limit (none|{VALUE}) "
                               r"over (\d+)$")),
    ("root",        re.compile(rf"root pad (\S+) {NUMBER} mux (\S+) {NUMBER}$")),
    ("tree",        re.compile(r"tree (-?\d+) (\S+) (\d+)$")),
    ("end",         re.compile(r"end$")),
]
NEEDED = ["corner", "edge", "database", "parasitics", "liberty", "clock_nets", "sram", "slew timer", "root", "tree",
          "end"]


class OutputError(Exception):
    pass


def read_corner(path):
    if not os.path.isfile(path):
        raise OutputError(f"no output {path}")
    found = {"liberty": [], "unannotated": [], "clock": {}, "sram": [], "slew": {}, "tree": []}
    seen = set()
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        for kind, pattern in LINES:
            match = pattern.match(line)
            if match:
                break
        else:
            raise OutputError(f"{path}:{number}: line not understood: {line[:80]}")
        if "end" in seen:
            raise OutputError(f"{path}:{number}: line after the end")
        seen.add(kind)
        values = match.groups()
        if kind in ("corner", "edge", "database", "parasitics"):
            found[kind] = values[0]
        elif kind in ("liberty", "unannotated"):
            found[kind].append(values[0])
        elif kind == "clock_nets":
            found["nets"] = {"clock": int(values[0]), "port": int(values[1]), "unannotated": int(values[2])}
        elif kind == "clock":
            found["clock"][values[0]] = {"pins": int(values[1]), "least": float(values[2]),
                                         "mean": float(values[3]), "most": float(values[4]),
                                         "earliest": values[5], "latest": values[6]}
        elif kind == "sram":
            found["sram"].append((values[0], float(values[1]), float(values[2])))
        elif kind == "slew timer":
            found["timer"] = int(values[0])
        elif kind == "slew":
            if values[0] not in SINK_CLASSES:
                raise OutputError(f"{path}:{number}: unknown sink class {values[0]}")
            limit = None if values[4] == "none" else float(values[4])
            found["slew"][values[0]] = {"pins": int(values[1]), "pin": values[2], "slew": float(values[3]),
                                        "limit": limit, "over": int(values[5])}
        elif kind == "root":
            found["root"] = (values[0], float(values[1]), values[2], float(values[3]))
        elif kind == "tree":
            found["tree"].append((int(values[0]), values[1], int(values[2])))
    missing = [kind for kind in NEEDED if kind not in seen]
    missing += [f"clock {clock}" for clock in CLOCKS if clock not in found["clock"]]
    missing += [f"slew {kind}" for kind in SINK_CLASSES if kind not in found["slew"]]
    if missing:
        raise OutputError(f"{path}: no {', '.join(missing)}")
    if found["nets"]["unannotated"] != len(found["unannotated"]):
        raise OutputError(f"{path}: {found['nets']['unannotated']} unannotated nets counted, "
                          f"{len(found['unannotated'])} listed")
    for kind, record in found["slew"].items():
        if record["pins"] and record["limit"] is None:
            raise OutputError(f"{path}: no transition limit for the {kind} clock pins")
    return found


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
def print_tables(corners):
    print("Arrivals at the register clock pins, late at the slow and typical corners and")
    print("early at the fast one (ns). SRAM clock pins and the divider are left out.")
    print()
    print(f"{'corner':<16} {'edge':<6} {'clock':<12} {'pins':>6} {'least':>7} {'mean':>7} {'most':>7} {'skew':>7}")
    for name, found in corners.items():
        for clock in CLOCKS:
            record = found["clock"][clock]
            print(f"{name:<16} {found['edge']:<6} {clock:<12} {record['pins']:>6} {record['least']:>7.3f} "
                  f"{record['mean']:>7.3f} {record['most']:>7.3f} {record['most'] - record['least']:>7.3f}")

    print()
    print(f"Core registers at the ends of the {CORE_CLOCK} spread, and the clk root (ns).")
    print()
    for name, found in corners.items():
        record = found["clock"][CORE_CLOCK]
        pad, pad_arrival, mux, mux_arrival = found["root"]
        print(f"{name:<16} earliest {record['least']:7.3f}  {record['earliest']}")
        print(f"{'':<16} latest   {record['most']:7.3f}  {record['latest']}")
        print(f"{'':<16} pad      {pad_arrival:7.3f}  {pad}")
        print(f"{'':<16} root     {mux_arrival:7.3f}  {mux}")

    print()
    print("Offsets of the SRAM clock pins from the mean of the core registers (ns, negative")
    print("is ahead).")
    print()
    print(f"{'corner':<16} {'pins':>5} {'from':>8} {'to':>8}  {'farthest ahead'}")
    for name, found in corners.items():
        offsets = sorted(found["sram"], key=lambda item: item[2])
        print(f"{name:<16} {len(offsets):>5} {offsets[0][2]:>+8.3f} {offsets[-1][2]:>+8.3f}  {offsets[0][0]}")

    print()
    print("Worst transition at the clock pins of the sinks against the Liberty limit (ns).")
    print()
    print(f"{'corner':<16} {'sinks':<9} {'pins':>6} {'slew':>7} {'limit':>7} {'over':>5}  worst pin")
    for name, found in corners.items():
        for kind in SINK_CLASSES:
            record = found["slew"][kind]
            if not record["pins"]:
                print(f"{name:<16} {kind:<9} {0:>6}")
                continue
            print(f"{name:<16} {kind:<9} {record['pins']:>6} {record['slew']:>7.3f} {record['limit']:>7.3f} "
                  f"{record['over']:>5}  {record['pin']}")

    first = next(iter(corners.values()))
    print()
    print(f"Cells of the {CORE_CLOCK} tree by level below the root multiplexer; negative levels lie")
    print("between the pad and the multiplexer.")
    print()
    print(f"{'level':>5}  {'master':<16} {'cells':>6}")
    for level, master, count in first["tree"]:
        print(f"{level:>5}  {master:<16} {count:>6}")
    print(f"{'':>5}  {'total':<16} {sum(count for _, _, count in first['tree']):>6}")


# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------
def judge(corners, failures, targets):
    results = []

    def result(check, corner, text, passed):
        results.append((check, corner, text, passed))

    for failure in failures:
        result("output", failure[0], failure[1], False)

    databases = {found["database"] for found in corners.values()}
    trees = {tuple(found["tree"]) for found in corners.values()}
    if len(databases) > 1 or len(trees) > 1:
        result("database", "all", f"the corners read different databases: {', '.join(sorted(databases))}", False)

    for name, found in corners.items():
        role = name.split("_")[0]
        if found["edge"] != EDGE_OF[role]:
            result("edge", name, f"{found['edge']} arrivals, {EDGE_OF[role]} ones are judged", False)
        nets = found["nets"]
        text = f"{nets['unannotated']} of {nets['clock']} clock nets without extraction"
        if found["unannotated"]:
            text += f", such as {found['unannotated'][0]}"
        result("parasitics", name, text, nets["unannotated"] == 0)

    by_role = {name.split("_")[0]: (name, found) for name, found in corners.items()}
    for role in INSERTION_CORNERS:
        if role not in by_role:
            result("insertion", role, "not measured", False)
            continue
        name, found = by_role[role]
        record = found["clock"][CORE_CLOCK]
        result("insertion", name, f"{CORE_CLOCK} most {record['most']:.3f} ns, limit {targets.insertion:.3f} ns"
               f"{goal_text(record['most'], targets.insertion_goal)}, at {record['latest']}",
               record["most"] <= targets.insertion)
    for role in SKEW_CORNERS:
        if role not in by_role:
            result("skew", role, "not measured", False)
            continue
        name, found = by_role[role]
        record = found["clock"][CORE_CLOCK]
        skew = record["most"] - record["least"]
        limit = targets.skew[role]
        result("skew", name, f"{skew:.3f} ns, limit {limit:.3f} ns{goal_text(skew, targets.skew_goal)}, from "
               f"{record['earliest']} {record['least']:.3f} to {record['latest']} {record['most']:.3f}",
               skew <= limit)
    for role in SLEW_CORNERS:
        if role not in by_role:
            result("slew", role, "not measured", False)
            continue
        name, found = by_role[role]
        over = sum(record["over"] for record in found["slew"].values())
        counted = [record for record in found["slew"].values() if record["pins"]]
        if not counted:
            result("slew", name, "no clock pin found", False)
            continue
        worst = min(counted, key=lambda record: record["limit"] - record["slew"])
        result("slew", name, f"{over} clock pins over their limit, worst {worst['pin']} {worst['slew']:.3f} of "
               f"{worst['limit']:.3f} ns", over == 0)
        if found["timer"] != over:
            result("slew", name, f"the timer counts {found['timer']} clock pins over their limit, "
                   f"the Liberty limits {over}", False)

    print()
    print("Results")
    print()
    for check, corner, text, passed in results:
        print(f"{check:<11} {corner:<16} {text}  {'pass' if passed else 'FAIL'}")
    failed = sum(1 for *_, passed in results if not passed)
    print()
    if failed:
        print(f"clock tree check: {failed} of {len(results)} checks failed")
    else:
        print(f"clock tree check: all {len(results)} checks passed")
    return failed


# A level whose targets differ from these still reports against the goals it
# was given, without judging them.
def goal_text(value, goal):
    if goal is None:
        return ""
    return f" (goal {goal:.3f} ns, {'met' if value <= goal else 'missed'})"


def main():
    parser = argparse.ArgumentParser(description="Judges the clock tree figures of each corner.")
    parser.add_argument("outputs", nargs="+", help="one output of flow/clock_check.tcl a corner, named CORNER.txt")
    parser.add_argument("--insertion", type=float, default=INSERTION_LIMIT, help="core clock insertion limit (ns)")
    parser.add_argument("--skew-slow", type=float, default=SKEW_LIMIT, help="core clock skew limit at slow (ns)")
    parser.add_argument("--skew-fast", type=float, default=SKEW_LIMIT, help="core clock skew limit at fast (ns)")
    parser.add_argument("--insertion-goal", type=float, help="insertion goal reported beside the limit (ns)")
    parser.add_argument("--skew-goal", type=float, help="skew goal reported beside the limits (ns)")
    args = parser.parse_args()
    args.skew = {"slow": args.skew_slow, "fast": args.skew_fast}

    corners = {}
    failures = []
    for path in args.outputs:
        name = os.path.splitext(os.path.basename(path))[0]
        if name.split("_")[0] not in EDGE_OF:
            parser.error(f"{path} is not named after a corner")
        try:
            found = read_corner(path)
        except OutputError as error:
            failures.append((name, str(error)))
            continue
        if found["corner"] != name:
            failures.append((name, f"{path} holds corner {found['corner']}"))
            continue
        if name.split("_")[0] in {other.split("_")[0] for other in corners}:
            failures.append((name, f"{path} is a second output of its corner"))
            continue
        corners[name] = found
    given = {name.split("_")[0] for name in corners} | {name.split("_")[0] for name, _ in failures}
    for role in sorted(set(SLEW_CORNERS) - given):
        failures.append((role, "no output given"))

    if corners:
        first = next(iter(corners.values()))
        print(f"Clock trees of {first['database']}")
        print(f"on the parasitics of {os.path.dirname(first['parasitics'])}")
        print()
        print_tables(corners)
    return 1 if judge(corners, failures, args) else 0


if __name__ == "__main__":
    sys.exit(main())
