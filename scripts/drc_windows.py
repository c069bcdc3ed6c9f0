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


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        raise SystemExit(f"drc windows: no {name} section")
    return text[text.index("\n", start + 1) + 1:end]


def entries(text, name):
    body = "\n" + section(text, name)
    return {entry.split(None, 1)[0]: entry for entry in re.split(r"\n\s*- ", body)[1:]}


def wire_points(entry, scale):
    """Points along each routed piece of a net, at most 2 um apart."""
    points = []
    for piece in re.split(r"\bNEW\b|\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", entry)[1:]:
        last = None
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", piece):
            x = last[0] if x == "*" else int(x) / scale
            y = last[1] if y == "*" else int(y) / scale
            if last is not None:
                steps = int(max(abs(x - last[0]), abs(y - last[1])) / 2.0)
                points += [(last[0] + (x - last[0]) * k / (steps + 1), last[1] + (y - last[1]) * k / (steps + 1))
                           for k in range(1, steps + 1)]
            points.append((x, y))
            last = (x, y)
    return points


def changes(before_path, after_path):
    """Points of the cells that the later layout adds and of the wires of every net whose routing differs."""
    before, after = Path(before_path).read_text(), Path(after_path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", after).group(1))
    cells_before, cells_after = entries(before, "COMPONENTS"), entries(after, "COMPONENTS")
    points = []
    added = 0
    for name, entry in cells_after.items():
        if name in cells_before or re.match(r"\S+\s+(FILLER|DECAP|TAPCELL)", entry):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not place:
            raise SystemExit(f"drc windows: added cell {name} is not placed")
        points.append((int(place.group(1)) / scale, int(place.group(2)) / scale))
        added += 1
    nets_before, nets_after = entries(before, "NETS"), entries(after, "NETS")
    rerouted = 0
    for name, entry in nets_after.items():
        if nets_before.get(name) != entry:
            rerouted += 1
            points += wire_points(entry, scale)
    return points, added, rerouted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--total", type=int, required=True, help="windows of the die, as sign-off states it")
    parser.add_argument("--def", dest="def_path", help="layout whose macros are counted apart")
    parser.add_argument("--lef", help="LEF with the macro's size")
    parser.add_argument("--macro", help="macro master")
    parser.add_argument("--changed-from", help="earlier layout; the windows that hold a cell or wire that --def changed are counted")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()
    macros = macro_boxes(args.def_path, args.lef, args.macro) if args.def_path else []

    covered = None
    drawn = set()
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
            drawn.add((int((columns[0] + columns[1]) / 2 / (die.width() / across)),
                       int((rows[0] + rows[1]) / 2 / (die.height() / high))))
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

    if args.changed_from:
        points, added, rerouted = changes(args.changed_from, args.def_path)
        holding = {(min(across - 1, int(x / (die.width() / across))), min(high - 1, int(y / (die.height() / high))))
                   for x, y in points}
        seen = holding & drawn
        print(f"drc windows: {added} added cells and {rerouted} rerouted nets lie in {len(holding)} windows, "
              f"{len(seen)} of them drawn ({100.0 * len(seen) / len(holding):.1f}%)")
        for column, line in sorted(holding - drawn):
            print(f"drc windows: not drawn, window at x {column * die.width() / across:.1f} y {line * die.height() / high:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
