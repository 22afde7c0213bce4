#!/usr/bin/env python3
"""Space beside wide TopMetal2 lines in the final GDS (the kit's rule TM2.bR).

usage: wide_space.py GDS [--top CELL] [--markers FILE]

The kit's layout rules ask for at least 5.0 um of TopMetal2 space beside a
line wider than 5.0 um where the two run side by side for more than 50.0 um.
The kit's recommended deck draws the wide lines and then measures the
separation of every TopMetal2 shape from them, and on this die that finds no
marker where the power ring's two 10 um TopMetal2 rings lie 3 um apart over
4.8 mm. This check measures the space the other way round: every pair of
facing TopMetal2 edges less than 5.0 um apart whose projection onto each
other is more than 50.0 um, on the merged layer (so also between shapes of
one net and inside notches), is kept when either edge bounds a part of
TopMetal2 that is wider than 5.0 um. Each kept pair is a marker.

Fails on any marker, on a GDS that cannot be read, on a missing top cell and
on a GDS without TopMetal2. Prints the number of TopMetal2 shapes, the wide
parts and each marker with its box in um.
"""
import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"FAIL wide-space: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", default="dsr_chip")
    parser.add_argument("--markers", help="write every marker's box here, one a line")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:  # KLayout raises its own RuntimeError kinds
        fail(f"cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}")
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        fail(f"{args.gds} has no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]}")

    dbu = layout.dbu
    metal = db.Region(top.begin_shapes_rec(layer))
    shapes = metal.count()
    if shapes == 0:
        fail(f"{args.gds} has no TopMetal2 shape under {args.top}")
    metal.merge()

    # Parts wider than WIDE_UM: an opening by half the width drops every part
    # of WIDE_UM or less.
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal

    space = int(round(SPACE_UM / dbu))
    run = int(round(RUN_UM / dbu))
    pairs = metal.space_check(space, False, db.Metrics.Projection, None, run + 1, None)
    markers = []
    for pair in pairs.each():
        first = db.Edges([pair.first]).interacting(wide)
        second = db.Edges([pair.second]).interacting(wide)
        if first.is_empty() and second.is_empty():
            continue
        box = pair.bbox()
        markers.append((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu,
                        pair.distance() * dbu))
    markers.sort()

    print(f"wide-space: {args.gds} top {args.top}: {shapes} TopMetal2 shapes, "
          f"{wide.count()} parts wider than {WIDE_UM} um, {pairs.count()} pairs under {SPACE_UM} um "
          f"over more than {RUN_UM} um")
    lines = ["%.3f %.3f %.3f %.3f space %.3f" % marker for marker in markers]
    if args.markers:
        with open(args.markers, "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
    for line in lines:
        print(f"  marker TM2.bR box {line} um")
    if markers:
        print(f"FAIL wide-space: {len(markers)} markers of TM2.bR (space under {SPACE_UM} um beside a TopMetal2 "
              f"line wider than {WIDE_UM} um over more than {RUN_UM} um)")
        sys.exit(1)
    print(f"PASS wide-space: no TopMetal2 space under {SPACE_UM} um beside a line wider than {WIDE_UM} um "
          f"over more than {RUN_UM} um")


if __name__ == "__main__":
    main()
