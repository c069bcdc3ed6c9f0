#!/usr/bin/env python3
"""Spare-cell array of a placed or routed DEF: cells by kind, clusters by bin, utilization and reach."""

import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from utilization import PHYSICAL, TAP, CheckError, lef_sizes, read_def  # noqa: E402

# Cells of one cluster by role, as flow/spares.tcl places them
CLUSTER_MIX = {
    "inv_0": "INVx2_ASAP7_75t_L", "inv_1": "INVx2_ASAP7_75t_L",
    "buf_0": "BUFx2_ASAP7_75t_L", "buf_1": "BUFx2_ASAP7_75t_L",
    "nand2_0": "NAND2x1_ASAP7_75t_L", "nand2_1": "NAND2x1_ASAP7_75t_L",
    "nor2_0": "NOR2x1_ASAP7_75t_L", "nor2_1": "NOR2x1_ASAP7_75t_L",
    "and2_0": "AND2x2_ASAP7_75t_L", "or2_0": "OR2x2_ASAP7_75t_L",
    "aoi21_0": "AOI21x1_ASAP7_75t_L", "oai21_0": "OAI21x1_ASAP7_75t_L",
    "aoi22_0": "AOI22x1_ASAP7_75t_L", "oai22_0": "OAI22x1_ASAP7_75t_L",
    "xor2_0": "XOR2x1_ASAP7_75t_L", "xnor2_0": "XNOR2x1_ASAP7_75t_L",
    "flop_0": "SDFHx1_ASAP7_75t_L",
    "tie_0": "TIELOx1_ASAP7_75t_L",
}
TIE_ROLE = "tie_0"
FLOP_ROLE = "flop_0"
SPARE_NAME = re.compile(r"^spare_(\d{3})_(\w+)$")
ROTATED = ("E", "W", "FE", "FW")
# A clock or scan enable path may pass these before it reaches its port
REPEATER = re.compile(r"^(BUF|HB\d|CKINV|INV)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(CKINV|INV)\w*_ASAP7_75t_\w+$")


def lef_pins(paths):
    """Signal pins of each macro with their direction."""
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            macro = pins.setdefault(name, {})
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
                use = re.search(r"^\s*USE (\w+)", pin_body, re.M)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"^\s*DIRECTION (\w+)", pin_body, re.M)
                if not direction:
                    raise CheckError(f"{path}: pin {pin} of {name} has no DIRECTION")
                macro[pin] = direction.group(1)
    return pins


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path} has no {name} section")
    statements = [statement.strip() for statement in match.group(2).split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(match.group(1)):
        raise CheckError(f"{path}: {name} states {match.group(1)} but lists {len(statements)}")
    return statements


def read_components(text, path, scale):
    components = {}
    for statement in section(text, "COMPONENTS", path):
        match = re.match(r"- (\S+) (\S+)((?:\s+\+.*)?)$", statement, re.S)
        if not match:
            raise CheckError(f"{path}: unparsed component: {statement[:80]}")
        name, master, options = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", options)
        if place:
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        elif re.search(r"\+ UNPLACED\b", options) or "+" not in options:
            location = None
        else:
            raise CheckError(f"{path}: unparsed placement of {name}: {options.strip()[:80]}")
        components[name] = (master, location)
    return components


def read_nets(text, path):
    """Connections of each net, and the net on each instance pin."""
    nets = {}
    pin_nets = {}
    for statement in section(text, "NETS", path):
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        match = re.match(r"- (\S+)(.*)$", head, re.S)
        if not match:
            raise CheckError(f"{path}: unparsed net: {statement[:80]}")
        name, rest = match.groups()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
        if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", rest).strip():
            raise CheckError(f"{path}: unparsed connections of net {name}: {rest.strip()[:80]}")
        nets[name] = connections
        for instance, pin in connections:
            if instance != "PIN":
                pin_nets[(instance, pin)] = name
    return nets, pin_nets


def read_ports(text, path):
    directions = {}
    for statement in section(text, "PINS", path):
        match = re.match(r"- (\S+) \+ NET (\S+)(.*)", statement, re.S)
        if not match:
            raise CheckError(f"{path}: unparsed pin: {statement[:80]}")
        direction = re.search(r"\+ DIRECTION (\w+)", match.group(3))
        directions[match.group(1)] = direction.group(1) if direction else None
    return directions


def core_box(scale, rows, sites):
    """Core from the rows, each as tall as its site, as scripts/utilization.py takes it."""
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise CheckError(f"no LEF gives the size of site {site}")
        width, height = sites[site]
        x0 = int(x) / scale
        y0 = int(y) / scale
        boxes.append((x0, y0, x0 + (int(count_x) - 1) * int(step_x) / scale + width,
                      y0 + (int(count_y) - 1) * int(step_y) / scale + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


class Bins:
    def __init__(self, core, size):
        self.core = core
        self.size = size
        self.columns = math.ceil((core[2] - core[0]) / size - 1e-9)
        self.rows = math.ceil((core[3] - core[1]) / size - 1e-9)

    def of(self, x, y):
        column = min(self.columns - 1, max(0, int((x - self.core[0]) // self.size)))
        row = min(self.rows - 1, max(0, int((y - self.core[1]) // self.size)))
        return row, column

    def box(self, row, column):
        x0 = self.core[0] + column * self.size
        y0 = self.core[1] + row * self.size
        return x0, y0, min(self.core[2], x0 + self.size), min(self.core[3], y0 + self.size)


def bin_label(bin_key):
    return f"bin row {bin_key[0]} column {bin_key[1]}"


def outline(master, location, sizes):
    width, height = sizes[master]
    x, y, orientation = location
    if orientation in ROTATED:
        width, height = height, width
    return x, y, x + width, y + height


def centre(master, location, sizes):
    x0, y0, x1, y1 = outline(master, location, sizes)
    return (x0 + x1) / 2, (y0 + y1) / 2


def match_bins(wanted, candidates):
    """One cluster for each bin where possible, by augmenting paths. Returns bin -> cluster."""
    owner = {}

    def place(bin_key, seen):
        for cluster in candidates[bin_key]:
            if cluster in seen:
                continue
            seen.add(cluster)
            if cluster not in owner or place(owner[cluster], seen):
                owner[cluster] = bin_key
                return True
        return False

    for bin_key in wanted:
        place(bin_key, set())
    return {bin_key: cluster for cluster, bin_key in owner.items()}


def box_distances(box, point):
    """Least and largest distance from a point to the points of a box."""
    x0, y0, x1, y1 = box
    px, py = point
    near_x = max(x0 - px, 0.0, px - x1)
    near_y = max(y0 - py, 0.0, py - y1)
    far_x = max(abs(px - x0), abs(px - x1))
    far_y = max(abs(py - y0), abs(py - y1))
    return math.hypot(near_x, near_y), math.hypot(far_x, far_y)


def trace_to_port(net, port, nets, pin_nets, components, pins, port_directions, limit=64):
    """Follows a net back through repeaters to an input port. Returns a fault, or None."""
    inversions = 0
    path = [net]
    for _ in range(limit):
        connections = nets.get(net, [])
        if ("PIN", port) in connections:
            if inversions % 2:
                return f"reaches {port} through {inversions} inverters ({' <- '.join(path)})"
            return None
        drivers = []
        for instance, pin in connections:
            if instance == "PIN":
                if port_directions.get(pin) in ("INPUT", "INOUT"):
                    drivers.append((instance, pin))
            elif pins.get(components[instance][0], {}).get(pin) in ("OUTPUT", "INOUT"):
                drivers.append((instance, pin))
        if len(drivers) != 1:
            return f"net {net} has {len(drivers)} drivers"
        instance, pin = drivers[0]
        if instance == "PIN":
            return f"is driven by port {pin}, not {port} ({' <- '.join(path)})"
        master = components[instance][0]
        inputs = [name for name, direction in pins[master].items() if direction == "INPUT"]
        if not REPEATER.match(master) or len(inputs) != 1:
            return f"reaches {instance} ({master}) before port {port} ({' <- '.join(path)})"
        if INVERTER.match(master):
            inversions += 1
        net = pin_nets.get((instance, inputs[0]))
        if net is None:
            return f"repeater {instance} has no input net ({' <- '.join(path)})"
        path.append(net)
    return f"passes more than {limit} repeaters ({' <- '.join(path)})"


def read_chains(path):
    flops = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("chain "):
            if not re.match(r"chain \S+ clock \S+ length \d+$", line):
                raise CheckError(f"{path}:{number}: unparsed chain line: {line[:80]}")
        elif line.startswith(" "):
            flops.add(line.strip())
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line[:80]}")
    if not flops:
        raise CheckError(f"{path} lists no flops")
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="placed or routed DEF of revision A0")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--macro", action="append", default=["fakeram7_256x256"])
    parser.add_argument("--bin", type=float, default=30.0, help="bin size in um")
    parser.add_argument("--clock", default="clk_core", help="port of the spare flops' clock")
    parser.add_argument("--scan-enable", default="scan_en", help="port of the spare flops' scan enable")
    parser.add_argument("--chains", help="scan chain file that must list every spare flop")
    parser.add_argument("--out", help="copy of the report")
    args = parser.parse_args()

    lines = []
    faults = []

    def say(line=""):
        print(line)
        lines.append(line)

    def write_report():
        if args.out:
            Path(args.out).parent.mkdir(parents=True, exist_ok=True)
            Path(args.out).write_text("\n".join(lines) + "\n")

    try:
        for path in [args.layout] + args.lef + ([args.chains] if args.chains else []):
            if not Path(path).is_file():
                raise CheckError(f"missing input {path}")
        sizes, sites = lef_sizes(args.lef)
        pins = lef_pins(args.lef)
        scale, rows, _ = read_def(args.layout)
        text = Path(args.layout).read_text()
        components = read_components(text, args.layout, scale)
        nets, pin_nets = read_nets(text, args.layout)
        port_directions = read_ports(text, args.layout)
        del text
        chain_flops = read_chains(args.chains) if args.chains else None
        core = core_box(scale, rows, sites)
        bins = Bins(core, args.bin)

        unknown = sorted({instance for connections in nets.values() for instance, _ in connections
                          if instance != "PIN" and instance not in components})
        if unknown:
            raise CheckError(f"{args.layout}: nets name cells that COMPONENTS lacks: {', '.join(unknown[:5])}")
        missing = sorted({master for master, _ in components.values() if master not in sizes or master not in pins})
        if missing:
            raise CheckError(f"no LEF gives the size and pins of {', '.join(missing[:10])}")
        for port in (args.clock, args.scan_enable):
            if port not in port_directions:
                raise CheckError(f"{args.layout} has no port {port}")

        # Cells by class
        clusters = {}
        logic = []
        cell_area = macro_area = spare_area = 0.0
        for name, (master, location) in components.items():
            area = sizes[master][0] * sizes[master][1]
            if master in args.macro:
                macro_area += area
                continue
            if TAP.match(master) or PHYSICAL.match(master):
                continue
            match = SPARE_NAME.match(name) if name.startswith("spare_") else None
            if name.startswith("spare_") and not match:
                faults.append(f"cell {name} ({master}) has a spare's prefix but no cluster index and role")
            if match:
                spare_area += area
                clusters.setdefault(match.group(1), {}).setdefault(match.group(2), []).append(name)
                if location is None:
                    raise CheckError(f"spare {name} is not placed")
                continue
            cell_area += area
            if location is None:
                raise CheckError(f"logic cell {name} is not placed")
            logic.append((name, centre(master, location, sizes)))
        if not logic or macro_area == 0.0:
            raise CheckError(f"{args.layout} has {len(logic)} logic cells and {macro_area:.1f} um2 of macros")
        if not clusters:
            raise CheckError(f"{args.layout} has no spare cells")
    except (CheckError, OSError) as error:
        say(f"spare_report: FAIL, {error}")
        write_report()
        return 1

    # Cluster contents
    cluster_rows = []
    spare_cells = 0
    kinds = Counter()
    for index in sorted(clusters):
        roles = clusters[index]
        complete = True
        for role, master in CLUSTER_MIX.items():
            if role not in roles:
                faults.append(f"cluster {index} lacks spare_{index}_{role} ({master})")
                complete = False
        for role, names in sorted(roles.items()):
            if role not in CLUSTER_MIX:
                faults.append(f"cluster {index} has the extra cell {names[0]} ({components[names[0]][0]})")
                complete = False
                continue
            master = components[names[0]][0]
            if master != CLUSTER_MIX[role]:
                faults.append(f"{names[0]} is {master}, not {CLUSTER_MIX[role]}")
                complete = False
        members = [name for names in roles.values() for name in names]
        spare_cells += len(members)
        for name in members:
            kinds[components[name][0]] += 1
        boxes = [outline(*components[name], sizes) for name in members]
        footprint = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                     max(box[2] for box in boxes), max(box[3] for box in boxes))
        centre_x = (footprint[0] + footprint[2]) / 2
        centre_y = (footprint[1] + footprint[3]) / 2
        cluster_rows.append({"index": index, "x": centre_x, "y": centre_y, "bin": bins.of(centre_x, centre_y),
                             "footprint": footprint, "cells": len(members), "complete": complete})

    indexes = sorted(int(index) for index in clusters)
    for number in range(indexes[-1] + 1):
        if number not in indexes:
            faults.append(f"cluster {number:03d} is missing (clusters run from 000 to {indexes[-1]:03d})")

    # Connections: tie net, open outputs, flop clock, scan enable and chain
    for index in sorted(clusters):
        roles = clusters[index]
        low = f"spare_{index}_low"
        members = {name for names in roles.values() for name in names}
        if TIE_ROLE in roles:
            tie = roles[TIE_ROLE][0]
            if pin_nets.get((tie, "L")) != low:
                faults.append(f"tie cell {tie} drives {pin_nets.get((tie, 'L'), 'no net')}, not {low}")
        if low not in nets:
            faults.append(f"cluster {index} has no net {low}")
        else:
            for instance, pin in nets[low]:
                if instance not in members:
                    faults.append(f"{low} reaches {instance} {pin} outside its cluster")
        for role, names in roles.items():
            if role not in CLUSTER_MIX or role == TIE_ROLE:
                continue
            for name in names:
                master = components[name][0]
                for pin, direction in sorted(pins[master].items()):
                    net = pin_nets.get((name, pin))
                    if role == FLOP_ROLE and pin in ("CLK", "SE", "SI", "QN"):
                        continue
                    if direction == "INPUT" and net != low:
                        faults.append(f"input {name} {pin} is on {net or 'no net'}, not {low}")
                    elif direction != "INPUT" and net is not None and len(nets[net]) > 1:
                        others = [f"{instance} {other}" for instance, other in nets[net] if instance != name]
                        faults.append(f"output {name} {pin} drives net {net} ({', '.join(others[:3])})")
                if role != FLOP_ROLE:
                    continue
                for pin, port in (("CLK", args.clock), ("SE", args.scan_enable)):
                    net = pin_nets.get((name, pin))
                    fault = "is on no net" if net is None else trace_to_port(net, port, nets, pin_nets, components, pins, port_directions)
                    if fault:
                        faults.append(f"{name} {pin} {fault}")
                scan_in = pin_nets.get((name, "SI"))
                if scan_in is None or scan_in == low:
                    faults.append(f"{name} SI is on {scan_in or 'no net'}, not on a scan chain")
                if chain_flops is not None and name not in chain_flops:
                    faults.append(f"{name} is not in {args.chains}")

    # Bins that hold logic and their clusters
    # A cluster stands for a bin that its cells overlap. The flow step moves a cluster whose bin
    # centre lies on a bank or its halo to the nearest free point, which can lie just across the
    # bin's edge, so the centre alone would not do. Each cluster stands for one bin at most.
    logic_bins = Counter(bins.of(x, y) for _, (x, y) in logic)
    candidates = {}
    for bin_key in logic_bins:
        x0, y0, x1, y1 = bins.box(*bin_key)
        overlapping = [row for row in cluster_rows if row["complete"] and
                       min(x1, row["footprint"][2]) > max(x0, row["footprint"][0]) and
                       min(y1, row["footprint"][3]) > max(y0, row["footprint"][1])]
        overlapping.sort(key=lambda row: (row["bin"] != bin_key, row["index"]))
        candidates[bin_key] = [row["index"] for row in overlapping]
    owners = match_bins(sorted(logic_bins), candidates)
    covers = {cluster: bin_key for bin_key, cluster in owners.items()}
    cluster_bins = {}
    for row in cluster_rows:
        row["covers"] = covers.get(row["index"])
        cluster_bins.setdefault(row["covers"] or row["bin"], []).append(row["index"])
    for bin_key in sorted(logic_bins):
        if bin_key not in owners:
            x0, y0, x1, y1 = bins.box(*bin_key)
            faults.append(f"{bin_label(bin_key)} ({x0:.2f} {y0:.2f} to {x1:.2f} {y1:.2f} um) holds "
                          f"{logic_bins[bin_key]} logic cells and no complete cluster")

    # Reach of each kind
    reach = []
    by_bin = {}
    for name, point in logic:
        by_bin.setdefault(bins.of(*point), []).append((name, point))
    for master in sorted({master for role, master in CLUSTER_MIX.items() if role != TIE_ROLE}):
        spares = []
        for index, roles in clusters.items():
            for role, names in roles.items():
                for name in names:
                    if components[name][0] == master:
                        spares.append((name, centre(master, components[name][1], sizes)))
        if not spares:
            faults.append(f"no spare {master} in the layout")
            continue
        worst = (-1.0, None, None)
        for bin_key, cells in by_bin.items():
            box = bins.box(*bin_key)
            # Every cell of the bin is nearest to one of the spares whose least distance to the bin
            # is within the smallest largest distance
            bound = min(box_distances(box, point)[1] for _, point in spares)
            candidates = [(name, point) for name, point in spares if box_distances(box, point)[0] <= bound]
            for cell, (x, y) in cells:
                distance, nearest = min((math.hypot(x - px, y - py), name) for name, (px, py) in candidates)
                if distance > worst[0]:
                    worst = (distance, cell, nearest)
        reach.append((master, len(spares)) + worst)

    # Utilization as scripts/utilization.py takes it
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    before = 100.0 * (cell_area + macro_area) / core_area
    after = 100.0 * (cell_area + spare_area + macro_area) / core_area
    free = core_area - macro_area

    say(f"spare report of {args.layout}")
    say(f"core {core[0]:.3f} {core[1]:.3f} to {core[2]:.3f} {core[3]:.3f} um from the rows, "
        f"bins of {args.bin:g} um from its lower-left corner: {bins.columns} columns by {bins.rows} rows, "
        f"{len(logic_bins)} hold logic")
    complete = sum(1 for row in cluster_rows if row["complete"])
    say(f"clusters: {len(cluster_rows)}, {complete} complete, {spare_cells} spare cells "
        f"({len(CLUSTER_MIX)} a cluster: {len(CLUSTER_MIX) - 1} spares and the tie cell)")
    say("")
    say("spare cells by kind")
    for master, count in sorted(kinds.items()):
        say(f"  {master:24} {count:6d}")
    say(f"  {'total':24} {spare_cells:6d}")
    say("")
    say("clusters")
    say(f"  {'index':5} {'x um':>9} {'y um':>9}  {'bin':9} {'cells':>5} {'logic':>6}  complete")
    for row in cluster_rows:
        bin_key = row["covers"] or row["bin"]
        say(f"  {row['index']:5} {row['x']:9.3f} {row['y']:9.3f}  {bin_key[0]:>3} {bin_key[1]:<5} "
            f"{row['cells']:5d} {logic_bins.get(bin_key, 0):6d}  {'yes' if row['complete'] else 'NO'}")
    for row in cluster_rows:
        if row["covers"] and row["covers"] != row["bin"]:
            say(f"  cluster {row['index']} stands for {bin_label(row['covers'])}, which its cells overlap, "
                f"with its centre in {bin_label(row['bin'])}")
    shared = {bin_key: indexes for bin_key, indexes in cluster_bins.items() if len(indexes) > 1}
    for bin_key, indexes in sorted(shared.items()):
        say(f"  {bin_label(bin_key)} holds clusters {', '.join(indexes)}")
    idle = [row["index"] for row in cluster_rows if row["covers"] is None]
    if idle:
        say(f"  clusters in bins without logic: {', '.join(idle)}")
    say("")
    say("utilization: standard cells and macros over the core area (the rows' bounding box), as "
        "scripts/utilization.py takes it, without fillers, decaps and taps")
    say(f"  core {core_area:.1f} um2, macros {macro_area:.1f} um2, logic {cell_area:.1f} um2 "
        f"({len(logic)} cells), spares {spare_area:.1f} um2 ({spare_cells} cells)")
    say(f"  without the spares {before:.2f}%, with the spares {after:.2f}%")
    say(f"  standard cells over the core outside the macros: {100.0 * cell_area / free:.2f}% and "
        f"{100.0 * (cell_area + spare_area) / free:.2f}%")
    say("")
    say(f"reach of each kind: the largest Euclidean distance, cell centre to cell centre, from a logic "
        f"cell to the nearest spare of the kind, over {len(logic)} logic cells")
    say(f"  {'kind':24} {'spares':>6} {'um':>8}  farthest logic cell (nearest spare)")
    for master, count, distance, cell, nearest in reach:
        say(f"  {master:24} {count:6d} {distance:8.2f}  {cell} ({nearest})")
    say("")
    for fault in faults:
        say(f"spare_report: FAIL, {fault}")
    if faults:
        say(f"spare_report: FAIL, faults: {len(faults)}")
    else:
        say(f"spare_report: pass, each of the {len(logic_bins)} bins that hold logic has a complete cluster, {len(cluster_rows)} clusters")
    write_report()
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
