#!/usr/bin/env python3
# usage: merge_gds.py DEF OUT.gds --epoch SECONDS --lyt LYT --map MAP --lef LEF... --gds GDS... [--seal SEAL.gds]
import argparse
import re
import sys

import klayout.db as db

import gds_dates


def die_area(def_file):
    with open(def_file) as lines:
        for line in lines:
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                break
            units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                scale = int(units.group(1))
        else:
            sys.exit(f"merge_gds.py: no DIEAREA in {def_file}")
    left, bottom, right, top = (int(value) / scale for value in found.groups())
    return db.DBox(left, bottom, right, top)


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the layouts of its cells")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--epoch", type=int, required=True, help="time stamp of the GDS, seconds since 1970 (UTC)")
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--seal")
    parser.add_argument("--allow-empty", default="")
    arguments = parser.parse_args()

    # LEF files are named with their full paths, because the technology
    # file would look for them beside the DEF and drop the vias silently.
    technology = db.Technology()
    technology.load(arguments.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.map_file = arguments.map
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    # Cells from the kit's GDS replace the abstracts of the same name.
    for name in arguments.gds:
        layout.read(name)

    # The kit's files also bring every cell that the design does not use.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    empty = []
    for cell in layout.each_cell():
        if cell.is_empty() and cell.cell_index() != top.cell_index():
            if not (arguments.allow_empty and re.match(arguments.allow_empty, cell.name)):
                empty.append(cell.name)
    if empty:
        sys.exit(f"merge_gds.py: cells without layout: {' '.join(sorted(empty)[:20])}")

    # The seal ring's cell goes into the design's own top cell at the origin,
    # and must cover the die exactly.
    if arguments.seal:
        seal = db.Layout()
        seal.read(arguments.seal)
        seal_top = seal.top_cell()
        die = die_area(arguments.def_file)
        if seal_top.dbbox() != die:
            sys.exit(f"merge_gds.py: seal ring {seal_top.dbbox()} does not match the die {die}")
        target = layout.create_cell(seal_top.name)
        target.copy_tree(seal_top)
        top.insert(db.CellInstArray(target.cell_index(), db.Trans()))

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top.name]:
        sys.exit(f"merge_gds.py: top cells {tops}, expected {top.name} alone")
    gds_dates.write(layout, arguments.output, arguments.epoch)
    print(f"merge_gds.py: wrote {arguments.output}, top cell {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
