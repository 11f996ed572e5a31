#!/usr/bin/env python3
"""Broken copies of real inputs for the project's own checks."""

import argparse
import csv
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402
import slvt_share  # noqa: E402


def fail(message):
    print(f"broken_copies: FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def write(path, text, what):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"broken_copies: {path}: {what}")


def replace_once(text, old, new, source):
    if text.count(old) != 1:
        fail(f"{source} holds '{old.strip()}' {text.count(old)} times, not once")
    return text.replace(old, new)


def stage_tables(path, out):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    header = rows[0]
    group = header.index("group")
    worst = header.index("worst_ps")
    endpoints = header.index("endpoints")
    unconstrained = header.index("unconstrained")

    # Make the csa stage miss setup by a little
    negative = [list(row) for row in rows]
    for row in negative[1:]:
        if row[group] == "csa":
            row[worst] = "-0.1"
    with open(os.path.join(out, "negative_row.csv"), "w", newline="") as handle:
        csv.writer(handle).writerows(negative)
    print(f"broken_copies: {out}/negative_row.csv: csa at -0.1 ps")

    # Leave the rnd stage a little under the margin
    thin = [list(row) for row in rows]
    for row in thin[1:]:
        if row[group] == "rnd":
            row[worst] = "46.9"
    with open(os.path.join(out, "thin_row.csv"), "w", newline="") as handle:
        csv.writer(handle).writerows(thin)
    print(f"broken_copies: {out}/thin_row.csv: rnd at 46.9 ps")

    # Leave the SRAM inputs without a timed endpoint
    empty = [list(row) for row in rows]
    for row in empty[1:]:
        if row[group] == "sram":
            row[endpoints] = "0"
            row[unconstrained] = "0"
            for field in ("worst_ps", "endpoint", "startpoint"):
                row[header.index(field)] = ""
    with open(os.path.join(out, "empty_group.csv"), "w", newline="") as handle:
        csv.writer(handle).writerows(empty)
    print(f"broken_copies: {out}/empty_group.csv: no SRAM input")


def fast_clock(path, out):
    text = replace_once(read(path), "create_clock -name clk -period 941 ", "create_clock -name clk -period 700 ", path)
    write(os.path.join(out, "fast_clock.sdc"), text, "clk at 700 ps")


def slvt_copies(path, out):
    """Swap LVT and RVT cells to SLVT up to the limit, and one cell past it."""
    text = read(path)
    masters = slvt_share.def_masters(path, text)
    cells = [master for master in masters
             if slvt_share.STANDARD.match(master) and not slvt_share.PHYSICAL.match(master)]
    slvt = sum(master.endswith("_SL") for master in cells)
    at_limit = math.floor(slvt_share.SLVT_LIMIT * len(cells))
    lines = text.split("\n")
    start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
    candidates = []
    for index in range(start + 1, len(lines)):
        if lines[index].startswith("END COMPONENTS"):
            break
        match = re.match(r"^(\s*- \S+ )(\w+_ASAP7_75t_)[LR](\s.*)$", lines[index])
        if match and not slvt_share.PHYSICAL.match(match.group(2)):
            candidates.append(index)
    if len(candidates) < at_limit + 1 - slvt:
        fail(f"{path} has {len(candidates)} LVT and RVT cells, too few to reach {at_limit + 1} SLVT")
    for name, target in (("slvt_at_limit", at_limit), ("slvt_over_limit", at_limit + 1)):
        swapped = list(lines)
        for index in candidates[:target - slvt]:
            swapped[index] = re.sub(r"^(\s*- \S+ \w+_ASAP7_75t_)[LR](\s)", r"\1SL\2", swapped[index])
        write(os.path.join(out, f"{name}.def"), "\n".join(swapped), f"{target} SLVT of {len(cells)} cells")


def instance_pin(name, pin):
    """Pattern of one pin connection of a named instance in a netlist."""
    return re.compile(r"((?<![\w$.\[\]])\\?" + re.escape(name) + r"\s*\([^;]*?)\." + pin + r"\(([^)]*)\)", re.S)


def verilog_net(name):
    return name if re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", name) else "\\" + name + " "


def connect(text, name, pin, net, source):
    broken, count = instance_pin(name, pin).subn(lambda match: match.group(1) + "." + pin + "(" + net + ")",
                                                 text, count=1)
    if count != 1:
        fail(f"{source} has no pin {pin} on {name}")
    return broken


def scan_copies(netlist, chains, out):
    """Tie one scan enable low, and take one flip-flop out of a chain."""
    text = read(netlist)
    cells, port_nets = scan_chains.dump_cells(chains)
    traced = scan_chains.trace(cells, port_nets, chains)

    # Tie low the scan enable of the flip-flop in the middle of chain 3
    name = traced[3]["flops"][len(traced[3]["flops"]) // 2]
    broken = connect(text, name, "SE", "1'b0", netlist)
    write(os.path.join(out, "scan_enable_low.v"), broken, f"SE of {name} tied low")

    # Take a flip-flop out of the middle of chain 5: the next one takes the
    # previous one's output, and its own scan input is tied low
    flops = traced[5]["flops"]
    middle = len(flops) // 2
    before, dropped, after = flops[middle - 1:middle + 2]
    netlist_cells, _ = scan_chains.netlist_cells(netlist)
    pins = {cell: cell_pins for cell, _, cell_pins in netlist_cells}
    if before not in pins or "QN" not in pins[before]:
        fail(f"{netlist} has no QN net on {before}")
    broken = connect(text, after, "SI", verilog_net(pins[before]["QN"]), netlist)
    broken = connect(broken, dropped, "SI", "1'b0", netlist)
    write(os.path.join(out, "chain_bypass.v"), broken, f"{dropped} taken out of chain 5")


def reset_copies(sources, out):
    """Drop the reset of out_valid and of the bus ready flag."""
    for source in sources:
        text = read(source)
        if source.endswith("bwl_fir.sv"):
            broken = replace_once(text, "      out_valid <= 1'b0;\n    end else begin",
                                  "      out_valid <= out_valid;\n    end else begin", source)
            write(os.path.join(out, "out_valid_reset", "bwl_fir.sv"), broken, "out_valid holds in reset")
        elif source.endswith("bwl_ahb.sv"):
            broken = replace_once(text, "if (!hresetn) begin\n      bus_ready <= 1'b1;",
                                  "if (!hresetn) begin\n      bus_ready <= bus_ready;", source)
            write(os.path.join(out, "bus_ready_reset", "bwl_ahb.sv"), broken, "bus_ready holds in reset")
        else:
            fail(f"no broken copy is known for {source}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="stage slack CSV of the layout")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist")
    parser.add_argument("--chains", required=True, help="JSON facts of the final layout")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files to break")
    parser.add_argument("--out", required=True, help="folder for the copies")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    stage_tables(arguments.table, arguments.out)
    fast_clock(arguments.sdc, arguments.out)
    slvt_copies(arguments.layout, arguments.out)
    scan_copies(arguments.netlist, arguments.chains, arguments.out)
    reset_copies(arguments.rtl, arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
