#!/usr/bin/env python3
"""Counts the shapes on the removed layers (M8, M9 and the vias above M7) in a GDS."""

import argparse
import os
import re
import sys

import klayout.db as db

STOCK_LYT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout", "asap7.lyt")
REMOVED = ("M8", "M9", "V7", "V8", "V9")
KEPT = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")


def stock_layer_numbers(path):
    """GDS layer number of each named layer in the stock layer map."""
    with open(path) as lyt:
        text = lyt.read()
    pairs = re.findall(r"'(\w+) : (\d+)/(\d+)'", text)
    numbers = {}
    for name, layer, datatype in pairs:
        numbers.setdefault(name, int(layer))
    return numbers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--layer-map", default=STOCK_LYT, help="KLayout technology file with the full stack's layer map")
    args = parser.parse_args()

    for path in (args.gds, args.layer_map):
        if not os.path.isfile(path):
            sys.exit(f"removed_layers: missing {path}")
    numbers = stock_layer_numbers(args.layer_map)
    missing = [name for name in REMOVED + KEPT if name not in numbers]
    if missing:
        sys.exit(f"removed_layers: the layer map has no {', '.join(missing)}")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"removed_layers: {args.gds} has {len(top)} top cells")
    top = top[0]

    def shapes_on(number):
        count = 0
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == number:
                iterator = top.begin_shapes_rec(index)
                while not iterator.at_end():
                    count += 1
                    iterator.next()
        return count

    print(f"{'layer':6} {'GDS':>4} {'shapes':>10}")
    kept_shapes = 0
    for name in KEPT:
        count = shapes_on(numbers[name])
        kept_shapes += count
        print(f"{name:6} {numbers[name]:4d} {count:10d}")
    removed_shapes = 0
    for name in REMOVED:
        count = shapes_on(numbers[name])
        removed_shapes += count
        print(f"{name:6} {numbers[name]:4d} {count:10d}  {'ok' if count == 0 else 'REMOVED LAYER IN USE'}")
    if kept_shapes == 0:
        sys.exit(f"removed_layers: no shapes on M1 to M7 in {args.gds}, so it is not a layout of this block")
    print(f"removed_layers: {removed_shapes} shapes on {', '.join(REMOVED)} in cell {top.name}")
    return 1 if removed_shapes else 0


if __name__ == "__main__":
    sys.exit(main())
