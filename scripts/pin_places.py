#!/usr/bin/env python3
"""Outline and signal pins of a placed DEF, as Tcl for a floorplan that must keep them."""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"pin_places: {message}")


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and pins):
        fail(f"{path} has no UNITS, rectangular DIEAREA or PINS section")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    if (x0, y0) != (0, 0):
        fail(f"{path}: the die does not start at the origin")

    places = []
    entries = re.split(r"^\s*- ", pins.group(2), flags=re.M)[1:]
    for entry in entries:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        layer = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if len(layer) != 1 or not place:
            fail(f"{path}: pin {name} is not one placed rectangle")
        layer_name, lx0, ly0, lx1, ly1 = layer[0]
        status, px, py, orientation = place.groups()
        if orientation != "N":
            fail(f"{path}: pin {name} has orientation {orientation}")
        lx0, ly0, lx1, ly1, px, py = (int(value) for value in (lx0, ly0, lx1, ly1, px, py))
        centre = ((px + (lx0 + lx1) / 2) / scale, (py + (ly0 + ly1) / 2) / scale)
        size = ((lx1 - lx0) / scale, (ly1 - ly0) / scale)
        places.append((name, layer_name, centre, size, status))
    if int(pins.group(1)) != len(entries):
        fail(f"{path}: PINS says {pins.group(1)} and holds {len(entries)}")
    return (x1 / scale, y1 / scale), places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    die, places = read_def(args.def_file)
    if not places:
        fail(f"{args.def_file} has no signal pins")
    lines = [
        f"# Outline and signal pins of {args.def_file}, written by scripts/pin_places.py",
        f"set fixed_die {{{die[0]:.3f} {die[1]:.3f}}}",
        "proc place_fixed_pins {} {",
    ]
    for name, layer, centre, size, status in places:
        flag = " -placed_status" if status == "PLACED" else ""
        lines.append(
            f"  place_pin -pin_name {{{name}}} -layer {layer} -location {{{centre[0]:.4f} {centre[1]:.4f}}}"
            f" -pin_size {{{size[0]:.3f} {size[1]:.3f}}}{flag}")
    lines.append("}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_places: die {die[0]:.3f} x {die[1]:.3f} um, {len(places)} signal pins")


if __name__ == "__main__":
    main()
