#!/usr/bin/env python3
"""Faulty copy of a placed DEF for the floorplan check: two pins swapped, or the die made taller."""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"floorplan_bad_copy: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--swap-pins", nargs=2, metavar="PIN", help="two pins whose places are swapped")
    parser.add_argument("--die-height-add", type=float, help="um added to the die's height")
    args = parser.parse_args()
    if bool(args.swap_pins) == (args.die_height_add is not None):
        fail("give one fault: --swap-pins or --die-height-add")
    try:
        text = open(args.def_file).read()
    except OSError as error:
        fail(f"cannot read {args.def_file}: {error}")
    scale = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not scale:
        fail(f"{args.def_file} has no units")
    scale = int(scale.group(1))

    if args.swap_pins:
        places = []
        for name in args.swap_pins:
            entry = re.search(rf"^\s*- {re.escape(name)} \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+ -?\d+) \)", text, re.M | re.S)
            if not entry:
                fail(f"no placed pin {name}")
            places.append((entry.start(1), entry.end(1), entry.group(1)))
        (start_a, end_a, place_a), (start_b, end_b, place_b) = sorted(places)
        if place_a == place_b:
            fail("the two pins stand at the same place")
        text = text[:start_a] + place_b + text[end_a:start_b] + place_a + text[end_b:]
        print(f"floorplan_bad_copy: {args.swap_pins[0]} and {args.swap_pins[1]} swapped places")
    else:
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not die:
            fail(f"{args.def_file} has no rectangular die area")
        x0, y0, x1, y1 = (int(value) for value in die.groups())
        y1 += round(args.die_height_add * scale)
        text = text[:die.start()] + f"DIEAREA ( {x0} {y0} ) ( {x1} {y1} ) ;" + text[die.end():]
        print(f"floorplan_bad_copy: die height now {(y1 - y0) / scale:.3f} um")
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
