#!/usr/bin/env python3
"""SRAM Liberty for the timing models, with the block's derate."""

import argparse
import re
import sys

def derates(path, edge):
    chip_line = re.compile(rf"^set_timing_derate -{edge} -cell_delay -net_delay ([0-9.]+)\s*$")
    sram_line = re.compile(rf"^set_timing_derate -{edge} -cell_delay ([0-9.]+) \[get_lib_cells \*/fakeram7_64x28\]\s*$")
    chip, sram = None, None
    with open(path) as handle:
        for line in handle:
            if found := chip_line.match(line):
                chip = float(found.group(1))
            elif found := sram_line.match(line):
                sram = float(found.group(1))
    if chip is None or sram is None:
        sys.exit(f"sram_liberty: {path} lacks the chip's or the SRAM's {edge} cell derate")
    return chip, sram


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", help="the kit's SRAM Liberty")
    parser.add_argument("--sdc", nargs="+", required=True, help="the block's constraints, which must agree")
    parser.add_argument("--edge", choices=("late", "early"), required=True,
                        help="scale by the late or the early derates")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Take the ratio of the SRAM's derate to the chip's
    found = {derates(path, arguments.edge) for path in arguments.sdc}
    if len(found) != 1:
        sys.exit(f"sram_liberty: the {arguments.edge} derates differ between {' '.join(arguments.sdc)}: {sorted(found)}")
    chip, sram = found.pop()
    scale = sram / chip

    with open(arguments.liberty) as handle:
        lines = handle.read().splitlines()

    # Scale the values of every cell_rise and cell_fall table. Transitions
    # and the setup and hold tables stay, because a cell delay derate does
    # not reach them either.
    output = []
    table = False
    scaled = 0
    for line in lines:
        if re.match(r"^\s*cell_(rise|fall)\s*\(", line):
            table = True
            scaled += 1
        elif table and re.match(r"^\s*}", line):
            table = False
        elif table and not re.match(r"^\s*index_\d", line):
            line = re.sub(r'"([-0-9., ]+)"', lambda found: '"' + ", ".join(
                f"{float(value) * scale:.6f}" for value in found.group(1).split(",")) + '"', line)
        output.append(line)
    if scaled == 0:
        sys.exit(f"sram_liberty: {arguments.liberty} has no cell_rise or cell_fall table")

    note = (f"/* Run-time copy for the block's timing models: cell delays scaled by {sram:.2f}/{chip:.2f}, "
            f"the SRAM's {arguments.edge} derate over the chip's. Never used for the layout or sign-off. */")
    with open(arguments.out, "w") as handle:
        handle.write(note + "\n" + "\n".join(output) + "\n")
    print(f"sram_liberty: scaled {scaled} delay tables by {sram:.2f}/{chip:.2f} = {scale:.4f}, wrote {arguments.out}")


if __name__ == "__main__":
    main()
