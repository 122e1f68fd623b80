#!/usr/bin/env python3
# ==============================================================================
# gds_compare.py : two GDS streams equal record by record, dates left out
# ==============================================================================
#
# A rebuilt GDS differs from an earlier one in the dates of its library and
# structure headers alone, when the layout is the same. This compares every
# record of the two streams with those dates masked, and fails at the first
# record that differs or where one stream ends first.

import argparse
import itertools
import struct
import sys

# Record types whose body starts with twelve 2-byte date fields.
DATED_RECORDS = (0x01, 0x05)  # BGNLIB, BGNSTR
DATE_BYTES = 24


def records(path):
    """Yield (offset, record) with the dates masked."""
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        (length,) = struct.unpack(">H", data[offset:offset + 2])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if record[2] in DATED_RECORDS:
            record = record[:4] + bytes(DATE_BYTES) + record[4 + DATE_BYTES:]
        yield offset, record
        offset += length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()

    count = 0
    pairs = itertools.zip_longest(records(arguments.first), records(arguments.second))
    try:
        for count, (item_a, item_b) in enumerate(pairs, 1):
            if item_a is None or item_b is None:
                print(f"FAIL gds compare: one stream ends at record {count}")
                return 1
            if item_a[1] != item_b[1]:
                print(f"FAIL gds compare: record {count} differs (bytes {item_a[0]} and {item_b[0]})")
                return 1
    except ValueError as error:
        print(f"FAIL gds compare: {error}")
        return 1
    if count == 0:
        print("FAIL gds compare: no record read")
        return 1
    print(f"gds compare: {count} records equal, dates left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
