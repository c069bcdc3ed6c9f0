#!/usr/bin/env python3
"""The kit's DRC deck on clips of a metal fix's GDS around the wires it changed, against the same clips of its start."""
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as kdb
import klayout.rdb as krdb


# GDS layers of the ASAP7 map: M1 is 19, and SDT, the threshold layers and the SRAM markers lie
# above it in number
FIRST_LAYER = 19
FRONT_END_ABOVE = (88, 97, 98, 99, 110)


def def_nets(path):
    """Routing text of each regular net, and the database units per micron."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if not units or start < 0 or end < 0:
        sys.exit(f"drc touched: no units or NETS section in {path}")
    body = text[text.index("\n", start + 1) + 1:end]
    nets = {}
    for entry in re.split(r"\n\s*- ", "\n" + body)[1:]:
        name = entry.split(None, 1)[0]
        routed = re.search(r"\+ (ROUTED|FIXED|COVER)\b", entry)
        nets[name] = entry[routed.start():] if routed else ""
    return nets, int(units.group(1))


def pieces(routing):
    """The routed pieces of a net, each as one line of text."""
    return {" ".join(piece.split()) for piece in re.split(r"\bNEW\b|\+ (?:ROUTED|FIXED|COVER)\b", routing)[1:]}


def piece_box(piece, scale):
    xs, ys = [], []
    last = None
    for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", piece):
        x = last[0] if x == "*" else int(x) / scale
        y = last[1] if y == "*" else int(y) / scale
        last = (x, y)
        xs.append(x)
        ys.append(y)
    if not xs:
        return None
    return [min(xs), min(ys), max(xs), max(ys)]


def windows_of(boxes):
    """Rectangles that tile the union of the boxes without overlap (um)."""
    region = kdb.Region()
    for box in boxes:
        region.insert(kdb.DBox(*box).to_itype(0.001))
    tiles = region.merged().decompose_trapezoids_to_region()
    windows = []
    for polygon in tiles.each():
        if not polygon.is_box():
            sys.exit("drc touched: a window is not a rectangle")
        box = polygon.bbox().to_dtype(0.001)
        windows.append([box.left, box.bottom, box.right, box.top])
    return windows


def write_clips(gds, windows, path):
    layout = kdb.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"drc touched: {gds} has {len(tops)} top cells")
    top = tops[0]
    # A metal-only change leaves the layers below M1 as they are, and their rules take most of the
    # deck's time, so the clips hold M1 and the layers above it
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < FIRST_LAYER or info.layer in FRONT_END_ABOVE:
            layout.delete_layer(index)
    clips = layout.multi_clip(top.cell_index(), [kdb.DBox(*window) for window in windows])
    name = top.name
    top.name = name + "_full"
    holder = layout.create_cell(name)
    for clip in clips:
        holder.insert(kdb.CellInstArray(clip, kdb.Trans()))
    options = kdb.SaveLayoutOptions()
    options.select_cell(holder.cell_index())
    layout.write(str(path), options)


def run_deck(deck, gds, report, log):
    # The deck takes a relative report path from the folder of its GDS
    command = ["klayout", "-b", "-rd", f"in_gds={Path(gds).resolve()}", "-rd", f"report_file={Path(report).resolve()}",
               "-r", str(deck)]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not report.is_file():
        sys.exit(f"drc touched: the deck failed on {gds}, see {log}")


def markers(report):
    database = krdb.ReportDatabase("")
    database.load(str(report))
    found = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        box = kdb.DBox()
        for value in item.each_value():
            for kind in ("box", "polygon", "edge", "edge_pair", "path"):
                if getattr(value, "is_" + kind)():
                    box += getattr(value, kind)().bbox()
        found.append((rule, round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--start-gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--margin", type=float, default=1.5, help="um around each piece of wire that differs")
    parser.add_argument("--edge", type=float, default=0.5, help="um inside the clips' outline where a marker is no edge's")
    args = parser.parse_args()
    for path in (args.deck, args.start_def, args.start_gds, args.def_path, args.gds):
        if not Path(path).is_file():
            sys.exit(f"drc touched: missing {path}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Windows around the routed pieces that differ, new and old
    before, scale = def_nets(args.start_def)
    after, _ = def_nets(args.def_path)
    touched = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    if not touched:
        sys.exit("drc touched: no net differs between the two layouts")
    boxes = []
    for name in touched:
        old, new = pieces(before.get(name, "")), pieces(after.get(name, ""))
        for piece in old ^ new:
            box = piece_box(piece, scale)
            if box:
                boxes.append([box[0] - args.margin, box[1] - args.margin, box[2] + args.margin, box[3] + args.margin])
    windows = windows_of(boxes)
    area = sum((w[2] - w[0]) * (w[3] - w[1]) for w in windows)
    with open(work / "windows.txt", "w") as listing:
        for window in windows:
            listing.write(" ".join(f"{value:.3f}" for value in window) + "\n")

    # The deck on both clips
    found = {}
    for label, gds in (("start", args.start_gds), ("eco", args.gds)):
        clip = work / f"{label}_clips.gds"
        write_clips(gds, windows, clip)
        report = work / f"{label}.lyrdb"
        report.unlink(missing_ok=True)
        run_deck(args.deck, clip, report, work / f"{label}.log")
        found[label] = markers(report)

    # Rules that the start breaks away from the clips' edges are rules that the flow's routed blocks
    # break too (the start is signed off with them), so new markers of those are counted apart.
    # Every other rule has markers at the clips' edges alone, where shapes are cut.
    inside = kdb.Region()
    for window in windows:
        inside.insert(kdb.DBox(*window).to_itype(0.001))
    inside = inside.merged().sized(-round(args.edge * 1000))
    def interior(marker):
        _, x0, y0, x1, y1 = marker
        return not (kdb.Region(kdb.DBox(x0, y0, x1 + 0.001, y1 + 0.001).to_itype(0.001)) & inside).is_empty()
    stock = {marker[0] for marker in found["start"] if interior(marker)}
    start = set(found["start"])
    new = [marker for marker in found["eco"] if marker not in start]
    failing = [marker for marker in new if marker[0] not in stock]
    rules = sorted({marker[0] for marker in found["eco"]} | {marker[0] for marker in found["start"]})
    print(f"drc touched: {len(touched)} nets differ, {len(boxes)} pieces of wire, {len(windows)} windows, {area:.0f} um2")
    for rule in rules:
        counts = [sum(1 for marker in found[label] if marker[0] == rule) for label in ("start", "eco")]
        added = sum(1 for marker in new if marker[0] == rule)
        kind = "broken inside the start's clips" if rule in stock else "at the start's clip edges only"
        print(f"  {rule:14s} start {counts[0]:5d}  eco {counts[1]:5d}  new {added:4d}  {kind}")
    for marker in new:
        verdict = "FAIL" if marker[0] not in stock else "as the start"
        print(f"  new: {marker[0]} at {marker[1]:.3f} {marker[2]:.3f} {marker[3]:.3f} {marker[4]:.3f}  {verdict}")
    print(f"drc touched: {len(failing)} new markers of rules that the start keeps, {len(new) - len(failing)} of rules "
          f"that it breaks too ({time.time() - started:.0f} s)")
    sys.exit(1 if failing else 0)


if __name__ == "__main__":
    main()
