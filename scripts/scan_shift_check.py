#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""

import argparse
import gzip
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_\w+$")
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)\w*_ASAP7_75t_\w+$")

# Own model of the clock gates, which Liberty describes only by a state table.
# The latch is open while CLK is low and takes ENA or SE, as the kit's table says.
CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


class CheckError(Exception):
    pass


def plain(name):
    """Net or instance name without Verilog or DEF escapes."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            header = re.fullmatch(r"chain (\d+) clock (\S+) length (\d+)\s*", line)
            if header:
                current = int(header.group(1))
                if current in chains:
                    raise CheckError(f"{path}:{number}: chain {current} listed twice")
                chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "members": []}
            elif line.startswith("  ") and current is not None:
                chains[current]["members"].append(plain(line.strip()))
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    for index, chain in chains.items():
        if len(chain["members"]) != chain["length"]:
            raise CheckError(f"{path}: chain {index} states length {chain['length']} "
                             f"but lists {len(chain['members'])} flops")
    return chains


def read_netlist(path, top):
    """Instances as (cell, pins), with each pin's net names, and the loads of every net."""
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    position = 0
    while position < len(tokens) and not (tokens[position] == "module" and plain(tokens[position + 1]) == top):
        position += 1
    if position == len(tokens):
        raise CheckError(f"{path}: no module {top}")
    while tokens[position] != ";":
        position += 1
    position += 1

    instances = {}
    loads = {}
    keywords = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
    while position < len(tokens):
        word = tokens[position]
        if word == "endmodule":
            return instances, loads
        if word in keywords:
            while tokens[position] != ";":
                position += 1
            position += 1
            continue
        if word == "assign":
            end = tokens.index(";", position)
            raise CheckError(f"{path}: assign statements are not expected: {' '.join(tokens[position:end])}")
        cell = word
        name = plain(tokens[position + 1])
        if tokens[position + 2] != "(":
            raise CheckError(f"{path}: unparsed statement at {cell} {name}")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise CheckError(f"{path}: unparsed connection in {name}")
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise CheckError(f"{path}: unparsed connection {pin} in {name}")
            position += 3
            nets = []
            depth = 0
            while depth > 0 or tokens[position] != ")":
                token = tokens[position]
                if token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                elif token == "[":
                    close = tokens.index("]", position)
                    nets[-1] += "[" + "".join(tokens[position + 1:close]) + "]"
                    position = close
                elif token != ",":
                    nets.append(plain(token))
                position += 1
            position += 1
            pins[pin] = nets
            if len(nets) == 1:
                loads.setdefault(nets[0], []).append((name, pin))
        position += 1
        if tokens[position] != ";":
            raise CheckError(f"{path}: no ';' after instance {name}")
        position += 1
        if name in instances:
            raise CheckError(f"{path}: instance {name} appears twice")
        instances[name] = (cell, pins)
    raise CheckError(f"{path}: module {top} has no endmodule")


def next_links(net, instances, loads, port):
    """Scan inputs and the scan output port reached from a net through buffers and inverters."""
    found = []
    frontier = [(net, 0, [])]
    seen = set()
    while frontier:
        current, inversions, path = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == port:
            found.append(("port", port, inversions, path))
        for name, pin in loads.get(current, []):
            cell, pins = instances[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, inversions, path))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                output = pins.get("Y", [])
                if len(output) == 1:
                    step = 1 if INVERTER.match(cell) else 0
                    frontier.append((output[0], inversions + step, path + [name]))
    return found


def trace_chain(index, instances, loads):
    """Flops in shift order from scan_in[index] to scan_out[index], and the inversions on the way."""
    port = f"scan_out[{index}]"
    net = f"scan_in[{index}]"
    members = []
    inversions = 0
    while True:
        links = next_links(net, instances, loads, port)
        if len(links) != 1:
            where = members[-1] if members else f"scan_in[{index}]"
            targets = ", ".join(link[1] for link in links) or "nothing"
            raise CheckError(f"chain {index}: after {where} the shift path reaches {targets}")
        kind, name, steps, _ = links[0]
        inversions += steps
        if kind == "port":
            return members, inversions
        if name in members:
            raise CheckError(f"chain {index}: loops back to {name}")
        members.append(name)
        output = instances[name][1].get("QN", [])
        if len(output) != 1:
            raise CheckError(f"chain {index}: {name} has no QN net")
        net = output[0]
        inversions += 1


def cell_models(instances, liberty, sram_model, work):
    """Liberty functions for the logic cells, own models for the clock gates and empty shells for
    physical cells that connect nothing."""
    used = {}
    for cell, pins in instances.values():
        used.setdefault(cell, False)
        if pins:
            used[cell] = True

    plain_libs = []
    for path in liberty:
        path = Path(path)
        if not path.exists():
            raise CheckError(f"no Liberty file {path}")
        if path.suffix == ".gz":
            target = work / path.stem
            with gzip.open(path, "rt") as source, open(target, "w") as copy:
                copy.write(source.read())
            plain_libs.append(target)
        else:
            plain_libs.append(path)
    models = work / "cells.v"
    command = ["yosys", "-q", "-p",
               f"read_liberty -ignore_miss_func {' '.join(map(str, plain_libs))}; write_verilog -noattr {models}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"Liberty models could not be written: {result.stderr.strip()[-400:]}")
    modelled = set(re.findall(r"^module (\S+)\(", models.read_text(), re.M))

    extra = []
    missing = []
    sram_cells = set(re.findall(r"^\s*module\s+(\w+)", Path(sram_model).read_text(), re.M))
    for cell, connected in sorted(used.items()):
        if CLOCK_GATE.match(cell):
            extra.append(CLOCK_GATE_MODEL.format(name=cell))
        elif cell in modelled or cell in sram_cells:
            continue
        elif not connected:
            extra.append(f"module {cell} ();\nendmodule\n")
        else:
            missing.append(cell)
    if missing:
        raise CheckError(f"no model for cells {', '.join(missing)}")
    own = work / "own_cells.v"
    own.write_text("".join(extra))
    return [models, own]


def judge(chains, expected, log_text, cycles):
    samples = {"core": {}, "reg": {}}
    done = False
    for line in log_text.splitlines():
        if not line.startswith("SHIFT"):
            continue
        match = re.fullmatch(r"SHIFT (core|reg) (\d+) ([01xzXZ]+)", line.strip())
        if match:
            samples[match.group(1)][int(match.group(2))] = match.group(3).lower()
            continue
        if re.fullmatch(rf"SHIFT DONE {cycles}", line.strip()):
            done = True
            continue
        raise CheckError(f"unparsed line from the harness: {line}")
    if not done:
        raise CheckError("the harness did not finish")
    for domain, width in (("core", 8), ("reg", 1)):
        for edge in range(1, cycles + 1):
            bits = samples[domain].get(edge)
            if bits is None or len(bits) != width:
                raise CheckError(f"no {domain} sample after edge {edge}")

    failures = []
    for index in sorted(chains):
        length = chains[index]["length"]
        polarity = expected[index]["polarity"]
        if index < 8:
            observed = [samples["core"][edge][7 - index] for edge in range(1, cycles + 1)]
        else:
            observed = [samples["reg"][edge] for edge in range(1, cycles + 1)]
        sent = expected[index]["stimulus"]
        known = [edge for edge, bit in enumerate(observed, 1) if bit in "01"]
        first = known[0] if known else None
        problems = []
        if first != length:
            problems.append(f"first known output after {first} edges")
        for edge in range(length, cycles + 1):
            want = str(int(sent[edge - length]) ^ polarity)
            if observed[edge - 1] != want:
                problems.append(f"output after edge {edge} is {observed[edge - 1]}, expected {want}")
                break
        # Where the pattern did arrive, say after how many edges and with which polarity
        if problems:
            for delay in range(1, cycles - 16):
                for flip in (0, 1):
                    if all(observed[edge - 1] == str(int(sent[edge - delay]) ^ flip)
                           for edge in range(delay, cycles + 1)):
                        problems.append(f"the pattern arrives after {delay} edges, "
                                        f"{'inverted' if flip else 'true'}")
                        break
                else:
                    continue
                break
        sense = "inverted" if polarity else "true"
        if problems:
            failures.append(index)
            print(f"chain {index} ({chains[index]['clock']}, {length} flops, {sense}): FAIL, " + "; ".join(problems))
        else:
            print(f"chain {index} ({chains[index]['clock']}, {length} flops, {sense}): pass")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list written by the scan stitch")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--harness", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command line, with {files} for the file list and {top} for the harness")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="cactus_hcd")
    parser.add_argument("--chain-count", type=int, default=9)
    parser.add_argument("--extra-cycles", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    start = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failed = False
    try:
        for path in (args.netlist, args.chains, args.sram_model, args.harness):
            if not Path(path).is_file():
                raise CheckError(f"missing input {path}")
        chains = read_chains(args.chains)
        if sorted(chains) != list(range(args.chain_count)):
            raise CheckError(f"{args.chains} lists chains {sorted(chains)}, expected 0 to {args.chain_count - 1}")
        instances, loads = read_netlist(args.netlist, args.top)
        print(f"scan shift: {len(instances)} instances read from {args.netlist}")

        # Polarity from the netlist path, length from the stitch record
        rng = random.Random(args.seed)
        cycles = max(chain["length"] for chain in chains.values()) + args.extra_cycles
        expected = {}
        for index in sorted(chains):
            try:
                members, inversions = trace_chain(index, instances, loads)
                if members != chains[index]["members"]:
                    count = len(members)
                    differ = next((position for position, pair in
                                   enumerate(zip(members, chains[index]["members"])) if pair[0] != pair[1]),
                                  min(count, chains[index]["length"]))
                    raise CheckError(f"chain {index}: the netlist path has {count} flops and leaves the "
                                     f"stitch record at position {differ}")
                polarity = inversions % 2
            except CheckError as error:
                print(f"scan shift: FAIL, {error}")
                failed = True
                polarity = chains[index]["length"] % 2
            expected[index] = {"polarity": polarity,
                               "stimulus": [rng.randrange(2) for _ in range(cycles + 1)]}

        # Full scan: every flop and latch is on a chain
        chained = {name for chain in chains.values() for name in chain["members"]}
        storage = {name for name, (cell, _) in instances.items() if STORAGE.match(cell)}
        unchained = sorted(storage - chained)
        if unchained:
            print(f"scan shift: FAIL, {len(unchained)} flops or latches on no chain, such as "
                  + ", ".join(unchained[:5]))
            failed = True
        absent = sorted(chained - storage)
        if absent:
            print(f"scan shift: FAIL, {len(absent)} chain members are not flops of the netlist, such as "
                  + ", ".join(absent[:5]))
            failed = True
        print(f"scan shift: {len(storage)} flops and latches, {len(chained)} of them on the chains")

        # Harness inputs
        files = cell_models(instances, args.liberty, args.sram_model, work)
        stimulus = work / "stimulus.txt"
        with open(stimulus, "w") as handle:
            for step in range(cycles + 1):
                handle.write("".join(str(expected[index]["stimulus"][step]) for index in reversed(sorted(chains))) + "\n")
        file_list = work / "files.f"
        file_list.write_text("\n".join(str(path) for path in
                                       files + [Path(args.sram_model), Path(args.netlist), Path(args.harness)]) + "\n")

        # Simulation
        command = shlex.split(args.simulator.format(files=file_list, top=Path(args.harness).stem))
        command += [f"+cycles={cycles}", f"+stimulus={stimulus}"]
        log = work / "shift.log"
        simulation_start = time.time()
        try:
            with open(log, "w") as handle:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation ran past {args.timeout} s, see {log}")
        print(f"scan shift: simulation of {cycles} shift cycles took {time.time() - simulation_start:.0f} s")
        if result.returncode != 0:
            raise CheckError(f"simulation exited with status {result.returncode}, see {log}")
        failures = judge(chains, expected, log.read_text(), cycles)
        if failures:
            failed = True
    except (CheckError, OSError) as error:
        print(f"scan shift: FAIL, {error}")
        failed = True

    elapsed = time.time() - start
    if failed:
        print(f"scan shift: FAIL ({elapsed:.0f} s)")
        return 1
    print(f"scan shift: pass, {len(chains)} chains ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
