#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of the block, and the masks that differ between them."""

import argparse
import csv
import os
import re
import sys
import time

import klayout.db as db

STOCK_LYP = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout", "asap7.lyp")

# GDS layer numbers of the ASAP7 layer map (the platform's KLayout/asap7.lyp, which the PDK's
# asap7_TechLib.layermap matches). The names are read from the map at run time.
# Under M1: well 1, fin 2, substrate pin 3, gate 7, dummy gate 8, gate cut 10, active 11,
# N and P select 12 and 13, local interconnect LIG 16 and LISD 17, V0 18, SDT 88, the threshold
# layers SLVT 97, LVT 98 and SRAMVT 110, and the SRAM marker 99.
FRONT_END = (1, 2, 3, 7, 8, 10, 11, 12, 13, 16, 17, 18, 88, 97, 98, 99, 110)
# M1 to M9 and V1 to V9
BACK_END = (19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95)
# Boundary, text and die area make no mask
NO_MASK = (100, 101, 235)

# A layer whose windows of change cover more of the block than this is compared whole
WINDOW_SHARE = 0.25
TILE_UM = 100.0
PURPOSES = ("drawing", "pin", "label", "net", "blockage", "PIN")


class CompareError(Exception):
    pass


def layer_names(path):
    """Name of each layer/datatype, and the mask name of each layer number, from a KLayout layer properties file."""
    with open(path) as lyp:
        text = lyp.read()
    names = {}
    for number, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", text):
        names[(int(number), int(datatype))] = name
    if not names:
        raise CompareError(f"{path} names no layers")
    masks = {}
    for (number, datatype), name in sorted(names.items()):
        words = name.split()
        if words and words[-1] in PURPOSES and len(words) > 1:
            words = words[:-1]
        if datatype == 0 or number not in masks:
            masks[number] = " ".join(words)
    return names, masks


def read_layout(path):
    if not os.path.isfile(path):
        raise CompareError(f"missing {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def flat_counts(layout, top):
    """Shapes of each layer in the flattened top cell, from the shapes of each cell times its placements."""
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.size()
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        total = 0
        for index, count in placements.items():
            total += count * layout.cell(index).shapes(layer).size()
        counts[(info.layer, info.datatype)] = total
    return counts


class Differences:
    """Where the two layouts differ, from a hierarchical comparison: windows in the top cell."""

    def __init__(self, layout_a, top_a, layout_b, top_b):
        self.top_name = top_a.name
        self.cell = None
        self.layer = None
        self.instance_windows = []
        self.shape_windows = {}
        self.text_changes = {}
        self.cells = set()
        self.layers_a_only = []
        self.layers_b_only = []
        self.dbu_differs = False

        diff = db.LayoutDiff()
        diff.on_dbu_differs(lambda dbu_a, dbu_b: setattr(self, "dbu_differs", True))
        diff.on_begin_cell(self.begin_cell)
        diff.on_begin_layer(self.begin_layer)
        diff.on_layer_in_a_only(lambda info: self.layers_a_only.append((info.layer, info.datatype)))
        diff.on_layer_in_b_only(lambda info: self.layers_b_only.append((info.layer, info.datatype)))
        diff.on_instance_in_a_only(lambda instance, prop: self.instance(instance, layout_a))
        diff.on_instance_in_b_only(lambda instance, prop: self.instance(instance, layout_b))
        for kind in ("polygon", "path", "box", "edge", "edge_pair"):
            getattr(diff, f"on_{kind}_in_a_only")(self.shape)
            getattr(diff, f"on_{kind}_in_b_only")(self.shape)
        diff.on_text_in_a_only(self.text)
        diff.on_text_in_b_only(self.text)
        flags = db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
        diff.compare(top_a, top_b, flags)

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def instance(self, instance, layout):
        if self.cell == self.top_name:
            self.instance_windows.append(instance.bbox(layout))
        else:
            self.cells.add(self.cell)

    def shape(self, shape, prop):
        if self.cell == self.top_name:
            self.shape_windows.setdefault(self.layer, []).append(shape.bbox())
        else:
            self.cells.add(self.cell)

    def text(self, text, prop):
        self.text_changes[self.layer] = self.text_changes.get(self.layer, 0) + 1


def tiled_xor(layout_a, top_a, index_a, layout_b, top_b, index_b, threads):
    removed = db.Region()
    added = db.Region()
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = layout_a.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.input("a", top_a.begin_shapes_rec(index_a) if index_a is not None else db.Region())
    processor.input("b", top_b.begin_shapes_rec(index_b) if index_b is not None else db.Region())
    processor.output("removed", removed)
    processor.output("added", added)
    processor.queue("_output(removed, a - b); _output(added, b - a);")
    processor.execute("mask comparison")
    return removed.merged(), added.merged()


def window_xor(layout_a, top_a, index_a, layout_b, top_b, index_b, windows):
    def clipped(layout, top, index):
        if index is None:
            return db.Region()
        shapes = db.RecursiveShapeIterator(layout, top, index, windows, False)
        return db.Region(shapes) & windows

    region_a = clipped(layout_a, top_a, index_a)
    region_b = clipped(layout_b, top_b, index_b)
    return (region_a - region_b).merged(), (region_b - region_a).merged()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_a", help="layout before the change")
    parser.add_argument("gds_b", help="layout after the change")
    parser.add_argument("--layer-map", default=STOCK_LYP, help="KLayout layer properties of the full ASAP7 stack")
    parser.add_argument("--report", help="text report")
    parser.add_argument("--csv", help="one row for each layer/datatype")
    parser.add_argument("--flat", action="store_true", help="compare every layer whole, without the hierarchical windows")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    lines = []

    def say(line=""):
        print(line)
        lines.append(line)

    def write_report():
        if args.report:
            os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
            with open(args.report, "w") as report:
                report.write("\n".join(lines) + "\n")

    start = time.time()
    try:
        if not os.path.isfile(args.layer_map):
            raise CompareError(f"missing layer map {args.layer_map}")
        names, masks = layer_names(args.layer_map)
        layout_a, top_a = read_layout(args.gds_a)
        layout_b, top_b = read_layout(args.gds_b)
        if top_a.name != top_b.name:
            raise CompareError(f"top cells differ: {top_a.name} in {args.gds_a}, {top_b.name} in {args.gds_b}")
        if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
            raise CompareError(f"database units differ: {layout_a.dbu} and {layout_b.dbu} um")
        read_seconds = time.time() - start

        differences = Differences(layout_a, top_a, layout_b, top_b)
        if differences.dbu_differs:
            raise CompareError("database units differ")
        counts_a = flat_counts(layout_a, top_a)
        counts_b = flat_counts(layout_b, top_b)
        indexes_a = {(layout_a.get_info(index).layer, layout_a.get_info(index).datatype): index for index in layout_a.layer_indexes()}
        indexes_b = {(layout_b.get_info(index).layer, layout_b.get_info(index).datatype): index for index in layout_b.layer_indexes()}
        keys = sorted(key for key in set(indexes_a) | set(indexes_b) if counts_a.get(key, 0) or counts_b.get(key, 0))
        if not keys:
            raise CompareError("neither layout has a shape")

        # Outside the boxes of the placements and top-cell shapes that differ, every shape is in
        # both files, so the XOR runs inside those windows only. A cell that differs changes every
        # placement of it, and every layer is then compared whole.
        whole = args.flat or bool(differences.cells)
        block = top_a.bbox() + top_b.bbox()
        block_area = block.width() * block.height()
        rows = []
        for key in keys:
            index_a = indexes_a.get(key)
            index_b = indexes_b.get(key)
            boxes = differences.instance_windows + differences.shape_windows.get(key, [])
            if whole or key in differences.layers_a_only or key in differences.layers_b_only:
                mode = "whole"
            elif not boxes:
                mode = "same"
            else:
                windows = db.Region()
                for box in boxes:
                    windows.insert(box.enlarged(1, 1))
                windows.merge()
                mode = "windows" if windows.area() <= WINDOW_SHARE * block_area else "whole"
            if mode == "same":
                removed = added = db.Region()
            elif mode == "windows":
                removed, added = window_xor(layout_a, top_a, index_a, layout_b, top_b, index_b, windows)
            else:
                removed, added = tiled_xor(layout_a, top_a, index_a, layout_b, top_b, index_b, args.threads)
            rows.append({
                "layer": key[0], "datatype": key[1], "name": names.get(key, "unnamed"),
                "shapes_a": counts_a.get(key, 0), "shapes_b": counts_b.get(key, 0),
                "removed": removed.count(), "removed_um2": round(removed.area() * layout_a.dbu ** 2, 6),
                "added": added.count(), "added_um2": round(added.area() * layout_a.dbu ** 2, 6),
                "texts": differences.text_changes.get(key, 0), "mode": mode})
    except CompareError as error:
        say(f"mask_compare: FAIL, {error}")
        write_report()
        return 1

    seconds = time.time() - start
    say(f"mask comparison of {args.gds_a} (A) and {args.gds_b} (B), top cell {top_a.name}")
    say(f"layer names from {args.layer_map}")
    if differences.cells:
        say(f"cells that differ: {', '.join(sorted(differences.cells)[:10])}, so every layer was compared whole")
    say(f"top-cell windows: {len(differences.instance_windows)} placements differ, "
        f"{sum(len(boxes) for boxes in differences.shape_windows.values())} shapes differ")
    say("")
    say(f"{'layer':>9}  {'name':22} {'shapes A':>10} {'shapes B':>10} {'removed':>8} {'um2':>10} {'added':>8} {'um2':>10}  compared")
    for row in rows:
        say(f"{row['layer']:>5}/{row['datatype']:<3}  {row['name']:22} {row['shapes_a']:10d} {row['shapes_b']:10d} "
            f"{row['removed']:8d} {row['removed_um2']:10.4f} {row['added']:8d} {row['added_um2']:10.4f}  {row['mode']}")
    say("")

    changed = [row for row in rows if row["removed"] or row["added"]]
    labels = [row for row in rows if row["texts"] and not (row["removed"] or row["added"])]
    for row in labels:
        say(f"labels only: {row['layer']}/{row['datatype']} {row['name']}, {row['texts']} texts differ (no mask)")
    faults = []
    remade = {}
    for row in changed:
        number = row["layer"]
        say(f"changed: {number}/{row['datatype']} {row['name']}, {row['added']} shapes added ({row['added_um2']:.4f} um2), "
            f"{row['removed']} removed ({row['removed_um2']:.4f} um2)")
        if number in FRONT_END:
            faults.append(f"front-end layer {number}/{row['datatype']} ({row['name']}) differs")
        elif number in BACK_END:
            remade.setdefault(number, []).append(row["datatype"])
        elif number not in NO_MASK:
            faults.append(f"layer {number}/{row['datatype']} is not a layer of the ASAP7 map, so its mask cannot be named")
    if not changed:
        say("changed: none")
    say(f"masks to remake: {', '.join(f'{masks.get(number, number)} ({number})' for number in sorted(remade)) or 'none'}")
    say(f"runtime: {seconds:.1f} s ({read_seconds:.1f} s to read)")

    if args.csv:
        os.makedirs(os.path.dirname(os.path.abspath(args.csv)), exist_ok=True)
        with open(args.csv, "w", newline="") as table:
            writer = csv.DictWriter(table, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)

    for fault in faults:
        say(f"mask_compare: FAIL, {fault}")
    if not faults:
        say(f"mask_compare: pass, no layer under M1 differs, masks to remake: {len(remade)}")
    write_report()
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
