#!/usr/bin/env python3
# =============================================================================
# slack_table.py
# Slack by mode and corner of two sign-off runs
# =============================================================================

import argparse
import json
import re
import sys

KINDS = ("setup", "hold", "output_setup", "output_hold", "recovery", "removal")


def slacks(path):
    report = json.load(open(path))
    found = {}
    for item in report["checks"]["slack"]["items"]:
        kind, mode, corner = item["name"].split("/")
        if kind not in KINDS:
            continue
        match = re.match(r"(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns", item["text"])
        if match is None:
            raise SystemExit(f"slack_table: unread item {item['name']}: {item['text'][:60]}")
        found[(mode, corner, kind)] = float(match.group(1))
    if not found:
        raise SystemExit(f"slack_table: no slack item in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Slack by mode and corner of two sign-off runs, as a table.")
    parser.add_argument("before", help="report.json of the first run")
    parser.add_argument("after", help="report.json of the second run")
    parser.add_argument("--names", nargs=2, default=("before", "after"))
    arguments = parser.parse_args()
    before, after = slacks(arguments.before), slacks(arguments.after)
    if set(before) != set(after):
        raise SystemExit("slack_table: the two runs timed other modes, corners or checks")

    rule = f"{'=' * 5}  {'=' * 16}  {'=' * 12}  {'=' * 10}  {'=' * 10}  {'=' * 8}"
    print(rule)
    print(f"{'Mode':<5}  {'Corner':<16}  {'Check':<12}  {arguments.names[0]:>10}  {arguments.names[1]:>10}  {'Change':>8}")
    print(rule)
    for key in sorted(before, key=lambda key: (key[0], key[1], KINDS.index(key[2]))):
        mode, corner, kind = key
        change = after[key] - before[key]
        print(f"{mode:<5}  {corner:<16}  {kind:<12}  {before[key]:10.3f}  {after[key]:10.3f}  {change:+8.3f}")
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
