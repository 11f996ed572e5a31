#!/usr/bin/env python3
"""SLVT share of the standard cells."""

import argparse
import collections
import re
import sys

# The specification's limit on SLVT cells
SLVT_LIMIT = 0.32

# Fill, decap and tap cells carry no logic and are left out of the count, as
# they are out of the specification's cell count; macros are not standard cells
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
STANDARD = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
VERILOG_DECLARATION = re.compile(r"^(module|endmodule|input|output|inout|wire|assign|supply0|supply1)\b")
VERILOG_INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(.*\)$", re.S)


def fail(message):
    print(f"slvt_share: FAIL: {message}")
    sys.exit(1)


def def_masters(path, text):
    """Masters of the COMPONENTS section of a DEF."""
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        fail(f"{path} has no COMPONENTS section")
    declared = int(match.group(1))
    masters = []
    for statement in match.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        component = re.match(r"^- (\S+) (\S+)( \+ .*)?$", statement)
        if not component:
            fail(f"{path}: component not understood: {statement[:120]}")
        masters.append(component.group(2))
    if len(masters) != declared:
        fail(f"{path} declares {declared} components and lists {len(masters)}")
    return masters


def verilog_masters(path, text):
    """Masters of the cell instances of a flat Verilog netlist."""
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    masters = []
    modules = 0
    # endmodule has no semicolon, so it is split off first
    for statement in re.split(r";|\bendmodule\b", text):
        statement = statement.strip()
        if not statement:
            continue
        if VERILOG_DECLARATION.match(statement):
            modules += statement.startswith("module")
            continue
        instance = VERILOG_INSTANCE.match(statement)
        if not instance:
            fail(f"{path}: statement not understood: {' '.join(statement.split())[:120]}")
        masters.append(instance.group(1))
    if modules != 1:
        fail(f"{path} holds {modules} modules, not one flat module")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="final DEF or flat Verilog netlist")
    arguments = parser.parse_args()

    print(f"slvt_share: reading {arguments.layout}")
    try:
        with open(arguments.layout) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {arguments.layout}: {error}")
    if arguments.layout.endswith(".def"):
        masters = def_masters(arguments.layout, text)
    elif arguments.layout.endswith((".v", ".sv")):
        masters = verilog_masters(arguments.layout, text)
    else:
        fail(f"{arguments.layout} is neither a DEF nor a Verilog netlist")

    # Sort the instances by kind and flavour
    flavours = collections.Counter()
    physical = collections.Counter()
    macros = collections.Counter()
    for master in masters:
        standard = STANDARD.match(master)
        if not standard:
            macros[master] += 1
        elif PHYSICAL.match(master):
            physical[standard.group(1)] += 1
        else:
            flavours[standard.group(1)] += 1
    cells = sum(flavours.values())
    if cells == 0:
        fail(f"no standard cells in {arguments.layout}")

    print(f"slvt_share: {len(masters)} instances: {cells} standard cells, "
          f"{sum(physical.values())} fill, decap and tap cells (left out), "
          f"{sum(macros.values())} macros (left out)")
    for master, count in sorted(macros.items()):
        print(f"slvt_share:   macro {master}: {count}")
    for flavour in ("R", "L", "SL", "SRAM"):
        if flavours[flavour] or physical[flavour]:
            print(f"slvt_share:   _{flavour}: {flavours[flavour]} cells ({physical[flavour]} fill, decap and tap)")

    share = flavours["SL"] / cells
    verdict = "PASS" if share <= SLVT_LIMIT else "FAIL"
    print(f"slvt_share: {verdict}: {flavours['SL']} SLVT of {cells} standard cells, {100 * share:.3f}% "
          f"against a limit of {100 * SLVT_LIMIT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
