#!/usr/bin/env python3
"""Copy of a metal fix's netlist in which each spare flop in use carries the name of the RTL register it holds."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("spares", help="the ECO stage's list of spares in use: kind, label, instance")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    names = {}
    with open(args.spares) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if len(words) != 3:
                sys.exit(f"spare names: {args.spares}:{number}: {line.strip()}")
            kind, label, instance = words
            if kind == "flop":
                names[instance] = label
    if not names:
        sys.exit(f"spare names: {args.spares} lists no spare flop")

    with open(args.netlist) as source:
        text = source.read()
    # An instance line of the netlist: cell, name, then its pins
    for instance, label in names.items():
        if re.search(r"^\s*\S+\s+\\?" + re.escape(label) + r"\s+\(", text, re.M):
            sys.exit(f"spare names: {label} is already an instance of {args.netlist}")
        pattern = re.compile(r"^(\s*SDFH\w+\s+)" + re.escape(instance) + r"(\s+\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + "\\" + label + " " + match.group(2), text)
        if count != 1:
            sys.exit(f"spare names: {instance} is declared {count} times in {args.netlist}")
    with open(args.output, "w") as output:
        output.write(text)
    for instance, label in sorted(names.items()):
        print(f"spare names: {instance} is {label}")


if __name__ == "__main__":
    main()
