#!/usr/bin/env python3
"""Hold buffers against their limits."""

import argparse
import csv
import sys

HEADER = ["buffer", "master", "source", "endpoint", "pin"]
SCAN_CLASS = "scan shift"


def fail(message):
    print(f"hold_buffer_count: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="CSV of hold buffers by endpoint class, from the layout flow")
    parser.add_argument("--max-total", type=int, default=700, help="limit on all hold buffers")
    parser.add_argument("--max-scan", type=int, default=340, help="limit on buffers before scan inputs")
    arguments = parser.parse_args()

    print(f"hold_buffer_count: reading {arguments.table}")
    try:
        with open(arguments.table, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        fail(f"cannot read {arguments.table}: {error}")
    if not rows or rows[0] != HEADER:
        fail(f"{arguments.table} does not start with the header {','.join(HEADER)}")

    # Count buffers by endpoint class
    counts = {}
    names = set()
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(HEADER) or not all(row[:4]):
            fail(f"line {number} of {arguments.table} is not a buffer row: {','.join(row)}")
        if row[0] in names:
            fail(f"buffer {row[0]} is listed twice (line {number})")
        names.add(row[0])
        counts[row[3]] = counts.get(row[3], 0) + 1
    total = sum(counts.values())
    scan = counts.get(SCAN_CLASS, 0)
    for name, count in sorted(counts.items()):
        print(f"hold_buffer_count: {count:5d} before {name}")

    # Compare with the limits
    problems = []
    if total > arguments.max_total:
        problems.append(f"{total} hold buffers, over the limit of {arguments.max_total}")
    if scan > arguments.max_scan:
        problems.append(f"{scan} hold buffers before scan inputs, over the limit of {arguments.max_scan}")
    for problem in problems:
        print(f"hold_buffer_count: FAIL: {problem}")
    if problems:
        return 1
    print(f"hold_buffer_count: PASS: {total} hold buffers (limit {arguments.max_total}), "
          f"{scan} before scan inputs (limit {arguments.max_scan})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
