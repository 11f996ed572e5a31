"""GDS merge of the final layout."""

import argparse
import json
import os
import re
import sys

import klayout.db as db


def draw_outline(layout, top, platform, outline_path):
    with open(os.path.join(platform, "KLayout", "asap7.lyt")) as handle:
        found = re.search(r"'DIEAREA : (\d+)/(\d+)'", handle.read())
    if not found:
        sys.exit("merge_gds: the platform's layer map has no DIEAREA layer")
    with open(outline_path) as handle:
        outline = json.load(handle)
    die_lx, die_ly, die_ux, die_uy = outline["die"]
    notch_x, notch_y, notch_ux, notch_uy = outline["notch"]
    if abs(notch_ux - die_ux) > 1e-3 or abs(notch_uy - die_uy) > 1e-3:
        sys.exit(f"merge_gds: the notch {outline['notch']} is not at the northeast corner of {outline['die']}")

    boundary = layout.layer(int(found.group(1)), int(found.group(2)))
    old = top.shapes(boundary)
    if old.size() != 1 or db.Region(old).bbox() != db.DBox(die_lx, die_ly, die_ux, die_uy).to_itype(layout.dbu):
        sys.exit(f"merge_gds: expected the die box alone on {found.group(1)}/{found.group(2)}, found {old.size()} shapes")
    old.clear()
    corners = [(die_lx, die_ly), (die_ux, die_ly), (die_ux, notch_y), (notch_x, notch_y), (notch_x, die_uy),
               (die_lx, die_uy)]
    shape = db.DPolygon([db.DPoint(x, y) for x, y in corners])
    top.shapes(boundary).insert(shape.to_itype(layout.dbu))
    print(f"merge_gds: boundary on {found.group(1)}/{found.group(2)} drawn as the L "
          + " ".join(f"({x:.3f}, {y:.3f})" for x, y in corners))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--outline", help="die and notch as JSON; without it the boundary stays the DEF's box")
    parser.add_argument("--top", default="bwl_fir")
    arguments = parser.parse_args()
    platform = arguments.platform

    # Take the layer map and reader settings from the platform's technology,
    # with pins on their .PIN datatype and labels on .LABEL
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config

    # Name the LEF files by full path, because the technology counts its own
    # from the DEF's folder and a DEF elsewhere would lose its vias
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "fakeram7_64x28.lef")]
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_placement_blockages = False
    config.produce_regions = False

    # Draw each standard cell from its library's GDS. The SRAM has no GDS and
    # stays the LEF's abstract, as a black box.
    libraries = []
    for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds", "asap7sc7p5t_28_R_220121a.gds"):
        library = db.Layout()
        library.read(os.path.join(platform, "gds", name))
        libraries.append(library)
        print(f"merge_gds: {name}: {library.cells()} cells")
    config.macro_layouts = libraries
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge_gds: no top cell {arguments.top} in {arguments.def_file}")

    # Fail on a cell that kept no shapes, other than the SRAM
    empty = [cell.name for cell in layout.each_cell()
             if cell.is_empty() and not cell.name.startswith("fakeram7_")]
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells without shapes, such as {empty[0]}")
    vias = [cell.name for cell in layout.each_cell() if cell.name.startswith("VIA")]
    print(f"merge_gds: {layout.cells()} cells, {len(vias)} via cells")

    # Redraw the boundary as the L of the outline. The DEF's die area is a
    # rectangle, which would cover the notch that holds the trigger block.
    if arguments.outline:
        draw_outline(layout, top, platform, arguments.outline)

    layout.write(arguments.out)
    print(f"merge_gds: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
