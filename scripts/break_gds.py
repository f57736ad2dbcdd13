#!/usr/bin/env python3
"""Copy of a GDS with one rectangle added to its top cell"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("copy")
    parser.add_argument("--layer", required=True, help="LAYER/DATATYPE of the rectangle")
    parser.add_argument("--box", required=True, help="x1,y1,x2,y2 in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    layer, datatype = (int(value) for value in args.layer.split("/"))
    box = db.DBox(*(float(value) for value in args.box.split(",")))
    top = layout.top_cell()
    top.shapes(layout.layer(layer, datatype)).insert(box)
    layout.write(args.copy)
    print(f"break_gds: {args.copy} has a {box.width():.3f} x {box.height():.3f} um rectangle on {args.layer} "
          f"at ({box.left:.3f}, {box.bottom:.3f}) in {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
