#!/usr/bin/env python3
"""Two abstracts of one block against each other: the same outline, and the same pins with the same shapes.

With --derivative the second is a derivative in an outline of its own: the same pins by name,
direction, use and layer, each signal pin on the same edge and in the same order along it."""
import argparse
import re
import sys
from pathlib import Path


def macro(path):
    text = Path(path).read_text()
    found = re.search(r"^MACRO\s+(\S+)[ \t]*\n(.*?)^END\s+\1[ \t]*$", text, re.S | re.M)
    if not found:
        raise SystemExit(f"compare abstract: no MACRO in {path}")
    name, body = found.group(1), found.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if not size:
        raise SystemExit(f"compare abstract: no SIZE in {path}")
    outline = (name, size.groups(), origin.groups() if origin else ("0", "0"))

    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)[ \t]*\n(.*?)^\s*END\s+\1[ \t]*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] in (["RECT"], ["POLYGON"]):
                shapes.append((layer, words[0], tuple(f"{float(value):.4f}" for value in words[1:] if value != "MASK")))
        pins[pin] = (direction.group(1) if direction else None, use.group(1) if use else None, tuple(sorted(shapes)))
    if not pins:
        raise SystemExit(f"compare abstract: no PIN in {path}")
    return outline, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="abstract of the earlier release")
    parser.add_argument("after", help="abstract to compare with it")
    parser.add_argument("--derivative", action="store_true",
                        help="the outline and pin places may differ; edges and order along each edge may not")
    args = parser.parse_args()
    (outline_before, pins_before), (outline_after, pins_after) = macro(args.before), macro(args.after)
    if args.derivative:
        return compare_derivative(outline_before, pins_before, outline_after, pins_after)

    faults = []
    if outline_before != outline_after:
        faults.append(f"outline: {outline_before} became {outline_after}")
    for pin in sorted(pins_before.keys() - pins_after.keys()):
        faults.append(f"pin {pin}: missing")
    for pin in sorted(pins_after.keys() - pins_before.keys()):
        faults.append(f"pin {pin}: new")
    for pin in sorted(pins_before.keys() & pins_after.keys()):
        if pins_before[pin][:2] != pins_after[pin][:2]:
            faults.append(f"pin {pin}: direction or use {pins_before[pin][:2]} became {pins_after[pin][:2]}")
        if pins_before[pin][2] != pins_after[pin][2]:
            faults.append(f"pin {pin}: shapes differ ({len(pins_before[pin][2])} before, {len(pins_after[pin][2])} after)")

    for fault in faults:
        print(f"compare abstract: {fault}")
    shapes = sum(len(pin[2]) for pin in pins_after.values())
    verdict = "FAIL" if faults else "pass"
    print(f"compare abstract: {verdict}, {len(pins_after)} pins with {shapes} shapes and the outline "
          f"{outline_after[1][0]} x {outline_after[1][1]} um compared, {len(faults)} differences")
    return 1 if faults else 0


def edges(outline, pins):
    """Signal pins by edge, in order west to east or south to north, and each pin's layers."""
    width, height = (float(value) for value in outline[1])
    found = {}
    layers = {}
    for name, (direction, use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        rects = [shape for shape in shapes if shape[1] == "RECT"]
        if not rects:
            raise SystemExit(f"compare abstract: pin {name} has no rectangle")
        layers[name] = sorted({shape[0] for shape in rects})
        x0, y0, x1, y1 = (float(value) for value in rects[0][2][:4])
        x, y = (x0 + x1) / 2.0, (y0 + y1) / 2.0
        edge, along = min((("west", x, y), ("east", width - x, y), ("south", y, x), ("north", height - y, x)),
                          key=lambda item: item[1])[0::2]
        found.setdefault(edge, []).append((along, name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in found.items()}, layers


def compare_derivative(outline_before, pins_before, outline_after, pins_after):
    faults = []
    for pin in sorted(pins_before.keys() - pins_after.keys()):
        faults.append(f"pin {pin}: missing")
    for pin in sorted(pins_after.keys() - pins_before.keys()):
        faults.append(f"pin {pin}: new")
    for pin in sorted(pins_before.keys() & pins_after.keys()):
        if pins_before[pin][:2] != pins_after[pin][:2]:
            faults.append(f"pin {pin}: direction or use {pins_before[pin][:2]} became {pins_after[pin][:2]}")
    (edges_before, layers_before), (edges_after, layers_after) = edges(outline_before, pins_before), edges(outline_after, pins_after)
    for pin in sorted(layers_before.keys() & layers_after.keys()):
        if layers_before[pin] != layers_after[pin]:
            faults.append(f"pin {pin}: layers {layers_before[pin]} became {layers_after[pin]}")
    for edge in ("west", "east", "south", "north"):
        if edges_before.get(edge) != edges_after.get(edge):
            faults.append(f"{edge} edge: {len(edges_before.get(edge, []))} pins before and {len(edges_after.get(edge, []))} after, "
                          "not the same pins in the same order")
    for fault in faults:
        print(f"compare abstract: {fault}")
    verdict = "FAIL" if faults else "pass"
    counts = ", ".join(f"{edge} {len(edges_after.get(edge, []))}" for edge in ("west", "east", "south", "north"))
    print(f"compare abstract: {verdict}, {len(pins_after)} pins by name, direction, use and layer, signal pins by "
          f"edge and order ({counts}); outline {outline_before[1][0]} x {outline_before[1][1]} um against "
          f"{outline_after[1][0]} x {outline_after[1][1]} um; {len(faults)} differences")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
