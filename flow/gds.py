"""Stream a routed DEF to GDS with the layouts of its cells."""

import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS files of the cells and blocks")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout")
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # Read the DEF with the kit's layer map and every LEF by its full path
    # The reader takes LEF paths from the DEF's folder and turns a macro it
    # cannot find into a dummy of no size, which puts a mirrored block at the
    # wrong place with a warning only. Every LEF must therefore be found.
    lefs = [os.path.abspath(path) for path in arguments.lef]
    for path in lefs:
        if not os.path.isfile(path):
            print(f"gds: error: no LEF {path}", file=sys.stderr)
            return 1
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {arguments.def_file}, top cell {top.name}")

    # Put the cells' own layouts in place of their abstracts
    # Only the LEF's macros need a layout; the DEF's vias are drawn already.
    macros = set()
    for path in lefs:
        with open(path) as lef:
            macros |= set(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    placed = {layout.cell(index).name for index in top.called_cells()} & macros
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    drawn = set()
    for path in arguments.gds:
        cells = db.Layout()
        cells.read(path)
        drawn |= {cell.name for cell in cells.each_cell()}
        layout.read(path, gds_options)
        print(f"gds: read {path}")

    # Empty the cells that have no layout and may have none
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    missing = sorted(placed - drawn)
    for name in missing:
        if allowed is None or not allowed.fullmatch(name):
            print(f"gds: error: no layout for cell {name}", file=sys.stderr)
            return 1
        layout.cell(name).clear()
        print(f"gds: {name} has no layout and is left empty")

    # Drop the library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.name != top.name:
            cell.prune_cell()

    layout.write(arguments.out)
    print(f"gds: wrote {arguments.out} with {len(placed)} cell masters, {len(missing)} left empty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
