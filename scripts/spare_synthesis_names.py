#!/usr/bin/env python3
"""List of a metal fix's spares in use in which each flop is labelled with the instance that a synthesis of the fix's RTL gives its register."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spares", help="the ECO stage's list of spares in use: kind, label, instance")
    parser.add_argument("record", help="the synthesis' register record: source, fate, instance, pin, polarity, detail")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    instances = {}
    with open(args.record) as record:
        for line in record:
            if line.startswith("#"):
                continue
            words = line.split("\t")
            if len(words) < 3:
                continue
            source, fate, instance = words[:3]
            instances[source.replace("/", ".")] = (fate, instance)

    lines = []
    flops = 0
    with open(args.spares) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if len(words) != 3:
                sys.exit(f"spare synthesis names: {args.spares}:{number}: {line.strip()}")
            kind, label, spare = words
            if kind == "flop":
                if label not in instances:
                    sys.exit(f"spare synthesis names: {label} is not in {args.record}")
                fate, instance = instances[label]
                if fate != "kept":
                    sys.exit(f"spare synthesis names: {label} is {fate} in {args.record}, not kept")
                print(f"spare synthesis names: {spare} holds {label}, synthesized as {instance}")
                label = instance
                flops += 1
            lines.append(f"{kind} {label} {spare}\n")
    if not flops:
        sys.exit(f"spare synthesis names: {args.spares} lists no spare flop")

    with open(args.output, "w") as output:
        output.writelines(lines)


if __name__ == "__main__":
    main()
