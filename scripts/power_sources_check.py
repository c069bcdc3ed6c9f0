#!/usr/bin/env python3
"""The feed points of a sign-off configuration against those that the flow's grid stage wrote."""
import argparse
import sys
import tomllib


def read_sources(path, table):
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"power_sources_check: cannot read {path}: {error}")
    if table:
        data = data.get("power", {})
    sources = data.get("sources")
    if not isinstance(sources, dict) or not sources:
        sys.exit(f"power_sources_check: {path} gives no power sources")
    return {net: sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in points) for net, points in sources.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration with [power] sources")
    parser.add_argument("written", help="power_sources.toml of the grid stage")
    args = parser.parse_args()
    config, written = read_sources(args.config, True), read_sources(args.written, False)
    faults = []
    for net in sorted(config.keys() | written.keys()):
        have, want = set(config.get(net, [])), set(written.get(net, []))
        for point in sorted(want - have):
            faults.append(f"{net} {point}: written by the flow, not in the configuration")
        for point in sorted(have - want):
            faults.append(f"{net} {point}: in the configuration, not written by the flow")
    for fault in faults[:20]:
        print(f"power_sources_check: {fault}")
    counts = ", ".join(f"{len(points)} {net}" for net, points in sorted(written.items()))
    if faults:
        print(f"power_sources_check: FAIL, {len(faults)} differences ({counts} written)")
        return 1
    print(f"power_sources_check: pass, the configuration lists the {counts} feed points that the flow wrote")
    return 0


if __name__ == "__main__":
    sys.exit(main())
