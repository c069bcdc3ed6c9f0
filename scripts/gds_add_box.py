#!/usr/bin/env python3
"""Copy of a GDS with one box added to its top cell, as a faulty input for the mask comparison."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("copy")
    parser.add_argument("--layer", required=True, help="layer/datatype, for example 7/0")
    parser.add_argument("--box", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="corners in um")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        sys.exit(f"gds_add_box: missing {args.gds}")
    try:
        layer, datatype = (int(part) for part in args.layer.split("/"))
    except ValueError:
        sys.exit(f"gds_add_box: layer {args.layer} is not layer/datatype")

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_add_box: {args.gds} has {len(tops)} top cells")
    index = layout.layer(layer, datatype)
    tops[0].shapes(index).insert(db.DBox(*args.box))
    layout.write(args.copy)
    print(f"gds_add_box: {args.copy} has a box at {' '.join(f'{value:g}' for value in args.box)} um "
          f"on {layer}/{datatype} in cell {tops[0].name}")


if __name__ == "__main__":
    main()
