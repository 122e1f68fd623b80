#!/usr/bin/env python3
# ==============================================================================
# gds_compare.py : two GDS streams equal record by record, or layer by layer
# ==============================================================================
#
# A rebuilt GDS differs from an earlier one in the dates of its library and
# structure headers alone, when the layout is the same. This compares every
# record of the two streams with those dates masked, and fails at the first
# record that differs or where one stream ends first.
#
# With --layers, the elements of each structure are compared as sets, and
# every difference is put to its layer and datatype. A reference that differs
# counts on every layer that the structure it places draws on, so a moved cell
# shows on its device layers. The check fails where a layer outside the ones
# named differs.

import argparse
import collections
import hashlib
import re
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


ELEMENTS = (0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x2D, 0x15)  # BOUNDARY PATH SREF AREF TEXT BOX NODE
REFERENCES = (0x0A, 0x0B)
LAYER, TYPES, SNAME, ENDEL, STRNAME, ENDSTR = 0x0D, (0x0E, 0x16, 0x2E, 0x26), 0x12, 0x11, 0x06, 0x07


def structures(path):
    """Per structure: element digests by (layer, datatype), and references by name."""
    drawn = collections.defaultdict(collections.Counter)
    placed = collections.defaultdict(collections.Counter)
    name, element, key = None, None, None
    for _, record in records(path):
        kind = record[2]
        if kind == STRNAME:
            name = record[4:].rstrip(b"\0").decode()
        elif kind in ELEMENTS:
            element, key = [record], None
        elif element is not None:
            element.append(record)
            if kind == LAYER:
                layer = struct.unpack(">h", record[4:6])[0]
            elif kind in TYPES:
                key = (layer, struct.unpack(">h", record[4:6])[0])
            elif kind == SNAME:
                key = record[4:].rstrip(b"\0").decode()
            elif kind == ENDEL:
                digest = hashlib.sha1(b"".join(element)).digest()
                if element[0][2] in REFERENCES:
                    placed[name][(key, digest)] += 1
                else:
                    drawn[name][(key, digest)] += 1
                element = None
        elif kind == ENDSTR:
            name = None
    return drawn, placed


def layers_of(name, drawn, placed, found):
    if name not in found:
        found[name] = set()
        layers = {key for key, _ in drawn.get(name, {})}
        for (child, _), _ in placed.get(name, {}).items():
            layers |= layers_of(child, drawn, placed, found)
        found[name] = layers
    return found[name]


def layer_names(path):
    """Names by (layer, datatype) from a KLayout layer-properties file."""
    names = {}
    with open(path) as handle:
        text = handle.read()
    for name, layer, datatype in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+)/(\d+)[^<]*</source>", text):
        names.setdefault((int(layer), int(datatype)), name)
    return names


def compare_layers(first, second, layer_map, allowed):
    drawn_a, placed_a = structures(first)
    drawn_b, placed_b = structures(second)
    found_a, found_b = {}, {}
    differ = collections.defaultdict(lambda: [0, 0])
    for name in set(drawn_a) | set(drawn_b) | set(placed_a) | set(placed_b):
        for side, (mine, theirs) in enumerate(((drawn_a, drawn_b), (drawn_b, drawn_a))):
            for (key, _), count in (mine.get(name, collections.Counter())
                                    - theirs.get(name, collections.Counter())).items():
                differ[key][side] += count
        for side, (mine, theirs, drawn, placed, found) in enumerate(
                ((placed_a, placed_b, drawn_a, placed_a, found_a), (placed_b, placed_a, drawn_b, placed_b, found_b))):
            for (child, _), count in (mine.get(name, collections.Counter())
                                      - theirs.get(name, collections.Counter())).items():
                for key in layers_of(child, drawn, placed, found):
                    differ[key][side] += count
    names = layer_names(layer_map) if layer_map else {}
    every = set()
    for drawn in (drawn_a, drawn_b):
        for counter in drawn.values():
            every |= {key for key, _ in counter}
    failed = 0
    print(f"{'layer':>9}  {'name':<24} {'only first':>11} {'only second':>12}  verdict")
    for key in sorted(every | set(differ)):
        label = names.get(key, "")
        only_a, only_b = differ.get(key, (0, 0))
        if not only_a and not only_b:
            verdict = "equal"
        elif label.split(".")[0] in allowed:
            verdict = "differs, allowed"
        else:
            verdict = "differs, FAIL"
            failed += 1
        print(f"{key[0]:>5}/{key[1]:<3}  {label:<24} {only_a:>11} {only_b:>12}  {verdict}")
    if not every:
        print("FAIL gds compare: no layer read")
        return 1
    if failed:
        print(f"FAIL gds compare: {failed} layers outside {' '.join(allowed) or 'none'} differ")
        return 1
    print(f"gds compare: {len(every)} layers read, only {' '.join(allowed) or 'none'} may differ, and no other does")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--layers", nargs="*", help="compare by layer; these layer names may differ")
    parser.add_argument("--layer-map", required="--layers" in sys.argv,
                        help="the kit's KLayout layer properties, for names")
    arguments = parser.parse_args()
    if arguments.layers is not None:
        try:
            return compare_layers(arguments.first, arguments.second, arguments.layer_map, arguments.layers)
        except ValueError as error:
            print(f"FAIL gds compare: {error}")
            return 1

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
