#!/usr/bin/env python3
"""Build the seven-layer ASAP7 kit (M1 to M7) from the installed platform."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

# M8, M9 and their vias go. V9 and Pad sit only above M9, so they would be
# left floating and go too.
REMOVED_METALS = ["M8", "M9", "Pad"]
REMOVED_CUTS = ["V7", "V8", "V9"]
REMOVED_GDS_LAYERS = [75, 80, 85, 90, 95]
KEPT_ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
KEPT_CUTS = ["V0", "V1", "V2", "V3", "V4", "V5", "V6"]
TOP_METAL_INDEX = 7

STOCK_TECH_LEF = "lef/asap7_tech_1x_201209.lef"
KIT_TECH_LEF = "lef/asap7_tech_7m.lef"
CELL_LEFS = [
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram7_256x256.lef",
]


class KitError(Exception):
    pass


# Technology LEF

def lef_blocks(text):
    """Split a LEF into top-level items: (kind, name, text). Loose lines are kind None."""
    items = []
    lines = text.splitlines(keepends=True)
    index = 0
    start = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)")
    while index < len(lines):
        match = start.match(lines[index])
        if not match:
            items.append((None, None, lines[index]))
            index += 1
            continue
        kind, name = match.group(1), match.group(2)
        end = re.compile(r"^\s*END\s+" + re.escape(name) + r"\s*$")
        body = [lines[index]]
        index += 1
        while index < len(lines) and not end.match(lines[index]):
            body.append(lines[index])
            index += 1
        if index == len(lines):
            raise KitError(f"LEF {kind} {name} has no END")
        body.append(lines[index])
        index += 1
        items.append((kind, name, "".join(body)))
    return items


def block_layers(block_text):
    return set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", block_text, re.MULTILINE))


def cut_tech_lef(text, removed):
    kept = []
    for kind, name, body in lef_blocks(text):
        if kind == "LAYER" and name in removed:
            continue
        if kind in ("VIA", "VIARULE") and block_layers(body) & removed:
            continue
        kept.append(body)
    return "".join(kept)


def check_tech_lef(stock_text, kit_text, removed):
    faults = []
    stock = {(kind, name): body for kind, name, body in lef_blocks(stock_text) if kind}
    kit = {(kind, name): body for kind, name, body in lef_blocks(kit_text) if kind}

    for word in sorted(removed):
        for number, line in enumerate(kit_text.splitlines(), 1):
            if re.search(r"\b" + re.escape(word) + r"\b", line):
                faults.append(f"tech LEF line {number} names {word}: {line.strip()}")
    for (kind, name), body in kit.items():
        if kind == "LAYER" and name in removed:
            faults.append(f"tech LEF keeps LAYER {name}")
        if kind in ("VIA", "VIARULE") and block_layers(body) & removed:
            faults.append(f"tech LEF keeps {kind} {name} on {sorted(block_layers(body) & removed)}")

    # Kept layers, vias and rules equal the stock text
    for (kind, name), body in stock.items():
        touches = name in removed if kind == "LAYER" else bool(block_layers(body) & removed)
        if touches:
            continue
        if (kind, name) not in kit:
            faults.append(f"tech LEF lost {kind} {name}")
        elif kit[(kind, name)] != body:
            faults.append(f"tech LEF changed {kind} {name}")
    for name in KEPT_ROUTING + KEPT_CUTS:
        if ("LAYER", name) not in kit:
            faults.append(f"tech LEF has no LAYER {name}")

    routing = [name for (kind, name), body in kit.items()
               if kind == "LAYER" and re.search(r"TYPE\s+ROUTING", body)]
    if routing != KEPT_ROUTING:
        faults.append(f"tech LEF routing layers are {routing}")
    return faults


# Extraction rules for the router's extractor

def rule_sections(text):
    """Split the rule file at each 'Metal' header: (header, text); the preamble has header None."""
    sections = []
    current_header = None
    current = []
    for line in text.splitlines(keepends=True):
        if line.startswith("Metal ") or line.startswith("END DensityModel"):
            sections.append((current_header, "".join(current)))
            current_header = line.strip()
            current = [line]
        else:
            current.append(line)
    sections.append((current_header, "".join(current)))
    return sections


def header_indices(header):
    return [int(number) for number in re.findall(r"\d+", header)]


def header_is_removed(header, top):
    if header is None or header.startswith("END DensityModel"):
        return False
    return any(number > top for number in header_indices(header))


def cut_rules(text, top):
    output = []
    for header, body in rule_sections(text):
        if header is None:
            body = re.sub(r"^LayerCount\s+\d+", f"LayerCount {top}", body, flags=re.MULTILINE)
            output.append(body)
            continue
        if header_is_removed(header, top):
            continue
        # The new top metal gets the empty coupling tables that the stock file
        # gives its own top layer, and no over-under table.
        if header == f"Metal {top} UNDER" or header == f"Metal {top} DIAGUNDER":
            output.append(f"{header}\nWIDTH Table 0 entries: \n\n")
            continue
        if header == f"Metal {top} OVERUNDER":
            continue
        output.append(body)
    return "".join(output)


def check_rules(stock_text, kit_text, top):
    faults = []
    counts = re.findall(r"^LayerCount\s+(\d+)", kit_text, re.MULTILINE)
    if counts != [str(top)]:
        faults.append(f"rules LayerCount is {counts}")
    stock = dict(rule_sections(stock_text))
    kit_sections = rule_sections(kit_text)
    kit_headers = [header for header, _ in kit_sections if header]
    for header, body in kit_sections:
        if header is None:
            continue
        if header_is_removed(header, top):
            faults.append(f"rules keep section '{header}'")
        elif header.startswith(f"Metal {top} ") and re.search(r"UNDER|OVERUNDER", header):
            if re.search(r"WIDTH Table [1-9]", body):
                faults.append(f"rules give the top metal a coupling table above it: '{header}'")
        elif header not in stock:
            faults.append(f"rules section '{header}' is not in the stock file")
        elif stock[header] != body:
            faults.append(f"rules section '{header}' differs from the stock file")
    expected = [header for header, _ in rule_sections(stock_text)
                if header and not header_is_removed(header, top) and header != f"Metal {top} OVERUNDER"]
    if kit_headers != expected:
        faults.append("rules sections are not the stock sections of M1 to M7 in stock order")
    return faults


# Resistance set-up

def cut_set_rc(text, removed):
    kept = []
    for line in text.splitlines(keepends=True):
        words = set(re.findall(r"-(?:layer|via)\s+(\S+)", line))
        if words & removed:
            continue
        kept.append(line)
    return "".join(kept)


def check_line_file(label, stock_text, kit_text, removed):
    faults = []
    stock_lines = stock_text.splitlines()
    for number, line in enumerate(kit_text.splitlines(), 1):
        for word in removed:
            if re.search(r"\b" + re.escape(word) + r"\b", line):
                faults.append(f"{label} line {number} names {word}")
        if line not in stock_lines:
            faults.append(f"{label} line {number} is not a stock line")
    lost = [line for line in stock_lines
            if not any(re.search(r"\b" + re.escape(word) + r"\b", line) for word in removed)
            and line not in kit_text.splitlines()]
    for line in lost:
        faults.append(f"{label} lost the stock line '{line.strip()}'")
    return faults


# Track set-up

def cut_tracks(text, removed):
    kept = []
    for line in text.splitlines(keepends=True):
        match = re.match(r"\s*make_tracks\s+(\S+)", line)
        if match and match.group(1) in removed:
            continue
        kept.append(line)
    return "".join(kept)


# KLayout technology and layer properties

def map_entry_layer(entry):
    return entry.split(":")[0].strip().split(".")[0]


def cut_lyt(text, removed, tech_lef, lyp_folder):
    def cut_map(match):
        entries = re.findall(r"'([^']*)'", match.group(1))
        kept = [entry for entry in entries if map_entry_layer(entry) not in removed]
        return "<layer-map>layer_map(" + ";".join(f"'{entry}'" for entry in kept) + ")</layer-map>"

    text = re.sub(r"<layer-map>layer_map\((.+?)\)</layer-map>", cut_map, text)

    def keep_connection(match):
        layers = set(match.group(1).split(","))
        return "" if layers & removed else match.group(0)

    text = re.sub(r"[ \t]*<connection>([^<]*)</connection>\n", keep_connection, text)

    def keep_symbol(match):
        return "" if match.group(1) in removed else match.group(0)

    text = re.sub(r"[ \t]*<symbols>([^=<]*)=[^<]*</symbols>\n", keep_symbol, text)

    # Absolute paths, because a relative base path would count from the caller's folder
    text = re.sub(r"<base-path>[^<]*</base-path>", f"<base-path>{lyp_folder}/</base-path>", text)
    text = re.sub(r"<lef-files>[^<]*</lef-files>", f"<lef-files>{tech_lef}</lef-files>", text)
    return text


def lyp_blocks(text):
    return re.findall(r"[ \t]*<properties>.*?</properties>\n", text, re.DOTALL)


def lyp_source_layer(block):
    match = re.search(r"<source>(\d+)/\d+@\d+</source>", block)
    return int(match.group(1)) if match else None


def cut_lyp(text, gds_layers):
    for block in lyp_blocks(text):
        if lyp_source_layer(block) in gds_layers:
            text = text.replace(block, "", 1)
    return text


def check_lyt(stock_text, kit_text, removed, gds_layers):
    faults = []
    for word in sorted(removed):
        if re.search(r"['>,=]" + re.escape(word) + r"[\s.:,<=']", kit_text):
            faults.append(f"KLayout technology names {word}")
    for number in gds_layers:
        if re.search(rf"'\s*[A-Za-z0-9.]+\s*:\s*{number}/", kit_text):
            faults.append(f"KLayout layer map keeps GDS layer {number}")
    stock_map = re.findall(r"'([^']*)'", "".join(re.findall(r"<lefdef>.*?</lefdef>", stock_text, re.DOTALL)))
    kit_map = re.findall(r"'([^']*)'", "".join(re.findall(r"<lefdef>.*?</lefdef>", kit_text, re.DOTALL)))
    expected = [entry for entry in stock_map if map_entry_layer(entry) not in removed]
    if kit_map != expected:
        faults.append("KLayout layer map is not the stock map less the removed layers")
    for layer in KEPT_ROUTING + KEPT_CUTS[1:]:
        if f"'{layer} : " not in kit_text:
            faults.append(f"KLayout layer map lost {layer}")
    return faults


def check_lyp(stock_text, kit_text, gds_layers):
    faults = []
    stock = lyp_blocks(stock_text)
    kit = lyp_blocks(kit_text)
    for block in kit:
        if lyp_source_layer(block) in gds_layers:
            faults.append(f"KLayout layer properties keep GDS layer {lyp_source_layer(block)}")
    expected = [block for block in stock if lyp_source_layer(block) not in gds_layers]
    if kit != expected:
        faults.append("KLayout layer properties are not the stock entries less the removed layers")
    return faults


# Reading the kit back in the router

def check_with_openroad(kit_folder, platform):
    openroad = shutil.which("openroad")
    if openroad is None:
        return ["openroad is not on PATH, so the kit LEF could not be read back"]
    lefs = [kit_folder / KIT_TECH_LEF] + [platform / name for name in CELL_LEFS]
    script = "".join(f"read_lef {path}\n" for path in lefs)
    script += (
        "set tech [ord::get_db_tech]\n"
        "foreach layer [$tech getLayers] {\n"
        "  puts \"KITLAYER [$layer getName] [$layer getType]\"\n"
        "}\n"
        "foreach via [$tech getVias] { puts \"KITVIA [$via getName]\" }\n"
        "foreach rule [$tech getViaGenerateRules] { puts \"KITRULE [$rule getName]\" }\n"
    )
    with tempfile.TemporaryDirectory() as folder:
        script_path = Path(folder) / "read_kit.tcl"
        script_path.write_text(script)
        result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", str(script_path)],
                                capture_output=True, text=True, timeout=300)
    output = result.stdout + result.stderr
    faults = []
    if result.returncode != 0:
        faults.append(f"openroad failed reading the kit LEFs (exit {result.returncode})")
    for line in output.splitlines():
        if re.search(r"\[ERROR", line):
            faults.append(f"openroad: {line.strip()}")
    routing = [line.split()[1] for line in output.splitlines()
               if line.startswith("KITLAYER") and line.split()[2] == "ROUTING"]
    if routing != KEPT_ROUTING:
        faults.append(f"openroad reads routing layers {routing}")
    cuts = [line.split()[1] for line in output.splitlines()
            if line.startswith("KITLAYER") and line.split()[2] == "CUT"]
    if cuts != KEPT_CUTS:
        faults.append(f"openroad reads cut layers {cuts}")
    vias = [line.split()[1] for line in output.splitlines() if line.startswith(("KITVIA", "KITRULE"))]
    if not vias:
        faults.append("openroad reads no vias or via rules")
    for name in vias:
        if re.search(r"VIA(78|89|9Pad)|M8|M9|Pad", name):
            faults.append(f"openroad reads via {name}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/kit", help="kit folder (default build/kit)")
    parser.add_argument("--keep-layer", action="append", default=[], metavar="LAYER",
                        help="leave this layer in the kit; for showing that the output check fails")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("make_kit: FLOW_HOME is not set")
    platform = Path(flow_home) / "platforms" / "asap7"
    kit = Path(os.path.abspath(args.out))

    removed = set(REMOVED_METALS + REMOVED_CUTS) - set(args.keep_layer)
    gds_numbers = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}
    gds_layers = {number for number, name in gds_numbers.items() if name in removed}
    checked_removed = set(REMOVED_METALS + REMOVED_CUTS)
    checked_gds = set(REMOVED_GDS_LAYERS)

    stock = {
        "tech": (platform / STOCK_TECH_LEF).read_text(),
        "rules": (platform / "rcx_patterns.rules").read_text(),
        "set_rc": (platform / "setRC.tcl").read_text(),
        "tracks": (platform / "openRoad" / "make_tracks.tcl").read_text(),
        "lyt": (platform / "KLayout" / "asap7.lyt").read_text(),
        "lyp": (platform / "KLayout" / "asap7.lyp").read_text(),
    }

    if kit.exists():
        shutil.rmtree(kit)
    (kit / "lef").mkdir(parents=True)
    (kit / "KLayout").mkdir()

    # Build
    top = TOP_METAL_INDEX if {"M8", "M9"} <= removed else 10
    outputs = {
        KIT_TECH_LEF: cut_tech_lef(stock["tech"], removed),
        "rcx_patterns.rules": cut_rules(stock["rules"], top),
        "setRC.tcl": cut_set_rc(stock["set_rc"], removed),
        "make_tracks.tcl": cut_tracks(stock["tracks"], removed),
        "KLayout/asap7.lyt": cut_lyt(stock["lyt"], removed, kit / KIT_TECH_LEF, kit / "KLayout"),
        "KLayout/asap7.lyp": cut_lyp(stock["lyp"], gds_layers),
    }
    for name, text in outputs.items():
        (kit / name).write_text(text)

    make_include = [f"KIT_DIR := {kit}",
                    f"KIT_TECH_LEF := {kit / KIT_TECH_LEF}",
                    f"KIT_RCX_RULES := {kit / 'rcx_patterns.rules'}",
                    f"KIT_SET_RC := {kit / 'setRC.tcl'}",
                    f"KIT_TRACKS := {kit / 'make_tracks.tcl'}",
                    f"KIT_LYT := {kit / 'KLayout/asap7.lyt'}",
                    f"KIT_LYP := {kit / 'KLayout/asap7.lyp'}"]
    (kit / "kit.mk").write_text("\n".join(make_include) + "\n")

    # Check what was written, read back from disk
    written = {name: (kit / name).read_text() for name in outputs}
    faults = []
    faults += check_tech_lef(stock["tech"], written[KIT_TECH_LEF], checked_removed)
    faults += check_rules(stock["rules"], written["rcx_patterns.rules"], TOP_METAL_INDEX)
    faults += check_line_file("setRC.tcl", stock["set_rc"], written["setRC.tcl"], checked_removed)
    faults += check_line_file("make_tracks.tcl", stock["tracks"], written["make_tracks.tcl"], checked_removed)
    faults += check_lyt(stock["lyt"], written["KLayout/asap7.lyt"], checked_removed, checked_gds)
    faults += check_lyp(stock["lyp"], written["KLayout/asap7.lyp"], checked_gds)
    faults += check_with_openroad(kit, platform)

    if faults:
        for fault in faults[:40]:
            print(f"make_kit: FAIL {fault}", file=sys.stderr)
        if len(faults) > 40:
            print(f"make_kit: FAIL and {len(faults) - 40} more", file=sys.stderr)
        (kit / "kit.mk").unlink()
        print(f"make_kit: {len(faults)} faults, kit in {kit} is not usable", file=sys.stderr)
        return 1
    print(f"make_kit: seven-layer kit written to {kit} and checked "
          f"(routing {' '.join(KEPT_ROUTING)}, removed {' '.join(sorted(checked_removed))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
