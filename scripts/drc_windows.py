#!/usr/bin/env python3
"""Share of the die that sign-off's DRC draws covered, from the window layouts that they left."""
import argparse
import math
import sys
from pathlib import Path

import re

import klayout.db as kdb

# Raster step of the coverage map (um)
STEP = 0.5


def window_extent(path):
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    die = top.dbbox()
    # Straps that cross a window are kept whole, so the window is where the layers that span the
    # die from west to east meet those that span it from south to north
    rows = columns = None
    for index in layout.layer_indexes():
        extent = top.dbbox_per_layer(index)
        if extent.empty():
            continue
        if extent.width() >= 0.9 * die.width() and extent.height() < 0.5 * die.height():
            rows = (extent.bottom, extent.top) if rows is None else (max(rows[0], extent.bottom), min(rows[1], extent.top))
        if extent.height() >= 0.9 * die.height() and extent.width() < 0.5 * die.width():
            columns = (extent.left, extent.right) if columns is None else (max(columns[0], extent.left), min(columns[1], extent.right))
    if rows is None or columns is None or rows[0] >= rows[1] or columns[0] >= columns[1]:
        raise SystemExit(f"drc windows: no window found in {path}")
    return die, columns, rows


def macro_boxes(def_path, lef_path, master):
    size = re.search(r"MACRO\s+" + re.escape(master) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(lef_path).read_text(), re.S)
    if not size:
        raise SystemExit(f"drc windows: no size for {master} in {lef_path}")
    width, height = float(size.group(1)), float(size.group(2))
    text = Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise SystemExit(f"drc windows: no units in {def_path}")
    scale = float(units.group(1))
    boxes = []
    for x, y, orient in re.findall(r"\b" + re.escape(master) + r" \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text):
        across, high = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        boxes.append((int(x) / scale, int(y) / scale, int(x) / scale + across, int(y) / scale + high))
    if not boxes:
        raise SystemExit(f"drc windows: no {master} placed in {def_path}")
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--total", type=int, required=True, help="windows of the die, as sign-off states it")
    parser.add_argument("--def", dest="def_path", help="layout whose macros are counted apart")
    parser.add_argument("--lef", help="LEF with the macro's size")
    parser.add_argument("--macro", help="macro master")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()
    macros = macro_boxes(args.def_path, args.lef, args.macro) if args.def_path else []

    covered = None
    for folder in args.folders:
        files = sorted(Path(folder).glob("window*.gds"))
        if not files:
            print(f"drc windows: no window layouts in {folder}", file=sys.stderr)
            return 1
        for path in files:
            die, columns, rows = window_extent(path)
            across = math.ceil(die.width() / 10.0 - 1e-6)
            high = math.ceil(die.height() / 10.0 - 1e-6)
            if across * high != args.total:
                print(f"drc windows: {path} lies on a die of {across * high} windows, not {args.total}", file=sys.stderr)
                return 1
            if covered is None:
                width = math.ceil(die.width() / STEP)
                height = math.ceil(die.height() / STEP)
                covered = [bytearray(width) for _ in range(height)]
            for y in range(int(rows[0] / STEP), min(height, math.ceil(rows[1] / STEP))):
                line = covered[y]
                for x in range(int(columns[0] / STEP), min(width, math.ceil(columns[1] / STEP))):
                    line[x] = 1
        share = 100.0 * sum(sum(line) for line in covered) / (width * height)
        print(f"{folder}: {len(files)} windows, {share:.1f}% of the die covered so far")

    if macros:
        inside = [0, 0]
        outside = [0, 0]
        for y, line in enumerate(covered):
            centre_y = (y + 0.5) * STEP
            for x, mark in enumerate(line):
                centre_x = (x + 0.5) * STEP
                part = inside if any(box[0] <= centre_x <= box[2] and box[1] <= centre_y <= box[3] for box in macros) else outside
                part[0] += 1
                part[1] += mark
        print(f"drc windows: {100.0 * inside[1] / inside[0]:.1f}% of the area over the {len(macros)} {args.macro} "
              f"and {100.0 * outside[1] / outside[0]:.1f}% of the rest covered")
    return 0


if __name__ == "__main__":
    sys.exit(main())
