#!/usr/bin/env python3
"""Block abstract against a reference abstract."""

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from fractions import Fraction

TOKEN = re.compile(r'"[^"]*"|#.*|;|[^\s;"#]+')
BLOCK_KEYWORDS = {"MACRO", "PIN", "PORT", "OBS", "UNITS", "PROPERTYDEFINITIONS", "END"}
LIBRARY_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                      "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"}
UNIT_STATEMENTS = {"DATABASE", "TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "FREQUENCY"}
MACRO_FIELDS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "EEQ", "SOURCE", "FIXEDMASK"}
PIN_PROPERTIES = {"SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}
COMPARED_FIELDS = ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "FOREIGN")
SUPPLY_PINS = ("VDD", "VSS")
OUTLINE_LAYER = "OVERLAP"
SIDES = {(-1, 0): "west", (1, 0): "east", (0, -1): "south", (0, 1): "north"}


def say(message):
    print(f"lef_compare: {message}")


def count(amount, noun):
    return f"{amount} {noun}" if amount == 1 else f"{amount} {noun}s"


def number(value):
    text = f"{Decimal(value).normalize():f}"
    return "0" if text == "-0" else text


class LefError(Exception):
    pass


class Shape:
    def __init__(self, layer, kind, mask, points, line):
        self.layer = layer
        self.kind = kind
        self.mask = mask
        self.line = line
        if kind == "RECT":
            (x1, y1), (x2, y2) = points
            points = ((min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2)))
        elif kind == "POLYGON":
            points = canonical_polygon(points)
        self.points = points
        self.key = (layer, kind, mask, points)

    def box(self):
        xs = [x for x, _ in self.points]
        ys = [y for _, y in self.points]
        return min(xs), min(ys), max(xs), max(ys)

    def vertices(self):
        if self.kind == "RECT":
            (lx, ly), (ux, uy) = self.points
            return ((lx, ly), (ux, ly), (ux, uy), (lx, uy))
        return self.points

    def __str__(self):
        mask = f"MASK {self.mask} " if self.mask else ""
        coordinates = " ".join(f"{number(x)} {number(y)}" for x, y in self.points)
        return f"{self.layer} {self.kind} {mask}{coordinates}"


def canonical_polygon(points):
    """Start at the lowest vertex and run counterclockwise, so that the same
    polygon written from another vertex compares equal."""
    points = list(points)
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    twice_area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))
    if twice_area < 0:
        points.reverse()
    start = points.index(min(points, key=lambda point: (point[1], point[0])))
    return tuple(points[start:] + points[:start])


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.direction = None
        self.use = None
        self.properties = {}
        self.ports = 0
        self.shapes = []

    def supply(self):
        return self.name in SUPPLY_PINS or self.use in ("POWER", "GROUND")


class Abstract:
    def __init__(self, path):
        self.path = path
        self.errors = []
        self.units = None
        self.macro = None
        self.macro_line = None
        self.fields = {}
        self.properties = []
        self.pins = {}
        self.obstructions = {}
        self.outline = []
        self.library_end = False
        self.lines = []
        try:
            with open(path) as handle:
                self.lines = handle.read().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            self.errors.append(f"cannot read {path}: {error}")
            return
        if not any(line.strip() for line in self.lines):
            self.errors.append(f"{path} is empty")
            return
        self.parse()

    def error(self, line, message):
        self.errors.append(f"{self.path}:{line}: {message}")

    def statements(self):
        pending = []
        start = None
        for index, text in enumerate(self.lines, 1):
            tokens = TOKEN.findall(text)
            comment = next((place for place, token in enumerate(tokens) if token.startswith("#")), None)
            tokens = tokens[:comment]
            if not tokens:
                continue
            if tokens[0] in BLOCK_KEYWORDS and ";" not in tokens:
                if pending:
                    self.error(start, f"no ';' before line {index}: {' '.join(pending)}")
                    pending = []
                yield index, tokens
                continue
            for token in tokens:
                if not pending:
                    start = index
                if token == ";":
                    yield start, pending
                    pending = []
                else:
                    pending.append(token)
        if pending:
            self.error(start, f"no ';' before the end of the file: {' '.join(pending)}")

    def value(self, token):
        try:
            value = Decimal(token)
        except InvalidOperation:
            raise LefError(f"'{token}' is not a number")
        if not value.is_finite():
            raise LefError(f"'{token}' is not a number")
        if self.units and (value * self.units) % 1:
            raise LefError(f"{token} is off the grid of {self.units} database units per micron")
        return value

    def points(self, tokens):
        if len(tokens) % 2:
            raise LefError("odd number of coordinates")
        values = [self.value(token) for token in tokens]
        return tuple(zip(values[0::2], values[1::2]))

    def shape(self, layer, tokens, line):
        kind = tokens[0]
        rest = tokens[1:]
        mask = None
        if rest[:1] == ["MASK"]:
            if len(rest) < 2:
                raise LefError("MASK without a number")
            mask = rest[1]
            rest = rest[2:]
        if kind == "RECT":
            if len(rest) != 4:
                raise LefError("RECT needs four coordinates")
            return Shape(layer, kind, mask, self.points(rest), line)
        if kind == "POLYGON":
            if len(rest) < 6:
                raise LefError("POLYGON needs three points or more")
            return Shape(layer, kind, mask, self.points(rest), line)
        if kind == "VIA":
            if len(rest) != 3:
                raise LefError("VIA needs a point and a via name")
            return Shape(rest[2], kind, mask, self.points(rest[:2]), line)
        raise LefError(f"{kind} shapes are not handled")

    def parse(self):
        stack = [("LIBRARY", None, 0)]
        pin = None
        layer = None
        for line, tokens in self.statements():
            keyword = tokens[0]
            context, name, _ = stack[-1]
            try:
                if self.library_end:
                    raise LefError("statement after END LIBRARY")

                # Read the library level
                if context == "LIBRARY":
                    if keyword in LIBRARY_STATEMENTS:
                        continue
                    if tokens == ["UNITS"]:
                        stack.append(("UNITS", None, line))
                    elif tokens == ["PROPERTYDEFINITIONS"]:
                        stack.append(("PROPERTYDEFINITIONS", None, line))
                    elif keyword == "MACRO" and len(tokens) == 2:
                        if self.macro is not None:
                            self.error(line, f"a second MACRO {tokens[1]}, after MACRO {self.macro} "
                                             f"at line {self.macro_line}, so the rest is not read")
                            return
                        self.macro = tokens[1]
                        self.macro_line = line
                        stack.append(("MACRO", tokens[1], line))
                    elif tokens == ["END", "LIBRARY"]:
                        self.library_end = True
                    else:
                        raise LefError("not understood")

                elif context == "UNITS":
                    if tokens == ["END", "UNITS"]:
                        stack.pop()
                    elif tokens[:2] == ["DATABASE", "MICRONS"] and len(tokens) == 3:
                        self.units = self.value(tokens[2])
                    elif keyword not in UNIT_STATEMENTS:
                        raise LefError("not understood")

                elif context == "PROPERTYDEFINITIONS":
                    if tokens == ["END", "PROPERTYDEFINITIONS"]:
                        stack.pop()

                # Read the macro level
                elif context == "MACRO":
                    if keyword == "END":
                        if tokens != ["END", name]:
                            raise LefError(f"does not close MACRO {name}")
                        stack.pop()
                    elif keyword == "PIN" and len(tokens) == 2:
                        if tokens[1] in self.pins:
                            raise LefError(f"PIN {tokens[1]} again")
                        pin = Pin(tokens[1], line)
                        self.pins[pin.name] = pin
                        stack.append(("PIN", pin.name, line))
                    elif tokens == ["OBS"]:
                        layer = None
                        stack.append(("OBS", None, line))
                    elif keyword == "PROPERTY":
                        self.properties.append(" ".join(tokens[1:]))
                    elif keyword in MACRO_FIELDS and len(tokens) > 1:
                        self.macro_field(keyword, tokens[1:], line)
                    else:
                        raise LefError("not understood")

                # Read pin statements
                elif context == "PIN":
                    if keyword == "END":
                        if tokens != ["END", name]:
                            raise LefError(f"does not close PIN {name}")
                        stack.pop()
                    elif tokens == ["PORT"]:
                        pin.ports += 1
                        layer = None
                        stack.append(("PORT", None, line))
                    elif keyword == "DIRECTION" and len(tokens) in (2, 3):
                        pin.direction = " ".join(tokens[1:])
                    elif keyword == "USE" and len(tokens) == 2:
                        pin.use = tokens[1]
                    elif keyword in PIN_PROPERTIES or keyword.startswith("ANTENNA"):
                        pin.properties.setdefault(keyword, []).append(" ".join(tokens[1:]))
                    else:
                        raise LefError("not understood")

                # Read port and obstruction shapes
                elif context in ("PORT", "OBS"):
                    if tokens == ["END"]:
                        stack.pop()
                    elif keyword == "LAYER" and len(tokens) >= 2:
                        layer = " ".join(tokens[1:])
                    elif keyword == "CLASS" and context == "PORT" and len(tokens) == 2:
                        continue
                    elif keyword in ("RECT", "POLYGON", "VIA"):
                        if layer is None and keyword != "VIA":
                            raise LefError(f"{keyword} before any LAYER")
                        shape = self.shape(layer, tokens, line)
                        if context == "PORT":
                            pin.shapes.append(shape)
                        elif layer == OUTLINE_LAYER:
                            self.outline.append(shape)
                        else:
                            self.obstructions.setdefault(shape.layer, []).append(shape)
                    else:
                        raise LefError("not understood")
            except LefError as error:
                self.error(line, f"{error}: {' '.join(tokens)}")

        # Report blocks left open by a short file
        for context, name, line in reversed(stack[1:]):
            label = f"{context} {name}" if name else context
            self.errors.append(f"{self.path}: the file ends inside {label} (from line {line})")
        if self.macro is None:
            self.errors.append(f"{self.path} holds no MACRO")
        elif not self.library_end:
            self.errors.append(f"{self.path} has no END LIBRARY, so it may be cut short")

    def macro_field(self, keyword, values, line):
        if keyword in ("ORIGIN", "SIZE"):
            if keyword == "SIZE":
                if len(values) != 3 or values[1] != "BY":
                    raise LefError("SIZE must read 'SIZE width BY height'")
                values = [values[0], values[2]]
            if len(values) != 2:
                raise LefError(f"{keyword} needs two numbers")
            value = tuple(self.value(token) for token in values)
        elif keyword == "FOREIGN":
            value = (values[0],) + tuple(
                number(self.value(token)) if index < 2 else token
                for index, token in enumerate(values[1:]))
        elif keyword == "SYMMETRY":
            value = tuple(sorted(values))
        else:
            value = tuple(values)
        if keyword == "SITE":
            self.fields.setdefault(keyword, []).append(value)
        elif keyword in self.fields:
            raise LefError(f"{keyword} again")
        else:
            self.fields[keyword] = value

    def pin_shapes(self):
        return sum(len(pin.shapes) for pin in self.pins.values())


def field_text(keyword, value):
    if value is None:
        return "none"
    if keyword == "SIZE":
        return f"{number(value[0])} BY {number(value[1])}"
    if keyword == "ORIGIN":
        return f"{number(value[0])} {number(value[1])}"
    if keyword == "SITE":
        return ", ".join(" ".join(site) for site in value)
    return " ".join(value)


def inside(point, polygons):
    """Even-odd test of a point that lies on no edge and at no vertex height."""
    x, y = point
    for polygon in polygons:
        crossings = 0
        for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
            if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
                crossings += 1
        if crossings % 2:
            return True
    return False


def outline_sides(shapes):
    """Pieces of the outline's boundary as (side, coordinate, low, high)."""
    polygons = [[(Fraction(x), Fraction(y)) for x, y in shape.vertices()] for shape in shapes]
    xs = sorted({x for polygon in polygons for x, _ in polygon})
    ys = sorted({y for polygon in polygons for _, y in polygon})
    gaps = [b - a for values in (xs, ys) for a, b in zip(values, values[1:])]
    step = min(gaps) / 4 if gaps else Fraction(1, 4)
    pieces = []
    for polygon in polygons:
        for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
            if x1 != x2 and y1 != y2:
                raise LefError("the outline is not rectilinear")
            vertical = x1 == x2
            low, high = sorted((y1, y2) if vertical else (x1, x2))
            cuts = [value for value in (ys if vertical else xs) if low < value < high]
            bounds = [low] + cuts + [high]
            for start, end in zip(bounds, bounds[1:]):
                middle = (start + end) / 2
                for direction in ((-1, 0), (1, 0)) if vertical else ((0, -1), (0, 1)):
                    centre = (x1, middle) if vertical else (middle, y1)
                    out = (centre[0] + direction[0] * step, centre[1] + direction[1] * step)
                    back = (centre[0] - direction[0] * step, centre[1] - direction[1] * step)
                    if not inside(out, polygons) and inside(back, polygons):
                        pieces.append((SIDES[direction], x1 if vertical else y1, start, end))
    return pieces


def side_shapes(abstract):
    """Outline that the pins are sorted along, or else the SIZE box."""
    if abstract.outline or "SIZE" not in abstract.fields:
        return abstract.outline
    width, height = abstract.fields["SIZE"]
    x, y = (-value for value in abstract.fields.get("ORIGIN", (Decimal(0), Decimal(0))))
    return [Shape(OUTLINE_LAYER, "RECT", None, ((x, y), (x + width, y + height)), abstract.macro_line)]


def side_name(side, coordinate):
    axis = "x" if side in ("west", "east") else "y"
    return f"{side} side at {axis} = {number(Decimal(coordinate.numerator) / Decimal(coordinate.denominator))}"


def pin_order(abstract, pieces):
    """Signal pins on each side of the outline, sorted by position along it."""
    order = {}
    loose = []
    for pin in abstract.pins.values():
        if pin.supply():
            continue
        found = False
        for shape in pin.shapes:
            lx, ly, ux, uy = (Fraction(value) for value in shape.box())
            for side, coordinate, low, high in pieces:
                if side in ("west", "east"):
                    touches = lx <= coordinate <= ux and max(ly, low) < min(uy, high)
                    position = (ly + uy) / 2
                else:
                    touches = ly <= coordinate <= uy and max(lx, low) < min(ux, high)
                    position = (lx + ux) / 2
                if touches:
                    order.setdefault((side, coordinate), set()).add((position, pin.name))
                    found = True
        if not found:
            loose.append(pin.name)
    return {key: [name for _, name in sorted(entries)] for key, entries in order.items()}, loose


class Comparison:
    def __init__(self):
        self.faults = 0
        self.notes = 0

    def fault(self, message):
        print(f"lef_compare: FAIL: {message}")
        self.faults += 1

    def note(self, message):
        print(f"lef_compare: info: {message}")
        self.notes += 1


def compare_shapes(report, label, shapes, reference):
    here = Counter(shape.key for shape in shapes)
    there = Counter(shape.key for shape in reference)
    if here == there:
        return True
    layers = sorted({shape.layer for shape in shapes})
    reference_layers = sorted({shape.layer for shape in reference})
    if layers != reference_layers:
        report.fault(f"{label}: on {' '.join(layers) or 'no layer'}, "
                     f"the reference has {' '.join(reference_layers) or 'no layer'}")
        return False
    text = {shape.key: str(shape) for shape in list(shapes) + list(reference)}
    extra = sorted((here - there).elements())
    missing = sorted((there - here).elements())
    for key, reference_key in zip(extra, missing):
        report.fault(f"{label}: {text[key]}, the reference has {text[reference_key]}")
    for key in extra[len(missing):]:
        report.fault(f"{label}: {text[key]} is not in the reference")
    for key in missing[len(extra):]:
        report.fault(f"{label}: {text[key]} of the reference is missing")
    return False


def compare(built, reference):
    report = Comparison()

    # Compare the macro header
    say(f"comparing MACRO {built.macro} with MACRO {reference.macro}")
    if built.macro != reference.macro:
        report.fault(f"MACRO {built.macro}, the reference has MACRO {reference.macro}")
    if built.units != reference.units:
        report.fault(f"DATABASE MICRONS {built.units}, the reference has {reference.units}")
    for keyword in COMPARED_FIELDS:
        value = built.fields.get(keyword)
        reference_value = reference.fields.get(keyword)
        if value != reference_value:
            report.fault(f"{keyword} {field_text(keyword, value)}, "
                         f"the reference has {field_text(keyword, reference_value)}")
        elif value is not None:
            say(f"{keyword} {field_text(keyword, value)} equal")
    for keyword in sorted(set(built.fields) | set(reference.fields)):
        if keyword not in COMPARED_FIELDS and built.fields.get(keyword) != reference.fields.get(keyword):
            report.note(f"{keyword} {field_text(keyword, built.fields.get(keyword))}, "
                        f"the reference has {field_text(keyword, reference.fields.get(keyword))}")
    if built.properties != reference.properties:
        report.note("the macro's PROPERTY statements differ")

    # Compare the outline on OVERLAP
    say(f"comparing the outline on {OUTLINE_LAYER}")
    if not reference.outline:
        report.fault(f"the reference has no outline on {OUTLINE_LAYER}")
    if not built.outline:
        report.fault(f"no outline on {OUTLINE_LAYER}")
    outline_equal = False
    if built.outline and reference.outline:
        outline_equal = compare_shapes(report, "outline", built.outline, reference.outline)
    if outline_equal:
        for shape in reference.outline:
            say(f"outline {shape} equal")

    # Compare pins, directions, uses and shapes
    say(f"comparing {len(built.pins)} pins with {len(reference.pins)} pins of the reference")
    for name in reference.pins:
        if name not in built.pins:
            kind = "supply pin" if reference.pins[name].supply() else "pin"
            report.fault(f"{kind} {name} of the reference is missing")
    for name in built.pins:
        if name not in reference.pins:
            report.fault(f"pin {name} is not in the reference")
    equal_shapes = 0
    equal_pins = set()
    for name, reference_pin in reference.pins.items():
        pin = built.pins.get(name)
        if pin is None:
            continue
        faults = report.faults
        label = f"supply pin {name}" if reference_pin.supply() else f"pin {name}"
        if pin.direction != reference_pin.direction:
            report.fault(f"{label}: DIRECTION {pin.direction}, the reference has {reference_pin.direction}")
        if pin.use != reference_pin.use:
            report.fault(f"{label}: USE {pin.use}, the reference has {reference_pin.use}")
        if pin.ports != reference_pin.ports:
            report.fault(f"{label}: {pin.ports} PORT statements, the reference has {reference_pin.ports}")
        if not reference_pin.shapes:
            report.fault(f"{label} has no shape in the reference")
        if compare_shapes(report, label, pin.shapes, reference_pin.shapes):
            equal_shapes += len(pin.shapes)
        if report.faults == faults:
            equal_pins.add(name)
        if pin.properties != reference_pin.properties:
            report.note(f"{label}: other properties differ: {sorted(pin.properties)} "
                        f"against {sorted(reference_pin.properties)}")

    # Check the supply pins
    for name in SUPPLY_PINS:
        pin = reference.pins.get(name)
        if pin is None:
            report.fault(f"the reference has no supply pin {name}")
            continue
        if name in equal_pins:
            layers = " ".join(sorted({shape.layer for shape in pin.shapes}))
            say(f"supply pin {name}: USE {pin.use} and {count(len(pin.shapes), 'shape')} on {layers} equal")

    # Compare the pin order along each side
    say("comparing the pin order along each side of the outline")
    for abstract in (built, reference):
        if not abstract.outline:
            report.note(f"{abstract.path} has no outline, so its pins are sorted along the SIZE box")
    sides = 0
    try:
        order, loose = pin_order(built, outline_sides(side_shapes(built)))
        reference_order, reference_loose = pin_order(reference, outline_sides(side_shapes(reference)))
    except LefError as error:
        report.fault(str(error))
        order, loose, reference_order, reference_loose = {}, [], {}, []
    for key in sorted(set(order) | set(reference_order)):
        names = order.get(key, [])
        reference_names = reference_order.get(key, [])
        side = side_name(*key)
        if names == reference_names:
            say(f"{side}: {count(len(names), 'pin')} in the same order, from {names[0]} to {names[-1]}")
            sides += 1
            continue
        first = next((index for index, (one, other) in enumerate(zip(names, reference_names)) if one != other),
                     min(len(names), len(reference_names)))
        report.fault(f"pin order on the {side} differs from position {first + 1}: "
                     f"{' '.join(names[first:first + 4]) or 'no pin'}, "
                     f"the reference has {' '.join(reference_names[first:first + 4]) or 'no pin'} "
                     f"({count(len(names), 'pin')}, the reference has {len(reference_names)})")
    for pins, where in ((loose, "here"), (reference_loose, "in the reference")):
        if pins:
            report.note(f"{count(len(pins), 'signal pin')} on no side of the outline {where}, "
                        f"such as {' '.join(pins[:4])}")

    # Note the order of PIN statements
    names = [name for name in built.pins if name in reference.pins]
    reference_names = [name for name in reference.pins if name in built.pins]
    if names != reference_names:
        first = next(index for index, (one, other) in enumerate(zip(names, reference_names)) if one != other)
        report.note(f"PIN statements in another order from statement {first + 1}: {names[first]}, "
                    f"the reference has {reference_names[first]}")
    else:
        say("PIN statements in the same order")

    # Compare obstructions by layer
    say("comparing the layers of the obstructions")
    for layer in reference.obstructions:
        if layer not in built.obstructions:
            report.fault(f"no OBS on {layer}, the reference has {count(len(reference.obstructions[layer]), 'shape')}")
    for layer in built.obstructions:
        if layer not in reference.obstructions:
            report.fault(f"OBS on {layer}, the reference has none")
    for layer in reference.obstructions:
        if layer not in built.obstructions:
            continue
        here = Counter(shape.key for shape in built.obstructions[layer])
        there = Counter(shape.key for shape in reference.obstructions[layer])
        if here != there:
            text = {shape.key: str(shape) for shape in built.obstructions[layer] + reference.obstructions[layer]}
            extra = sorted((here - there).elements())
            missing = sorted((there - here).elements())
            example = f", such as {text[extra[0]]}" if extra else ""
            report.note(f"OBS on {layer}: {count(len(extra), 'shape')} not in the reference{example}, "
                        f"{count(len(missing), 'shape')} of the reference not here")

    # Give the verdict
    shapes = equal_shapes + (len(reference.outline) if outline_equal else 0)
    layers = len(set(built.obstructions) & set(reference.obstructions))
    if report.faults:
        say(f"FAIL: {count(report.faults, 'fault')} in {built.path} against {reference.path}")
        return 1
    say(f"PASS: {count(len(reference.pins), 'pin')}, {count(shapes, 'shape')} equal (pins and outline), "
        f"pin order equal on {count(sides, 'side')}, OBS on the same {count(layers, 'layer')}, "
        f"{count(report.notes, 'difference')} as information")
    return 0


def side_ranks(order):
    """Key each side piece by its name and its rank among pieces of that name."""
    ranked = {}
    for side in sorted({side for side, _ in order}):
        coordinates = sorted(coordinate for name, coordinate in order if name == side)
        for rank, coordinate in enumerate(coordinates):
            ranked[(side, rank)] = ((side, coordinate), order[(side, coordinate)])
    return ranked


def supply_pitches(pin, size):
    """Widths, steps, first offset and far gap of a supply pin's stripes by layer."""
    found = {}
    for shape in pin.shapes:
        lx, ly, ux, uy = shape.box()
        upright = uy - ly > ux - lx
        found.setdefault((shape.layer, upright), []).append((lx, ux) if upright else (ly, uy))
    pitches = {}
    for (layer, upright), spans in sorted(found.items()):
        spans.sort()
        widths = sorted({high - low for low, high in spans})
        steps = sorted({later[0] - earlier[0] for earlier, later in zip(spans, spans[1:])})
        extent = size[0] if upright else size[1]
        pitches[(layer, upright)] = (widths, steps, spans[0][0], extent - spans[-1][1])
    return pitches


def compare_pins(built, reference):
    """Pins, sides, layers, order and supply pitch of an abstract of another size."""
    report = Comparison()
    say(f"comparing the pins of MACRO {built.macro} with those of MACRO {reference.macro}, outline aside")
    if built.macro != reference.macro:
        report.note(f"MACRO {built.macro}, the reference has MACRO {reference.macro}")
    for keyword in ("SIZE", "ORIGIN"):
        if built.fields.get(keyword) != reference.fields.get(keyword):
            report.note(f"{keyword} {field_text(keyword, built.fields.get(keyword))}, "
                        f"the reference has {field_text(keyword, reference.fields.get(keyword))}")

    # Compare the pin set, directions, uses and layers
    say(f"comparing {len(built.pins)} pins with {len(reference.pins)} pins of the reference")
    for name in reference.pins:
        if name not in built.pins:
            report.fault(f"pin {name} of the reference is missing")
    for name in built.pins:
        if name not in reference.pins:
            report.fault(f"pin {name} is not in the reference")
    for name, reference_pin in reference.pins.items():
        pin = built.pins.get(name)
        if pin is None:
            continue
        if pin.direction != reference_pin.direction:
            report.fault(f"pin {name}: DIRECTION {pin.direction}, the reference has {reference_pin.direction}")
        if pin.use != reference_pin.use:
            report.fault(f"pin {name}: USE {pin.use}, the reference has {reference_pin.use}")
        layers = sorted({shape.layer for shape in pin.shapes})
        reference_layers = sorted({shape.layer for shape in reference_pin.shapes})
        if layers != reference_layers:
            report.fault(f"pin {name}: on {' '.join(layers) or 'no layer'}, "
                         f"the reference has {' '.join(reference_layers) or 'no layer'}")

    # Compare the supply pins' layers, widths and pitch
    for name in SUPPLY_PINS:
        pin = built.pins.get(name)
        reference_pin = reference.pins.get(name)
        if pin is None or reference_pin is None:
            continue
        pitches = supply_pitches(pin, built.fields.get("SIZE", (0, 0)))
        reference_pitches = supply_pitches(reference_pin, reference.fields.get("SIZE", (0, 0)))
        if set(pitches) != set(reference_pitches):
            report.fault(f"supply pin {name}: shapes on {sorted(pitches)}, the reference has {sorted(reference_pitches)}")
            continue
        for key, (widths, steps, offset, gap) in pitches.items():
            reference_widths, reference_steps, reference_offset, _ = reference_pitches[key]
            label = f"supply pin {name} on {key[0]} ({'upright' if key[1] else 'across'})"
            if offset != reference_offset:
                report.fault(f"{label}: first stripe at {number(offset)} um, the reference has {number(reference_offset)} um")
            if steps and gap >= steps[0]:
                report.fault(f"{label}: {number(gap)} um from the last stripe to the far edge, a pitch or more")
            if widths != reference_widths or steps != reference_steps:
                report.fault(f"{label}: widths {' '.join(map(number, widths))} at steps "
                             f"{' '.join(map(number, steps)) or 'none'}, the reference has widths "
                             f"{' '.join(map(number, reference_widths))} at steps "
                             f"{' '.join(map(number, reference_steps)) or 'none'}")
            else:
                say(f"{label}: width {' '.join(map(number, widths))} and pitch "
                    f"{' '.join(map(number, steps)) or 'none'} equal")

    # Compare the pin order along each side, pieces of a side taken in turn
    say("comparing the side and order of the pins along each side of the outline")
    sides = 0
    try:
        order, loose = pin_order(built, outline_sides(side_shapes(built)))
        reference_order, reference_loose = pin_order(reference, outline_sides(side_shapes(reference)))
    except LefError as error:
        report.fault(str(error))
        order, loose, reference_order, reference_loose = {}, [], {}, []
    ranked = side_ranks(order)
    reference_ranked = side_ranks(reference_order)
    for key in sorted(set(ranked) | set(reference_ranked)):
        place, names = ranked.get(key, (None, []))
        reference_place, reference_names = reference_ranked.get(key, (None, []))
        side = side_name(*place) if place else f"{key[0]} side, piece {key[1] + 1}"
        if names == reference_names:
            if names:
                say(f"{side}: {count(len(names), 'pin')} in the same order as on the reference's "
                    f"{side_name(*reference_place)}, from {names[0]} to {names[-1]}")
            sides += 1
            continue
        first = next((index for index, (one, other) in enumerate(zip(names, reference_names)) if one != other),
                     min(len(names), len(reference_names)))
        report.fault(f"pin order on the {side} differs from position {first + 1}: "
                     f"{' '.join(names[first:first + 4]) or 'no pin'}, "
                     f"the reference has {' '.join(reference_names[first:first + 4]) or 'no pin'} "
                     f"({count(len(names), 'pin')}, the reference has {len(reference_names)})")
    for pins, where in ((loose, "here"), (reference_loose, "in the reference")):
        if pins:
            report.fault(f"{count(len(pins), 'signal pin')} on no side of the outline {where}, "
                         f"such as {' '.join(pins[:4])}")

    # Give the verdict
    if report.faults:
        say(f"FAIL: {count(report.faults, 'fault')} in {built.path} against {reference.path}")
        return 1
    say(f"PASS: {count(len(reference.pins), 'pin')} with the same direction, use and layers, "
        f"pin order equal on {count(sides, 'side piece')}, supply pitch equal, "
        f"{count(report.notes, 'difference')} as information")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract to check")
    parser.add_argument("--reference", required=True, help="abstract that it must match")
    parser.add_argument("--pins-only", action="store_true",
                        help="compare pins, sides, layers, order and supply pitch of an abstract of another size")
    arguments = parser.parse_args()

    # Read both abstracts
    abstracts = []
    for path in (arguments.lef, arguments.reference):
        say(f"reading {path}")
        abstract = Abstract(path)
        for message in abstract.errors:
            print(f"lef_compare: FAIL: {message}")
        if not abstract.errors:
            say(f"{path}: MACRO {abstract.macro}, {count(len(abstract.pins), 'pin')} with "
                f"{count(abstract.pin_shapes(), 'shape')}, {count(len(abstract.outline), 'outline shape')}, "
                f"OBS on {count(len(abstract.obstructions), 'layer')}")
        abstracts.append(abstract)
    errors = sum(len(abstract.errors) for abstract in abstracts)
    if errors:
        say(f"FAIL: {count(errors, 'fault')} in reading, nothing compared")
        return 1

    return compare_pins(*abstracts) if arguments.pins_only else compare(*abstracts)


if __name__ == "__main__":
    sys.exit(main())
