#!/usr/bin/env python3
# usage: gds_shapes.py GDS (shape count and an order-free digest for each layer, and for the instances)
import argparse
import hashlib
import sys

import klayout.db as db


def digest(lines):
    summary = hashlib.sha256()
    for line in sorted(lines):
        summary.update(line.encode() + b"\n")
    return summary.hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser(description="Shapes of a GDS by layer, independent of their order in the file")
    parser.add_argument("gds")
    arguments = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        sys.exit(f"gds_shapes.py: {error}")
    cells = sorted(layout.each_cell(), key=lambda cell: cell.name)
    if not cells:
        sys.exit(f"gds_shapes.py: no cells in {arguments.gds}")

    instances = [f"{cell.name} {instance.cell.name} {instance.cplx_trans} {instance.a} {instance.b} {instance.na} {instance.nb}"
                 for cell in cells for instance in cell.each_inst()]
    print(f"cells {len(cells)} top {layout.top_cell().name}")
    print(f"instances {len(instances)} {digest(instances)}")

    layers = sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype))
    for index in layers:
        info = layout.get_info(index)
        shapes = [f"{cell.name} {shape}" for cell in cells for shape in cell.shapes(index).each()]
        if shapes:
            print(f"layer {info.layer}/{info.datatype} {len(shapes)} {digest(shapes)}")


if __name__ == "__main__":
    main()
