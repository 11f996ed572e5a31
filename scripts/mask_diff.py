#!/usr/bin/env python3
"""Mask comparison of two releases."""

import argparse
import collections
import concurrent.futures
import csv
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# A metal-only ECO may change these drawing layers and nothing else
METALS = range(1, 8)
VIAS = range(1, 7)

# Placement site of the standard cells, in um
SITE_WIDTH = 0.054


class MaskError(Exception):
    pass


def say(message):
    print(f"mask_diff: {message}", flush=True)


def kit_layers(platform):
    technology_path = os.path.join(platform, "KLayout", "asap7.lyt")
    if not os.path.isfile(technology_path):
        raise MaskError(f"the kit has no technology file {technology_path}")
    technology = ElementTree.parse(technology_path).getroot()
    names = {}

    # Take the LEF/DEF names first, for layers that the display file leaves unnamed (DIEAREA)
    mapping = technology.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", mapping):
        names[(int(layer), int(datatype))] = name

    # Prefer the display file's names, which cover the front-end layers too
    display_name = (technology.findtext("layer-properties_file") or "").strip()
    display_path = os.path.join(os.path.dirname(technology_path), display_name)
    if not display_name or not os.path.isfile(display_path):
        raise MaskError(f"the technology {technology_path} names no readable layer properties file")
    for entry in ElementTree.parse(display_path).getroot().iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)@\d+", (entry.findtext("source") or "").strip())
        label = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s+(\S.*)", entry.findtext("name") or "")
        if source and label and source.groups() == label.groups()[:2]:
            names[(int(source.group(1)), int(source.group(2)))] = " ".join(label.group(3).split())

    if not names:
        raise MaskError(f"no layer names in {technology_path} or {display_path}")
    return names


def layer_class(name):
    found = re.fullmatch(r"([MV])(\d+)(?: drawing)?", name)
    if found:
        level = int(found.group(2))
        if level in (METALS if found.group(1) == "M" else VIAS):
            return "allowed"
    return "frozen"


def is_routing(name):
    return re.match(r"[MV]\d+\b", name) is not None


def gds_text(key):
    return f"{key[0]}/{key[1]}"


def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise MaskError(f"{path} does not exist")
    if os.path.getsize(path) == 0:
        raise MaskError(f"{path} is empty")
    started = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f"cannot read {path}: {error}") from error
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        raise MaskError(f"{path} has the top cells {tops}, not {top_name} alone")
    top = layout.top_cell()
    if top.child_instances() == 0 or top.bbox().empty():
        raise MaskError(f"{path} holds no instances or no shapes under {top_name}")
    say(f"read {path}: {layout.cells()} cells, {top.child_instances()} instances in {top_name}, "
        f"{len(layout.layer_indexes())} layers ({time.time() - started:.1f} s)")
    return layout, top


def layer_keys(layout):
    keys = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
    return keys


def placements(layout, top, names):
    # Count a master as a via when it holds routing layers alone. The SRAM
    # abstract holds no shapes, so it counts as a cell.
    routing = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        routing[index] = is_routing(names.get((info.layer, info.datatype), ""))
    via_masters = set()
    for cell in layout.each_cell():
        used = [index for index in routing if not cell.bbox(index).empty()]
        if used and all(routing[index] for index in used):
            via_masters.add(cell.cell_index())

    placed = collections.Counter()
    for instance in top.each_inst():
        if instance.cell_index in via_masters:
            continue
        array = instance.cell_inst
        transforms = array.each_cplx_trans() if array.is_complex() else array.each_trans()
        for transform in transforms:
            placed[(instance.cell.name, str(transform))] += 1
    return placed


def flat_layer(layout, top, key):
    region = db.Region()
    texts = collections.Counter()
    index = layout.find_layer(*key)
    if index is not None:
        region.insert(top.begin_shapes_rec(index))
        labels = db.Texts(top.begin_shapes_rec(index))
        if not labels.is_empty():
            texts.update(str(text) for text in labels.each())
    region.merged_semantics = False
    return region, texts


# Both files are read before the workers start, which share them after the fork
LOADED = {}


def compare_layer(key):
    started = time.time()
    old_region, old_texts = flat_layer(*LOADED["old"], key)
    new_region, new_texts = flat_layer(*LOADED["new"], key)
    removed = old_region.not_in(new_region).count() + len(set(old_texts) - set(new_texts))
    added = new_region.not_in(old_region).count() + len(set(new_texts) - set(old_texts))
    return {
        "key": key,
        "old": old_region.count() + sum(old_texts.values()),
        "new": new_region.count() + sum(new_texts.values()),
        "removed": removed,
        "added": added,
        "seconds": time.time() - started,
    }


def compare_layers(old, new, names, jobs):
    keys = sorted(layer_keys(old[0]) | layer_keys(new[0]))
    unknown = [gds_text(key) for key in keys if key not in names]
    if unknown:
        raise MaskError(f"layers missing from the layer map of the kit: {', '.join(unknown)}")

    LOADED.update(old=old, new=new)
    rows = []
    with concurrent.futures.ProcessPoolExecutor(jobs, mp_context=multiprocessing.get_context("fork")) as pool:
        pending = [pool.submit(compare_layer, key) for key in keys]
        for position, future in enumerate(concurrent.futures.as_completed(pending), 1):
            row = future.result()
            key = row["key"]
            row.update(layer=names[key], gds=gds_text(key), kind=layer_class(names[key]))
            say(f"{position}/{len(keys)} {row['layer']} {row['gds']}: {row['old']} and {row['new']} shapes, "
                f"{row['removed'] + row['added']} changed ({row['seconds']:.1f} s)")
            if row["removed"] or row["added"]:
                rows.append(row)
    return sorted(rows, key=lambda row: row["key"])


def write_csv(path, rows, labels):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["layer", "gds", "class", "changed", f"only in {labels[0]}", f"only in {labels[1]}",
                         f"shapes in {labels[0]}", f"shapes in {labels[1]}"])
        for row in rows:
            writer.writerow([row["layer"], row["gds"], row["kind"], row["removed"] + row["added"], row["removed"],
                             row["added"], row["old"], row["new"]])


def write_rst(path, rows, labels, moved, verdict):
    header = ["Layer", "GDS", "Class", "Changed", f"Only in {labels[0]}", f"Only in {labels[1]}",
              f"Shapes in {labels[0]}", f"Shapes in {labels[1]}"]
    body = [[row["layer"], row["gds"], row["kind"]] + [str(number) for number in (
        row["removed"] + row["added"], row["removed"], row["added"], row["old"], row["new"])] for row in rows]
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["Mask comparison", "===============", "",
             f"Release {labels[1]} is compared with release {labels[0]}. A changed shape is a polygon or "
             "label, flattened to the top cell's coordinates, that one file holds on a layer and the other "
             "does not hold with exactly the same outline (or string and position). Boxes and paths are "
             "compared as their polygons, and identical copies of one shape count once.", ""]
    if rows:
        lines += [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
        lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
        lines += [rule, ""]
    else:
        lines += ["No layer differs.", ""]
    lines += [f"Cell placements (master, orientation and location) only in {labels[0]}: {moved[0]}, "
              f"only in {labels[1]}: {moved[1]}.", "", verdict, ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def counted(number, noun, plural=None):
    return f"{number} {noun if number == 1 else plural or noun + 's'}"


def layer_list(rows):
    shown = [f"{row['layer']} {row['gds']} with {counted(row['removed'] + row['added'], 'changed shape')}"
             for row in rows[:6]]
    if len(rows) > 6:
        shown.append(f"{len(rows) - 6} more")
    return "; ".join(shown)


def compare(arguments):
    started = time.time()
    names = kit_layers(arguments.platform)
    say(f"{len(names)} layers named in the kit's layer map")
    old = read_gds(arguments.old, arguments.top)
    new = read_gds(arguments.new, arguments.top)
    if old[0].dbu != new[0].dbu:
        raise MaskError(f"the database units differ, {old[0].dbu} and {new[0].dbu} um")

    # Compare the cell placements, vias left to the layers
    old_placed = placements(*old, names)
    new_placed = placements(*new, names)
    moved = (sum((old_placed - new_placed).values()), sum((new_placed - old_placed).values()))
    say(f"placements: {sum(old_placed.values())} cells in {arguments.names[0]}, {sum(new_placed.values())} in "
        f"{arguments.names[1]}, {moved[0]} only in {arguments.names[0]}, {moved[1]} only in {arguments.names[1]}")
    if not old_placed or not new_placed:
        raise MaskError("a file holds no cell instances")

    # Compare every layer of either file, flattened
    rows = compare_layers(old, new, names, arguments.jobs)
    frozen = [row for row in rows if row["kind"] == "frozen"]
    allowed = [row for row in rows if row["kind"] == "allowed"]
    for row in rows:
        say(f"{row['kind']} layer differs: {row['layer']} {row['gds']}, {counted(row['removed'], 'shape')} only in "
            f"{arguments.names[0]}, {row['added']} only in {arguments.names[1]}")

    placement = "no cell placement differs"
    if any(moved):
        placement = f"{counted(sum(moved), 'cell placement')} {'differs' if sum(moved) == 1 else 'differ'}"
    if frozen:
        verdict = (f"FAIL: {counted(len(frozen), 'frozen layer')} {'differs' if len(frozen) == 1 else 'differ'} "
                   f"({layer_list(frozen)}), and {placement}")
    elif any(moved):
        verdict = f"FAIL: no frozen layer differs, but {placement}"
    elif allowed:
        verdict = (f"PASS: {counted(len(allowed), 'layer')} {'differs' if len(allowed) == 1 else 'differ'}, "
                   f"all on M1 to M7 or V1 to V6 ({layer_list(allowed)}), and {placement}")
    else:
        verdict = f"PASS: no layer differs, and {placement}"

    if arguments.csv:
        write_csv(arguments.csv, rows, arguments.names)
    if arguments.rst:
        write_rst(arguments.rst, rows, arguments.names, moved, verdict)
    say(f"compared in {time.time() - started:.0f} s")
    say(verdict)
    return 1 if verdict.startswith("FAIL") else 0


def find_named_layer(layout, names, wanted):
    keys = [key for key, name in names.items() if name == wanted]
    if len(keys) != 1:
        raise MaskError(f"the kit's layer map names {len(keys)} layers {wanted}")
    return layout.layer(*keys[0])


def edit(arguments):
    names = kit_layers(arguments.platform)
    layout, top = read_gds(arguments.source, arguments.top)
    dbu_distance = round(arguments.distance / layout.dbu)
    center = top.bbox().center()

    # Move one logic cell east, without its wires
    if arguments.kind == "move-cell":
        placed = placements(layout, top, names)
        logic = sorted((instance for instance in top.each_inst()
                        if (instance.cell.name, str(instance.trans)) in placed
                        and not re.match(r"(FILLER|DECAP|TAPCELL)", instance.cell.name)),
                       key=lambda instance: ((db.Point() + instance.trans.disp).distance(center), instance.cell.name))
        if not logic:
            raise MaskError("no logic cell to move")
        instance = logic[0]
        before = instance.trans.disp
        instance.transform(db.Trans(dbu_distance, 0))
        say(f"moved {instance.cell.name} at ({before.x * layout.dbu:.3f}, {before.y * layout.dbu:.3f}) "
            f"by {arguments.distance:.3f} um east")

    # Lengthen one wire of the top cell on M3
    elif arguments.kind == "m3-wire":
        layer = find_named_layer(layout, names, "M3 drawing")
        paths = sorted((shape for shape in top.shapes(layer).each() if shape.is_path()),
                       key=lambda shape: (shape.bbox().center().distance(center), str(shape.path)))
        if not paths:
            raise MaskError("no M3 wire in the top cell")
        shape = paths[0]
        points = list(shape.path.each_point())
        step = points[-1] - points[-2]
        length = max(abs(step.x), abs(step.y))
        points[-1] = points[-1] + db.Vector(step.x * dbu_distance // length, step.y * dbu_distance // length)
        path = shape.path
        before = str(path)
        path.points = points
        shape.path = path
        say(f"lengthened the M3 wire {before} by {arguments.distance:.3f} um")

    # Add a square on M8, on the boundary layer or on a layer that the kit does not name
    else:
        if arguments.kind == "m8-shape":
            layer = find_named_layer(layout, names, "M8 drawing")
        elif arguments.kind == "boundary-shape":
            layer = find_named_layer(layout, names, "DIEAREA")
        else:
            number = next(number for number in range(255, 0, -1) if (number, 0) not in names)
            layer = layout.layer(number, 0)
        square = db.Box(-dbu_distance // 2, -dbu_distance // 2, dbu_distance // 2, dbu_distance // 2).moved(
            center - db.Point())
        top.shapes(layer).insert(square)
        info = layout.get_info(layer)
        say(f"added a square of {arguments.distance:.3f} um on {info.layer}/{info.datatype} at "
            f"({center.x * layout.dbu:.3f}, {center.y * layout.dbu:.3f})")

    layout.write(arguments.out)
    say(f"wrote {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", ""), "platforms", "asap7"), help="the ASAP7 platform folder")
    parser.add_argument("--top", default="bwl_fir")
    commands = parser.add_subparsers(dest="command", required=True)

    comparison = commands.add_parser("compare", help="compare two GDS files layer by layer")
    comparison.add_argument("old")
    comparison.add_argument("new")
    comparison.add_argument("--names", nargs=2, default=["old", "new"], metavar=("OLD", "NEW"),
                            help="release names for the report")
    comparison.add_argument("--rst", help="table of the differing layers, as reStructuredText")
    comparison.add_argument("--csv", help="table of the differing layers, as CSV")
    comparison.add_argument("--jobs", type=int, default=2, help="worker processes")

    editing = commands.add_parser("edit", help="write a changed copy of a GDS file")
    editing.add_argument("kind", choices=["move-cell", "m3-wire", "m8-shape", "boundary-shape", "unknown-layer"])
    editing.add_argument("source")
    editing.add_argument("out")
    editing.add_argument("--distance", type=float, default=3 * SITE_WIDTH,
                         help="move, lengthening or square size in um (default three sites)")
    arguments = parser.parse_args()

    try:
        return compare(arguments) if arguments.command == "compare" else edit(arguments)
    except MaskError as error:
        say(f"FAIL: {error}")
        return 1
    except Exception as error:
        say(f"FAIL: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
