#!/usr/bin/env python3
"""Functional ECO patch: the changed logic of a new synthesized netlist, mapped onto a routed one.

Every register, macro pin and output port of the new netlist is compared with the routed
netlist by random simulation, with the registers, macro outputs and input ports of both taken
as shared inputs. Where an end differs, its fan-in cone is copied from the new netlist, and every
net of the cone that the routed netlist already computes is taken from there instead. A net is
taken only where both netlists give it the same value in every pattern and the same registers
and ports in its fan-in, since an OR of many inputs can match a plain register by value alone.
The patched layout is then proved equal to the new netlist outside this script. New
registers become scan flops, each stitched into the chain just ahead of a register of its own
group. Cells whose outputs no longer drive anything are removed. The result is a Tcl script of
database commands for the layout tool, and a summary.
"""

import argparse
import collections
import gzip
import json
import random
import re
import sys

PATTERNS = 2048
MASK = (1 << PATTERNS) - 1
DENSITIES = (0.0, 1 / 256, 1 / 16, 0.25, 0.5, 0.5, 0.5, 0.75, 15 / 16, 255 / 256, 1.0)
# A net that takes its rarer value in fewer patterns than this is not matched by its signature,
# since the patterns tell it apart from too few other nets (a rare alias flag read as constant)
RARE = 64


# Liberty

def read_liberty(paths):
    """Cell name -> dict(inputs, outputs {pin: function or None}, sequential)."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            inputs, outputs = [], {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                direction = direction.group(1) if direction else ""
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction == "input":
                    inputs.append(pin.group(1))
                elif direction == "output":
                    outputs[pin.group(1)] = function.group(1) if function else None
            cells.setdefault(name, {"inputs": inputs, "outputs": outputs, "sequential": sequential})
    return cells


def group_body(text, brace):
    depth = 0
    for position in range(brace, len(text)):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:position]
    raise ValueError("unbalanced Liberty group")


def compile_function(expression):
    """A Liberty function (!, *, +, parentheses) as Python code over the dict p of pin values."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+()]|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {expression!r}")
            return f"({inner})"
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if re.match(r"[A-Za-z_]", token or ""):
            return f"p[{token!r}]"
        raise ValueError(f"function not understood: {expression!r}")

    def conjunction():
        terms = [primary()]
        while peek() == "*" or (peek() is not None and peek() not in ("+", ")")):
            if peek() == "*":
                take()
            terms.append(primary())
        return " & ".join(terms)

    def disjunction():
        terms = [conjunction()]
        while peek() == "+":
            take()
            terms.append(conjunction())
        return " | ".join(f"({term})" for term in terms)

    source = disjunction()
    if position != len(tokens):
        raise ValueError(f"function not understood: {expression!r}")
    return compile(source, expression, "eval")


# Verilog netlists

class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.parse(path)
        self.drivers = {}
        self.loads = collections.defaultdict(list)

    def parse(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for statement in split_statements(text):
            words = statement.strip()
            if not words or words.startswith(("module", "endmodule", "wire", "assign")):
                if words.startswith("assign"):
                    raise ValueError(f"{path}: assign statements are not handled: {words[:80]}")
                continue
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", words, re.S)
            if match:
                names = [name.strip() for name in match.group(5).split(",")]
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for index in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{index}]"] = match.group(1)
                    else:
                        self.ports[name] = match.group(1)
                continue
            match = re.match(r"([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_\[\]$.]+)\s*\((.*)\)\s*$", words, re.S)
            if not match:
                raise ValueError(f"{path}: statement not understood: {words[:120]}")
            cell, name, body = match.groups()
            name = escaped_name(name[1:]) if name.startswith("\\") else name
            pins = {}
            for pin, items in pin_connections(body):
                if len(items) == 1:
                    if items[0]:
                        pins[pin] = items[0]
                    continue
                for index, net in enumerate(items):
                    if net:
                        pins[f"{pin}[{len(items) - 1 - index}]"] = net
            self.instances[name] = (cell, pins)

    def connect(self, cells):
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (cell, pins) in self.instances.items():
            info = cells.get(cell)
            for pin, net in pins.items():
                if (info is not None and pin in info["outputs"]) or (cell.startswith("fakeram") and pin.startswith("rd_out")):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


NET_TOKEN = re.compile(r"\\\S+\s*(?:\[\d+\])?|[A-Za-z_][\w$.]*(?:\[\d+\])?|\d+'[bh][01]|[{},()]")


def pin_connections(body):
    """(pin, [nets, most significant first]) for each .PIN(...) of an instance."""
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            return
        match = re.match(r"\.([A-Za-z0-9_\[\]]+)\s*\(", body[start:])
        if not match:
            position = start + 1
            continue
        depth = 1
        cursor = start + match.end()
        while depth:
            if body[cursor] == "\\":
                while not body[cursor].isspace():
                    cursor += 1
                continue
            if body[cursor] == "(":
                depth += 1
            elif body[cursor] == ")":
                depth -= 1
            cursor += 1
        content = body[start + match.end():cursor - 1]
        nets = [normalise_net(token) for token in NET_TOKEN.findall(content) if token not in "{},()"]
        yield match.group(1), nets if nets else [None]
        position = cursor


def split_statements(text):
    statement = []
    for character in text:
        if character == ";":
            yield "".join(statement)
            statement = []
        else:
            statement.append(character)


def escaped_name(name):
    """Brackets inside an escaped identifier are part of the name, as the database writes them."""
    return name.replace("[", "\\[").replace("]", "\\]")


def normalise_net(token):
    token = token.strip()
    if not token:
        return None
    if token.startswith("\\"):
        match = re.match(r"\\(\S+)\s*(\[\d+\])?$", token)
        return escaped_name(match.group(1)) + (match.group(2) or "")
    if token in ("1'b0", "1'b1", "1'h0", "1'h1"):
        return "const" + token[-1]
    return token


# Simulation

def bus_of(key):
    """Group key of a leaf: its register or port vector without the bit index."""
    name = re.sub(r"\[\d+\]", "", key)
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Leaves:
    """Random leaf values, shared by both netlists through their keys."""

    def __init__(self, seed):
        self.generator = random.Random(seed)
        self.values = {}
        self.bus_densities = {}
        self.index = {}

    def support(self, key):
        """The leaf as a one-bit set, for the supports of the nets that it feeds."""
        return 1 << self.index.setdefault(key, len(self.index))

    def value(self, key):
        if key not in self.values:
            bus = bus_of(key)
            if bus not in self.bus_densities:
                self.bus_densities[bus] = [self.generator.choice(DENSITIES) for _ in range(PATTERNS)]
            densities = self.bus_densities[bus]
            bits = 0
            for position, density in enumerate(densities):
                if density >= 1.0 or (density > 0.0 and self.generator.random() < density):
                    bits |= 1 << position
            self.values[key] = bits
        return self.values[key]


def leaf_key(netlist, cells, instance, pin):
    cell = netlist.instances[instance][0]
    if cell.startswith("fakeram"):
        return f"macro:{instance}/{pin}"
    return f"reg:{instance}/{pin}"


def simulate(netlist, cells, leaves):
    """Signature of every net; also returns the topological order of combinational cells."""
    values = {"const0": 0, "const1": MASK}
    support = {"const0": 0, "const1": 0}
    for port, direction in netlist.ports.items():
        if direction == "input":
            values[port] = leaves.value(f"port:{port}")
            support[port] = leaves.support(f"port:{port}")
    pending = {}
    ready = []
    for name, (cell, pins) in netlist.instances.items():
        info = cells.get(cell)
        if info is None and not pins:
            continue
        if info is None:
            if cell.startswith("fakeram"):
                for pin, net in pins.items():
                    if pin.startswith("rd_out"):
                        values[net] = leaves.value(leaf_key(netlist, cells, name, pin))
                        support[net] = leaves.support(leaf_key(netlist, cells, name, pin))
                continue
            raise ValueError(f"no Liberty for cell {cell} ({name})")
        if not info["outputs"]:
            continue
        if info["sequential"]:
            for pin in info["outputs"]:
                if pin in pins:
                    values[pins[pin]] = leaves.value(leaf_key(netlist, cells, name, pin))
                    support[pins[pin]] = leaves.support(leaf_key(netlist, cells, name, pin))
            continue
        inputs = [pins[pin] for pin in info["inputs"] if pin in pins]
        pending[name] = len(inputs)
    waiting = collections.defaultdict(list)
    for name in pending:
        cell, pins = netlist.instances[name]
        for pin in cells[cell]["inputs"]:
            if pin in pins:
                waiting[pins[pin]].append(name)
    for name, count in pending.items():
        cell, pins = netlist.instances[name]
        count = sum(1 for pin in cells[cell]["inputs"] if pin in pins and pins[pin] not in values)
        pending[name] = count
        if count == 0:
            ready.append(name)
    order = []
    compiled = {}
    while ready:
        name = ready.pop()
        order.append(name)
        cell, pins = netlist.instances[name]
        info = cells[cell]
        p = {pin: values.get(pins.get(pin), 0) for pin in info["inputs"]}
        p["M"] = MASK
        inputs_support = 0
        for pin in info["inputs"]:
            inputs_support |= support.get(pins.get(pin), 0)
        for pin, function in info["outputs"].items():
            if pin not in pins or function is None:
                continue
            key = (cell, pin)
            if key not in compiled:
                compiled[key] = compile_function(function)
            net = pins[pin]
            values[net] = eval(compiled[key], {"M": MASK}, {"p": p}) & MASK
            support[net] = inputs_support
            for user in waiting.get(net, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
    stuck = [name for name, count in pending.items() if count > 0]
    if stuck:
        raise ValueError(f"combinational loop or undriven input at {len(stuck)} cells, e.g. {stuck[:3]}")
    return values, support, order


# Patch

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="routed netlist (Verilog)")
    parser.add_argument("--new", required=True, help="new synthesized netlist (Verilog)")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, repeatable")
    parser.add_argument("--scan-cell", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--tcl", required=True, help="patch script to write")
    parser.add_argument("--summary", required=True, help="summary (JSON) to write")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inserted-port", action="append", default=[],
                        help="output ports that the layout drives and the netlist ties (regular expression)")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    routed = Netlist(args.routed)
    new = Netlist(args.new)
    routed.connect(cells)
    new.connect(cells)
    leaves = Leaves(args.seed)
    routed_values, routed_support, _ = simulate(routed, cells, leaves)
    new_values, new_support, _ = simulate(new, cells, leaves)

    # Nets of the routed netlist by signature; nets of clock trees and scan links are left out
    by_signature = {}
    for net, value in routed_values.items():
        if net in ("const0", "const1"):
            continue
        driver = routed.drivers.get(net)
        if driver is None:
            continue
        if driver[0] != "port" and routed.instances[driver[0]][0].startswith(("ICG", "CKINV")):
            continue
        if net.startswith("clknet") or net in ("clk_core", "clk_reg"):
            continue
        by_signature.setdefault((value, routed_support.get(net, 0)), []).append(net)
    constant_nets = {}
    for net, (name, pin) in ((n, d) for n, d in routed.drivers.items() if d[0] != "port"):
        cell = routed.instances[name][0]
        if cell.startswith("TIELO"):
            constant_nets.setdefault(0, net)
        elif cell.startswith("TIEHI"):
            constant_nets.setdefault(MASK, net)

    # Ends of the new netlist against the routed one
    changed = []
    new_registers = []
    for name, (cell, pins) in sorted(new.instances.items()):
        info = cells.get(cell)
        if cell.startswith("fakeram"):
            for pin, net in pins.items():
                if pin.startswith("rd_out") or pin == "clk":
                    continue
                old_net = routed.instances[name][1].get(pin)
                if new_values.get(net) != routed_values.get(old_net):
                    changed.append(("pin", name, pin, net))
            continue
        if info is None or not info["sequential"]:
            continue
        if cell.startswith("ICG"):
            if name not in routed.instances:
                raise ValueError(f"new clock gate {name} is not handled")
            continue
        if name not in routed.instances:
            new_registers.append(name)
            continue
        old_pins = routed.instances[name][1]
        if new_values.get(pins["D"]) != routed_values.get(old_pins["D"]):
            changed.append(("pin", name, "D", pins["D"]))
    for port, direction in sorted(new.ports.items()):
        if any(re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", port)) for pattern in args.inserted_port):
            continue
        if direction == "output" and new_values.get(port) != routed_values.get(port):
            changed.append(("port", None, port, port))
    removed_registers = [name for name, (cell, _) in routed.instances.items()
                         if cells.get(cell, {}).get("sequential") and not cell.startswith("ICG")
                         and name not in new.instances]
    if removed_registers:
        raise ValueError(f"registers of the routed netlist are gone from the new one: {removed_registers[:5]}")

    def reuse_rank(net):
        """Nets that only feed scan inputs (links, hold buffers) come last."""
        users = routed.loads.get(net, [])
        scan_only = bool(users) and all(pin == "SI" for _, pin in users)
        return (scan_only, net.startswith("net"), net)

    # Copy cones
    commands = []
    created_nets = []
    created_cells = []
    realized = {}
    counter = collections.Counter()

    def new_net_name(base):
        counter["net"] += 1
        return f"eco1_net_{counter['net']}"

    def new_cell_name():
        counter["cell"] += 1
        return f"eco1_cell_{counter['cell']}"

    def realize(net):
        if net in realized:
            return realized[net]
        value = new_values[net]
        driver = new.drivers.get(net)
        if driver is not None and driver[0] == "port":
            realized[net] = net
            return net
        if driver is not None and driver[0] in new_register_set:
            result = register_outputs[driver[0]]
            realized[net] = result
            return result
        if net in ("const0", "const1") or (driver is not None and new.instances[driver[0]][0].startswith("TIE")):
            if value not in constant_nets:
                raise ValueError(f"constant net {net} has no tie cell in the routed netlist")
            realized[net] = constant_nets[value]
            return constant_nets[value]
        ones = bin(value).count("1")
        candidates = by_signature.get((value, new_support.get(net, 0))) if RARE <= ones <= PATTERNS - RARE else None
        if candidates:
            best = min(candidates, key=reuse_rank)
            realized[net] = best
            return best
        if driver is None:
            raise ValueError(f"net {net} of the new netlist has no driver")
        name, pin = driver
        cell, pins = new.instances[name]
        info = cells[cell]
        if info["sequential"]:
            raise ValueError(f"register output {name}/{pin} has no match in the routed netlist")
        instance = new_cell_name()
        outputs = {}
        for output in info["outputs"]:
            if output in pins:
                outputs[output] = new_net_name(pins[output])
                realized[pins[output]] = outputs[output]
                created_nets.append(outputs[output])
        connections = {}
        for input_pin in info["inputs"]:
            if input_pin in pins:
                connections[input_pin] = realize(pins[input_pin])
        connections.update(outputs)
        created_cells.append((instance, cell, connections, name))
        return realized[net]

    new_register_set = set(new_registers)
    register_outputs = {}
    for name in new_registers:
        cell, pins = new.instances[name]
        register_outputs[name] = new_net_name(name)
        created_nets.append(register_outputs[name])

    reconnect = []
    for kind, instance, pin, net in changed:
        source = realize(net)
        reconnect.append((kind, instance, pin, source))

    # New registers: scan flops ahead of a register of the same group in its chain
    stitched = []
    for name in new_registers:
        cell, pins = new.instances[name]
        data = realize(pins["D"])
        sibling = pick_sibling(routed, cells, new, name)
        sibling_pins = routed.instances[sibling][1]
        stitched.append({
            "name": name, "sibling": sibling, "data": data, "output": register_outputs[name],
            "clock": sibling_pins["CLK"], "enable": sibling_pins["SE"], "scan_in": sibling_pins["SI"],
        })

    # Cells left without loads
    moved_pins = {(instance, pin) for kind, instance, pin, _ in reconnect if kind == "pin"}
    moved_pins |= {(entry["sibling"], "SI") for entry in stitched}
    loads = {net: [load for load in users if load not in moved_pins] for net, users in routed.loads.items()}
    for _, _, connections, _ in created_cells:
        for pin, net in connections.items():
            loads.setdefault(net, []).append(("eco", pin))
    for entry in stitched:
        for net in (entry["data"], entry["clock"], entry["enable"], entry["scan_in"]):
            loads.setdefault(net, []).append(("eco", "in"))
    for kind, instance, pin, source in reconnect:
        if kind == "port":
            raise ValueError(f"output port {pin} changes; not handled")
    removed = []
    queue = collections.deque(routed.instances)
    removed_set = set()
    while queue:
        name = queue.popleft()
        if name in removed_set:
            continue
        cell, pins = routed.instances[name]
        info = cells.get(cell)
        if info is None or info["sequential"] or not info["outputs"] or cell.startswith(("TAPCELL", "TIE")):
            continue
        outputs = [pins[pin] for pin in info["outputs"] if pin in pins]
        if any(loads.get(net) for net in outputs):
            continue
        if any(net in routed.ports for net in outputs):
            continue
        removed_set.add(name)
        removed.append(name)
        for pin in info["inputs"]:
            net = pins.get(pin)
            if net is None:
                continue
            loads[net] = [load for load in loads.get(net, []) if load[0] != name]
            driver = routed.drivers.get(net)
            if driver and driver[0] != "port" and not loads[net]:
                queue.append(driver[0])

    write_tcl(args.tcl, args.scan_cell, created_nets, created_cells, reconnect, stitched, removed, routed)
    summary = {
        "changed_ends": [f"{instance}/{pin}" if instance else pin for _, instance, pin, _ in changed],
        "new_registers": new_registers,
        "cells_added": len(created_cells) + len(stitched),
        "cells_added_by_type": dict(collections.Counter(cell for _, cell, _, _ in created_cells)),
        "cells_removed": len(removed),
        "removed": removed,
        "nets_added": len(created_nets),
        "reused_nets": sum(1 for net, target in realized.items() if not target.startswith("eco1_net_")),
        "patterns": PATTERNS,
    }
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"eco patch: {len(changed)} changed ends, {len(new_registers)} new registers, "
          f"{summary['cells_added']} cells added, {len(removed)} removed")


def pick_sibling(routed, cells, new, name):
    """The routed register that shares the new register's clock and has the longest common name."""
    clock = new.instances[name][1]["CLK"]
    best, best_length = None, -1
    for other, (cell, pins) in new.instances.items():
        if other == name or pins.get("CLK") != clock or other not in routed.instances:
            continue
        if "SI" not in routed.instances[other][1] or other in used_siblings:
            continue
        length = len(common_prefix(other, name))
        if length > best_length:
            best, best_length = other, length
    if best is None:
        raise ValueError(f"no routed register shares the clock of {name}")
    used_siblings.add(best)
    return best


used_siblings = set()


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


def tcl_word(text):
    return "{" + text + "}"


def write_tcl(path, scan_cell, created_nets, created_cells, reconnect, stitched, removed, routed):
    lines = [
        "# Generated by scripts/eco_patch.py; do not edit",
        "set block [ord::get_db_block]",
        "set db [ord::get_db]",
        "proc eco_net {name} {",
        "  set net [$::block findNet $name]",
        "  if {$net eq \"NULL\"} { error \"eco patch: no net $name\" }",
        "  return $net",
        "}",
        "proc eco_inst {name} {",
        "  set inst [$::block findInst $name]",
        "  if {$inst eq \"NULL\"} { error \"eco patch: no instance $name\" }",
        "  return $inst",
        "}",
        "proc eco_connect {inst pin net} {",
        "  set iterm [$inst findITerm $pin]",
        "  if {$iterm eq \"NULL\"} { error \"eco patch: no pin $pin on [$inst getName]\" }",
        "  if {[$iterm getNet] ne \"NULL\"} { $iterm disconnect }",
        "  $iterm connect [eco_net $net]",
        "}",
        "proc eco_create {master name} {",
        "  set cell [$::db findMaster $master]",
        "  if {$cell eq \"NULL\"} { error \"eco patch: no master $master\" }",
        "  set inst [odb::dbInst_create $::block $cell $name]",
        "  lappend ::eco_new_cells $inst",
        "  return $inst",
        "}",
        "set eco_new_cells {}",
        "",
        "# Nets",
    ]
    for net in created_nets:
        lines.append(f"odb::dbNet_create $block {tcl_word(net)}")
    lines.append("")
    lines.append("# Cells of the copied cones")
    for instance, cell, connections, origin in created_cells:
        lines.append(f"set inst [eco_create {cell} {tcl_word(instance)}]")
        for pin, net in sorted(connections.items()):
            lines.append(f"eco_connect $inst {pin} {tcl_word(net)}")
    lines.append("")
    lines.append("# New registers, each ahead of its sibling in the scan chain")
    for entry in stitched:
        lines.append(f"set inst [eco_create {scan_cell} {tcl_word(entry['name'])}]")
        lines.append(f"eco_connect $inst D {tcl_word(entry['data'])}")
        lines.append(f"eco_connect $inst QN {tcl_word(entry['output'])}")
        lines.append(f"eco_connect $inst CLK {tcl_word(entry['clock'])}")
        lines.append(f"eco_connect $inst SE {tcl_word(entry['enable'])}")
        lines.append(f"eco_connect $inst SI {tcl_word(entry['scan_in'])}")
        lines.append(f"eco_connect [eco_inst {tcl_word(entry['sibling'])}] SI {tcl_word(entry['output'])}")
        lines.append(f"lappend eco_stitched [list {tcl_word(entry['name'])} {tcl_word(entry['sibling'])}]")
    lines.append("")
    lines.append("# Changed ends")
    for kind, instance, pin, source in reconnect:
        lines.append(f"eco_connect [eco_inst {tcl_word(instance)}] {pin} {tcl_word(source)}")
    lines.append("")
    lines.append("# Cells left without loads")
    lines.append("set eco_removed {}")
    for name in removed:
        lines.append(f"set inst [eco_inst {tcl_word(name)}]")
        lines.append("lappend eco_removed [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]")
        lines.append("odb::dbInst_destroy $inst")
    lines.append("")
    lines.append("# Nets left without pins")
    lines.append("foreach net [$block getNets] {")
    lines.append("  if {[$net getSigType] in {POWER GROUND}} { continue }")
    lines.append("  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        print(f"eco patch: {error}", file=sys.stderr)
        sys.exit(1)
