#!/usr/bin/env python3
"""Count the cells of a flat netlist by unit, from the instance path that each cell name begins with."""

import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

# Levels of instance path listed apart below each top-level unit
DEPTH = {"u_sketch": 3}

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{(.*?)\barea\s*:\s*([0-9.eE+-]+)", text, re.DOTALL):
            areas.setdefault(match.group(1), float(match.group(3)))
    return areas


def unit_of(name):
    path = name.split(".")[:-1]
    if not path:
        return "(top level)"
    levels = [path[0]]
    for part in path[1:DEPTH.get(path[0], 1)]:
        if not part.startswith("u_"):
            break
        levels.append(part)
    return ".".join(levels)


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file for cell areas")
    args = parser.parse_args()

    areas = liberty_areas(args.lib)
    cells = defaultdict(int)
    registers = defaultdict(int)
    buffers = defaultdict(int)
    slvt = defaultdict(int)
    area = defaultdict(float)
    macros = defaultdict(int)
    unknown = set()

    text = Path(args.netlist).read_text()
    if "endmodule" not in text:
        sys.exit(f"cell_counts: {args.netlist} is cut short")
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell, name = match.group(1), match.group(2).lstrip("\\")
        unit = unit_of(name)
        if cell.startswith("fakeram"):
            macros[unit] += 1
            continue
        if re.match(r"(FILLER|DECAP|TAPCELL)", cell):
            continue
        if "_ASAP7_" not in cell:
            unknown.add(cell)
            continue
        cells[unit] += 1
        if re.match(r"(DFF|SDF|DHL|DLL)", cell):
            registers[unit] += 1
        if re.match(r"(BUF|INV|HB)", cell):
            buffers[unit] += 1
        if cell.endswith("_ASAP7_75t_SL"):
            slvt[unit] += 1
        if areas:
            if cell not in areas:
                sys.exit(f"cell_counts: no area for {cell}")
            area[unit] += areas[cell]

    if unknown:
        sys.exit(f"cell_counts: cells of no known library: {' '.join(sorted(unknown))}")
    if not cells:
        sys.exit(f"cell_counts: no cells found in {args.netlist}")

    header = (f"{'unit':40s} {'cells':>8s} {'flops':>8s} {'buf/inv':>8s} {'area um2':>10s} {'SRAMs':>6s}"
              f" {'SLVT':>7s} {'SLVT %':>7s}")
    print(header)
    print("-" * len(header))
    units = sorted(set(cells) | set(macros))
    groups = sorted({".".join(unit.split(".")[:depth]) for unit in units for depth in (1, 2)
                     if unit.count(".") >= depth})
    for row in sorted(set(units) | {group + " (all)" for group in groups}):
        members = [unit for unit in units if row.endswith(" (all)") and
                   (unit == row[:-6] or unit.startswith(row[:-6] + "."))] or [row]
        print(f"{row:40s} {sum(cells[m] for m in members):8d} {sum(registers[m] for m in members):8d} "
              f"{sum(buffers[m] for m in members):8d} {sum(area[m] for m in members):10.1f} "
              f"{sum(macros[m] for m in members):6d} {sum(slvt[m] for m in members):7d} "
              f"{share(sum(slvt[m] for m in members), sum(cells[m] for m in members)):>7s}")
    print("-" * len(header))
    print(f"{'total':40s} {sum(cells.values()):8d} {sum(registers.values()):8d} "
          f"{sum(buffers.values()):8d} {sum(area.values()):10.1f} {sum(macros.values()):6d} "
          f"{sum(slvt.values()):7d} {share(sum(slvt.values()), sum(cells.values())):>7s}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
