#!/usr/bin/env python3
"""Share of standard-cell instances that are SLVT cells, in a DEF or a Verilog netlist."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PERCENT = 28.0
FLAVOUR = re.compile(r"^\w+_ASAP7_75t_(L|SL|R|SRAM)$")
FLAVOUR_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}

# Fill, decap and tap cells carry no logic, and counting them would dilute the share
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)\w*_ASAP7_75t_\w+$")

VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "tri",
                    "supply0", "supply1"}


class CheckError(Exception):
    pass


def def_masters(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS section")
    masters = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+)", statement)
        if not match:
            raise CheckError(f"{path}: unparsed component: {statement[:80]}")
        masters.append(match.group(2))
    if len(masters) != int(section.group(1)):
        raise CheckError(f"{path}: COMPONENTS states {section.group(1)} but lists {len(masters)}")
    return masters


def verilog_masters(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    masters = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word in VERILOG_KEYWORDS:
            continue
        if word.startswith("module") or word.startswith("endmodule"):
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(", statement)
        if not match:
            raise CheckError(f"{path}: unparsed statement: {statement[:80]}")
        masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF or Verilog netlist")
    parser.add_argument("--macro", action="append", default=["fakeram7_256x256"],
                        help="macro masters, which are left out of the count")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="largest share in percent")
    args = parser.parse_args()

    try:
        if not Path(args.layout).is_file():
            raise CheckError(f"missing input {args.layout}")
        if args.layout.endswith(".def"):
            masters = def_masters(args.layout)
        elif args.layout.endswith((".v", ".sv")):
            masters = verilog_masters(args.layout)
        else:
            raise CheckError(f"{args.layout} is neither a DEF nor a Verilog file")

        flavours = Counter()
        physical = 0
        macros = 0
        unknown = set()
        for master in masters:
            if master in args.macro:
                macros += 1
                continue
            match = FLAVOUR.match(master)
            if not match:
                unknown.add(master)
            elif PHYSICAL.match(master):
                physical += 1
            else:
                flavours[FLAVOUR_NAMES[match.group(1)]] += 1
        if unknown:
            raise CheckError(f"cells of no known flavour: {', '.join(sorted(unknown)[:10])}")
        total = sum(flavours.values())
        if total == 0:
            raise CheckError(f"{args.layout} has no logic cells")
    except (CheckError, OSError) as error:
        print(f"SLVT share: FAIL, {error}")
        return 1

    share = 100.0 * flavours["SLVT"] / total
    counts = ", ".join(f"{name} {flavours[name]}" for name in ("LVT", "SLVT", "RVT", "SRAM") if flavours[name])
    print(f"SLVT share: {counts} of {total} logic cells "
          f"(left out: {physical} fill, decap and tap cells, {macros} macros)")
    if share > args.limit:
        print(f"SLVT share: FAIL, {share:.2f}% is over the limit of {args.limit:.0f}%")
        return 1
    print(f"SLVT share: pass, {share:.2f}% (limit {args.limit:.0f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
