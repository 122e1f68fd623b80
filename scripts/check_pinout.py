#!/usr/bin/env python3
# ==============================================================================
# check_pinout.py : bond pads of the merged GDS against the pinout
# ==============================================================================

import argparse
import os
import sys

# Passiv, the kit's passivation opening over each bond pad.
OPENING = (9, 0)
SHOWN = 10

failures = []


def fail(text):
    failures.append(text)
    if len(failures) <= SHOWN:
        print(f"  {text}")


def read_pinout(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 9:
                sys.exit(f"check_pinout: {path}, line {number}: {len(words)} fields, not 9")
            pad, side, signal, kind, cell, x, y, supply, instance = words
            try:
                rows.append({"pad": int(pad), "side": side, "net": signal if signal != "-" else supply,
                             "cell": cell, "x": float(x), "y": float(y), "instance": instance})
            except ValueError:
                sys.exit(f"check_pinout: {path}, line {number}: no pad number or coordinates")
    if not rows:
        sys.exit(f"check_pinout: {path} lists no pads")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Bond pads of the GDS against the pinout.")
    parser.add_argument("gds")
    parser.add_argument("pinout")
    parser.add_argument("--bondpad", required=True, help="bond pad cell")
    parser.add_argument("--top", required=True, help="top cell")
    arguments = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError:
        sys.exit("check_pinout: FAIL, this Python has no klayout module")
    if not os.path.exists(arguments.gds):
        sys.exit(f"check_pinout: FAIL, no GDS at {arguments.gds}")
    rows = read_pinout(arguments.pinout)

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"check_pinout: FAIL, the GDS has no cell {arguments.top}")
    dbu = layout.dbu
    opening = layout.find_layer(*OPENING)

    # ------------------------------------------------------------------------------
    # Bond pads and pad cells of the top cell
    # ------------------------------------------------------------------------------
    pad_cells = {row["cell"] for row in rows}
    bonds = {}
    for instance in top.each_inst():
        if instance.cell.name == arguments.bondpad:
            bonds[instance.bbox().center()] = instance
    if not bonds:
        sys.exit(f"check_pinout: FAIL, the GDS has no instance of {arguments.bondpad}")
    metals = [index for index in layout.layer_indexes()
              if layout.get_info(index).datatype == 0 and not layout.cell(arguments.bondpad).bbox(index).empty()]
    labels = [index for index in layout.layer_indexes() if not top.shapes(index).is_empty()]

    # ------------------------------------------------------------------------------
    # Each pad of the pinout
    # ------------------------------------------------------------------------------
    matched = set()
    for row in rows:
        where = f"pad {row['pad']} {row['net']} at ({row['x']:.3f}, {row['y']:.3f})"
        centre = db.Point(round(row["x"] / dbu), round(row["y"] / dbu))
        instance = bonds.get(centre)
        if instance is None:
            fail(f"{where}: no bond pad there")
            continue
        matched.add(centre)
        box = instance.bbox()

        if opening is None or layout.cell(arguments.bondpad).bbox(opening).empty():
            fail(f"{where}: the bond pad has no passivation opening on layer {OPENING[0]}/{OPENING[1]}")
        elif instance.cell.bbox(opening).transformed(instance.cplx_trans).center() != centre:
            fail(f"{where}: the passivation opening is not centred on the bond pad")

        found = []
        for index in labels:
            for shape in top.shapes(index).each_touching(box):
                if shape.is_text():
                    found.append(shape.text_string)
        if found != [row["net"]]:
            fail(f"{where}: labels {found or 'none'} on the bond pad, not '{row['net']}'")

        # The bond pad's metal with the top cell's shapes that touch it, such
        # as the exit strap, reaches the pad cell.
        reach = db.Box(box)
        for index in metals:
            for shape in top.shapes(index).each_touching(box):
                reach += shape.bbox()
        cells = [other for other in top.each_touching_inst(reach) if other.cell.name in pad_cells]
        if len(cells) != 1:
            fail(f"{where}: the bond pad's metal reaches {len(cells)} pad cells, not one")
        elif cells[0].cell.name != row["cell"]:
            fail(f"{where}: the bond pad's metal reaches a {cells[0].cell.name}, not a {row['cell']}")

    extra = [centre for centre in bonds if centre not in matched]
    for centre in extra:
        fail(f"bond pad at ({centre.x * dbu:.3f}, {centre.y * dbu:.3f}) is not in the pinout")
    if len(failures) > SHOWN:
        print(f"  and {len(failures) - SHOWN} more")

    verdict = "FAIL" if failures else "PASS"
    print(f"check_pinout: {len(rows)} pads of the pinout, {len(bonds)} bond pads in the GDS,"
          f" {len(failures)} faults: {verdict}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
