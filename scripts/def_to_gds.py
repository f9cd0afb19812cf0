#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_to_gds.py : routed DEF merged with cell layouts into GDS
# ----------------------------------------------------------------------------
"""Streams a routed DEF to GDS with the platform's KLayout layer map, and
puts each cell's own layout in place of its LEF view, keeping the cells as
instances. A cell without a layout stops the merge unless its name matches
--allow-empty, in which case it stays as an empty cell.

Usage: def_to_gds.py --lyt FILE --lef FILE... --gds FILE... [--allow-empty RE] DEF OUT
"""

import argparse
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so the
    # full paths are given here, or the signal vias are lost.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # A cell that an earlier file already holds is skipped, since the
    # reader would otherwise add its shapes a second time (the slice's GDS
    # carries the kit cells that it uses).
    cells = db.Layout()
    reading = db.LoadLayoutOptions()
    reading.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        cells.read(path, reading)

    macros = lef_macros(args.lef)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    merged = 0
    empty = []
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in macros:
            continue
        source = cells.cell(cell.name)
        cell.clear()
        if source is not None:
            cell.copy_tree(source)
            merged += 1
        elif allowed and allowed.fullmatch(cell.name):
            empty.append(cell.name)
        else:
            missing.append(cell.name)

    if missing:
        sys.exit(f"def_to_gds: no layout for {' '.join(sorted(missing))}")
    layout.write(args.out)
    print(f"def_to_gds: {args.out}, top {top.name}, {merged} cells merged, "
          f"left empty: {' '.join(sorted(empty)) or 'none'}")


if __name__ == "__main__":
    main()
