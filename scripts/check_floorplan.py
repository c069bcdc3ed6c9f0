#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x256.lef",
]
BANK = "fakeram7_256x256"
REMOVED_LAYERS = {"M8", "M9", "V7", "V8", "Pad"}
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
# Pin edge of each orientation (the bank's pins are on its west edge in R0) and whether it is
# flipped top to bottom, which puts the clock, address and enable pins at the bottom
PIN_EDGE = {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}
FLIPPED = {"R0": False, "MY": False, "MX": True, "R180": True}

# Edge of each port group, as the specification's port table gives it
PORT_EDGES = [
    (r"desc_in_", "west"),
    (r"desc_out_", "east"),
    (r"rpt_", "north"),
    (r"(reg_|clk_|rst_|scan_)", "south"),
]


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": None, "pins": {}, "class": None}
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and cells[name]["class"] is None:
                    cells[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                    cells[name]["pins"][pin] = "INOUT"
                elif name and pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return None
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit(f"check_floorplan: {path} has no units or die area")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)
    design["rows"] = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale) for x, y, count, step in rows]

    components = {}
    for statement in statements(text, "COMPONENTS") or []:
        words = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[words[1]] = {
            "master": words[2],
            "at": (int(placed.group(2)) / scale, int(placed.group(3)) / scale) if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    design["components"] = components

    pins = {}
    for statement in statements(text, "PINS") or []:
        words = statement.split()
        layer = re.search(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        pins[words[1]] = {
            "net": re.search(r"\+ NET (\S+)", statement).group(1),
            "layer": layer.group(1) if layer else None,
            "at": (int(placed.group(2)) / scale, int(placed.group(3)) / scale) if placed else None,
            "special": "+ SPECIAL" in statement,
            "layers": set(re.findall(r"\+ LAYER (\S+)", statement)),
        }
    design["pins"] = pins

    nets = {}
    for statement in statements(text, "NETS") or []:
        words = statement.split()
        nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
    design["nets"] = nets

    special = statements(text, "SPECIALNETS") or []
    design["special_layers"] = set()
    for statement in special:
        design["special_layers"].update(re.findall(r"(?:\+ (?:ROUTED|FIXED|SHIELD)|NEW) (\S+)", statement))
        design["special_layers"].update(re.findall(r"\+ LAYER (\S+)", statement))
    design["routed_layers"] = set(re.findall(r"(?:\+ ROUTED|NEW) (\S+)", text.split("\nNETS", 1)[-1]))
    return design


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set (\w+) (\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


SCAN_TWIN = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(\w+)$")


def netlist_cell_area(path, cells):
    area = 0.0
    macros = 0.0
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) in cells:
                # Flops count at their scan twins' size, as the floorplan sizes the outline
                master = SCAN_TWIN.sub(r"SDFHx\1_ASAP7_75t_\2", match.group(1))
                width, height = cells[master if master in cells else match.group(1)]["size"]
                if match.group(1) == BANK:
                    macros += width * height
                else:
                    area += width * height
    return area, macros


def box_of(component, cells):
    x, y = component["at"]
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("--tolerance", type=float, default=1.0, help="utilization band in percent")
    parser.add_argument("--slot", help="a derivative's settings file with its slot (slot_width, slot_height, "
                        "slot_area, descriptor_pin_pitch): the outline must be the one that the slot gives")
    parser.add_argument("--utilization", type=float,
                        help="starting utilization in percent that the derivative's specification derives")
    parser.add_argument("--pin-order", help="pin file (scripts/pin_places.py) whose order along each edge the pins keep")
    args = parser.parse_args()
    if bool(args.slot) != (args.utilization is not None) or bool(args.slot) != bool(args.pin_order):
        sys.exit("check_floorplan: --slot, --utilization and --pin-order go together")

    tech_lef = os.path.join(args.kit, "lef", "asap7_tech_7m.lef")
    for path in [args.def_file, args.netlist, args.settings, tech_lef] + [path for path in (args.slot, args.pin_order) if path]:
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: missing {path}")

    failures = Failures()
    cells = read_lef_cells([os.path.join(PLATFORM, "lef", name) for name in CELL_LEFS])
    design = read_def(args.def_file)
    settings = read_settings(args.settings)
    slot = read_settings(args.slot) if args.slot else None
    components = design["components"]
    for name, component in components.items():
        if component["master"] not in cells:
            sys.exit(f"check_floorplan: {name} is a {component['master']}, which no LEF describes")
        if component["at"] is None:
            failures.check(False, f"{name} is not placed")

    # Outline and utilization
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    die_width = die_x1 - die_x0
    die_height = die_y1 - die_y0
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[0] + row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    target_ratio = float(settings.get("aspect_ratio", "nan"))
    target_utilization = 100.0 * float(settings.get("target_utilization", "nan"))
    failures.check(target_ratio == 1.4, f"settings: aspect_ratio is {target_ratio}, not 1.4")
    failures.check(target_utilization == 52.0, f"settings: target_utilization is {target_utilization}%, not 52%")
    ratio = die_width / die_height
    failures.check(abs(ratio - 1.4) <= 0.01, f"outline: die is {die_width:.3f} x {die_height:.3f} um, ratio {ratio:.3f}")
    cell_area, macro_area = netlist_cell_area(args.netlist, cells)
    failures.check(macro_area > 0, "netlist: no banks found")
    utilization = 100.0 * (cell_area + macro_area) / core_area
    if slot:
        # A derivative's outline comes from its slot: the tallest core on the row grid whose die, at
        # the ratio with its width on the outline grid, fits the slot's width, height and area.
        # Its starting utilization is the one that its specification derives, not the product's 52%.
        try:
            slot_width, slot_height, slot_area = (float(slot[key]) for key in ("slot_width", "slot_height", "slot_area"))
            margin = float(settings["core_margin"])
            step_x, step_y = float(settings["outline_step_x"]), float(settings["outline_step_y"])
        except (KeyError, ValueError) as error:
            sys.exit(f"check_floorplan: the settings give no {error}")
        expected = None
        for rows in range(int((slot_height - 2 * margin) / step_y + 1e-9), 0, -1):
            height = rows * step_y + 2 * margin
            width = round((target_ratio * height - 2 * margin) / step_x) * step_x + 2 * margin
            if width <= slot_width + 1e-9 and width * height <= slot_area + 1e-9:
                expected = (width, height)
                break
        failures.check(expected is not None, "slot: no outline fits it")
        if expected:
            failures.check(abs(die_width - expected[0]) < 1e-3 and abs(die_height - expected[1]) < 1e-3,
                           f"outline: die {die_width:.3f} x {die_height:.3f} um, the slot gives {expected[0]:.3f} x {expected[1]:.3f} um")
        failures.check(die_width <= slot_width and die_height <= slot_height and die_width * die_height <= slot_area,
                       f"outline: die {die_width:.3f} x {die_height:.3f} um does not fit the slot {slot_width} x {slot_height} um, {slot_area} um2")
        failures.check(abs(utilization - args.utilization) <= args.tolerance,
                       f"outline: starting utilization {utilization:.2f}%, not within {args.tolerance}% of the derived {args.utilization}%")
    else:
        failures.check(abs(utilization - 52.0) <= args.tolerance,
                       f"outline: starting utilization {utilization:.2f}%, not within {args.tolerance}% of 52%")
    print(f"outline: die {die_width:.3f} x {die_height:.3f} um (ratio {ratio:.4f}), core "
          f"{core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, cells at scan size {cell_area:.1f} um2, "
          f"banks {macro_area:.1f} um2, starting utilization {utilization:.2f}%")

    # Banks
    banks = {}
    for name, component in components.items():
        if component["master"] == BANK:
            match = re.search(r"u_row(\d).u_bank(\d)", name)
            if failures.check(match is not None, f"bank {name}: name names no row and copy"):
                banks[(int(match.group(1)), int(match.group(2)))] = (name, component)
    failures.check(len(banks) == 9, f"banks: found {len(banks)} of nine")
    boxes = {key: box_of(component, cells) for key, (name, component) in banks.items()}
    third = (core[2] - core[0]) / 3.0
    halo = float(settings.get("macro_halo", "2.0"))
    channel = float(settings.get("bank_channel", "30.0"))
    for key, (name, component) in sorted(banks.items()):
        row, copy = key
        box = boxes[key]
        orientation = ORIENTATIONS.get(component["orient"], component["orient"])
        tier = "south" if abs(box[1] - core[1]) < 0.05 else "north" if abs(box[3] - core[3]) < 0.05 else "middle"
        pair_tier = "north" if row == 1 else "south"
        want_tier = pair_tier if copy < 2 else ("south" if pair_tier == "north" else "north")
        failures.check(tier == want_tier, f"bank {name}: in the {tier} tier, not flush with the {want_tier} core edge")
        if failures.check(orientation in PIN_EDGE, f"bank {name}: orientation {orientation}"):
            want_edge = {0: "east", 1: "west"}.get(copy)
            if want_edge:
                failures.check(PIN_EDGE[orientation] == want_edge,
                               f"bank {name}: pins face {PIN_EDGE[orientation]}, not the pair's channel")
            failures.check(FLIPPED[orientation] == (tier == "north"),
                           f"bank {name}: orientation {orientation} puts its control pins away from the middle band")
        centre = (box[0] + box[2]) / 2.0
        if slot and copy < 2 and (row, 1 - copy) in boxes:
            # In a derivative a pair may stand off its third's middle, as long as the pair's centre,
            # its channel, lies in the third
            centre = (min(box[0], boxes[(row, 1 - copy)][0]) + max(box[2], boxes[(row, 1 - copy)][2])) / 2.0
        failures.check(core[0] + row * third - halo <= centre <= core[0] + (row + 1) * third + halo,
                       f"bank {name}: centre x {centre:.1f} lies outside third {row}")
        failures.check(box[0] >= core[0] - 1e-3 and box[2] <= core[2] + 1e-3 and box[1] >= core[1] - 1e-3
                       and box[3] <= core[3] + 1e-3, f"bank {name}: outside the core")
        phase = (round(box[1] * 1000) - (24 if FLIPPED.get(orientation) else 0)) % 48
        failures.check(phase == 0, f"bank {name}: y {box[1]:.3f} puts its pins off the M4 tracks")
        for other, other_box in boxes.items():
            if other != key:
                failures.check(not overlaps(box, other_box), f"bank {name}: overlaps bank {banks[other][0]}")
    for row in range(3):
        if (row, 0) in boxes and (row, 1) in boxes:
            gap = boxes[(row, 1)][0] - boxes[(row, 0)][2]
            failures.check(abs(gap - channel) <= 1.0, f"row {row}: pin channel {gap:.2f} um wide, not {channel} um")
        if (row, 2) in boxes:
            box = boxes[(row, 2)]
            orientation = ORIENTATIONS.get(banks[(row, 2)][1]["orient"])
            pin_x = box[0] if PIN_EDGE.get(orientation) == "west" else box[2]
            side = -1 if PIN_EDGE.get(orientation) == "west" else 1
            blocked = [banks[key][0] for key, other in boxes.items() if key != (row, 2)
                       and overlaps((min(pin_x, pin_x + side * 20), box[1], max(pin_x, pin_x + side * 20), box[3]), other)]
            failures.check(not blocked and core[0] < pin_x + side * 20 < core[2],
                           f"row {row}: single bank's pin edge faces {', '.join(blocked) or 'the core edge'}")

    # Keep-outs round the banks
    intruders = 0
    bank_boxes = [(box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3) for box in boxes.values()]
    for name, component in components.items():
        if component["master"] == BANK or component["at"] is None:
            continue
        box = box_of(component, cells)
        if any(overlaps(box, keepout) for keepout in bank_boxes):
            intruders += 1
            if intruders <= 5:
                failures.check(False, f"keep-out: {name} lies within {halo} um of a bank")
    print(f"banks: {len(banks)} placed, {intruders} cells inside their {halo} um keep-outs")

    # Pins by edge
    misplaced = 0
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        edges = [edge for pattern, edge in PORT_EDGES if re.match(pattern, name)]
        if not failures.check(len(edges) == 1 and pin["at"], f"pin {name}: no edge in the port table or not placed"):
            continue
        x, y = pin["at"]
        side = {"west": abs(x - die_x0) < 0.5, "east": abs(x - die_x1) < 0.5,
                "south": abs(y - die_y0) < 0.5, "north": abs(y - die_y1) < 0.5}
        if not side[edges[0]]:
            misplaced += 1
            failures.check(False, f"pin {name}: at ({x:.2f}, {y:.2f}), not on the {edges[0]} edge")
    clock = design["pins"].get("clk_core")
    if slot:
        check_derivative_pins(design, boxes, slot, settings, args.pin_order, failures)
    elif failures.check(clock is not None and clock["at"], "pin clk_core: missing"):
        failures.check(abs(clock["at"][0] - (die_x0 + die_x1) / 2.0) < 1.0,
                       f"pin clk_core: x {clock['at'][0]:.2f} is not the middle of the south edge")
    print(f"pins: {len([p for p in design['pins'].values() if not p['special']])} signal pins, {misplaced} on a wrong edge")

    # Layers
    failures.check(settings.get("top_routing_layer") == "M7", "settings: top_routing_layer is not M7")
    with open(tech_lef) as lef:
        tech_layers = set(re.findall(r"^LAYER (\S+)", lef.read(), re.M))
    failures.check(not tech_layers & REMOVED_LAYERS, f"kit: technology LEF still has {sorted(tech_layers & REMOVED_LAYERS)}")
    used = design["special_layers"] | design["routed_layers"]
    for pin in design["pins"].values():
        used |= pin["layers"]
    high = sorted(layer for layer in used if layer in REMOVED_LAYERS or re.match(r"(M[89]|V[78])", layer))
    failures.check(not high, f"layers: shapes on {high}")
    metals = sorted(layer for layer in used if re.match(r"^[MV]\d$", layer))
    print(f"layers: {', '.join(metals)} in use")

    # Scan chains
    check_chains(design, cells, settings, failures)

    for item in failures.items:
        print(f"FAIL {item}")
    if failures.items:
        print(f"check_floorplan: {len(failures.items)} failures")
        return 1
    print("check_floorplan: floorplan and scan targets hold")
    return 0


def edge_order(places, width, height):
    """Pin names along each edge, west to east or south to north, from (name, x, y) places."""
    edges = defaultdict(list)
    for name, x, y in places:
        if y < 1.0:
            edges["south"].append((x, name))
        elif y > height - 1.0:
            edges["north"].append((x, name))
        elif x < 1.0:
            edges["west"].append((y, name))
        elif x > width - 1.0:
            edges["east"].append((y, name))
        else:
            edges["none"].append((x, name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


def check_derivative_pins(design, boxes, slot, settings, pin_order, failures):
    """A derivative's pins: the product's order on each edge, descriptor pitch and heights, and
    row 1's north channel over the south gap with the south and report pins in their spans."""
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    with open(pin_order) as handle:
        text = handle.read()
    outline = re.search(r"set fixed_die \{([0-9.]+) ([0-9.]+)\}", text)
    product = re.findall(r"place_pin -pin_name \{([^}]+)\} -layer \w+ -location \{([0-9.]+) ([0-9.]+)\}", text)
    if not outline or not product:
        sys.exit(f"check_floorplan: {pin_order} gives no outline or pins")
    want = edge_order([(name, float(x), float(y)) for name, x, y in product], float(outline.group(1)), float(outline.group(2)))
    pins = {name: pin for name, pin in design["pins"].items() if not pin["special"] and pin["at"]}
    have = edge_order([(name, pin["at"][0], pin["at"][1]) for name, pin in pins.items()], die_x1 - die_x0, die_y1 - die_y0)
    for edge in ("west", "east", "south", "north"):
        failures.check(have.get(edge) == want.get(edge),
                       f"pins: the {edge} edge holds {len(have.get(edge, []))} pins, not the product's {len(want.get(edge, []))} in its order")
    failures.check(not have.get("none"), f"pins: {have.get('none', [])[:3]} lie on no edge")

    # Descriptor buses: three M4 tracks apart, bit i in and out at one height, in the middle band
    pitch = float(slot.get("descriptor_pin_pitch", "nan"))
    failures.check(abs(pitch - 0.144) < 1e-9, f"slot: descriptor_pin_pitch is {pitch}, not 0.144 um")
    for edge in ("west", "east"):
        heights = [pins[name]["at"][1] for name in have.get(edge, [])]
        steps = {round(b - a, 4) for a, b in zip(heights, heights[1:])}
        failures.check(steps == {round(pitch, 4)}, f"pins: the {edge} pins stand {sorted(steps)} um apart, not {pitch} um")
        failures.check(all(pins[name]["layer"] == "M4" for name in have.get(edge, [])), f"pins: a {edge} pin is not on M4")
    for name in have.get("west", []):
        other = name.replace("desc_in_", "desc_out_")
        if other in pins:
            failures.check(abs(pins[name]["at"][1] - pins[other]["at"][1]) < 1e-4,
                           f"pins: {name} and {other} stand at different heights")
    if all(key in boxes for key in ((0, 0), (0, 2), (1, 0), (1, 1), (1, 2), (2, 0))):
        band = (boxes[(0, 0)][3], boxes[(0, 2)][1])
        for name in have.get("west", []) + have.get("east", []):
            failures.check(band[0] < pins[name]["at"][1] < band[1], f"pins: {name} lies outside the middle band")
        # CD-1: row 1's north channel over the south gap
        gap = (boxes[(1, 2)][2], boxes[(2, 0)][0])
        channel = (boxes[(1, 0)][2], boxes[(1, 1)][0])
        failures.check(gap[0] <= channel[0] and channel[1] <= gap[1],
                       f"banks: row 1's north channel {channel[0]:.2f} to {channel[1]:.2f} um is not over the south gap {gap[0]:.2f} to {gap[1]:.2f} um")
        print(f"banks: south gap {gap[0]:.2f} to {gap[1]:.2f} um, row 1's north channel {channel[0]:.2f} to {channel[1]:.2f} um")
        spacing = float(settings.get("pin_spacing", "nan"))
        for edge, span in (("south", gap), ("north", channel)):
            xs = [pins[name]["at"][0] for name in have.get(edge, [])]
            failures.check(xs and span[0] < min(xs) and max(xs) < span[1], f"pins: the {edge} pins leave {span[0]:.2f} to {span[1]:.2f} um")
            failures.check(all(b - a >= spacing - 1e-4 for a, b in zip(xs, xs[1:])), f"pins: {edge} pins closer than {spacing} um")
    clock = pins.get("clk_core")
    print(f"pins: edges in the product's order; descriptors {pitch} um apart; clk_core at x {clock['at'][0]:.3f} um" if clock
          else "pins: clk_core missing")
    failures.check(clock is not None, "pin clk_core: missing")


def check_chains(design, cells, settings, failures):
    components = design["components"]
    pin_nets = defaultdict(dict)
    drivers = {}
    loads = defaultdict(list)
    port_nets = {}
    for name, pin in design["pins"].items():
        port_nets[pin["net"]] = name
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = cells[components[instance]["master"]]
            pin_nets[instance][pin] = net
            if master["pins"].get(pin) == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    flops = [name for name, component in components.items() if component["master"].startswith("SDFH")]
    plain = [name for name, component in components.items()
             if re.match(r"(DFF|DHL|DLL|SDFL)", component["master"])]
    failures.check(not plain, f"scan: {len(plain)} flops are not scan flops, e.g. {plain[:3]}")

    def clock_of(instance):
        pin = "CLK"
        for _ in range(32):
            net = pin_nets[instance].get(pin)
            if net is None:
                return None
            if net in port_nets and net not in drivers:
                return port_nets[net]
            if net not in drivers:
                return None
            instance, _ = drivers[net]
            master = components[instance]["master"]
            if master.startswith("ICG"):
                pin = "CLK"
            elif re.match(r"(BUF|HB|INV|CKINV)", master):
                pin = "A"
            else:
                return None
        return None

    domains = {flop: clock_of(flop) for flop in flops}
    unclocked = [flop for flop, clock in domains.items() if clock not in ("clk_core", "clk_reg")]
    failures.check(not unclocked, f"scan: {len(unclocked)} flops without clk_core or clk_reg, e.g. {unclocked[:3]}")

    def port_domain(port):
        if port.startswith("rst_"):
            return "asynchronous"
        if port.startswith("scan_"):
            return "test"
        if port.startswith("reg_"):
            return "clk_reg"
        return "clk_core"

    def receives_crossing(flop):
        own = domains[flop]
        frontier = [pin_nets[flop].get("D")]
        seen = set()
        for _ in range(6):
            following = []
            for net in frontier:
                if net is None or net in seen:
                    continue
                seen.add(net)
                if net not in drivers:
                    if net in port_nets:
                        source = port_domain(port_nets[net])
                        if source not in (own, "test"):
                            return True
                    continue
                instance, _ = drivers[net]
                if instance in domains:
                    if domains[instance] != own:
                        return True
                    continue
                master = cells[components[instance]["master"]]
                following += [pin_nets[instance].get(pin) for pin, direction in master["pins"].items()
                              if direction == "INPUT"]
            frontier = following
        return False

    chained = set()
    chains = 0
    expected = int(settings.get("scan_chains_core", "0")) + int(settings.get("scan_chains_reg", "0"))
    failures.check(expected == 9, f"settings: {expected} scan chains, not nine")
    def forward(net):
        """Nets that a net reaches through buffers and inverters, with the number of inversions."""
        reached = {net: 0}
        queue = [net]
        for current in queue:
            for instance, pin in loads.get(current, []):
                master = components[instance]["master"]
                if pin == "A" and re.match(r"(BUF|HB|INV)", master):
                    following = pin_nets[instance].get("Y")
                    if following and following not in reached:
                        reached[following] = reached[current] + (1 if master.startswith("INV") else 0)
                        queue.append(following)
        return reached

    for index in range(9):
        net = next((pin["net"] for name, pin in design["pins"].items() if name == f"scan_in[{index}]"), None)
        members = []
        while net is not None:
            links = [(instance, inversions) for reached, inversions in forward(net).items()
                     for instance, pin in loads.get(reached, []) if pin == "SI"]
            if len(links) != 1:
                break
            flop, inversions = links[0]
            failures.check(inversions % 2 == 0, f"chain {index}: the link into {flop} inverts once more")
            if flop in chained:
                failures.check(False, f"chain {index}: {flop} is linked twice")
                break
            chained.add(flop)
            members.append(flop)
            net = pin_nets[flop].get("QN")
        ends = {port_nets.get(reached): inversions for reached, inversions in forward(net).items()} if net else {}
        if not failures.check(members and ends.get(f"scan_out[{index}]", 1) % 2 == 0,
                              f"chain {index}: does not run from scan_in[{index}] to scan_out[{index}]"):
            continue
        chains += 1
        clocks = {domains[flop] for flop in members}
        want = "clk_reg" if index == 8 else "clk_core"
        failures.check(clocks == {want}, f"chain {index}: clocks {sorted(c or '?' for c in clocks)}, not {want} alone")
        failures.check(not receives_crossing(members[-1]),
                       f"chain {index}: ends on {members[-1]}, which receives a clock crossing")
        print(f"chain {index}: {len(members)} flops on {want}, ends on {members[-1]}")
    failures.check(chains == 9, f"scan: {chains} complete chains, not nine")
    missing = set(flops) - chained
    failures.check(not missing, f"scan: {len(missing)} scan flops on no chain, e.g. {sorted(missing)[:3]}")


if __name__ == "__main__":
    sys.exit(main())
