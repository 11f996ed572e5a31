#!/usr/bin/env python3
"""Utilization of the notched core and of each floorplan band."""

import argparse
import json
import sys

# Once placed, each band's density must lie this close to the whole core's
DENSITY_SPREAD = 0.10
PLACED = ("PLACED", "FIRM", "LOCKED", "COVER")


def box_area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(first, second):
    return box_area([max(first[0], second[0]), max(first[1], second[1]),
                     min(first[2], second[2]), min(first[3], second[3])])


def load(path):
    try:
        with open(path) as handle:
            layout = json.load(handle)
        for key in ("core", "bands", "instances", "stage"):
            layout[key]
        return layout
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"utilization: cannot read {path}: {error}")


def band_boxes(bands):
    """Each band as a list of boxes; the array is every phase row together."""
    boxes = {}
    for name in ("south", "west", "east"):
        boxes[name] = [bands[name]]
    for phase in range(4):
        boxes[f"phase{phase}"] = bands[f"phase{phase}"]
    boxes["array"] = [box for phase in range(4) for box in bands[f"phase{phase}"]]
    return boxes


def measure(layout):
    core = layout["core"]
    notch = layout["bands"]["notch"]
    notched_core = box_area(core) - overlap(core, notch)
    used = 0.0
    fill = 0.0
    for inst in layout["instances"]:
        area = box_area(inst["box"])
        if inst["class"].startswith("CORE_SPACER") or inst["master"].startswith(("FILLER", "DECAP")):
            fill += area
            continue
        used += area
    bands = {}
    for name, boxes in band_boxes(layout["bands"]).items():
        area = sum(box_area(box) for box in boxes)
        held = 0.0
        for inst in layout["instances"]:
            if inst["master"].startswith(("FILLER", "DECAP")) or inst["status"] not in PLACED:
                continue
            held += sum(overlap(inst["box"], box) for box in boxes)
        bands[name] = {"area_um2": round(area, 2), "cells_um2": round(held, 2),
                       "density": round(held / area, 4) if area else 0.0}
    return {
        "stage": layout["stage"],
        "notched_core_um2": round(notched_core, 2),
        "cells_um2": round(used, 2),
        "utilization": round(used / notched_core, 4),
        "bands": bands,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="JSON written by the flow's dump stage")
    parser.add_argument("--json", help="also write the figures to this file")
    parser.add_argument("--limits", action="store_true",
                        help=f"fail if a band's density is over {100 * DENSITY_SPREAD:.0f} points "
                             "from the notched core's")
    arguments = parser.parse_args()

    layout = load(arguments.layout)
    figures = measure(layout)
    print(f"utilization: {figures['stage']}: cells, taps and macros {figures['cells_um2']:.1f} um2 "
          f"in a notched core of {figures['notched_core_um2']:.1f} um2: {100 * figures['utilization']:.1f}%")
    print(f"{'band':<8} {'area um2':>10} {'cells um2':>10} {'density':>8}")
    for name, band in figures["bands"].items():
        print(f"{name:<8} {band['area_um2']:>10.1f} {band['cells_um2']:>10.1f} {100 * band['density']:>7.1f}%")
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(figures, handle, indent=2)

    failed = False
    if arguments.limits:
        whole = figures["utilization"]
        for name, band in figures["bands"].items():
            if abs(band["density"] - whole) > DENSITY_SPREAD:
                print(f"utilization: FAIL: band {name} is {100 * band['density']:.1f}% full, "
                      f"over {100 * DENSITY_SPREAD:.0f} points from {100 * whole:.1f}%")
                failed = True
    print("utilization: " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
