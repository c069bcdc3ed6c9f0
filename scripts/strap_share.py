#!/usr/bin/env python3
"""Share of the M6 and M7 routing tracks taken by the power straps of a layout."""

import argparse
import re
import sys

LIMIT_PERCENT = 25.0
LAYERS = ("M6", "M7")


def lef_layers(path):
    """Direction, least width and the width-dependent spacing of each routing layer."""
    layers = {}
    with open(path) as lef:
        text = lef.read()
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", body)
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
        if not direction or not width:
            continue
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH [\d.\s]+?;?\s*((?:WIDTH [\d.]+ [\d.]+\s*)+);", body)
        steps = [(float(w), float(s)) for w, s in re.findall(r"WIDTH ([\d.]+) ([\d.]+)", table.group(1))] if table else []
        spacing = re.search(r"^\s*SPACING ([\d.]+) ;", body, re.M)
        layers[name] = {
            "direction": direction.group(1),
            "width": float(width.group(1)),
            "spacing": steps or [(0.0, float(spacing.group(1)))],
        }
    return layers


def spacing_for(layer, width):
    result = layer["spacing"][0][1]
    for least, spacing in layer["spacing"]:
        if width >= least:
            result = spacing
    return result


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        tracks.setdefault((layer, axis), []).append((int(start) / units, int(count), int(step) / units))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit(f"strap_share: {path} has no special nets")
    straps = []
    for statement in section.group(1).split(";"):
        use = re.search(r"\+ USE (\w+)", statement)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:\+ ROUTED|NEW) (\S+) (\d+) (?:\+ SHAPE \w+ )?\( (-?\d+) (-?\d+) (?:\S+ )?\) \( (\S+) (\S+) (?:\S+ )?\)", statement):
            if layer not in LAYERS:
                continue
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = int(width) / units / 2.0
            xs = sorted([int(x0) / units, int(x1) / units])
            ys = sorted([int(y0) / units, int(y1) / units])
            if xs[0] == xs[1]:
                straps.append((layer, xs[0] - half, ys[0], xs[1] + half, ys[1]))
            else:
                straps.append((layer, xs[0], ys[0] - half, xs[1], ys[1] + half))
    return die, tracks, straps


def share(layer_name, layer, die, tracks, straps):
    axis = "Y" if layer["direction"] == "HORIZONTAL" else "X"
    definitions = tracks.get((layer_name, axis))
    if not definitions:
        sys.exit(f"strap_share: no {axis} tracks for {layer_name}")
    positions = sorted({round(start + index * step, 4) for start, count, step in definitions for index in range(count)})
    length = die[2] - die[0] if axis == "Y" else die[3] - die[1]
    blocked_length = 0.0
    covered_length = 0.0
    for position in positions:
        blocked = []
        covered = []
        for name, x0, y0, x1, y1 in straps:
            if name != layer_name:
                continue
            low, high, along_low, along_high = (y0, y1, x0, x1) if axis == "Y" else (x0, x1, y0, y1)
            width = high - low
            reach = spacing_for(layer, width) + layer["width"] / 2.0
            if low - reach < position < high + reach:
                blocked.append((along_low, along_high))
            if low <= position <= high:
                covered.append((along_low, along_high))
        blocked_length += union_length(blocked)
        covered_length += union_length(covered)
    total = len(positions) * length
    return 100.0 * covered_length / total, 100.0 * blocked_length / total, len(positions)


def union_length(intervals):
    total = 0.0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--tech-lef", default="build/kit/lef/asap7_tech_7m.lef")
    args = parser.parse_args()

    layers = lef_layers(args.tech_lef)
    die, tracks, straps = read_def(args.def_file)
    failed = False
    print(f"{'layer':6} {'tracks':>7} {'under strap':>12} {'blocked':>8} {'limit':>6}")
    for name in LAYERS:
        if name not in layers:
            sys.exit(f"strap_share: {name} is not in {args.tech_lef}")
        if not any(strap[0] == name for strap in straps):
            sys.exit(f"strap_share: no power strap on {name}")
        covered, blocked, count = share(name, layers[name], die, tracks, straps)
        verdict = "ok" if blocked <= LIMIT_PERCENT else "OVER"
        failed |= blocked > LIMIT_PERCENT
        print(f"{name:6} {count:7d} {covered:11.1f}% {blocked:7.1f}% {LIMIT_PERCENT:5.0f}%  {verdict}")
    print("A track counts as blocked where no signal wire of least width fits beside a strap at the spacing the strap's width needs.")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
