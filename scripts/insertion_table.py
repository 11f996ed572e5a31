#!/usr/bin/env python3
"""Clock insertion delay of the block, from its timing models and its routed layout."""

import argparse
import csv
import os
import re
import sys

CLOCKS = ("clk", "hclk")


def group_body(text, start):
    """Text of the brace group that opens at or after start."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise ValueError("unbalanced braces")


def tree_paths(path):
    """Rising-edge clock tree delays of each clock pin at a transition of 0 ps."""
    with open(path) as handle:
        text = handle.read()
    templates = {}
    for found in re.finditer(r"lu_table_template\((\w+)\)", text):
        body = group_body(text, found.end())
        index = re.search(r'index_1\("([^"]*)"\)', body)
        templates[found.group(1)] = [float(value) for value in index.group(1).split(",")]
    delays = {}
    for clock in CLOCKS:
        found = re.search(r'pin\("%s"\)' % clock, text)
        if not found:
            sys.exit(f"insertion_table: {path} has no pin {clock}")
        pin = group_body(text, found.end())
        for timing in re.finditer(r"timing\(\)", pin):
            body = group_body(pin, timing.end())
            kind = re.search(r"timing_type : (\w+)", body)
            if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            table = re.search(r'cell_rise\((\w+)\)\s*{\s*values\("([^"]*)"', body)
            if not table or templates.get(table.group(1), [None])[0] != 0.0:
                sys.exit(f"insertion_table: {path}: the {kind.group(1)} of {clock} has no value at 0 ps")
            delays[(clock, kind.group(1))] = float(table.group(2).split(",")[0])
    return delays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True,
                        help="timing models named bwl_fir_MODE_CORNER.lib, or for a grade or derivative bwl_fir_NAME_MODE_CORNER.lib")
    parser.add_argument("--routed", nargs="+", required=True, help="insertion_routed_CORNER.csv of each corner")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    arguments = parser.parse_args()

    rows = []
    for path in arguments.liberty:
        name = os.path.basename(path)
        found = re.match(r"bwl_fir(?:_[a-z0-9]+)?_(func|shift)_(ss|ff)\.lib$", name)
        if not found:
            sys.exit(f"insertion_table: {name} is not named bwl_fir_MODE_CORNER.lib")
        delays = tree_paths(path)
        for clock in CLOCKS:
            missing = [kind for kind in ("min_clock_tree_path", "max_clock_tree_path") if (clock, kind) not in delays]
            if missing:
                sys.exit(f"insertion_table: {name} has no {', '.join(missing)} on {clock}")
            rows.append({"clock": clock, "corner": found.group(2), "source": f"model {name}",
                         "sinks": "clock tree path", "derate": "none",
                         "earliest_ps": delays[(clock, "min_clock_tree_path")],
                         "latest_ps": delays[(clock, "max_clock_tree_path")], "pins": ""})

    for path in arguments.routed:
        with open(path) as handle:
            for record in csv.DictReader(handle):
                rows.append({"clock": record["clock"], "corner": record["corner"], "source": "routed layout",
                             "sinks": f"{record['count']} {record['sinks']}", "derate": record["derate"],
                             "earliest_ps": float(record["earliest_ps"]), "latest_ps": float(record["latest_ps"]),
                             "pins": f"{record['earliest_pin']} to {record['latest_pin']}"})

    corners = {row["corner"] for row in rows}
    for clock in CLOCKS:
        for corner in sorted(corners):
            if not any(row["clock"] == clock and row["corner"] == corner and row["source"] == "routed layout"
                       for row in rows):
                sys.exit(f"insertion_table: no routed figures for {clock} at {corner.upper()}")

    rows.sort(key=lambda row: (CLOCKS.index(row["clock"]), -ord(row["corner"][0]), row["source"] != "routed layout",
                               row["derate"], row["source"], row["sinks"]))
    fields = ["clock", "corner", "source", "sinks", "derate", "earliest_ps", "latest_ps", "pins"]
    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        for row in rows:
            writer.writerow({**row, "earliest_ps": f"{row['earliest_ps']:.2f}", "latest_ps": f"{row['latest_ps']:.2f}"})

    header = ["Clock", "Corner", "Source", "Sinks", "Derate", "Earliest (ps)", "Latest (ps)"]
    body = [[row["clock"], row["corner"].upper(), row["source"], row["sinks"], row["derate"].replace("ocv", "OCV"),
             f"{row['earliest_ps']:.1f}", f"{row['latest_ps']:.1f}"] for row in rows]
    with open(arguments.rst, "w") as handle:
        handle.write("Clock insertion delay\n=====================\n\n")
        handle.write(".. list-table::\n   :header-rows: 1\n\n")
        for line in [header] + body:
            handle.write("   * - " + "\n     - ".join(line) + "\n")
    for line in body:
        print("insertion_table: " + "  ".join(line))
    print(f"insertion_table: wrote {arguments.csv} and {arguments.rst}")


if __name__ == "__main__":
    main()
