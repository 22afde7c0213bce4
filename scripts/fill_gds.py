#!/usr/bin/env python3
# usage: fill_gds.py IN.gds OUT.gds --epoch SECONDS [--threads N] [--keep-out-cells PATTERN]
import argparse
import fnmatch
import sys
import time

import klayout.db as db

import gds_dates

# Metal fill: squares of three sizes, each at its own pitch, largest first.
# The kit wants 0.42 um from fill to drawn metal and no fill wider than 5 um.
METAL_KEEP_OUT = 0.45
METAL_SQUARES = [(4.0, 5.0), (2.0, 2.6), (1.0, 1.5)]
METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]

# Activ fill: the kit's 3.4 um squares at a 5 um pitch, only outside every
# cell. Cells hold all the Activ, GatPoly, Cont, NWell and TRANS shapes, so
# 1.15 um around their outlines keeps the fill 1.1 um from GatPoly and Cont,
# 1.0 um from NWell and TRANS, and 0.42 um from Activ.
ACTIV = 1
ACTIV_SQUARE = (3.4, 5.0)
CELL_KEEP_OUT = 1.15

FILL_DATATYPE = 22
EDGE_SEAL = (39, 0)
NO_FILL = [(26, 0), (160, 0)]
TILE = 300.0


def square_grid(layout, area, size, pitch):
    """A cell holding one square, arrayed at the pitch over the area, squares centred in their pitch."""
    grid = db.Layout()
    grid.dbu = layout.dbu
    square = grid.create_cell("square")
    layer = grid.layer(1, 0)
    offset = (pitch - size) / 2
    square.shapes(layer).insert(db.DBox(offset, offset, offset + size, offset + size))
    top = grid.create_cell("grid")
    columns = int(area.width() / pitch) + 1
    rows = int(area.height() / pitch) + 1
    origin = db.DVector(area.left, area.bottom)
    top.insert(db.DCellInstArray(square.cell_index(), db.DTrans(origin),
                                 db.DVector(pitch, 0), db.DVector(0, pitch), columns, rows))
    return grid, top, layer


def drawn_region(layout, top, number, datatype=None, skip_cells=None):
    """Every shape on a layer number (one datatype, or all but fill), through the hierarchy."""
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number:
            continue
        if datatype is None and info.datatype == FILL_DATATYPE:
            continue
        if datatype is not None and info.datatype != datatype:
            continue
        shapes = top.begin_shapes_rec(index)
        if skip_cells:
            shapes.unselect_cells(skip_cells)
        region += db.Region(shapes)
    return region


def fill(layout, name, area, drawn, keep_out, squares, threads):
    """Squares of each size that fit the free area, smaller ones in what the larger leave."""
    dbu = layout.dbu
    area_box = area.bbox().to_dtype(dbu)
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(TILE, TILE)
    processor.tile_origin(area_box.left, area_box.bottom)
    processor.tile_border(keep_out + 1.0, keep_out + 1.0)
    processor.input("drawn", drawn)
    processor.input("area", area)
    processor.var("keep_out", int(round(keep_out / dbu)))
    grids = []
    script = ["var free = (area & _tile) - drawn.sized(keep_out);", "var placed = free - free;"]
    for number, (size, pitch) in enumerate(squares):
        grid, grid_top, grid_layer = square_grid(layout, area_box, size, pitch)
        grids.append(grid)
        processor.input(f"grid{number}", grid, grid_top.cell_index(), grid_layer)
        processor.var(f"space{number}", int(round((pitch - size) / dbu)))
        script.append(f"placed = placed + grid{number}.inside(free - placed.sized(space{number}));")
    filled = db.Region()
    processor.output("filled", filled)
    script.append("_output(filled, placed, false);")
    processor.queue("\n".join(script))
    processor.execute(f"fill {name}")

    # Tiles reach the region in the order in which the threads finish them.
    # The squares are sorted by position, so the GDS does not depend on it.
    return db.Region(sorted(filled.each(), key=lambda square: (square.bbox().bottom, square.bbox().left)))


def main():
    parser = argparse.ArgumentParser(description="Metal and Activ fill inside the seal ring, as plain shapes in the top cell")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--epoch", type=int, required=True, help="time stamp of the GDS, seconds since 1970 (UTC)")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--keep-out-cells", default="RM_IHPSG13_1P_*")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.top_cell()
    dbu = layout.dbu

    # Fill area: inside the seal ring, away from the SRAMs, whose own metal
    # is dense and is not read here.
    seal_layer = layout.find_layer(*EDGE_SEAL)
    if seal_layer is None:
        sys.exit("fill_gds.py: no seal ring (EdgeSeal) in the layout")
    seal = db.Region(top.begin_shapes_rec(seal_layer))
    inside = seal.merged().holes().sized(-2.0 / dbu)
    if inside.is_empty():
        sys.exit("fill_gds.py: the seal ring encloses nothing")
    blocked = db.Region()
    cells = db.Region()
    die = top.bbox()
    for instance in top.each_inst():
        # the seal ring's cell spans the die
        if instance.bbox() == die:
            continue
        cells.insert(instance.bbox())
        if fnmatch.fnmatchcase(instance.cell.name, arguments.keep_out_cells):
            blocked.insert(instance.bbox())
    for layer_number, datatype in NO_FILL:
        index = layout.find_layer(layer_number, datatype)
        if index is not None:
            blocked += db.Region(top.begin_shapes_rec(index))
    area = inside - blocked.sized(1.0 / dbu)
    print(f"fill_gds.py: fill area {area.area() * dbu * dbu / 1e6:.3f} mm2, {blocked.count()} blocked boxes", flush=True)

    for name, number in METALS:
        start = time.time()
        drawn = drawn_region(layout, top, number, skip_cells=arguments.keep_out_cells)
        filled = fill(layout, name, area, drawn, METAL_KEEP_OUT, METAL_SQUARES, arguments.threads)
        top.shapes(layout.layer(number, FILL_DATATYPE)).insert(filled)
        print(f"fill_gds.py: {name} {filled.count()} squares, {filled.area() * dbu * dbu / 1e6:.3f} mm2, "
              f"{time.time() - start:.0f} s", flush=True)

    # Activ fill lands between the core and the pad ring and in the core's
    # corners that hold no rows.
    start = time.time()
    filled = fill(layout, "Activ", area, cells.merged(), CELL_KEEP_OUT, [ACTIV_SQUARE], arguments.threads)
    top.shapes(layout.layer(ACTIV, FILL_DATATYPE)).insert(filled)
    print(f"fill_gds.py: Activ {filled.count()} squares, {filled.area() * dbu * dbu / 1e6:.3f} mm2, "
          f"{time.time() - start:.0f} s", flush=True)

    gds_dates.write(layout, arguments.output, arguments.epoch)
    print(f"fill_gds.py: wrote {arguments.output}")


if __name__ == "__main__":
    main()
