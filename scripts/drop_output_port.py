#!/usr/bin/env python3
"""Turn one output port of a flat Verilog netlist into an internal wire."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("port")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
name = re.escape(args.port)

# Port list of the first module
header_end = text.index(");")
header = text[:header_end]
header, count = re.subn(r",\s*" + name + r"\b(?=\s*$)", "", header)
if count != 1:
    header, count = re.subn(r"\b" + name + r"\s*,\s*", "", header, count=1)
if count != 1:
    sys.exit(f"drop_output_port: {args.port} not found in the port list")

# Declaration
body = text[header_end:]
body, count = re.subn(r"^\s*output\s+(\[[^\]]+\]\s*)?" + name + r"\s*;", r"  wire \g<1>" + args.port + ";",
                      body, count=1, flags=re.M)
if count != 1:
    sys.exit(f"drop_output_port: no output declaration of {args.port}")

open(args.output, "w").write(header + body)
