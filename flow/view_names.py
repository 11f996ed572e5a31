#!/usr/bin/env python3
"""Copy a hand-off view with the block's cell under another name."""

import argparse
import re
import sys


def rename_text(text, kind, old, new):
    rules = {
        "lef": [(rf"^(MACRO|END) {old}$", rf"\1 {new}"), (rf"^(\s*FOREIGN) {old} ", rf"\1 {new} ")],
        "lib": [(rf"^library \({old}_", f"library ({new}_"), (rf'^(\s*cell \()"?{old}"?\)', rf'\1"{new}")')],
        "v": [(rf"^module {old} \(", f"module {new} (")],
        "spef": [(rf'^\*DESIGN "{old}"$', f'*DESIGN "{new}"')],
    }[kind]
    for pattern, replacement in rules:
        text, found = re.subn(pattern, replacement, text, flags=re.MULTILINE)
        if found == 0:
            sys.exit(f"view_names: FAIL: no line matches {pattern} in the {kind} view")
        print(f"view_names: {kind}: {found} line(s) renamed by {pattern}")
    return text


def rename_gds(source, target, old, new):
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [old]:
        sys.exit(f"view_names: FAIL: {source} has the top cells {tops}, not {old} alone")
    if layout.cell(new) is not None:
        sys.exit(f"view_names: FAIL: {source} already holds a cell {new}")
    layout.rename_cell(layout.cell(old).cell_index(), new)
    layout.write(target)
    print(f"view_names: gds: top cell {old} renamed {new}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="view to copy")
    parser.add_argument("--kind", required=True, choices=("lef", "lib", "v", "spef", "gds"))
    parser.add_argument("--cell", default="bwl_fir", help="cell name in the view")
    parser.add_argument("--name", required=True, help="cell name in the copy")
    parser.add_argument("--out", required=True, help="copy to write")
    arguments = parser.parse_args()

    if arguments.kind == "gds":
        rename_gds(arguments.view, arguments.out, arguments.cell, arguments.name)
        return 0
    with open(arguments.view) as handle:
        text = handle.read()
    with open(arguments.out, "w") as handle:
        handle.write(rename_text(text, arguments.kind, re.escape(arguments.cell), arguments.name))
    print(f"view_names: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
