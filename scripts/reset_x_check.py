#!/usr/bin/env python3
"""Four-state reset simulation of the RTL: no control output may be unknown once the resets end."""

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SIGNALS = ("desc_out_valid", "rpt_valid", "reg_ack")

# Every signal must also be seen high, so that a run that never moved it cannot pass. Reports
# first leave in epoch 2, which starts after 32,768 cycles at the reset epoch length.


class CheckError(Exception):
    pass


def read_log(text, order, cycles):
    figures = {}
    accesses = None
    start_unknown = None
    done = False
    for line in text.splitlines():
        if not line.startswith("RESETX"):
            continue
        line = line.strip()
        match = re.fullmatch(r"RESETX (\w+) samples (\d+) unknown (\d+) high (\d+) first (-?[\d.]+)", line)
        if match and match.group(1) in SIGNALS:
            figures[match.group(1)] = {"samples": int(match.group(2)), "unknown": int(match.group(3)),
                                       "high": int(match.group(4)), "first_ns": float(match.group(5))}
            continue
        match = re.fullmatch(r"RESETX accesses (\d+) timeouts (\d+)", line)
        if match:
            accesses = (int(match.group(1)), int(match.group(2)))
            continue
        match = re.fullmatch(r"RESETX start unknown (\d+)", line)
        if match:
            start_unknown = int(match.group(1))
            continue
        match = re.fullmatch(r"RESETX DONE (\w+) (\d+)", line)
        if match and match.group(1) == order and int(match.group(2)) >= cycles:
            done = True
            continue
        raise CheckError(f"unparsed line from the harness: {line}")
    if not done:
        raise CheckError("the harness did not finish")
    missing = [name for name in SIGNALS if name not in figures]
    if missing or accesses is None or start_unknown is None:
        raise CheckError(f"the harness reported no figures for {', '.join(missing) or 'accesses or start'}")
    return figures, accesses, start_unknown


def clock_ratio(harness):
    """clk_reg cycles per clk_core cycle, from the harness's half periods"""
    halves = {}
    for name in ("CORE_HALF_NS", "REG_HALF_NS"):
        match = re.search(rf"\b{name}\s*=\s*([0-9.]+)\s*;", harness)
        if not match:
            raise CheckError(f"the harness sets no {name}")
        halves[name] = float(match.group(1))
    return halves["REG_HALF_NS"] / halves["CORE_HALF_NS"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--model", action="append", default=[], help="memory and clock-gate models")
    parser.add_argument("--harness", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command line, with {files} for the file list and {top} for the harness")
    parser.add_argument("--work", required=True)
    parser.add_argument("--order", action="append", help="together, core_later or reg_later")
    parser.add_argument("--cycles", type=int, default=36000, help="clk_core cycles checked after the resets")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=OTHER",
                        help="simulate OTHER in place of the design file FILE")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    start = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    orders = args.order or ["together", "core_later", "reg_later"]
    failed = False
    try:
        design = json.loads(Path(args.design).read_text())
        files = list(design["files"])
        for pair in args.replace:
            original, substitute = pair.split("=", 1)
            if original not in files:
                raise CheckError(f"{original} is not a design file")
            files[files.index(original)] = substitute
            print(f"reset X: {substitute} stands in for {original}")
        sources = args.model + files + [args.harness]
        for path in sources:
            if not Path(path).is_file():
                raise CheckError(f"missing input {path}")
        ratio = clock_ratio(Path(args.harness).read_text())
        file_list = work / "files.f"
        file_list.write_text("\n".join(sources) + "\n")
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"reset X: FAIL, {error}")
        return 1

    print(f"{'order':<12} {'signal':<16} {'samples':>8} {'unknown':>8} {'high':>6}  first unknown")
    for order in orders:
        command = shlex.split(args.simulator.format(files=file_list, top=Path(args.harness).stem))
        command += [f"+order={order}", f"+cycles={args.cycles}"]
        log = work / f"{order}.log"
        try:
            try:
                with open(log, "w") as handle:
                    result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise CheckError(f"simulation ran past {args.timeout} s, see {log}")
            if result.returncode != 0:
                raise CheckError(f"simulation exited with status {result.returncode}, see {log}")
            figures, (accesses, timeouts), start_unknown = read_log(log.read_text(), order, args.cycles)
            problems = []
            if start_unknown == 0:
                problems.append("the outputs were never unknown before the resets, so the start was not unknown")
            for name in SIGNALS:
                entry = figures[name]
                first = f"{entry['first_ns']:.1f} ns" if entry["unknown"] else "-"
                print(f"{order:<12} {name:<16} {entry['samples']:>8} {entry['unknown']:>8} {entry['high']:>6}  {first}")
                if entry["unknown"]:
                    problems.append(f"{name} unknown in {entry['unknown']} samples from {first}")
                if entry["high"] == 0:
                    problems.append(f"{name} never rose")
            least = {"desc_out_valid": args.cycles, "rpt_valid": args.cycles, "reg_ack": int(args.cycles / ratio) - 10}
            for name, count in least.items():
                if figures[name]["samples"] < count:
                    problems.append(f"only {figures[name]['samples']} samples of {name}")
            if timeouts or accesses == 0:
                problems.append(f"{accesses} register accesses completed, {timeouts} timed out")
            if problems:
                raise CheckError("; ".join(problems))
            print(f"{order:<12} pass, {accesses} register accesses")
        except (CheckError, OSError) as error:
            print(f"{order:<12} FAIL, {error}")
            failed = True

    elapsed = time.time() - start
    if failed:
        print(f"reset X: FAIL ({elapsed:.0f} s)")
        return 1
    print(f"reset X: pass, {len(orders)} reset orders ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
