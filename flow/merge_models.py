#!/usr/bin/env python3
"""Timing model from its late and early SRAM versions."""

import argparse
import re
import sys

NUMBER = re.compile(r"-?[0-9]+(\.[0-9]*)?(e-?[0-9]+)?")


def fail(message):
    sys.exit(f"merge_models: FAIL: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def timing_groups(lines):
    """Each timing group with its pin, related pin, type, lines and first delay."""
    groups = []
    pin = None
    depth = 0
    current = None
    for number, line in enumerate(lines):
        found = re.match(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            pin = found.group(1)
        if re.match(r"^\s*timing\s*\(\s*\)\s*\{", line) and current is None:
            current = {"pin": pin, "start": number, "related": None, "type": None, "first": None, "depth": depth}
        if current is not None:
            if found := re.match(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line):
                current["related"] = found.group(1)
            if found := re.match(r"^\s*timing_type\s*:\s*(\w+)\s*;", line):
                current["type"] = found.group(1)
            if current["first"] is None and re.search(r"values\s*\(", line) and "cell_" in lines[number - 1]:
                value = NUMBER.search(line.split("(", 1)[1])
                current["first"] = float(value.group(0)) if value else None
        depth += line.count("{") - line.count("}")
        if current is not None and depth == current["depth"]:
            current["end"] = number
            groups.append(current)
            current = None
    return groups


def templates(lines):
    """Line ranges of the library's table templates."""
    found = []
    start = None
    for number, line in enumerate(lines):
        if re.match(r"^\s*lu_table_template\s*\(", line):
            start = number
        if start is not None and re.match(r"^\s*}\s*$", line):
            found.append((start, number))
            start = None
    return found


def earliest_arcs(lines):
    """The earliest of the arcs that the writer gives each output, by its key."""
    arcs = {}
    for group in timing_groups(lines):
        if group["type"] in ("rising_edge", "falling_edge") and group["first"] is not None:
            arcs.setdefault((group["pin"], group["related"], group["type"]), []).append(group)
    return {key: min(groups, key=lambda group: group["first"]) for key, groups in arcs.items()
            if len(groups) > 1}, len(arcs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("late", help="model written with the SRAM's delays at its late derate over the chip's")
    parser.add_argument("early", help="the same model with the SRAM's delays at the early ratio")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    late = read(arguments.late)
    early = read(arguments.early)

    # The writer gives an output its earliest and its latest path as two arcs
    # of one type from one clock. The earliest arc takes the early version's
    # group, so that the chip's early derate gives the block's earliest delay
    # through an SRAM, and every other arc keeps the late version's. The
    # writer picks table indices from the figures, so the early groups bring
    # their own templates, renamed.
    late_arcs, outputs = earliest_arcs(late)
    early_arcs, _ = earliest_arcs(early)
    if set(late_arcs) != set(early_arcs):
        fail(f"{arguments.late} and {arguments.early} give different outputs two arcs")
    if not late_arcs:
        fail(f"{arguments.late} has no output with an earliest and a latest arc")

    def renamed(text):
        return re.sub(r"\b(template_\d+)\b", r"early_\1", text)

    replacements = {}
    for key, group in late_arcs.items():
        source = early_arcs[key]
        replacements[group["start"]] = (group["end"], [renamed(line) for line in early[source["start"]:source["end"] + 1]])
    late_templates = templates(late)
    early_templates = templates(early)
    if not late_templates or not early_templates:
        fail("a model has no table templates")
    added = [renamed(line) for start, end in early_templates for line in early[start:end + 1]]

    merged = []
    number = 0
    while number < len(late):
        if number in replacements:
            end, lines = replacements[number]
            merged.extend(lines)
            number = end + 1
            continue
        merged.append(late[number])
        if number == late_templates[-1][1]:
            merged.extend(added)
        number += 1

    # Name both versions in the header
    for index, line in enumerate(merged):
        if "scaled to the block's derate over the chip's" in line:
            merged[index] = line.replace("scaled to the block's derate over the chip's",
                                         "scaled to the block's derate over the chip's, early on the earliest arcs")
            break
    else:
        fail(f"{arguments.late} has no header line on the SRAM's delays")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(merged))
    print(f"merge_models: {outputs} output arcs, {len(late_arcs)} earliest arcs from {arguments.early}, "
          f"{outputs - len(late_arcs)} outputs with one arc kept late; wrote {arguments.out}")


if __name__ == "__main__":
    main()
