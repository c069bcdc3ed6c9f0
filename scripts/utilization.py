#!/usr/bin/env python3
"""Starting utilization of a floorplan or placed DEF: cells and macros over the core area."""

import argparse
import re
import sys
from pathlib import Path

TARGET_PERCENT = 52.0
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)\w*_ASAP7_75t_\w+$")
TAP = re.compile(r"^TAPCELL\w*_ASAP7_75t_\w+$")


class CheckError(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    sites = {}
    for path in paths:
        text = Path(path).read_text()
        for kind, name, body in re.findall(r"^(MACRO|SITE) (\S+)\s*\n(.*?)^END \2", text, re.S | re.M):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if not size:
                raise CheckError(f"{path}: {kind.lower()} {name} has no SIZE")
            (sizes if kind == "MACRO" else sites)[name] = (float(size.group(1)), float(size.group(2)))
    return sizes, sites


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CheckError(f"{path} has no UNITS")
    scale = float(units.group(1))
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        raise CheckError(f"{path} has no rows")
    if len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        raise CheckError(f"{path}: a ROW statement did not parse")
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS section")
    masters = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if statement:
            match = re.match(r"- (\S+) (\S+)", statement)
            if not match:
                raise CheckError(f"{path}: unparsed component: {statement[:80]}")
            masters.append(match.group(2))
    if len(masters) != int(section.group(1)):
        raise CheckError(f"{path}: COMPONENTS states {section.group(1)} but lists {len(masters)}")
    return scale, rows, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="floorplan or placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--macro", action="append", default=["fakeram7_256x256"])
    parser.add_argument("--target", type=float, default=TARGET_PERCENT)
    parser.add_argument("--tolerance", type=float, default=1.0, help="band round the target in percent")
    args = parser.parse_args()

    try:
        for path in [args.layout] + args.lef:
            if not Path(path).is_file():
                raise CheckError(f"missing input {path}")
        sizes, sites = lef_sizes(args.lef)
        scale, rows, masters = read_def(args.layout)

        # Core from the rows, each as tall as its site
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in rows:
            if site not in sites:
                raise CheckError(f"no LEF gives the size of site {site}")
            width, height = sites[site]
            x0 = int(x) / scale
            y0 = int(y) / scale
            x1 = x0 + (int(count_x) - 1) * int(step_x) / scale + width
            y1 = y0 + (int(count_y) - 1) * int(step_y) / scale + height
            boxes.append((x0, y0, x1, y1))
        core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))
        core_area = (core[2] - core[0]) * (core[3] - core[1])

        cell_area = macro_area = tap_area = 0.0
        cells = macros = taps = 0
        missing = set()
        for master in masters:
            if master not in sizes:
                missing.add(master)
                continue
            area = sizes[master][0] * sizes[master][1]
            if master in args.macro:
                macro_area += area
                macros += 1
            elif TAP.match(master):
                tap_area += area
                taps += 1
            elif not PHYSICAL.match(master):
                cell_area += area
                cells += 1
        if missing:
            raise CheckError(f"no LEF gives the size of {', '.join(sorted(missing)[:10])}")
        if macros == 0 or cells == 0:
            raise CheckError(f"{args.layout} has {cells} cells and {macros} macros")
    except (CheckError, OSError) as error:
        print(f"utilization: FAIL, {error}")
        return 1

    utilization = 100.0 * (cell_area + macro_area) / core_area
    with_taps = 100.0 * (cell_area + macro_area + tap_area) / core_area
    print(f"utilization: core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um ({core_area:.1f} um2)")
    print(f"utilization: {cells} cells {cell_area:.1f} um2, {macros} macros {macro_area:.1f} um2, "
          f"{taps} taps {tap_area:.1f} um2")
    print(f"utilization: {utilization:.2f}% of the core, {with_taps:.2f}% with the taps")
    if abs(utilization - args.target) > args.tolerance:
        print(f"utilization: FAIL, {utilization:.2f}% is not within {args.tolerance}% of {args.target:.0f}%")
        return 1
    print(f"utilization: pass, {utilization:.2f}% (target {args.target:.0f}% +- {args.tolerance})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
