#!/usr/bin/env python3
"""Power of a sign-off run broken down by bank pin, unit and clock tree, with the banks' activity.
For the low-power build it also sets the run against release 1.2 and takes its clock gates apart."""

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

BANK_CELL = "fakeram7_256x256"
BANK_COUNT = 9
ROW_COUNT = 3
BANK_NAME = re.compile(r"^u_sketch\.u_row(\d)\.u_bank(\d)\.u_sram\.u_ram$")

# Clock gates of the low-power build, by the name of their cell instance
GATE_KINDS = {
    "bank": (re.compile(r"^u_sketch\.u_row(\d)\.u_bank(\d)\.u_sram\.u_bank_gate\.u_icg$"), BANK_COUNT),
    "decode": (re.compile(r"^u_sketch\.u_row(\d)\.u_decode_gate\.u_icg$"), ROW_COUNT),
}

# Registers behind each row's decode gate, with their widths
DECODE_GROUPS = (
    ("recheck", {"recheck": 256}),
    ("scan_pointer", {"scan_pointer": 9}),
    ("subtract_key", {"subtract_key": 24}),
    ("subtract_index", {"subtract_index": 8}),
    ("purity candidate", {"u_purity.candidate_key": 24, "u_purity.candidate_count": 16,
                          "u_purity.candidate_report": 1, "u_purity.stage2_bucket": 8}),
)
ROW_FLOP = re.compile(r"^u_sketch\.u_row(\d)\.((?:u_purity\.)?\w+?)(?:\[(\d+)\])?\$\w+$")
DECODE_EXTRA_FLOP = "decode_active_last"
# The edges of a gated clock against its enable's high share, both over the workload
GATE_SHARE_TOLERANCE = 1e-3
PIN_GROUPS = ("clk", "wd_in", "addr_in", "ce_in", "we_in", "rd_out")
ROLES = ("accumulate", "forecast", "decode")

# The parts come from the same timer on the same inputs. It keeps power in single precision, so its
# own parts and total differ by up to about 1e-7. 1e-6 of a bank's total is about 3 nW.
SUM_TOLERANCE = 1e-6
# Totals of report.json are rounded sums of the same table
REPORT_TOLERANCE = 1e-6
# The monitor's counts against the activity file's rates times the workload length. The rates
# are printed with six digits, and the two runs differ in their first cycles (see the record).
CROSS_CHECK_TOLERANCE = 0.02
CROSS_CHECK_SLACK = 8
# The testbench now runs the register clock at a whole number of core cycles. At 833 ps that moves
# the register accesses, and the monitored run ends a few cycles before sign-off's.
CYCLE_TOLERANCE = 1e-3


class BreakdownError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise BreakdownError(f"missing input {path}")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise BreakdownError(f"{where}: not a number: {text!r}") from None
    if not math.isfinite(value):
        raise BreakdownError(f"{where}: not finite: {text!r}")
    return value


def close(a, b, tolerance, floor=1e-15):
    return abs(a - b) <= tolerance * max(abs(a), abs(b), floor)


# Inputs

def read_report(record):
    report = json.loads(need(record / "report.json").read_text())
    figures = report.get("figures", {})
    wanted = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns")
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise BreakdownError(f"{record}/report.json has no figure {', '.join(missing)}")
    return {name: float(figures[name]) for name in wanted}


def read_instances(path):
    rows = []
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for line_number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}:{line_number}: unparsed line: {line.strip()[:80]}")
            where = f"{path}:{line_number}"
            values = [number(field, where) for field in fields[2:]]
            if not close(values[0] + values[1] + values[2], values[3], SUM_TOLERANCE, 1e-15):
                raise BreakdownError(f"{where}: parts do not add up to the total")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise BreakdownError(f"{path}: no instance")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path, wanted):
    """Density (transitions per second) and high share of every pin that wanted() accepts."""
    found = {}
    clock = None
    loader = 0
    with open(need(path)) as activity:
        for line_number, line in enumerate(activity, 1):
            line = line.rstrip("\n")
            if line.startswith('set "::so::activity('):
                if loader:
                    raise BreakdownError(f"{path}:{line_number}: activity after the loader lines")
                match = ACTIVITY.match(line)
                if not match:
                    raise BreakdownError(f"{path}:{line_number}: unparsed line: {line[:80]}")
                name = match.group(1).replace("\\", "")
                where = f"{path}:{line_number}"
                density, duty = number(match.group(2), where), number(match.group(3), where)
                if name == "clk_core":
                    clock = density
                if wanted(name):
                    found[name] = (density, duty)
            elif line.strip():
                loader += 1
    if clock is None:
        raise BreakdownError(f"{path}: no activity for clk_core")
    return found, clock


def read_run_log(path):
    text = need(path).read_text()
    clock = re.search(r"^SIGNOFF clock clk_core (\S+) (\d+)$", text, re.M)
    if not clock:
        raise BreakdownError(f"{path}: no clk_core line")
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise BreakdownError(f"{path}: the workload did not pass")
    decodes = [(int(cycle), int(epoch), int(cycles), int(keys)) for cycle, epoch, cycles, keys in
               re.findall(r"^note cycle (\d+): decode of epoch (\d+): (\d+) cycles for (\d+) keys$", text, re.M)]
    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", text, re.M))
    out = re.search(r"^note cycle \d+: (\d+) reports, (\d+) descriptors out, (\d+) errors$", text, re.M)
    test = re.search(r"^note cycle 0: test (\w+) seed (\d+)$", text, re.M)
    if not decodes or "descriptors_per_kcycle" not in figures or not out or not test:
        raise BreakdownError(f"{path}: decode notes, figures or the closing note missing")
    return {
        "period_ns": float(clock.group(1)),
        "cycles": int(clock.group(2)),
        "decodes": decodes,
        "figures": {name: int(value) for name, value in figures.items()},
        "reports": int(out.group(1)),
        "descriptors_out": int(out.group(2)),
        "test": f"{test.group(1)} seed {test.group(2)}",
    }


def liberty_groups(text, start):
    """Yields (name, argument, body) of the groups directly inside text[start:]."""
    position = start
    pattern = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{")
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise BreakdownError("unbalanced braces in the Liberty file")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield match.group(1), match.group(2).strip().strip('"'), text[match.end():index - 1]
        position = index


def read_macro_liberty(path):
    """Per pin: width and mean transition energy in joules, with the cell's leakage in watts."""
    text = re.sub(r"/\*.*?\*/", "", need(path).read_text(), flags=re.S)
    cap = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    volt = re.search(r'voltage_unit\s*:\s*"1V"', text)
    leak_unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
    if not cap or cap.group(2).lower() != "pf" or not volt or not leak_unit:
        raise BreakdownError(f"{path}: units other than pF, V and a leakage unit")
    energy_scale = float(cap.group(1)) * 1e-12
    leak_scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3, "W": 1.0}.get(leak_unit.group(1))
    if leak_scale is None:
        raise BreakdownError(f"{path}: leakage unit {leak_unit.group(1)}")

    cell = re.search(r"\bcell\s*\(\s*" + BANK_CELL + r"\s*\)\s*\{", text)
    if not cell:
        raise BreakdownError(f"{path}: no cell {BANK_CELL}")
    widths = {name: int(width) for name, width in
              re.findall(r"type\s*\((\w+)\)\s*\{[^}]*?bit_width\s*:\s*(\d+)", text, re.S)}
    leakage = re.search(r"cell_leakage_power\s*:\s*([\d.eE+-]+)", text[cell.end():])
    if not leakage:
        raise BreakdownError(f"{path}: no cell_leakage_power")

    pins = {}
    for kind, name, body in liberty_groups(text, cell.end()):
        if kind not in ("pin", "bus"):
            continue
        width = 1
        if kind == "bus":
            bus_type = re.search(r"bus_type\s*:\s*(\w+)", body)
            if not bus_type or bus_type.group(1) not in widths:
                raise BreakdownError(f"{path}: bus {name} without a known bus_type")
            width = widths[bus_type.group(1)]
        energies = []
        whens = []
        for inner, _, power in liberty_groups(body, 0):
            if inner != "internal_power":
                continue
            when = re.search(r'when\s*:\s*"([^"]*)"', power)
            whens.append(when.group(1) if when else "")
            for edge in ("rise_power", "fall_power"):
                table = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", power, re.S)
                if not table:
                    raise BreakdownError(f"{path}: {kind} {name} has an internal_power without {edge}")
                values = [number(value, f"{path} {name}") for value in table.group(1).split(",")]
                # A table that varies with slew would need the timer's slews
                if max(values) - min(values) > 1e-12:
                    raise BreakdownError(f"{path}: {kind} {name} has an energy that depends on slew")
                energies.append(values[0])
        # Groups under exclusive when conditions cover the pin once between them
        if whens and all(whens) and len(whens) > 1:
            energy = sum(energies) / len(energies)
        else:
            energy = sum(energies) / 2 if energies else 0.0
        pins[name] = {"kind": kind, "width": width, "energy_j": energy * energy_scale, "when": whens}
    for group in PIN_GROUPS:
        if group not in pins:
            raise BreakdownError(f"{path}: no pin or bus {group}")
    return {"pins": pins, "leakage_w": float(leakage.group(1)) * leak_scale}


def read_parts(path):
    parts = defaultdict(dict)
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["bank", "silenced", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for line_number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}:{line_number}: unparsed line: {line.strip()[:80]}")
            parts[fields[0]][fields[1]] = [number(field, f"{path}:{line_number}") for field in fields[2:]]
    expected = {"none", "restored", *PIN_GROUPS}
    if len(parts) != BANK_COUNT or any(set(rows) != expected for rows in parts.values()):
        raise BreakdownError(f"{path}: expected {BANK_COUNT} banks with the rows {sorted(expected)}")
    return parts


def read_flops(path):
    flops = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "clock_pin_internal_w"]:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for line_number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise BreakdownError(f"{path}:{line_number}: unparsed line: {line.strip()[:80]}")
            flops[fields[0]] = number(fields[2], f"{path}:{line_number}")
    if not flops:
        raise BreakdownError(f"{path}: no flop")
    return flops


MONITOR = re.compile(r"^BANK_ACTIVITY \S*?\.(u_sketch\.u_row\d\.u_bank\d\.u_sram)\.u_bank_activity\S* slot (\d+) (.*)$")


def read_monitor(path):
    banks = defaultdict(dict)
    epoch_start = set()
    text = need(path).read_text()
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise BreakdownError(f"{path}: the monitored workload did not pass")
    for line_number, line in enumerate(text.splitlines(), 1):
        if not line.startswith("BANK_ACTIVITY"):
            continue
        match = MONITOR.match(line)
        words = match.group(3).split() if match else []
        if not match or len(words) % 2:
            raise BreakdownError(f"{path}:{line_number}: unparsed line: {line[:80]}")
        counts = {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}
        epoch_start.add(counts.pop("epoch_start"))
        banks[match.group(1) + ".u_ram"][int(match.group(2))] = counts
    if len(banks) != BANK_COUNT:
        raise BreakdownError(f"{path}: {len(banks)} banks monitored, {BANK_COUNT} expected")
    if len(epoch_start) != 1 or min(epoch_start) < 0:
        raise BreakdownError(f"{path}: the banks disagree on the start of epoch 0: {sorted(epoch_start)}")
    return banks, epoch_start.pop()


DROP_ITEM = re.compile(r"^([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)$")


def read_drop(record):
    """Static drop of each rail and the figures, as sign-off's report gives them."""
    path = need(record / "report.json")
    report = json.loads(path.read_text())
    try:
        check = report["checks"]["ir"]
        items = check["items"]
        figures = {name: float(check["figures"][name]["value"]) for name in ("ir_drop_pct", "ir_drop_mv")}
    except (KeyError, TypeError, ValueError):
        raise BreakdownError(f"{path}: no ir check with its items and figures") from None
    rails = {}
    for item in items:
        rail = item.get("name", "").removeprefix("drop/")
        match = DROP_ITEM.match(item.get("text", ""))
        if not item.get("name", "").startswith("drop/") or not match:
            raise BreakdownError(f"{path}: unparsed ir item {item}")
        rails[rail] = {"pct": float(match.group(1)), "mv": float(match.group(2)), "at": match.group(3)}
    if set(rails) != {"VDD", "VSS"}:
        raise BreakdownError(f"{path}: ir items for {sorted(rails)}, VDD and VSS expected")
    worst = max(rails.values(), key=lambda rail: rail["pct"])
    if not close(worst["pct"], figures["ir_drop_pct"], 1e-4) or not close(worst["mv"], figures["ir_drop_mv"], 1e-2):
        raise BreakdownError(f"{path}: ir figures {figures} are not the worst rail's {worst}")
    return {"rails": rails, **figures}


def read_drop_watts(record):
    """Power that the drop analysis gave each bank, from its own session scripts."""
    watts = {}
    for rail in ("VDD", "VSS"):
        text = need(record / "ir" / f"{rail}.tcl").read_text()
        found = dict(re.findall(r'"(u_sketch\.u_row\d\.u_bank\d\.u_sram\.u_ram)" "([^"]+)"', text))
        if len(found) != BANK_COUNT:
            raise BreakdownError(f"{record}/ir/{rail}.tcl: {len(found)} banks with a power, {BANK_COUNT} expected")
        for bank, value in found.items():
            watts.setdefault(bank, {})[rail] = number(value, f"{rail}.tcl {bank}")
    return watts


# Grouping

def unit_of(name, cell):
    if cell == BANK_CELL:
        return "banks"
    if re.match(r"^(FILLER|TAP|PHY_EDGE|DECAP)", name) or re.match(r"^(FILLER|TAPCELL|DECAP)", cell):
        return "fill, tap and decap"
    if re.match(r"^(clkbuf_|bank_clock_buffer)", name) or re.match(r"^(ICG|CKINV)", cell):
        return "clock tree"
    rules = (
        (r"^u_sketch\.u_row\d\.u_bank\d\.", "bank engines"),
        (r"^u_sketch\.u_row\d\.u_purity\.", "purity checkers"),
        (r"^u_sketch\.u_row\d\.u_queue\.", "peel queues"),
        (r"^u_sketch\.u_row\d\.", "row logic (hashes, scan, recheck, forecast)"),
        (r"^u_sketch\.u_commit\.", "commit stage"),
        (r"^u_sketch\.", "sketch control (pass sequencing, statistics)"),
        (r"^u_stage\d\.", "pass-through stages"),
        (r"^u_epoch\.", "epoch control"),
        (r"^u_reports\.", "report FIFO"),
        (r"^(u_regfile|u_reg_port|u_core_reset|u_reg_reset)\.", "register file, port and resets"),
        (r"^hold\d+$", "hold buffers"),
        (r"^eco\d+_cell$", "ECO 1 cells (no hierarchy)"),
        (r"^(rebuffer|load_slew|remap|input|output)\d+$|^scan_out_buffer", "repair and port buffers"),
        (r"^[^.]+$", "top-level logic"),
    )
    for pattern, unit in rules:
        if re.match(pattern, name):
            return unit
    raise BreakdownError(f"instance {name} ({cell}) belongs to no unit")


UNIT_ORDER = ("bank engines", "purity checkers", "peel queues", "row logic (hashes, scan, recheck, forecast)",
              "commit stage", "sketch control (pass sequencing, statistics)", "pass-through stages", "epoch control",
              "report FIFO", "register file, port and resets", "top-level logic", "ECO 1 cells (no hierarchy)",
              "hold buffers", "repair and port buffers")


# Analysis

def bank_parts(instances, parts, liberty, activity, workload_s):
    rows = {}
    by_name = {name: values for name, cell, *values in instances if cell == BANK_CELL}
    if len(by_name) != BANK_COUNT:
        raise BreakdownError(f"instances.tsv has {len(by_name)} banks, {BANK_COUNT} expected")
    for bank, values in sorted(by_name.items()):
        if not BANK_NAME.match(bank):
            raise BreakdownError(f"unexpected bank name {bank}")
        if bank not in parts:
            raise BreakdownError(f"the timer session has no parts for {bank}")
        base = parts[bank]["none"]
        for silenced in ("none", "restored"):
            if not all(close(a, b, SUM_TOLERANCE) for a, b in zip(parts[bank][silenced], values)):
                raise BreakdownError(f"{bank}: the timer session's figure ({silenced}) {parts[bank][silenced]} "
                                     f"differs from instances.tsv {values}")
        internal = {group: base[0] - parts[bank][group][0] for group in PIN_GROUPS}
        switching = {group: base[1] - parts[bank][group][1] for group in PIN_GROUPS}
        internal_sum = sum(internal.values())
        switching_sum = sum(switching.values())
        total_sum = internal_sum + switching_sum + base[2]
        for label, got, want in (("internal", internal_sum, values[0]), ("switching", switching_sum, values[1]),
                                 ("total", total_sum, values[3])):
            if not close(got, want, SUM_TOLERANCE, values[3]):
                raise BreakdownError(f"{bank}: pin parts of {label} add up to {got!r} W, instances.tsv "
                                     f"gives {want!r} W (tolerance {SUM_TOLERANCE} of the total)")

        # Plain reading of the Liberty energies with the run's densities
        reading = {}
        for group in PIN_GROUPS:
            pin = liberty["pins"][group]
            density = 0.0
            for bit in range(pin["width"]):
                name = f"{bank}.{group}[{bit}]" if pin["kind"] == "bus" else f"{bank}.{group}"
                if name not in activity:
                    raise BreakdownError(f"activity.tcl has no activity for {name}")
                density += activity[name][0]
            reading[group] = pin["energy_j"] * density
        if not close(base[2], liberty["leakage_w"], 1e-6):
            raise BreakdownError(f"{bank}: leakage {base[2]} W against Liberty's {liberty['leakage_w']} W")
        rows[bank] = {
            "internal": internal, "switching": switching, "leakage": base[2],
            "total": values[3], "internal_w": values[0], "switching_w": values[1],
            "sum_difference": total_sum - values[3], "liberty_reading": reading,
            "ce_duty": activity[f"{bank}.ce_in"][1], "we_duty": activity[f"{bank}.we_in"][1],
            "toggles": {group: workload_s * sum(density for name, (density, _) in activity.items()
                                                 if name == f"{bank}.{group}" or name.startswith(f"{bank}.{group}["))
                        for group in ("ce_in", "we_in", "addr_in", "wd_in", "rd_out")},
        }
    return rows


def monitor_figures(monitor, cycles_expected, epoch_cycles):
    figures = {}
    for bank, slots in monitor.items():
        row, column = map(int, BANK_NAME.match(bank).groups())
        total = defaultdict(int)
        roles = {role: defaultdict(int) for role in ROLES}
        for slot, counts in slots.items():
            for key, value in counts.items():
                total[key] += value
            if slot >= 1 and counts["cycles"] == epoch_cycles:
                role = ROLES[(slot - 1 - column) % 3]
                roles[role]["epochs"] += 1
                for key, value in counts.items():
                    roles[role][key] += value
        if abs(total["cycles"] - cycles_expected) > CYCLE_TOLERANCE * cycles_expected + 2:
            raise BreakdownError(f"{bank}: the monitor saw {total['cycles']} cycles, the workload ran "
                                 f"{cycles_expected}")
        figures[bank] = {"total": dict(total), "roles": {role: dict(counts) for role, counts in roles.items()},
                         "slots": {slot: slots[slot]["cycles"] for slot in sorted(slots)}, "row": row,
                         "column": column}
    return figures


def cross_check(banks, monitored):
    rows = []
    worst = 0.0
    for bank in sorted(banks):
        counted = monitored[bank]["total"]
        for group, key in (("ce_in", "ce_toggles"), ("we_in", "we_toggles"), ("addr_in", "addr_toggles"),
                           ("wd_in", "wd_toggles"), ("rd_out", "rd_toggles")):
            expected = banks[bank]["toggles"][group]
            got = counted[key]
            difference = got - expected
            share = abs(difference) / max(expected, 1.0)
            if abs(difference) > CROSS_CHECK_SLACK:
                worst = max(worst, share)
            rows.append((bank, group, expected, got, difference, share))
            if abs(difference) > CROSS_CHECK_SLACK and share > CROSS_CHECK_TOLERANCE:
                raise BreakdownError(f"{bank} {group}: the monitor counted {got} toggles, the activity file gives "
                                     f"{expected:.0f} (more than {CROSS_CHECK_TOLERANCE:.0%} apart)")
        for group, key, duty in (("ce_in", "ce_high", "ce_duty"), ("we_in", "we_high", "we_duty")):
            share = counted[key] / counted["cycles"]
            if abs(share - banks[bank][duty]) > CROSS_CHECK_TOLERANCE * max(banks[bank][duty], 0.01):
                raise BreakdownError(f"{bank} {group}: high in {share:.4f} of the cycles, the activity file "
                                     f"gives {banks[bank][duty]:.4f}")
    return rows, worst


def units(instances, flops):
    table = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    clock_pins = 0.0
    flop_count = 0
    for name, cell, internal, switching, leakage, total in instances:
        unit = unit_of(name, cell)
        entry = table[unit]
        entry[0] += 1
        if name in flops:
            clock = flops[name]
            if clock > internal * (1 + 1e-9) + 1e-18:
                raise BreakdownError(f"{name}: clock pin part {clock} W above its internal power {internal} W")
            clock_pins += clock
            flop_count += 1
            internal -= clock
            total -= clock
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
    if flop_count != len(flops):
        raise BreakdownError(f"{len(flops) - flop_count} flops of the timer session are not in instances.tsv")
    return table, clock_pins, flop_count


def gates_of(instances, expected):
    """Clock gate cells by kind. Every gate of an expected kind must be there, and none of another."""
    found = {kind: {} for kind in (*GATE_KINDS, "other")}
    for name, cell, *values in instances:
        kind = next((kind for kind, (pattern, _) in GATE_KINDS.items() if pattern.match(name)), None)
        if kind and not cell.startswith("ICG"):
            raise BreakdownError(f"{name} is a {cell}, not a clock gate")
        if kind is None and cell.startswith("ICG"):
            kind = "other"
        if kind:
            found[kind][name] = values
    for kind, (_, count) in GATE_KINDS.items():
        want = count if kind in expected else 0
        if len(found[kind]) != want:
            raise BreakdownError(f"{len(found[kind])} {kind} gates in instances.tsv, {want} expected")
    return found


def decode_registers(flops, where):
    """Clock pin power and flop count of every decode-gated register group in each row."""
    wanted = {register: (group, width) for group, registers in DECODE_GROUPS for register, width in registers.items()}
    bits = defaultdict(set)
    power = defaultdict(float)
    for name, clock in flops.items():
        match = ROW_FLOP.match(name)
        if not match or match.group(2) not in wanted:
            continue
        row, register = int(match.group(1)), match.group(2)
        bit = int(match.group(3)) if match.group(3) is not None else 0
        if bit in bits[row, register]:
            raise BreakdownError(f"{where}: two flops for bit {bit} of {register} in row {row}")
        bits[row, register].add(bit)
        power[row, wanted[register][0]] += clock
    counts = defaultdict(int)
    for row in range(ROW_COUNT):
        for register, (group, width) in wanted.items():
            if bits[row, register] != set(range(width)):
                raise BreakdownError(f"{where}: row {row} has {len(bits[row, register])} flops of {register}, "
                                     f"bits 0 to {width - 1} expected")
            counts[row, group] += width
    return power, counts


def decode_gate_costs(instances, gates):
    """Per row: the gate cell, and the enable's own cells and flop, each as the timer counts them."""
    costs = {}
    for name, values in gates["decode"].items():
        row = int(GATE_KINDS["decode"][0].match(name).group(1))
        costs[row] = {"gate": values[3], "enable": 0.0, "enable_cells": 0, "flops": 0}
    enable = re.compile(r"^u_sketch\.u_row(\d)\.(?:u_decode_gate\.(?!u_icg$)|(" + DECODE_EXTRA_FLOP + r")\$)")
    for name, cell, *values in instances:
        match = enable.match(name)
        if not match:
            continue
        row = int(match.group(1))
        if row not in costs:
            raise BreakdownError(f"{name}: decode gate logic in a row without a decode gate")
        costs[row]["enable"] += values[3]
        costs[row]["enable_cells"] += 1
        costs[row]["flops"] += match.group(2) is not None
    for row, cost in costs.items():
        if cost["flops"] != 1:
            raise BreakdownError(f"row {row}: {cost['flops']} flops {DECODE_EXTRA_FLOP}, 1 expected")
    return costs


def clock_tree_parts(instances, gates):
    parts = {"buffers and inverters": [0, 0.0, 0.0, 0.0, 0.0]}
    names = {name: kind for kind, found in gates.items() for name in found}
    for name, cell, *values in instances:
        if unit_of(name, cell) != "clock tree":
            continue
        part = f"{names[name]} gates" if name in names else "buffers and inverters"
        entry = parts.setdefault(part, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index, value in enumerate(values):
            entry[index + 1] += value
    return parts


def read_before(folder):
    """Summary, drop and flops of an earlier breakdown written by this script."""
    folder = Path(folder)
    before = json.loads(need(folder / "breakdown.json").read_text())
    for key in ("summary", "drop", "ir", "banks"):
        if key not in before:
            raise BreakdownError(f"{folder}/breakdown.json has no {key}; write it again with this script")
    before["flops"] = read_flops(folder / "flops.tsv")
    return before


# Output

def mw(watts, digits=3):
    return f"{watts * 1e3:,.{digits}f}"


def uw(watts, digits=1):
    return f"{watts * 1e6:,.{digits}f}"


def rst_table(header, rows):
    table = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[i]) for row in table) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in table[1:]:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def short(bank):
    row, column = BANK_NAME.match(bank).groups()
    return f"row {row} bank {column}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True, type=Path, help="sign-off folder of the run")
    parser.add_argument("--parts", required=True, type=Path, help="bank parts from scripts/power_parts.tcl")
    parser.add_argument("--flops", required=True, type=Path, help="flop clock pins from scripts/power_parts.tcl")
    parser.add_argument("--monitor", required=True, type=Path, help="workload log with the bank monitor's lines")
    parser.add_argument("--limits", required=True, type=Path, help="locked limits with power.macro_mw")
    parser.add_argument("--epoch-cycles", type=int, default=16384)
    parser.add_argument("--label", required=True, help="name of the release in the tables")
    parser.add_argument("--reference", type=Path, help="breakdown.json of the 1.0 GHz release, for the grade")
    parser.add_argument("--gates", default="", help="kinds of clock gate that the build adds: bank, decode")
    parser.add_argument("--before", type=Path, help="breakdown folder of release 1.2, for the low-power build")
    parser.add_argument("--step1", type=Path, help="breakdown folder of the bank gates alone")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    record = args.record
    report = read_report(record)
    instances = read_instances(record / "power" / "instances.tsv")
    liberty = read_macro_liberty(record / "power" / "macro0.lib")
    activity, clock_density = read_activity(record / "activity" / "activity.tcl",
                                            lambda name: name.startswith("u_sketch.")
                                            and (".u_sram.u_ram." in name or ".u_icg." in name))
    run = read_run_log(record / "activity" / "run.log")
    parts = read_parts(args.parts)
    flops = read_flops(args.flops)
    monitor, epoch_start = read_monitor(args.monitor)
    drop_watts = read_drop_watts(record)
    drop = read_drop(record)
    expected_gates = {kind for kind in args.gates.split(",") if kind}
    if expected_gates - set(GATE_KINDS):
        raise BreakdownError(f"--gates {args.gates}: kinds are {', '.join(GATE_KINDS)}")
    if args.step1 and not args.before:
        raise BreakdownError("--step1 needs --before")
    before = read_before(args.before) if args.before else None
    step1 = read_before(args.step1) if args.step1 else None
    limits = tomllib.loads(need(args.limits).read_text())
    try:
        adder_w = float(limits["power"]["macro_mw"][BANK_CELL]) * 1e-3
    except (KeyError, TypeError, ValueError):
        raise BreakdownError(f"{args.limits}: no power.macro_mw.{BANK_CELL}") from None

    workload_s = report["workload_ns"] * 1e-9
    frequency = clock_density / 2
    if not close(frequency * run["period_ns"] * 1e-9, 1.0, 1e-3):
        raise BreakdownError(f"clk_core density {clock_density} does not match the run's period {run['period_ns']} ns")

    # Totals against report.json
    total_w = sum(row[5] for row in instances)
    bank_rows = [row for row in instances if row[1] == BANK_CELL]
    bank_w = sum(row[5] for row in bank_rows)
    adders_w = adder_w * len(bank_rows)
    checks = []
    for label, got, want in (("power_mw", total_w + adders_w, report["power_mw"]),
                             ("macro_power_mw", bank_w + adders_w, report["macro_power_mw"]),
                             ("internal_power_mw", sum(row[2] for row in instances), report["internal_power_mw"]),
                             ("switching_power_mw", sum(row[3] for row in instances), report["switching_power_mw"]),
                             ("leakage_power_mw", sum(row[4] for row in instances), report["leakage_power_mw"])):
        if not close(got * 1e3, want, REPORT_TOLERANCE):
            raise BreakdownError(f"report.json {label} {want} mW, instances.tsv and the adders give {got * 1e3} mW")
        checks.append((label, got * 1e3, want))

    banks = bank_parts(instances, parts, liberty, activity, workload_s)
    monitored = monitor_figures(monitor, run["cycles"], args.epoch_cycles)
    cross_rows, cross_worst = cross_check(banks, monitored)
    unit_table, clock_pins_w, flop_count = units(instances, flops)
    gates = gates_of(instances, expected_gates)

    clock_tree = unit_table["clock tree"]
    clock_difference = clock_tree[4] * 1e3 - report["clock_power_mw"]
    sequential_w = sum(row[5] for row in instances if row[0] in flops)
    if not close(sequential_w * 1e3, report["sequential_power_mw"], REPORT_TOLERANCE):
        raise BreakdownError(f"flops give {sequential_w * 1e3} mW, report.json sequential_power_mw "
                             f"{report['sequential_power_mw']} mW")

    # Figures for the record
    bank_clock_w = sum(bank["internal"]["clk"] for bank in banks.values())
    bank_dynamic_w = sum(bank["internal_w"] + bank["switching_w"] for bank in banks.values())
    logic_w = sum(entry[4] - entry[3] for unit, entry in unit_table.items() if unit in UNIT_ORDER)
    summary = {
        "label": args.label, "period_ns": run["period_ns"], "frequency_ghz": frequency * 1e-9,
        "power_mw": report["power_mw"], "adders_mw": adders_w * 1e3, "banks_liberty_mw": bank_w * 1e3,
        "leakage_mw": report["leakage_power_mw"], "clock_tree_mw": clock_tree[4] * 1e3,
        "flop_clock_pins_mw": clock_pins_w * 1e3, "bank_clock_pins_mw": bank_clock_w * 1e3,
        "bank_other_mw": (bank_dynamic_w - bank_clock_w) * 1e3,
        "clock_dynamic_mw": (clock_tree[4] - clock_tree[3] + clock_pins_w) * 1e3, "logic_dynamic_mw": logic_w * 1e3,
        "workload_ns": report["workload_ns"],
        "dynamic_mw": report["power_mw"] - adders_w * 1e3 - report["leakage_power_mw"],
    }

    text = []
    rst = []

    def emit(title, header, rows, note=""):
        text.append(title)
        rst.append(f".. {title}\n")
        table = rst_table(header, rows)
        text.append(table)
        rst.append(table)
        if note:
            text.append(note)
        text.append("")
        rst.append("")

    emit("Banks by pin group (uW), as the timer counts them",
         ["Bank", "clk", "wd_in", "addr_in", "ce_in, we_in", "rd_out load", "Leakage", "Total", "Sum - table (pW)"],
         [[short(bank), uw(row["internal"]["clk"]), uw(row["internal"]["wd_in"]), uw(row["internal"]["addr_in"]),
           uw(row["internal"]["ce_in"] + row["internal"]["we_in"], 2), uw(row["switching"]["rd_out"]),
           uw(row["leakage"]), uw(row["total"]), f"{row['sum_difference'] * 1e12:.3f}"]
          for bank, row in sorted(banks.items())])

    edge_worst = None
    if "bank" in expected_gates:
        edge_rows = []
        edge_worst = 0.0
        for bank in sorted(banks):
            gate_output = bank.removesuffix(".u_ram") + ".u_bank_gate.u_icg.GCLK"
            for name in (f"{bank}.clk", gate_output):
                if name not in activity:
                    raise BreakdownError(f"activity.tcl has no activity for {name}")
            density = activity[f"{bank}.clk"][0]
            if not close(density, activity[gate_output][0], 1e-5):
                raise BreakdownError(f"{bank}: clock pin density {density} differs from its gate's "
                                     f"{activity[gate_output][0]}")
            edges = density * workload_s / 2
            per_cycle = edges / run["cycles"]
            counted = monitored[bank]["total"]
            ce_share = counted["ce_high"] / counted["cycles"]
            edge_worst = max(edge_worst, abs(per_cycle - ce_share))
            if abs(per_cycle - ce_share) > GATE_SHARE_TOLERANCE:
                raise BreakdownError(f"{bank}: {per_cycle:.5f} clock edges a cycle against ce_in high in "
                                     f"{ce_share:.5f} of the cycles")
            edge_rows.append([short(bank), f"{2 * edges:,.0f}", f"{per_cycle:.4f}", f"{ce_share:.4f}",
                              f"{activity[f'{bank}.ce_in'][1]:.4f}", f"{round(edges - counted['ce_high']):+,d}",
                              uw(banks[bank]["internal"]["clk"])])
        emit("Bank clock edges against ce_in (activity file and monitor)",
             ["Bank", "clk toggles", "Edges per cycle", "ce_in high (monitor)", "ce_in high (activity file)",
              "Edges - ce_in cycles", "clk (uW)"], edge_rows)

    emit("Banks by pin group (uW), plain Liberty reading of every pin",
         ["Bank", "clk", "wd_in", "addr_in", "ce_in, we_in", "Internal", "Timer", "Not counted"],
         [[short(bank), uw(reading["clk"]), uw(reading["wd_in"]), uw(reading["addr_in"]),
           uw(reading["ce_in"] + reading["we_in"], 2), uw(sum(reading.values())), uw(row["internal_w"]),
           uw(sum(reading.values()) - row["internal_w"])]
          for bank, row in sorted(banks.items()) for reading in [row["liberty_reading"]]])

    emit("Banks against the drop budget (mW)",
         ["Bank", "Liberty (timer)", "Liberty, all pins", "Budget", "Adder", "Power figure", "Drop analysis"],
         [[short(bank), mw(row["total"]), mw(row["total"] + sum(row["liberty_reading"].values()) - row["internal_w"]),
           mw(adder_w, 1), mw(adder_w, 1), mw(row["total"] + adder_w), mw(drop_watts[bank]["VDD"])]
          for bank, row in sorted(banks.items())])

    activity_rows = []
    for bank in sorted(banks):
        total = monitored[bank]["total"]
        quiet = total["quiet_cycles"]
        activity_rows.append([
            short(bank), f"{total['ce_high'] / total['cycles']:.1%}", f"{total['we_high'] / total['cycles']:.1%}",
            f"{quiet / total['cycles']:.1%}", f"{total['quiet_wd_toggles'] / quiet:.1f}",
            f"{total['quiet_toggling'] / quiet:.1%}", f"{total['quiet_wd_toggles'] / max(total['wd_toggles'], 1):.1%}"])
    emit("Bank activity over the workload (monitor)",
         ["Bank", "ce_in high", "we_in high", "No write", "wd_in bits per no-write cycle",
          "No-write cycles with a toggle", "wd_in toggles without a write"], activity_rows)

    role_rows = []
    for role in ROLES:
        sums = defaultdict(int)
        for bank in banks:
            for key, value in monitored[bank]["roles"][role].items():
                sums[key] += value
        if not sums["cycles"]:
            continue
        role_rows.append([role, sums["epochs"], f"{sums['ce_high'] / sums['cycles']:.1%}",
                          f"{sums['writes'] / sums['cycles']:.1%}", f"{sums['wd_toggles'] / sums['cycles']:.1f}",
                          f"{sums['quiet_wd_toggles'] / max(sums['quiet_cycles'], 1):.1f}",
                          f"{sums['quiet_toggling'] / max(sums['quiet_cycles'], 1):.1%}"])
    emit("Bank activity by role in whole epochs (monitor, nine banks)",
         ["Role", "Bank epochs", "ce_in high", "Writes", "wd_in bits/cycle", "wd_in bits/no-write cycle",
          "No-write cycles with a toggle"], role_rows)

    emit("Monitor against the activity file (toggles over the workload)",
         ["Pin group", "Activity file", "Monitor", "Largest bank difference", "Largest share"],
         [[group, f"{sum(row[2] for row in rows):,.0f}", f"{sum(row[3] for row in rows):,}",
           f"{round(max(rows, key=lambda row: abs(row[4]))[4]):+,d}", f"{max(row[5] for row in rows):.2%}"]
          for group in ("ce_in", "we_in", "addr_in", "wd_in", "rd_out")
          for rows in [[row for row in cross_rows if row[1] == group]]])

    unit_rows = []
    for unit in UNIT_ORDER:
        if unit not in unit_table:
            continue
        cells, internal, switching, leakage, total = unit_table[unit]
        unit_rows.append([unit, f"{cells:,}", mw(internal), mw(switching), mw(leakage), mw(total)])
    tree_parts = clock_tree_parts(instances, gates)
    if expected_gates:
        for part in ("buffers and inverters", "bank gates", "decode gates", "other gates"):
            if part in tree_parts:
                cells, internal, switching, leakage, total = tree_parts[part]
                unit_rows.append([f"clock tree: {part}", f"{cells:,}", mw(internal), mw(switching), mw(leakage),
                                  mw(total)])
    else:
        cells, internal, switching, leakage, total = clock_tree
        unit_rows.append(["clock tree: buffers and gates", f"{cells:,}", mw(internal), mw(switching), mw(leakage),
                          mw(total)])
    unit_rows.append(["clock tree: flop clock pins", f"{flop_count:,}", mw(clock_pins_w), "-", "-", mw(clock_pins_w)])
    cells, internal, switching, leakage, total = unit_table["banks"]
    unit_rows.append(["banks, Liberty", f"{cells:,}", mw(internal), mw(switching), mw(leakage), mw(total)])
    unit_rows.append(["banks, sign-off adder", "-", "-", "-", "-", mw(adders_w)])
    unit_rows.append(["total", f"{sum(entry[0] for unit, entry in unit_table.items() if unit != 'fill, tap and decap'):,}",
                      mw(sum(row[2] for row in instances)), mw(sum(row[3] for row in instances)),
                      mw(sum(row[4] for row in instances)), mw(total_w + adders_w)])
    emit("Power by unit (mW); flop clock pins moved to the clock tree",
         ["Unit", "Cells", "Internal", "Switching", "Leakage", "Total"], unit_rows,
         f"clock tree buffers and gates {clock_tree[4] * 1e3:.4f} mW against report.json clock_power_mw "
         f"{report['clock_power_mw']:.4f} mW ({clock_difference:+.4f})")

    bank_clock_share = bank_clock_w / (bank_w + adders_w)
    if expected_gates:
        gate_rows = [[part, mw(tree_parts[part][4])] for part in ("bank gates", "decode gates", "other gates")
                     if part in tree_parts]
    else:
        gate_rows = [["clock gates", mw(sum(row[5] for row in instances if row[1].startswith("ICG")))]]
    emit("Clock power (mW)", ["Part", "Power"],
         [["buffers and inverters", mw(sum(row[5] for row in instances if unit_of(row[0], row[1]) == "clock tree"
                                          and not row[1].startswith("ICG")))],
          *gate_rows,
          ["flop clock pins (internal)", mw(clock_pins_w)],
          ["bank clock pins (Liberty)", mw(bank_clock_w)],
          ["total", mw(clock_tree[4] + clock_pins_w + bank_clock_w)]],
         f"bank clock pins are {bank_clock_share:.1%} of the banks' figure with the adder")

    epochs = sorted(monitored[next(iter(monitored))]["slots"].items())
    whole = [slot for slot, cycles in epochs if slot >= 1 and cycles == args.epoch_cycles]
    partial = [(slot, cycles) for slot, cycles in epochs if slot >= 1 and cycles != args.epoch_cycles]
    decode_cycles = [cycles for _, _, cycles, _ in run["decodes"]]
    coverage = [
        ["workload", f"{run['test']}, {run['cycles']:,} cycles of {run['period_ns']} ns ({report['workload_ns']:,.1f} ns)"],
        ["before epoch 0 (reset, init pass)", f"{epochs[0][1]:,} cycles" if epochs[0][0] == 0 else "0"],
        ["whole epochs", f"{len(whole)} of {args.epoch_cycles:,} cycles (epochs {whole[0] - 1} to {whole[-1] - 1})"],
        ["last epoch", ", ".join(f"epoch {slot - 1}: {cycles:,} cycles" for slot, cycles in partial) or "none"],
        ["decodes", f"{len(decode_cycles)}, {min(decode_cycles)} to {max(decode_cycles)} cycles"],
        ["descriptors out", f"{run['descriptors_out']:,} ({run['descriptors_out'] * 1000 / run['cycles']:.1f} per kcycle)"],
        ["descriptors_per_kcycle", str(run["figures"]["descriptors_per_kcycle"])],
        ["reports", f"{run['reports']:,}"],
    ]
    emit("Workload coverage", ["Item", "Value"], coverage)

    if args.reference:
        reference = json.loads(need(args.reference).read_text())["summary"]
        ratio = summary["frequency_ghz"] / reference["frequency_ghz"]
        scaled = reference["dynamic_mw"] * ratio
        rows = []
        for label, key in (("sign-off adders", "adders_mw"), ("leakage", "leakage_mw"),
                           ("dynamic, bank clock pins", "bank_clock_pins_mw"),
                           ("dynamic, other bank pins", "bank_other_mw"),
                           ("dynamic, clock tree and flop clock pins", "clock_dynamic_mw"),
                           ("dynamic, logic", "logic_dynamic_mw"), ("dynamic, all", "dynamic_mw"),
                           ("total", "power_mw")):
            old, new = reference[key], summary[key]
            rows.append([label, f"{old:.2f}", f"{new:.2f}", f"{new / old:.3f}" if old else "-"])
        rows.append(["dynamic scaled by the clock", f"{reference['dynamic_mw']:.2f}", f"{scaled:.2f}", f"{ratio:.3f}"])
        emit(f"Against {reference['label']} (mW)", ["Part", reference["label"], summary["label"], "Ratio"], rows,
             f"clock ratio {ratio:.4f}; fixed part {reference['adders_mw'] + reference['leakage_mw']:.2f} mW of "
             f"{reference['power_mw']:.2f} mW; fixed + scaled dynamic = "
             f"{summary['adders_mw'] + summary['leakage_mw'] + scaled:.2f} mW against {summary['power_mw']:.2f} mW")

    if before:
        columns = [before] + ([step1] if step1 else [])
        labels = [column["summary"]["label"] for column in columns] + [args.label]
        summaries = [column["summary"] for column in columns] + [summary]
        summary_parts = (
            ("bank clock pins (dynamic)", lambda entry: entry["bank_clock_pins_mw"]),
            ("other bank pins (dynamic)", lambda entry: entry["bank_other_mw"]),
            ("tree buffers and gates (dynamic)", lambda entry: entry["clock_dynamic_mw"] - entry["flop_clock_pins_mw"]),
            ("flop clock pins (dynamic)", lambda entry: entry["flop_clock_pins_mw"]),
            ("logic (dynamic)", lambda entry: entry["logic_dynamic_mw"]),
            ("leakage", lambda entry: entry["leakage_mw"]),
            ("sign-off adders", lambda entry: entry["adders_mw"]))
        for label, entry in zip(labels, summaries):
            if not close(sum(part(entry) for _, part in summary_parts), entry["power_mw"], REPORT_TOLERANCE):
                raise BreakdownError(f"{label}: the parts of the summary do not add up to power_mw {entry['power_mw']}")

        def changes(values):
            return [f"{values[-1] - value:+.3f}" for value in values[:-1]]

        change_header = [f"Change from {label}" for label in labels[:-1]]
        rows = []
        for name, part in (*summary_parts, ("total", lambda entry: entry["power_mw"])):
            values = [part(entry) for entry in summaries]
            rows.append([name, *(f"{value:.3f}" for value in values), *changes(values)])
        emit(f"Against {labels[0]} (mW)", ["Part", *labels, *change_header], rows)

        drops = [column["ir"] for column in columns] + [drop]
        drop_rows = [["ir_drop_pct", *(f"{entry['ir_drop_pct']:.3f}" for entry in drops),
                      *changes([entry["ir_drop_pct"] for entry in drops])],
                     ["ir_drop_mv", *(f"{entry['ir_drop_mv']:.2f}" for entry in drops),
                      *changes([entry["ir_drop_mv"] for entry in drops])]]
        for rail in ("VDD", "VSS"):
            drop_rows.append([f"{rail} drop (%)", *(f"{entry['rails'][rail]['pct']:.3f}" for entry in drops),
                              *changes([entry["rails"][rail]["pct"] for entry in drops])])
            drop_rows.append([f"{rail} worst at", *(short(entry["rails"][rail]["at"])
                                                    if BANK_NAME.match(entry["rails"][rail]["at"])
                                                    else entry["rails"][rail]["at"] for entry in drops),
                              *["-"] * (len(drops) - 1)])
        emit("Static drop (sign-off ir)", ["Figure", *labels, *change_header], drop_rows)

        bank_drops = [column["drop"] for column in columns] + [drop_watts]
        for label, entry in zip(labels, bank_drops):
            if set(entry) != set(banks):
                raise BreakdownError(f"{label}: the drop analysis lists other banks")
        emit("Bank power in the drop analysis (mW)", ["Bank", *labels, *change_header],
             [[short(bank), *(mw(entry[bank]["VDD"]) for entry in bank_drops),
               *changes([entry[bank]["VDD"] * 1e3 for entry in bank_drops])] for bank in sorted(banks)])

        registers = [decode_registers(column["flops"], f"{label} flops.tsv") for column, label in zip(columns, labels)]
        registers.append(decode_registers(flops, f"{args.label} flops.tsv"))
        counts = registers[-1][1]
        group_rows = []
        for row in (*range(ROW_COUNT), None):
            for group, _ in DECODE_GROUPS:
                keys = [(row, group)] if row is not None else [(each, group) for each in range(ROW_COUNT)]
                values = [sum(power[key] for key in keys) for power, _ in registers]
                group_rows.append(["all" if row is None else str(row), group, f"{sum(counts[key] for key in keys):,}",
                                   *(uw(value) for value in values),
                                   *(f"{(values[-1] - value) * 1e6:+,.1f}" for value in values[:-1])])
        values = [sum(power.values()) for power, _ in registers]
        group_rows.append(["all", "all", f"{sum(counts.values()):,}", *(uw(value) for value in values),
                           *(f"{(values[-1] - value) * 1e6:+,.1f}" for value in values[:-1])])
        emit("Decode-gated register groups, flop clock pins (uW)",
             ["Row", "Group", "Flops", *labels, *change_header], group_rows)

        if "decode" in expected_gates:
            costs = decode_gate_costs(instances, gates)
            gate_rows = []
            sums = defaultdict(float)
            share_worst = 0.0
            for row in range(ROW_COUNT):
                gate = f"u_sketch.u_row{row}.u_decode_gate.u_icg"
                for pin in ("GCLK", "ENA"):
                    if f"{gate}.{pin}" not in activity:
                        raise BreakdownError(f"activity.tcl has no activity for {gate}.{pin}")
                edges = activity[f"{gate}.GCLK"][0] * workload_s / 2
                open_share = edges / run["cycles"]
                enable_share = activity[f"{gate}.ENA"][1]
                share_worst = max(share_worst, abs(open_share - enable_share))
                if abs(open_share - enable_share) > GATE_SHARE_TOLERANCE:
                    raise BreakdownError(f"row {row}: the decode gate passes {open_share:.5f} edges a cycle, its "
                                         f"enable is high in {enable_share:.5f} of the time")
                pins = [sum(power[row, group] for group, _ in DECODE_GROUPS) for power, _ in registers]
                cost = costs[row]["gate"] + costs[row]["enable"]
                savings = [value - (pins[-1] + cost) for value in pins[:-1]]
                for index, value in enumerate(pins):
                    sums[f"pins{index}"] += value
                for index, value in enumerate(savings):
                    sums[f"saving{index}"] += value
                sums["gate"] += costs[row]["gate"]
                sums["enable"] += costs[row]["enable"]
                sums["flops"] += sum(counts[row, group] for group, _ in DECODE_GROUPS)
                sums["edges"] += edges
                gate_rows.append([str(row), f"{sum(counts[row, group] for group, _ in DECODE_GROUPS):,}",
                                  f"{open_share:.2%}", f"{enable_share:.2%}", *(uw(value) for value in pins),
                                  uw(costs[row]["gate"]), uw(costs[row]["enable"]), *(uw(value) for value in savings)])
            gate_rows.append(["all", f"{sums['flops']:,.0f}", f"{sums['edges'] / (ROW_COUNT * run['cycles']):.2%}", "-",
                              *(uw(sums[f"pins{index}"]) for index in range(len(registers))), uw(sums["gate"]),
                              uw(sums["enable"]), *(uw(sums[f"saving{index}"]) for index in range(len(registers) - 1))])
            emit("Decode gates: open share, clock pins of their registers, cost and saving (uW)",
                 ["Row", "Flops", "Gate open (GCLK)", "ENA high", *(f"Clock pins, {label}" for label in labels),
                  "Gate cell", f"Enable cells and {DECODE_EXTRA_FLOP}",
                  *(f"Saving against {label}" for label in labels[:-1])],
                 gate_rows,
                 f"gate open share from the activity file's GCLK rate; worst difference to ENA high {share_worst:.2e}; "
                 f"enable cells a row {sorted({cost['enable_cells'] for cost in costs.values()})}")

    checks_text = [
        f"report.json against instances.tsv and {len(bank_rows)} adders of {adder_w * 1e3:g} mW: "
        + ", ".join(f"{label} {got:.4f}/{want:.4f}" for label, got, want in checks),
        f"bank pin parts add up to instances.tsv within {max(abs(row['sum_difference']) for row in banks.values()) * 1e12:.3f} pW "
        f"(limit {SUM_TOLERANCE:g} of each total)",
        f"monitor against the activity file: worst {cross_worst:.3%} beyond {CROSS_CHECK_SLACK} toggles "
        f"(limit {CROSS_CHECK_TOLERANCE:.0%})",
        f"flops {flop_count}, sequential {sequential_w * 1e3:.4f} mW against report.json {report['sequential_power_mw']:.4f} mW",
        f"epoch 0 starts at monitor cycle {epoch_start}",
        f"clock gates: " + ", ".join(f"{kind} {len(found)}" for kind, found in gates.items()),
    ]
    if edge_worst is not None:
        checks_text.append(f"bank clock edges per cycle against ce_in high (monitor): worst {edge_worst:.2e} "
                           f"(limit {GATE_SHARE_TOLERANCE:g})")
    text[:0] = checks_text + [""]

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "breakdown.txt").write_text("\n".join(text) + "\n")
    (args.out / "tables.rst").write_text(f".. Written by scripts/power_breakdown.py from the sign-off folder {record.name}\n\n"
                                         + "\n".join(rst))
    (args.out / "breakdown.json").write_text(json.dumps({
        "summary": summary,
        "banks": {bank: {key: value for key, value in row.items()} for bank, row in banks.items()},
        "monitor": monitored,
        "units": {unit: entry for unit, entry in unit_table.items()},
        "drop": drop_watts,
        "ir": drop,
    }, indent=1) + "\n")
    print("\n".join(text))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BreakdownError as error:
        print(f"power breakdown: {error}", file=sys.stderr)
        sys.exit(1)
