#!/usr/bin/env python3
# usage: fill_gds.py IN.gds OUT.gds [--threads N] [--keep-out-cells PATTERN]
import argparse
import fnmatch
import sys
import time

import klayout.db as db

# layer, keep-out to drawn metal, large square and its pitch, small square and its pitch (um)
METALS = [
    ("Metal1", 8, 0.6, 3.5, 5.0, 1.0, 2.5),
    ("Metal2", 10, 0.6, 3.5, 5.0, 1.0, 2.5),
    ("Metal3", 30, 0.6, 4.0, 6.0, 1.0, 3.0),
    ("Metal4", 50, 0.6, 4.0, 6.0, 1.0, 3.0),
    ("Metal5", 67, 0.6, 4.0, 6.0, 1.0, 3.0),
]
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


def main():
    parser = argparse.ArgumentParser(description="Metal fill inside the seal ring, as plain shapes in the top cell")
    parser.add_argument("input")
    parser.add_argument("output")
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
    for instance in top.each_inst():
        if fnmatch.fnmatchcase(instance.cell.name, arguments.keep_out_cells):
            blocked.insert(instance.bbox())
    for layer_number, datatype in NO_FILL:
        index = layout.find_layer(layer_number, datatype)
        if index is not None:
            blocked += db.Region(top.begin_shapes_rec(index))
    area = inside - blocked.sized(1.0 / dbu)
    area_box = area.bbox().to_dtype(dbu)
    tile_origin = db.DPoint(area_box.left, area_box.bottom)
    print(f"fill_gds.py: fill area {area.area() * dbu * dbu / 1e6:.3f} mm2, {blocked.count()} blocked boxes", flush=True)

    for name, number, keep_out, large, large_pitch, small, small_pitch in METALS:
        start = time.time()
        drawn = db.Region()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer == number and info.datatype != FILL_DATATYPE:
                shapes = top.begin_shapes_rec(index)
                shapes.unselect_cells(arguments.keep_out_cells)
                drawn += db.Region(shapes)
        large_grid, large_top, large_layer = square_grid(layout, area_box, large, large_pitch)
        small_grid, small_top, small_layer = square_grid(layout, area_box, small, small_pitch)

        # Large squares first, small ones in what they leave. The tiles are a
        # multiple of both pitches, so no square crosses a tile edge.
        filled = db.Region()
        processor = db.TilingProcessor()
        processor.dbu = dbu
        processor.threads = arguments.threads
        processor.tile_size(TILE, TILE)
        processor.tile_origin(tile_origin.x, tile_origin.y)
        processor.tile_border(keep_out + 1.0, keep_out + 1.0)
        processor.input("drawn", drawn)
        processor.input("area", area)
        processor.input("large", large_grid, large_top.cell_index(), large_layer)
        processor.input("small", small_grid, small_top.cell_index(), small_layer)
        processor.output("filled", filled)
        processor.var("keep_out", int(round(keep_out / dbu)))
        processor.var("space", int(round((small_pitch - small) / dbu)))
        processor.queue("""
            var free = (area & _tile) - drawn.sized(keep_out);
            var big = large.inside(free);
            var rest = small.inside(free - big.sized(space));
            _output(filled, big + rest, false);
        """)
        processor.execute(f"fill {name}")

        fill_layer = layout.layer(number, FILL_DATATYPE)
        top.shapes(fill_layer).insert(filled)
        print(f"fill_gds.py: {name} {filled.count()} squares, {filled.area() * dbu * dbu / 1e6:.3f} mm2, "
              f"{time.time() - start:.0f} s", flush=True)

    layout.write(arguments.output)
    print(f"fill_gds.py: wrote {arguments.output}")


if __name__ == "__main__":
    main()
