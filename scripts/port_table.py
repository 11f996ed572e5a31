#!/usr/bin/env python3
"""Port timing of the functional models beside the routed block's own."""

import argparse
import csv
import re
import sys

LIMIT_PS = 2.0

# Port groups in the order of the table, by the first match of the port name
GROUPS = [
    ("adc_*", r"adc_"),
    ("out_*", r"out_"),
    ("bus inputs", r"h(sel|addr|trans|write|size|wdata|ready)\b"),
    ("bus outputs", r"h(rdata|readyout|resp)\b"),
    ("scan_in", r"scan_in"),
    ("scan_out", r"scan_out"),
    ("rst_n", r"rst_n$"),
    ("hresetn", r"hresetn$"),
]
CHECKS = ["setup", "hold", "clock_to_output_max", "clock_to_output_min"]

# Differences that the model writer leaves, by port and figure (every figure
# where none is given), each with the reason that the notes give
EXCEPTIONS = [
    ("rst_n", None,
     "the model drops the maximum delay and hold false path on rst_n and writes setup and hold arcs in their place"),
    ("hrdata[8]", "clock_to_output_min",
     "the model writer takes the read multiplexer's inputs that carry one signal as switching together, "
     "which makes the earliest arrival earlier than the block's, on the safe side for hold"),
]
ACTIVE = list(EXCEPTIONS)
LABELS = {"setup": "setup", "hold": "hold", "clock_to_output_max": "clock to output, max",
          "clock_to_output_min": "clock to output, min"}


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    sys.exit(f"port_table: port {port} is in no group")


def read(paths):
    figures = {}
    for path in paths:
        with open(path) as handle:
            for record in csv.DictReader(handle):
                key = (record["port"], record["clock"], record["check"], record["corner"])
                figures[key] = (float(record["ps"]), record["bound_ps"])
    if not figures:
        sys.exit(f"port_table: no figures in {' '.join(paths)}")
    return figures


def exception_of(row):
    for port, check, reason in ACTIVE:
        if row["port"] == port and check in (None, row["check"]):
            return (port, check, reason)
    return None


def worst(check, values):
    return min(values) if check == "clock_to_output_min" else max(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", nargs="+", required=True, help="ports_block_CORNER.csv")
    parser.add_argument("--model", nargs="+", required=True, help="ports_model_CORNER.csv, with on-chip variation")
    parser.add_argument("--nominal", nargs="+", required=True, help="ports_model_nominal_CORNER.csv")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--exceptions", nargs="+", metavar="PORT", default=[port for port, _, _ in EXCEPTIONS],
                        help="ports whose listed difference this layout must show (default: all listed)")
    arguments = parser.parse_args()
    unknown = set(arguments.exceptions) - {port for port, _, _ in EXCEPTIONS}
    if unknown:
        sys.exit(f"port_table: no listed exception for {' '.join(sorted(unknown))}")
    ACTIVE[:] = [exception for exception in EXCEPTIONS if exception[0] in arguments.exceptions]
    block = read(arguments.block)
    model = read(arguments.model)
    nominal = read(arguments.nominal)

    # Compare port by port
    rows = []
    for key in sorted(set(block) | set(model)):
        port, clock, check, corner = key
        row = {"port": port, "group": group_of(port), "clock": clock, "check": check, "corner": corner,
               "model_ps": model.get(key, (None,))[0], "nominal_ps": nominal.get(key, (None,))[0],
               "block_ps": block.get(key, (None,))[0], "bound_ps": block.get(key, (None, ""))[1]}
        if row["model_ps"] is not None and row["block_ps"] is not None:
            row["difference_ps"] = row["model_ps"] - row["block_ps"]
        else:
            row["difference_ps"] = None
        rows.append(row)

    def text(value):
        return "" if value is None else f"{value:.2f}"

    fields = ["port", "group", "clock", "check", "corner", "model_ps", "nominal_ps", "block_ps", "bound_ps",
              "difference_ps"]
    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        for row in rows:
            writer.writerow({field: text(row[field]) if field.endswith("_ps") and field != "bound_ps" else row[field]
                             for field in fields})

    # Sort out the ports that differ by more than the limit or have one side only
    faults = []
    listed = {}
    for row in rows:
        differs = row["difference_ps"] is None or abs(row["difference_ps"]) > LIMIT_PS
        row["listed"] = differs and exception_of(row) is not None
        if row["listed"]:
            listed.setdefault(exception_of(row), []).append(row)
        elif differs:
            faults.append(row)

    # Sum up each group, clock, check and corner
    table = []
    flagged = 0
    for group, _ in GROUPS:
        for clock in ("clk", "hclk"):
            for check in CHECKS:
                for corner in ("ss", "ff"):
                    members = [row for row in rows if (row["group"], row["clock"], row["check"], row["corner"])
                               == (group, clock, check, corner)]
                    if not members:
                        continue
                    models = [row["model_ps"] for row in members if row["model_ps"] is not None]
                    nominals = [row["nominal_ps"] for row in members if row["nominal_ps"] is not None]
                    blocks = [row["block_ps"] for row in members if row["block_ps"] is not None]
                    bounds = sorted({f"{float(row['bound_ps']):.0f}" for row in members if row["bound_ps"]})
                    compared = [row for row in members if row["difference_ps"] is not None]
                    one_sided = len(members) - len(compared)
                    largest = max(compared, key=lambda row: abs(row["difference_ps"]), default=None)
                    over = largest is not None and abs(largest["difference_ps"]) > LIMIT_PS
                    flag = []
                    if over:
                        flag.append(f"{largest['difference_ps']:+.1f} at {largest['port']}")
                    if one_sided:
                        sides = "model" if not blocks else "block" if not models else "one view"
                        flag.append(f"{one_sided} in the {sides} only")
                    if bounds:
                        flag.append(f"block bound by a max delay of {', '.join(bounds)} ps")
                    if any(row["listed"] for row in members):
                        flag.append("listed")
                    flagged += bool(over or one_sided)
                    table.append([
                        group, clock, LABELS[check], corner.upper(), str(len(members)),
                        f"{worst(check, models):.1f}" if models else "none",
                        f"{worst(check, nominals):.1f}" if nominals else "none",
                        f"{worst(check, blocks):.1f}" if blocks else "none",
                        f"{largest['difference_ps']:+.1f}" if largest else "none",
                        "; ".join(flag)])

    header = ["Ports", "Clock", "Figure", "Corner", "Count", "Model (ps)", "Model, no derate (ps)",
              "Block (ps)", "Largest difference (ps)", "Over 2 ps"]
    with open(arguments.rst, "w") as handle:
        handle.write("Port timing\n===========\n\n")
        handle.write(".. list-table::\n   :header-rows: 1\n\n")
        for line in [header] + table:
            handle.write("   * - " + "\n     - ".join(line) + "\n")
    for line in table:
        print("port_table: " + "  ".join(line))
    print(f"port_table: {flagged} of {len(table)} rows differ by over {LIMIT_PS:.0f} ps or have one side only; "
          f"wrote {arguments.csv} and {arguments.rst}")

    # Fail on a difference that no exception explains, and on an exception
    # that explains nothing any more
    for exception in ACTIVE:
        port, check, reason = exception
        members = listed.get(exception, [])
        print(f"port_table: listed {port} {check or 'every figure'}: {len(members)} figures, because {reason}")
        if not members:
            faults.append({"port": port, "check": check or "every figure", "corner": "any", "difference_ps": None,
                           "stale": True})
    for row in faults:
        if row.get("stale"):
            print(f"port_table: FAIL: the exception for {row['port']} {row['check']} matches no difference")
        elif row["difference_ps"] is None:
            print(f"port_table: FAIL: {row['port']} {row['check']} at {row['corner'].upper()} is in one view only")
        else:
            print(f"port_table: FAIL: {row['port']} {row['check']} at {row['corner'].upper()} differs by "
                  f"{row['difference_ps']:+.2f} ps")
    if faults:
        sys.exit(1)
    print(f"port_table: PASS: every port within {LIMIT_PS:.0f} ps of the block but the listed exceptions")


if __name__ == "__main__":
    main()
