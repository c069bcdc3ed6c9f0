#!/usr/bin/env python3
"""Faulty copy of an abstract (LEF) for the abstract compare: the first shapes of two pins swapped."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--swap-pins", nargs=2, metavar="PIN", required=True)
    args = parser.parse_args()
    try:
        text = open(args.lef).read()
    except OSError as error:
        sys.exit(f"abstract_bad_copy: cannot read {args.lef}: {error}")
    places = []
    for name in args.swap_pins:
        pin = re.search(rf"^\s*PIN\s+{re.escape(name)}[ \t]*\n(.*?)^\s*END\s+{re.escape(name)}[ \t]*$", text, re.S | re.M)
        rect = re.search(r"\bRECT\b[^;]*;", pin.group(1)) if pin else None
        if not rect:
            sys.exit(f"abstract_bad_copy: no pin {name} with a rectangle in {args.lef}")
        places.append((pin.start(1) + rect.start(), pin.start(1) + rect.end(), rect.group(0)))
    (start_a, end_a, rect_a), (start_b, end_b, rect_b) = sorted(places)
    if rect_a == rect_b:
        sys.exit("abstract_bad_copy: the two pins have the same shape")
    with open(args.output, "w") as handle:
        handle.write(text[:start_a] + rect_b + text[end_a:start_b] + rect_a + text[end_b:])
    print(f"abstract_bad_copy: {args.swap_pins[0]} and {args.swap_pins[1]} swapped shapes")


if __name__ == "__main__":
    main()
