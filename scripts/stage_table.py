#!/usr/bin/env python3
"""Stage table of the routed layout."""

import argparse
import csv
import sys

# Rows in pipeline order, then the paths around the pipeline. Every row but
# the last must hold at least one timed endpoint.
ROWS = [
    ("in", "in registers"),
    ("pre", "pre registers"),
    ("pp", "pp registers"),
    ("csa", "csa registers"),
    ("cpa", "cpa registers"),
    ("rnd", "rnd registers"),
    ("out", "out registers"),
    ("coef", "active coefficients"),
    ("shadow", "shadow registers"),
    ("ahb", "AHB registers"),
    ("sram", "SRAM inputs"),
    ("out_ports", "out_* ports"),
    ("bus_ports", "AHB outputs"),
    ("other", "other endpoints"),
]
OPTIONAL = {"other"}

# Setup slack that every row keeps at SS, 5% of the 941 ps period, which the
# specification's timing budget holds back for the chip; --margin gives
# another grade's (40 ps, 5% of 800 ps, at 1.25 GHz)
MARGIN_PS = 47.0
HEADER = ["group", "endpoints", "unconstrained", "worst_ps", "endpoint", "startpoint"]


def fail(message):
    print(f"stage_table: FAIL: {message}")
    sys.exit(1)


def read_table(path):
    try:
        with open(path, newline="") as handle:
            lines = list(csv.reader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0] != HEADER:
        fail(f"{path} does not begin with the header {','.join(HEADER)}")
    rows = {}
    for number, fields in enumerate(lines[1:], start=2):
        if len(fields) != len(HEADER):
            fail(f"{path} line {number} has {len(fields)} fields, not {len(HEADER)}")
        group, endpoints, unconstrained, worst, endpoint, start = fields
        if group in rows:
            fail(f"{path} line {number} repeats group {group}")
        try:
            row = {"endpoints": int(endpoints), "unconstrained": int(unconstrained),
                   "worst": float(worst) if worst else None, "endpoint": endpoint, "start": start}
        except ValueError:
            fail(f"{path} line {number} is not understood: {','.join(fields)}")
        rows[group] = row
    return rows


def rst_table(header, body):
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in body:
        text.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="CSV written by the stage slack step of the layout flow")
    parser.add_argument("--rst", help="also write the rST table to this file")
    parser.add_argument("--margin", type=float, default=MARGIN_PS, help="setup margin in ps (default 47)")
    arguments = parser.parse_args()

    print(f"stage_table: reading {arguments.table}")
    rows = read_table(arguments.table)
    known = {group for group, _ in ROWS}
    for group in rows:
        if group not in known:
            fail(f"unknown group {group} in {arguments.table}")

    # Check each row and build the table
    problems = []
    body = []
    for group, title in ROWS:
        if group not in rows:
            problems.append(f"row {group} is missing")
            continue
        row = rows[group]
        timed = row["endpoints"] - row["unconstrained"]
        if row["worst"] is None:
            if group not in OPTIONAL:
                problems.append(f"{title} match no timed endpoint")
            body.append([title, str(timed), "none", ""])
            continue
        if row["worst"] < arguments.margin:
            problems.append(f"{title} keep {row['worst']:.1f} ps, under the margin of {arguments.margin:.0f} ps "
                            f"({row['start']} to {row['endpoint']})")
        body.append([title, str(timed), f"{row['worst']:.1f}", f"{row['start']} to {row['endpoint']}"])
        print(f"stage_table: {title}: {timed} endpoints, worst {row['worst']:.1f} ps")

    table = rst_table(["Stage or path", "Endpoints", "Worst setup slack (ps)", "Worst path"], body)
    print()
    print(table)
    print()
    if arguments.rst:
        with open(arguments.rst, "w") as handle:
            handle.write(table + "\n")
        print(f"stage_table: wrote {arguments.rst}")

    for problem in problems:
        print(f"stage_table: {problem}")
    if problems:
        print(f"stage_table: FAIL: {len(problems)} problems")
        return 1
    worst = min(rows[group]["worst"] for group, _ in ROWS if rows[group]["worst"] is not None)
    print(f"stage_table: PASS: every stage and path keeps the margin of {arguments.margin:.0f} ps at SS, "
          f"worst {worst:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
