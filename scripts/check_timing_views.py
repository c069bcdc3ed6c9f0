#!/usr/bin/env python3
"""Clock-to-output of the block's Liberty models, which must fall from the slow corner to the fast one."""

import argparse
import re
import sys

# Group headers, simple attributes, complex attributes and closing braces
TOKEN = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{'
                   r'|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;'
                   r'|(\w+)\s*\(((?:"[^"]*"|[^()"])*)\)\s*;'
                   r'|(\})', re.S)


def parse(text):
    """Nested groups as dicts: kind, name, attributes, groups."""
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S).replace("\\\n", " ")
    root = {"kind": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    for match in TOKEN.finditer(text):
        group_kind, group_name, key, value, complex_key, complex_value, close = match.groups()
        if group_kind:
            group = {"kind": group_kind, "name": group_name.strip().strip('"'),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif key:
            stack[-1]["attributes"][key] = value.strip('"')
        elif complex_key:
            stack[-1]["attributes"][complex_key] = complex_value
        elif close:
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces")
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def first_value(table):
    numbers = re.findall(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?', table["attributes"].get("values", ""))
    return float(numbers[0]) if numbers else None


def pins(group):
    """Pins of a cell, those inside buses and bundles too."""
    for child in group["groups"]:
        if child["kind"] == "pin":
            yield child
        elif child["kind"] in ("bus", "bundle"):
            yield from pins(child)


def clock_to_output(path):
    """{pin: {"late": slowest, "early": fastest}}; early times stand in the arcs with an sdf_cond."""
    with open(path) as handle:
        library = parse(handle.read())
    found = {}
    for cell in (group for group in library["groups"] if group["kind"] == "library"):
        for cell_group in (group for group in cell["groups"] if group["kind"] == "cell"):
            for pin in pins(cell_group):
                if pin["attributes"].get("direction") != "output":
                    continue
                for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
                    if timing["attributes"].get("timing_type") != "rising_edge":
                        continue
                    values = [first_value(table) for table in timing["groups"]
                              if table["kind"] in ("cell_rise", "cell_fall")]
                    values = [value for value in values if value is not None]
                    if not values:
                        continue
                    side = "early" if "sdf_cond" in timing["attributes"] else "late"
                    entry = found.setdefault(pin["name"], {})
                    if side == "early":
                        entry[side] = min([entry.get(side, values[0])] + values)
                    else:
                        entry[side] = max([entry.get(side, values[0])] + values)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", help="Liberty models, slowest corner first")
    args = parser.parse_args()

    corners = []
    failures = []
    for path in args.models:
        try:
            arcs = clock_to_output(path)
        except (OSError, ValueError) as error:
            sys.exit(f"check_timing_views: FAIL, cannot read {path}: {error}")
        corners.append(arcs)
        if not arcs:
            failures.append(f"{path} has no clock-to-output arc")
            continue
        late = max(entry.get("late", float("-inf")) for entry in arcs.values())
        early = min(entry.get("early", float("inf")) for entry in arcs.values())
        print(f"{path}: {len(arcs)} outputs, clock-to-output {early:.1f} ps earliest, {late:.1f} ps latest")

    for slower, faster, slow_name, fast_name in zip(corners, corners[1:], args.models, args.models[1:]):
        if set(slower) != set(faster):
            failures.append(f"{slow_name} and {fast_name} have different outputs with arcs")
        for pin in sorted(set(slower) & set(faster)):
            for side in ("early", "late"):
                if side not in slower[pin] or side not in faster[pin]:
                    failures.append(f"{pin} has no {side} arc in both {slow_name} and {fast_name}")
                elif faster[pin][side] >= slower[pin][side]:
                    failures.append(f"{pin} {side}: {fast_name} {faster[pin][side]:.1f} ps is not below "
                                    f"{slow_name} {slower[pin][side]:.1f} ps")
    for failure in failures[:20]:
        print(f"check_timing_views: FAIL, {failure}")
    if failures:
        sys.exit(1)
    print("check_timing_views: PASS")


if __name__ == "__main__":
    main()
