#!/usr/bin/env python3
"""Read back the block's GDS."""

import argparse
import json
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder")
    parser.add_argument("--lef", required=True, help="the block's abstract, for its pin names")
    parser.add_argument("--outline", required=True, help="die and notch of the layout, as JSON")
    parser.add_argument("--top", default="bwl_fir")
    arguments = parser.parse_args()
    name = os.path.basename(arguments.gds)

    with open(arguments.outline) as handle:
        outline = json.load(handle)
    die_lx, die_ly, die_ux, die_uy = outline["die"]
    notch_x, notch_y = outline["notch"][:2]

    # Take the die outline's layer from the platform's layer map
    with open(os.path.join(arguments.platform, "KLayout", "asap7.lyt")) as handle:
        found = re.search(r"'DIEAREA : (\d+)/(\d+)'", handle.read())
    if not found:
        sys.exit("gds_read: the platform's layer map has no DIEAREA layer")
    outline_layer = (int(found.group(1)), int(found.group(2)))

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        sys.exit(f"gds_read: {name} has the top cells {tops}, not {arguments.top} alone")
    top = layout.top_cell()
    box = top.dbbox()
    instances = sum(1 for _ in top.each_inst())
    print(f"read_back: gds {name}: top cell {top.name}, {box.width():.3f} x {box.height():.3f} um, "
          f"{instances} instances of {layout.cells() - 1} cells")

    # Compare the pin labels with the abstract's pins
    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text.string)
    with open(arguments.lef) as handle:
        pins = set(re.findall(r"^\s*PIN\s+(\S+)", handle.read(), re.MULTILINE))
    print(f"read_back: gds {name}: {len(labels)} pin labels, {len(pins)} pins in {os.path.basename(arguments.lef)}")

    # Hold the boundary layer to the L of the outline
    faults = []
    corners = [(die_lx, die_ly), (die_ux, die_ly), (die_ux, notch_y), (notch_x, notch_y), (notch_x, die_uy),
               (die_lx, die_uy)]
    expected = db.Region(db.DPolygon([db.DPoint(x, y) for x, y in corners]).to_itype(layout.dbu))
    boundary_index = layout.find_layer(*outline_layer)
    boundary = db.Region() if boundary_index is None else db.Region(top.begin_shapes_rec(boundary_index))
    drawn = "; ".join(" ".join(f"({point.x * layout.dbu:.3f}, {point.y * layout.dbu:.3f})"
                               for point in polygon.each_point_hull()) for polygon in boundary.merged().each())
    print(f"read_back: gds {name}: boundary {outline_layer[0]}/{outline_layer[1]} holds "
          f"{boundary.count()} shapes: {drawn or 'none'}")
    if boundary.is_empty() or not (boundary.merged() ^ expected).is_empty():
        faults.append(f"the boundary on {outline_layer[0]}/{outline_layer[1]} is not the L of the outline, "
                      f"{' '.join(f'({x:.3f}, {y:.3f})' for x, y in corners)}")

    # Count what lies in the notch, each layer on its own, searching the
    # whole hierarchy. Shapes that only touch the notch's edges are not in it.
    notch = db.DBox(notch_x, notch_y, box.right + 1.0, box.top + 1.0).to_itype(layout.dbu).enlarged(-1, -1)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.begin_shapes_rec_overlapping(index, notch)
        count = 0
        while not shapes.at_end():
            count += 1
            shapes.next()
        # The search goes by bounding box, and the L's box covers the notch,
        # so the boundary is left to the check above
        if count == 0 or (info.layer, info.datatype) == outline_layer:
            continue
        faults.append(f"{count} shapes on {info.layer}/{info.datatype} lie in the notch")

    if labels != pins:
        faults.append(f"labels without a pin: {sorted(labels - pins)}, pins without a label: {sorted(pins - labels)}")
    for fault in faults:
        print(f"gds_read: FAIL: {fault}")
    if faults:
        sys.exit(1)
    print(f"gds_read: PASS: every pin has its label, the boundary is the L and no drawn layer reaches into "
          f"the notch x > {notch_x:.3f} um, y > {notch_y:.3f} um")


if __name__ == "__main__":
    main()
