#!/usr/bin/env python3
"""Merge the final DEF with the layouts of its cells into one GDS."""

import argparse
import os
import re
import sys

import klayout.db as db


def write_technology(template, lefs, path):
    """Copy of the platform's KLayout technology with absolute LEF paths.

    A technology's LEF paths count from the DEF's folder, and a DEF read
    with a LEF missing loses its vias with only a warning.
    """
    text = open(template).read()
    entries = "".join(f"<lef-files>{os.path.abspath(lef)}</lef-files>" for lef in lefs)
    text = re.sub(r"<lef-files>.*?</lef-files>", lambda match: entries, text, count=1)
    with open(path, "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out-lyt", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    write_technology(args.tech, args.lef, args.out_lyt)
    technology = db.Technology()
    technology.load(args.out_lyt)
    options = technology.load_layout_options

    # The DEF brings the placement, the routing and the vias; the cells it
    # instantiates come from the LEF as empty shells, filled from the GDS.
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    empty = []
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                empty.append(cell.name)
            else:
                print(f"gds: cell {cell.name} has no layout")
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: cell {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} cells missing or stray")

    merged.write(args.out)
    print(f"gds: {sum(1 for _ in merged.each_cell())} cells written to {args.out}; "
          f"without layout, as allowed: {', '.join(sorted(empty)) or 'none'}")


if __name__ == "__main__":
    main()
