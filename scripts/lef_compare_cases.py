#!/usr/bin/env python3
"""Broken copies of a block abstract for the LEF comparison."""

import argparse
import os
import re
import sys
from decimal import Decimal

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lef_compare  # noqa: E402
from lef_compare import number  # noqa: E402

# ASAP7 placement site
SITE_WIDTH = Decimal("0.054")
ROW_HEIGHT = Decimal("0.27")

PITCH = re.compile(r"^\s*PITCH\s+[0-9.]+(\s+[0-9.]+)?\s*;")
RECT = re.compile(r"^(\s*RECT\s+(?:MASK\s+\S+\s+)?)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;\s*)$")


def fail(message):
    print(f"lef_compare_cases: FAIL: {message}")
    sys.exit(1)


def read_pitches(path):
    """Track pitch of each routing layer, across its preferred direction."""
    pitches = {}
    horizontal = set()
    layer = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split("#")[0].replace(";", " ").split()
                if words[:1] == ["LAYER"] and len(words) == 2:
                    layer = words[1]
                elif words[:1] == ["END"]:
                    layer = None
                elif words[:2] == ["DIRECTION", "HORIZONTAL"] and layer:
                    horizontal.add(layer)
                elif PITCH.match(line) and layer:
                    pitches.setdefault(layer, [Decimal(word) for word in words[1:3]])
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not pitches:
        fail(f"{path} gives no layer pitch")
    return {layer: values[-1] if layer in horizontal else values[0] for layer, values in pitches.items()}


def moved_rect(line, dx, dy):
    match = RECT.match(line)
    if not match:
        fail(f"not a RECT line: {line.strip()}")
    lx, ly, ux, uy = (Decimal(value) for value in match.group(2, 3, 4, 5))
    values = (lx + dx, ly + dy, ux + dx, uy + dy)
    return match.group(1) + " ".join(number(value) for value in values) + match.group(6)


def single_rect(pin):
    return len(pin.shapes) == 1 and pin.shapes[0].kind == "RECT"


def layer_line(lines, shape):
    """Line of the LAYER statement above a shape."""
    for index in range(shape.line - 1, 0, -1):
        if lines[index - 1].split()[:1] == ["LAYER"]:
            return index
    fail(f"no LAYER statement above line {shape.line}")


class Cases:
    def __init__(self, source, pitches, out):
        self.abstract = lef_compare.Abstract(source)
        if self.abstract.errors:
            fail(f"{source} cannot be read: {self.abstract.errors[0]}")
        self.lines = self.abstract.lines
        self.pitches = pitches
        self.out = out
        self.order, _ = lef_compare.pin_order(self.abstract, lef_compare.outline_sides(self.abstract.outline))

    def write(self, case, lines, what, end="\n"):
        path = os.path.join(self.out, f"{case}.lef")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + end)
        print(f"lef_compare_cases: {path}: {what}")

    def neighbours(self):
        """Pairs of signal pins next to each other along a side, with the
        side and the gap between their centres."""
        pins = self.abstract.pins
        for (side, _), names in sorted(self.order.items()):
            vertical = side in ("west", "east")
            for first, second in zip(names, names[1:]):
                if not (single_rect(pins[first]) and single_rect(pins[second])):
                    continue
                centres = []
                for name in (first, second):
                    lx, ly, ux, uy = pins[name].shapes[0].box()
                    centres.append((ly + uy) / 2 if vertical else (lx + ux) / 2)
                yield side, pins[first], pins[second], centres[1] - centres[0]

    def pin_track(self):
        # Move the lower pin of a wide gap, so the order along the side stays
        for side, pin, _, gap in self.neighbours():
            layer = pin.shapes[0].layer
            pitch = self.pitches.get(layer)
            if pitch and gap > 2 * pitch:
                vertical = side in ("west", "east")
                lines = list(self.lines)
                line = pin.shapes[0].line
                lines[line - 1] = moved_rect(lines[line - 1], 0 if vertical else pitch, pitch if vertical else 0)
                direction = "north" if vertical else "east"
                self.write("pin_track", lines, f"{pin.name} moved one {layer} track ({number(pitch)} um) {direction}")
                return
        fail("no signal pin with a free track beside it")

    def pin_layer(self):
        # Put a pin on the other pin layer of its side
        for side, pin, _, _ in self.neighbours():
            layer = pin.shapes[0].layer
            others = sorted({self.abstract.pins[name].shapes[0].layer for key, names in self.order.items()
                             if key[0] == side for name in names if single_rect(self.abstract.pins[name])}
                            - {layer})
            if others:
                lines = list(self.lines)
                index = layer_line(lines, pin.shapes[0])
                lines[index - 1] = lines[index - 1].replace(f"LAYER {layer} ", f"LAYER {others[0]} ")
                self.write("pin_layer", lines, f"{pin.name} moved from {layer} to {others[0]}")
                return
        fail("no side with pins on two layers")

    def pins_swapped(self):
        # Swap the shapes of two neighbours on one layer
        for side, first, second, _ in self.neighbours():
            if first.shapes[0].layer == second.shapes[0].layer:
                lines = list(self.lines)
                one, other = first.shapes[0].line, second.shapes[0].line
                lines[one - 1], lines[other - 1] = lines[other - 1], lines[one - 1]
                self.write("pins_swapped", lines, f"{first.name} and {second.name} swapped on the {side} side")
                return
        fail("no two neighbouring pins on one layer")

    def size(self):
        lines = list(self.lines)
        for index, line in enumerate(lines):
            words = line.split()
            if words[:1] == ["SIZE"] and len(words) >= 4:
                width = Decimal(words[1]) + SITE_WIDTH
                lines[index] = line.replace(f"SIZE {words[1]} ", f"SIZE {number(width)} ")
                self.write("size", lines, f"SIZE widened by one site to {number(width)} um")
                return
        fail("no SIZE statement")

    def notch(self):
        # Raise the floor of the notch by one row
        polygons = [shape for shape in self.abstract.outline if shape.kind == "POLYGON"]
        if not polygons:
            fail("no POLYGON on the OVERLAP layer")
        shape = polygons[0]
        heights = sorted({y for _, y in shape.points})
        floors = heights[1:-1]
        if not floors:
            fail(f"the outline {shape} has no notch")
        floor = floors[0]
        text = self.lines[shape.line - 1]
        words = text.split()
        if words[0] != "POLYGON" or words[-1] != ";":
            fail(f"the outline is not one POLYGON line: {text.strip()}")
        values = words[1:-1]
        for index in range(1, len(values), 2):
            if Decimal(values[index]) == floor:
                values[index] = number(floor + ROW_HEIGHT)
        lines = list(self.lines)
        lines[shape.line - 1] = text[:len(text) - len(text.lstrip())] + " ".join(["POLYGON"] + values + [";"])
        self.write("notch", lines, f"notch floor on OVERLAP raised by one row, from {number(floor)} "
                                   f"to {number(floor + ROW_HEIGHT)} um")

    def supply_shape(self):
        for name in lef_compare.SUPPLY_PINS:
            pin = self.abstract.pins.get(name)
            if pin and len(pin.shapes) > 1:
                lines = list(self.lines)
                del lines[pin.shapes[0].line - 1]
                self.write("supply_shape", lines, f"{name} without its stripe {pin.shapes[0]}")
                return
        fail("no supply pin with two shapes or more")

    def truncated(self):
        # Cut the file in the middle of a pin's shape, halfway down the pins
        pins = list(self.abstract.pins.values())
        shape = pins[len(pins) // 2].shapes[0]
        text = self.lines[shape.line - 1]
        lines = self.lines[:shape.line - 1] + [text[:len(text) // 2]]
        self.write("truncated", lines, f"cut at line {shape.line}, in PIN {pins[len(pins) // 2].name}", end="")

    def empty(self):
        path = os.path.join(self.out, "empty.lef")
        open(path, "w").close()
        print(f"lef_compare_cases: {path}: no content")

    def second_macro(self):
        start = self.abstract.macro_line
        end = next(index for index in range(len(self.lines), 0, -1)
                   if self.lines[index - 1].split() == ["END", self.abstract.macro])
        copy = [line.replace(self.abstract.macro, f"{self.abstract.macro}_copy")
                if line.split()[:1] in (["MACRO"], ["FOREIGN"]) or line.split() == ["END", self.abstract.macro]
                else line for line in self.lines[start - 1:end]]
        lines = self.lines[:end] + [""] + copy + self.lines[end:]
        self.write("second_macro", lines, f"a copy of MACRO {self.abstract.macro} after it")

    def obs_moved(self):
        # Shift one obstruction south by a track of its layer, which must pass
        for layer, shapes in self.abstract.obstructions.items():
            pitch = self.pitches.get(layer)
            rects = [shape for shape in shapes if shape.kind == "RECT"]
            if pitch and rects:
                lines = list(self.lines)
                line = rects[-1].line
                lines[line - 1] = moved_rect(lines[line - 1], 0, -pitch)
                self.write("obs_moved", lines, f"OBS {rects[-1]} moved one track ({number(pitch)} um) south")
                return
        fail("no obstruction on a routing layer")

    def pins_reordered(self):
        # Move the first PIN statement behind the last, which must pass
        pins = list(self.abstract.pins.values())
        first, last = pins[0], pins[-1]
        first_end = next(index for index in range(first.line, len(self.lines) + 1)
                         if self.lines[index - 1].split() == ["END", first.name])
        last_end = next(index for index in range(last.line, len(self.lines) + 1)
                        if self.lines[index - 1].split() == ["END", last.name])
        lines = (self.lines[:first.line - 1] + self.lines[first_end:last_end]
                 + self.lines[first.line - 1:first_end] + self.lines[last_end:])
        self.write("pins_reordered", lines, f"PIN {first.name} written after PIN {last.name}")


CASES = ("pin_track", "pin_layer", "pins_swapped", "size", "notch", "supply_shape", "truncated", "empty",
         "second_macro", "obs_moved", "pins_reordered")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract to copy")
    parser.add_argument("--tech", required=True, help="technology LEF with the layer pitches")
    parser.add_argument("--out", required=True, help="folder of the copies")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    print(f"lef_compare_cases: copies of {arguments.lef} in {arguments.out}")
    cases = Cases(arguments.lef, read_pitches(arguments.tech), arguments.out)
    for case in CASES:
        getattr(cases, case)()
    return 0


if __name__ == "__main__":
    sys.exit(main())
