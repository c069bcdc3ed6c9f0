#!/usr/bin/env python3
"""Worst slack of the hand-off views in plain timer sessions against the sign-off figures of the same
layout, and the Liberty models' port arcs against the flat paths."""

import argparse
import concurrent.futures
import json
import math
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_timing_views import parse, pins  # noqa: E402

SESSION = Path(__file__).resolve().parent / "check_handoff_timing.tcl"


class CheckError(Exception):
    pass


def run_session(args, mode, corner):
    work = Path(args.work)
    stem = f"{mode}_{corner}"
    environment = dict(os.environ)
    environment.update({
        "HANDOFF_LIBERTY": " ".join(args.liberty[corner]),
        "HANDOFF_NETLIST": str(Path(args.views) / f"{args.top}.v"),
        "HANDOFF_TOP": args.top,
        "HANDOFF_SDC": str(Path(args.views) / f"{args.top}_{mode}.sdc"),
        "HANDOFF_SPEF": str(Path(args.views) / f"{args.top}_{corner}.spef"),
        "HANDOFF_FIGURES": str(work / f"{stem}.figures"),
        "HANDOFF_PATHS": str(work / f"{stem}.paths"),
        "HANDOFF_PORTS": " ".join(args.ports if mode == args.model_mode else []),
    })
    for name in ("HANDOFF_NETLIST", "HANDOFF_SDC", "HANDOFF_SPEF"):
        if not Path(environment[name]).is_file():
            return stem, None, f"no file {environment[name]}"
    for name in ("HANDOFF_FIGURES", "HANDOFF_PATHS"):
        Path(environment[name]).unlink(missing_ok=True)
    log = work / f"{stem}.log"
    command = args.sta.split() + ["-threads", str(args.threads), "-no_splash", "-exit", str(SESSION)]
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        return stem, None, f"cannot start {args.sta}: {error}"
    seconds = time.monotonic() - start
    if status != 0:
        return stem, seconds, f"the session ended with {status}, see {log}"
    return stem, seconds, None


def read_figures(path):
    figures = {}
    ended = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields == ["end"]:
                ended = True
                continue
            if len(fields) != 2 or fields[0] not in ("unannotated", "setup", "hold"):
                raise CheckError(f"{path}: cannot read '{line.strip()}'")
            try:
                value = float(fields[1])
            except ValueError:
                raise CheckError(f"{path}: cannot read '{line.strip()}'")
            if not math.isfinite(value) or abs(value) > 1e6:
                raise CheckError(f"{path}: no constrained path for {fields[0]} ('{fields[1]}')")
            figures[fields[0]] = value
    if not ended or set(figures) != {"unannotated", "setup", "hold"}:
        raise CheckError(f"{path}: the session did not finish its figures")
    return figures


def sdc_warnings(log, sdc):
    """Constraints that the session could not apply as written."""
    with open(log) as handle:
        return [line.strip() for line in handle if line.startswith("Warning") and Path(sdc).name in line]


# Flat paths

PORT_LINE = re.compile(r"^\s*(?P<numbers>(?:-?\d+\.\d+\s+)+)(?P<edge>[\^v])\s+(?P<name>\S+) \((?P<kind>in|out)\)\s*$")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)")


def port_lines(lines):
    found = []
    for line in lines:
        match = PORT_LINE.match(line)
        if match:
            numbers = [float(number) for number in match.group("numbers").split()]
            found.append({"name": match.group("name"), "kind": match.group("kind"), "edge": match.group("edge"),
                          "time": numbers[-1], "slew": numbers[0] if len(numbers) == 3 else None})
    return found


def flat_arc(port, side, text):
    """(arc, value, data port line, clock port line) of the worst path at the port."""
    lines = text.splitlines()
    try:
        arrival_at = next(i for i, line in enumerate(lines) if line.strip().endswith("data arrival time"))
    except StopIteration:
        raise CheckError(f"no {side} path at {port}")
    launch = port_lines(lines[:arrival_at])
    capture = port_lines(lines[arrival_at:])
    slacks = [float(match.group(1)) for match in map(SLACK_LINE.match, lines) if match]
    if len(slacks) != 1:
        raise CheckError(f"cannot read the slack of the {side} path at {port}")
    slack = slacks[0]
    data = [entry for entry in launch + capture if entry["name"] == port]
    if len(data) != 1 or data[0]["slew"] is None:
        raise CheckError(f"cannot find {port} in its {side} path")
    data = data[0]
    if data["kind"] == "in":
        clocks = [entry for entry in capture if entry["kind"] == "in"]
        if len(clocks) != 1 or clocks[0]["slew"] is None:
            raise CheckError(f"no capturing clock port in the {side} path from {port} (an ideal clock?)")
        clock = clocks[0]
        if side == "max":
            return "setup", clock["time"] - data["time"] - slack, data, clock
        return "hold", data["time"] - clock["time"] - slack, data, clock
    clocks = [entry for entry in launch if entry["kind"] == "in"]
    if not clocks or clocks[0]["slew"] is None:
        raise CheckError(f"no launching clock port in the {side} path to {port} (an ideal clock?)")
    clock = clocks[0]
    arc = "clock to output, latest" if side == "max" else "clock to output, earliest"
    return arc, data["time"] - clock["time"], data, clock


def read_paths(path):
    """{(port, side): report text}"""
    reports = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("port "):
                fields = line.split()
                if len(fields) != 3:
                    raise CheckError(f"{path}: cannot read '{line.strip()}'")
                current = (fields[1], fields[2])
                reports[current] = ""
            elif current:
                reports[current] += line
    return reports


# Liberty models

def table_value(table, templates, wanted):
    """Bilinear look-up, straight on past the ends, of a table at {variable: value}."""
    attributes = dict(templates.get(table["name"], {}))
    attributes.update(table["attributes"])
    axes = []
    for number in ("1", "2"):
        variable = attributes.get(f"variable_{number}")
        if variable is None:
            break
        if variable not in wanted:
            raise CheckError(f"table variable {variable} has no value")
        points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                                                         attributes.get(f"index_{number}", ""))]
        axes.append((points, wanted[variable]))
    rows = [[float(value) for value in row.split(",")]
            for row in re.findall(r'"([^"]*)"', attributes.get("values", ""))]
    if not axes or not rows:
        raise CheckError(f"cannot read table {table['kind']}")

    def place(points, value):
        if len(points) == 1:
            return 0, 0, 0.0
        upper = next((i for i, point in enumerate(points) if point >= value), len(points) - 1)
        upper = min(max(upper, 1), len(points) - 1)
        lower = upper - 1
        return lower, upper, (value - points[lower]) / (points[upper] - points[lower])

    if len(axes) == 1:
        lower, upper, share = place(*axes[0])
        row = rows[0]
        return row[lower] + share * (row[upper] - row[lower])
    row_lower, row_upper, row_share = place(*axes[0])
    column_lower, column_upper, column_share = place(*axes[1])

    def at(row):
        return rows[row][column_lower] + column_share * (rows[row][column_upper] - rows[row][column_lower])
    return at(row_lower) + row_share * (at(row_upper) - at(row_lower))


def model_arc(library, port, arc, data, clock, load):
    templates = {group["name"]: group["attributes"] for group in library["groups"]
                 if group["kind"] == "lu_table_template"}
    pin = next((group for cell in library["groups"] if cell["kind"] == "cell"
                for group in pins(cell) if group["name"] == port), None)
    if pin is None:
        raise CheckError(f"the model has no pin {port}")
    rising = data["edge"] == "^"
    if arc in ("setup", "hold"):
        timing_type = f"{arc}_rising"
        table_kind = "rise_constraint" if rising else "fall_constraint"
        wanted = {"related_pin_transition": clock["slew"], "constrained_pin_transition": data["slew"]}
        early = None
    else:
        timing_type = "rising_edge"
        table_kind = "cell_rise" if rising else "cell_fall"
        wanted = {"input_net_transition": clock["slew"], "total_output_net_capacitance": load}
        early = arc.endswith("earliest")
    values = []
    for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
        attributes = timing["attributes"]
        if attributes.get("timing_type") != timing_type or attributes.get("related_pin") != clock["name"]:
            continue
        if early is not None and ("sdf_cond" in attributes) != early:
            continue
        for table in (group for group in timing["groups"] if group["kind"] == table_kind):
            values.append(table_value(table, templates, wanted))
    if not values:
        raise CheckError(f"the model has no {timing_type} {table_kind} arc from {clock['name']} at {port}")
    return min(values) if early else max(values)


def compare_models(args, corners, failures):
    rows = []
    for corner in corners:
        if any(failure.startswith(f"{args.model_mode}_{corner}:") for failure in failures):
            continue
        model_path = Path(args.views) / f"{args.top}_{corner}.lib"
        try:
            with open(model_path) as handle:
                libraries = [group for group in parse(handle.read())["groups"] if group["kind"] == "library"]
            if len(libraries) != 1:
                raise CheckError(f"{model_path} holds {len(libraries)} libraries")
            reports = read_paths(Path(args.work) / f"{args.model_mode}_{corner}.paths")
        except (OSError, ValueError, CheckError) as error:
            failures.append(f"models at {corner}: {error}")
            continue
        for port in args.ports:
            for side in ("max", "min"):
                try:
                    if (port, side) not in reports:
                        raise CheckError(f"no {side} path at {port}")
                    arc, flat, data, clock = flat_arc(port, side, reports[(port, side)])
                    model = model_arc(libraries[0], port, arc, data, clock, args.load_ff)
                except CheckError as error:
                    failures.append(f"models at {corner}: {error}")
                    continue
                rows.append((port, arc, corner, model, flat, model - flat))
    return rows


def write_table(rows, path, source):
    header = ("Port", "Arc", "Corner", "Model (ps)", "Flat (ps)", "Difference (ps)")
    cells = [header] + [(port, arc, corner, f"{model:.1f}", f"{flat:.1f}", f"{difference:+.1f}")
                        for port, arc, corner, model, flat, difference in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [f".. Written by scripts/check_handoff_timing.py from {source}", "", rule,
             " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    Path(path).write_text("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--report", required=True, help="sign-off report.json of the same layout")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--liberty", nargs="+", action="append", required=True, metavar=("CORNER", "FILE"),
                        help="a corner and the Liberty files of its session")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--ports", nargs="+", required=True, help="ports whose paths are set against the models")
    parser.add_argument("--model-mode", default="func", help="the mode that the Liberty models describe")
    parser.add_argument("--load-ff", type=float, required=True, help="the SDC's load on each output")
    parser.add_argument("--top", default="cactus_hcd")
    parser.add_argument("--work", required=True, help="folder for the sessions' logs and reports")
    parser.add_argument("--sta", default="sta", help="timer command")
    parser.add_argument("--jobs", type=int, default=3, help="sessions at once")
    parser.add_argument("--threads", type=int, default=2, help="threads a session")
    args = parser.parse_args()

    corners = [entry[0] for entry in args.liberty]
    args.liberty = {entry[0]: entry[1:] for entry in args.liberty}
    failures = []
    for corner, files in args.liberty.items():
        if not files:
            failures.append(f"no Liberty files for {corner}")
        failures += [f"no Liberty file {name}" for name in files if not Path(name).is_file()]
    try:
        with open(args.report) as handle:
            signed = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"check_handoff_timing: FAIL, cannot read sign-off figures from {args.report}: {error}")
    if failures:
        for failure in failures:
            print(f"check_handoff_timing: FAIL, {failure}")
        sys.exit(1)

    # Sessions
    Path(args.work).mkdir(parents=True, exist_ok=True)
    sessions = [(mode, corner) for mode in args.modes for corner in corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda pair: run_session(args, *pair), sessions))
    for stem, seconds, error in results:
        if error:
            failures.append(f"{stem}: {error}")
        else:
            print(f"check_handoff_timing: {stem} timed in {seconds:.0f} s")

    # Worst slack against sign-off
    print(f"{'mode':6} {'corner':6} {'check':6} {'sign-off (ps)':>14} {'hand-off (ps)':>14} {'difference':>11}")
    for mode, corner in sessions:
        stem = f"{mode}_{corner}"
        if any(failure.startswith(f"{stem}:") for failure in failures):
            continue
        try:
            figures = read_figures(Path(args.work) / f"{stem}.figures")
        except (OSError, CheckError) as error:
            failures.append(f"{stem}: {error}")
            continue
        failures += [f"{stem}: {warning}" for warning in
                     sdc_warnings(Path(args.work) / f"{stem}.log", Path(args.views) / f"{args.top}_{mode}.sdc")]
        if figures["unannotated"]:
            failures.append(f"{stem}: {figures['unannotated']:.0f} loaded nets have no parasitics")
        for check in ("setup", "hold"):
            key = f"{check}_slack_{mode}_{corner}_ns"
            value = signed.get(key)
            if not isinstance(value, (int, float)):
                failures.append(f"{stem}: {args.report} has no figure {key}")
                continue
            signed_ps = value * 1000.0
            difference = figures[check] - signed_ps
            print(f"{mode:6} {corner:6} {check:6} {signed_ps:14.2f} {figures[check]:14.2f} {difference:+11.2f}")
            if abs(difference) > args.tolerance_ps:
                failures.append(f"{check} {mode} {corner}: hand-off {figures[check]:.2f} ps against sign-off "
                                f"{signed_ps:.2f} ps, {difference:+.2f} ps over the {args.tolerance_ps:g} ps allowed")

    # Models against flat paths
    if args.model_mode in args.modes:
        rows = compare_models(args, corners, failures)
        if rows:
            for line in write_table(rows, Path(args.work) / "model_arcs.rst", args.views):
                print(line)

    for failure in failures:
        print(f"check_handoff_timing: FAIL, {failure}")
    if failures:
        sys.exit(1)
    print("check_handoff_timing: PASS")


if __name__ == "__main__":
    main()
