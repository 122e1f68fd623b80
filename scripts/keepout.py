#!/usr/bin/env python3
# ==============================================================================
# keepout.py : keep-out box from the DEF and the fill it holds
# ==============================================================================

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree


def read_blockages(path):
    """DEF units, die and the blockage rectangles, by layer or PLACEMENT."""
    scale, die, blockages = None, None, []
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif words[0] == "BLOCKAGES":
                for statement in handle:
                    if statement.startswith("END BLOCKAGES"):
                        break
                    kind = re.match(r"\s*-\s+(LAYER\s+(\S+)|PLACEMENT)", statement)
                    values = [int(value) for value in re.findall(r"-?\d+", statement.split("RECT", 1)[-1])]
                    if not kind or "RECT" not in statement or len(values) != 4:
                        sys.exit(f"keepout: {path}: blockage '{statement.strip()}' is no rectangle")
                    blockages.append((kind.group(2) or "PLACEMENT", tuple(values)))
                break
    if scale is None or die is None:
        sys.exit(f"keepout: {path} has no UNITS or DIEAREA")
    return scale, die, blockages


def purpose_layers(path):
    """GDS layer and datatype of the fill and no-fill purposes in the kit's
    layer list, by layer name."""
    found = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name, source = properties.findtext("name"), properties.findtext("source")
        if not name or not source or "." not in name:
            continue
        layer, purpose = name.split(".", 1)
        if purpose in ("filler", "nofill"):
            number, datatype = source.split("@")[0].split("/")
            found.setdefault(layer, {})[purpose] = (int(number), int(datatype))
    found = {layer: purposes for layer, purposes in found.items() if "filler" in purposes}
    if not found:
        sys.exit(f"keepout: {path} names no fill layers")
    return found


def main():
    parser = argparse.ArgumentParser(description="Keep-out box and the fill in it.")
    parser.add_argument("def_file")
    parser.add_argument("gds")
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    scale, die, blockages = read_blockages(arguments.def_file)
    placement = [box for kind, box in blockages if kind == "PLACEMENT"]
    if len(placement) != 1:
        sys.exit(f"keepout: {len(placement)} placement blockages in the DEF, not one")
    box = placement[0]
    layers = [kind for kind, other in blockages if kind != "PLACEMENT" and other == box]
    others = [kind for kind, other in blockages if other != box]
    if others:
        sys.exit(f"keepout: blockages on {', '.join(others)} lie elsewhere than the keep-out")

    import klayout.db as db
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"keepout: no cell {arguments.top} in {arguments.gds}")
    ratio = scale * layout.dbu
    area = db.Box(*(round(value / ratio) for value in box))
    window = db.Region(area)
    box_area = area.width() * area.height() * layout.dbu ** 2

    # ------------------------------------------------------------------------------
    # Fill inside the box, by layer
    # ------------------------------------------------------------------------------
    def inside(number, datatype):
        """Shapes wholly inside the box, shapes across its edge, and the area
        inside; None where the GDS lacks the layer."""
        index = layout.find_layer(number, datatype)
        if index is None:
            return None
        shapes = db.Region(top.begin_shapes_rec_touching(index, area)).overlapping(window)
        within = shapes.inside(window).count()
        return within, shapes.count() - within, (shapes & window).area() * layout.dbu ** 2

    rows = []
    for name, purposes in purpose_layers(arguments.layers).items():
        fill = inside(*purposes["filler"])
        if fill is None:
            continue
        marker = inside(*purposes["nofill"]) if "nofill" in purposes else None
        rows.append((name, purposes["filler"], fill, marker[2] if marker else 0.0))
    if not rows:
        sys.exit(f"keepout: {arguments.gds} holds no fill layer of the kit")

    microns = [value / scale for value in box]
    lines = [
        "# keepout.txt : keep-out box of the chip and the fill that it holds",
        f"# Generated by scripts/keepout.py from the final DEF and the merged GDS of run {arguments.run}"
        f" (commit {arguments.commit}).",
        "# Do not edit: make handoff writes it again.",
        "",
        f"die          {die[2] / scale:.3f} x {die[3] / scale:.3f} um",
        f"keep-out     ({microns[0]:.3f}, {microns[1]:.3f}) to ({microns[2]:.3f}, {microns[3]:.3f}) um,"
        f" {microns[2] - microns[0]:.3f} x {microns[3] - microns[1]:.3f} um",
        f"to die edge  east {die[2] / scale - microns[2]:.3f} um, north {die[3] / scale - microns[3]:.3f} um",
        f"blocked      placement, routing on {' '.join(layers) if layers else 'no layer'}",
        "",
        "Fill in the keep-out by layer: tiles wholly inside, tiles across its edge, the area and",
        "coverage inside, and the area that a no-fill marker covers there.",
        "",
        f"{'layer':<12} {'fill':>7} {'inside':>7} {'across':>7} {'area (um2)':>11} {'coverage':>9} {'no-fill (um2)':>14}",
    ]
    for name, (number, datatype), (within, across, covered), marked in rows:
        lines.append(f"{name:<12} {f'{number}/{datatype}':>7} {within:>7} {across:>7} {covered:>11.0f}"
                     f" {100 * covered / box_area:>8.1f}% {marked:>14.0f}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"keepout: {len(rows)} fill layers, {sum(row[2][0] + row[2][1] for row in rows)} fill shapes in the keep-out"
          f" to {arguments.output}")


if __name__ == "__main__":
    main()
