#!/usr/bin/env python3
"""Congestion map of a global route: gcell edges over capacity, binned over the die, as a PNG.

Reads the global router's congestion reports (one or more, each drawn in its own colour plane),
and the banks and outline from a DEF. Each report's over-capacity tracks are summed into square
bins; the picture shows the banks in grey, horizontal overflow in red and vertical in blue, and
prints the ten hottest bins of each report. It fails on a report it cannot read.
"""
import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict


def fail(message):
    sys.exit(f"congestion_map: {message}")


def read_report(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    entries = []
    for block in re.split(r"^violation type: ", text, flags=re.M)[1:]:
        kind = re.match(r"(Horizontal|Vertical) congestion", block)
        comment = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", block)
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", block)
        if not (kind and comment and box):
            fail(f"{path}: an entry without direction, usage or box: {block[:80]!r}")
        x0, y0, x1, y1 = (float(value) for value in box.groups())
        entries.append((kind.group(1), int(comment.group(3)), (x0 + x1) / 2.0, (y0 + y1) / 2.0))
    if text.strip() and not entries:
        fail(f"{path}: no entry could be read")
    return entries


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    scale = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not scale or not die:
        fail(f"{path} has no units or die area")
    scale = float(scale.group(1))
    width, height = int(die.group(3)) / scale, int(die.group(4)) / scale
    banks = []
    for match in re.finditer(r"^\s*- (\S+) fakeram7_256x256 .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        x, y = int(match.group(2)) / scale, int(match.group(3)) / scale
        banks.append((x, y, x + 33.25, y + 84.0))
    if len(banks) != 9:
        fail(f"{path}: found {len(banks)} banks, not nine")
    return width, height, banks


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("reports", nargs="+", help="congestion reports, drawn side by side")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--bin", type=float, default=3.0, help="bin size in um")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    args = parser.parse_args()

    width, height, banks = read_def(args.def_file)
    panel_w, panel_h = int(width * args.scale), int(height * args.scale)
    gap = 10
    image_w = panel_w * len(args.reports) + gap * (len(args.reports) - 1)
    pixels = bytearray([255] * (image_w * panel_h * 3))

    def put(px, py, colour):
        if 0 <= px < image_w and 0 <= py < panel_h:
            offset = ((panel_h - 1 - py) * image_w + px) * 3
            pixels[offset:offset + 3] = bytes(colour)

    for index, path in enumerate(args.reports):
        entries = read_report(path)
        left = index * (panel_w + gap)
        for x0, y0, x1, y1 in banks:
            for px in range(int(x0 * args.scale), int(x1 * args.scale)):
                for py in range(int(y0 * args.scale), int(y1 * args.scale)):
                    put(left + px, py, (200, 200, 200))
        bins = {"Horizontal": defaultdict(int), "Vertical": defaultdict(int)}
        for kind, amount, x, y in entries:
            bins[kind][(int(x // args.bin), int(y // args.bin))] += amount
        peak = max([value for table in bins.values() for value in table.values()] or [1])
        size = int(args.bin * args.scale)
        for (bx, by) in set(bins["Horizontal"]) | set(bins["Vertical"]):
            red = bins["Horizontal"].get((bx, by), 0) / peak
            blue = bins["Vertical"].get((bx, by), 0) / peak
            shade = max(red, blue) ** 0.5
            colour = (int(255 * (1 - 0.3 * blue)), int(255 * (1 - shade)), int(255 * (1 - 0.3 * red)))
            colour = (min(255, int(255 * (1 - blue * 0.8))) if blue > red else 255,
                      int(255 * (1 - shade)),
                      min(255, int(255 * (1 - red * 0.8))) if red >= blue else 255)
            for px in range(bx * size, (bx + 1) * size):
                for py in range(by * size, (by + 1) * size):
                    put(left + px, py, colour)
        for px in range(panel_w):
            put(left + px, 0, (0, 0, 0))
            put(left + px, panel_h - 1, (0, 0, 0))
        for py in range(panel_h):
            put(left, py, (0, 0, 0))
            put(left + panel_w - 1, py, (0, 0, 0))
        total = {kind: sum(amount for k, amount, _, _ in entries if k == kind) for kind in bins}
        print(f"{path}: {len(entries)} gcell edges over capacity, {total['Horizontal']} tracks horizontal, "
              f"{total['Vertical']} vertical")
        hottest = sorted(((value, kind, key) for kind, table in bins.items() for key, value in table.items()), reverse=True)
        for value, kind, (bx, by) in hottest[:10]:
            print(f"  {kind.lower():10s} {value:5d} tracks in ({bx * args.bin:.0f}-{(bx + 1) * args.bin:.0f}, "
                  f"{by * args.bin:.0f}-{(by + 1) * args.bin:.0f}) um")
    write_png(args.output, pixels, image_w, panel_h)
    print(f"congestion_map: wrote {args.output} ({image_w} x {panel_h})")


if __name__ == "__main__":
    main()
