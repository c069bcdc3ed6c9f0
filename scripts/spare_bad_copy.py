#!/usr/bin/env python3
"""Faulty copy of a DEF with spare cells: one cluster removed, or one spare output tied to a logic net."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_report import Bins, CheckError, bin_label, centre, core_box, lef_sizes, read_def  # noqa: E402

STATEMENT = re.compile(r"^[ \t]*- (\S+)[^;]*;[ \t]*\n", re.M)


def rewrite(text, name, edit):
    """Applies edit to each statement of a section; edit returns the new statement or None to drop it."""
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"no {name} section")
    kept = 0

    def apply(statement):
        nonlocal kept
        result = edit(statement.group(1), statement.group(0))
        if result is None:
            return ""
        kept += 1
        return result

    body = STATEMENT.sub(apply, match.group(2))
    return text[:match.start()] + f"{name} {kept} ;\n" + body + text[match.end(2):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF with spare cells")
    parser.add_argument("copy", help="faulty copy to write")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF files, for the bin of the cluster")
    parser.add_argument("--bin", type=float, default=30.0)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--drop-cluster", metavar="NNN", help="remove every cell of this cluster and its pins on nets")
    fault.add_argument("--connect-output", nargs=2, metavar=("CELL", "PIN"), help="put this spare output on a logic net")
    args = parser.parse_args()

    try:
        text = Path(args.layout).read_text()
        if args.drop_cluster:
            prefix = f"spare_{args.drop_cluster}_"
            sizes, sites = lef_sizes(args.lef)
            scale, rows, _ = read_def(args.layout)
            bins = Bins(core_box(scale, rows, sites), args.bin)
            removed = []

            def drop_component(name, statement):
                if not name.startswith(prefix):
                    return statement
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                master = statement.split()[2]
                removed.append(centre(master, (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)), sizes))
                return None

            pin = re.compile(rf"\(\s*{re.escape(prefix)}\S+\s+\S+\s*\)\s*")

            def drop_pins(name, statement):
                if name == f"{prefix}low":
                    return None
                if prefix not in statement:
                    return statement
                return pin.sub("", statement)

            text = rewrite(text, "COMPONENTS", drop_component)
            text = rewrite(text, "NETS", drop_pins)
            if not removed:
                raise CheckError(f"{args.layout} has no cluster {args.drop_cluster}")
            x = (min(point[0] for point in removed) + max(point[0] for point in removed)) / 2
            y = (min(point[1] for point in removed) + max(point[1] for point in removed)) / 2
            summary = (f"removed cluster {args.drop_cluster} ({len(removed)} cells, centre {x:.3f} {y:.3f} um) "
                       f"from {bin_label(bins.of(x, y))}")
        else:
            cell, pin_name = args.connect_output
            chosen = []

            def connect(name, statement):
                if chosen or name.startswith("spare_") or "( PIN " in statement:
                    return statement
                head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
                if len(re.findall(r"\(", head)) < 2:
                    return statement
                chosen.append(name)
                return statement.replace(f"- {name} ", f"- {name} ( {cell} {pin_name} ) ", 1)

            if not re.search(rf"^\s*- {re.escape(cell)} ", text, re.M):
                raise CheckError(f"{args.layout} has no cell {cell}")
            text = rewrite(text, "NETS", connect)
            if not chosen:
                raise CheckError(f"{args.layout} has no logic net to connect")
            summary = f"connected {cell} {pin_name} to logic net {chosen[0]}"
        Path(args.copy).parent.mkdir(parents=True, exist_ok=True)
        Path(args.copy).write_text(text)
    except (CheckError, OSError) as error:
        print(f"spare_bad_copy: {error}")
        return 1
    print(f"spare_bad_copy: {args.copy}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
