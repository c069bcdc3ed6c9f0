#!/usr/bin/env python3
"""Sources of a lockstep run: two copies of the RTL under module prefixes, and a design file for both."""

import argparse
import filecmp
import json
import os
import re
import sys


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r'"(?:\\.|[^"\\])*"', '""', text)


def declared(path, keyword):
    text = strip_comments(open(path).read())
    return re.findall(rf"^\s*{keyword}\s+(?:automatic\s+|static\s+)?([A-Za-z_]\w*)", text, flags=re.M)


def split_design(design, rtl_dir):
    packages = []
    modules = []
    for path in design["files"]:
        if rtl_dir:
            path = os.path.join(rtl_dir, os.path.basename(path))
        if not os.path.isfile(path):
            sys.exit(f"lockstep: no source {path}")
        if declared(path, "package"):
            if declared(path, "module"):
                sys.exit(f"lockstep: {path} holds a package and a module")
            packages.append(path)
        else:
            modules.append(path)
    return packages, modules


def rename(paths, prefix, out_dir):
    names = set()
    for path in paths:
        names.update(declared(path, "module"))
    if not names:
        sys.exit("lockstep: no module declared")

    # Declarations and instantiations only. Any other use of a module name in code is
    # unexpected and stops the script, so that a missed instance never links to the wrong copy.
    alternatives = "|".join(sorted(names, key=len, reverse=True))
    declaration = re.compile(rf"(\bmodule\s+)({alternatives})\b")
    instance = re.compile(rf"(?<![\w$.:])({alternatives})(?=\s*(?:#\s*\(|[A-Za-z_]\w*\s*(?:\[[^\]]*\]\s*)*\())")

    os.makedirs(out_dir, exist_ok=True)
    written = []
    for path in paths:
        text = open(path).read()
        text = declaration.sub(lambda match: match.group(1) + prefix + match.group(2), text)
        text = instance.sub(lambda match: prefix + match.group(1), text)
        code = strip_comments(text)
        for name in names:
            if re.search(rf"(?<![\w$]){name}(?![\w$])", code):
                sys.exit(f"lockstep: {path} uses module name {name} outside a declaration or instance")
        target = os.path.join(out_dir, prefix + os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(text)
        written.append(target)
    return sorted(names), written


def gate_instances(paths, gate_module):
    found = set()
    for path in paths:
        text = strip_comments(open(path).read())
        for module in declared(path, "module"):
            for instance in re.findall(rf"\b{gate_module}\s+(?:#\s*\([^;]*?\)\s*)?([A-Za-z_]\w*)\s*\(", text):
                found.add((module, instance))
    return found


def bench_copy(design, path):
    return os.path.join(os.path.dirname(design["bench"]["files"][0]), os.path.relpath(path, "tb"))


def same_files(first, second, what):
    if len(first) != len(second):
        sys.exit(f"lockstep: the two designs have different {what}")
    for left, right in zip(first, second):
        if os.path.basename(left) != os.path.basename(right) or not filecmp.cmp(left, right, shallow=False):
            sys.exit(f"lockstep: {what} differ: {left} and {right}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="design file of the reference RTL")
    parser.add_argument("--design", required=True, help="design file of the RTL under test")
    parser.add_argument("--design-rtl", help="folder that replaces the RTL folder of --design")
    parser.add_argument("--harness", required=True, help="lockstep top, in place of the design's top")
    parser.add_argument("--reference-prefix", default="ref_")
    parser.add_argument("--design-prefix", default="lp_")
    parser.add_argument("--models", nargs="*", default=[], help="simulation models that both designs share")
    parser.add_argument("--gate-module", default="hcd_clock_gate", help="clock gate wrapper")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    reference = json.load(open(args.reference))
    design = json.load(open(args.design))
    if reference["top"] != design["top"]:
        sys.exit("lockstep: the two designs have different tops")

    # Packages and shared files
    reference_packages, reference_modules = split_design(reference, None)
    design_packages, design_modules = split_design(design, args.design_rtl)
    same_files(reference_packages, design_packages, "packages")
    same_files([bench_copy(reference, model) for model in args.models],
               [bench_copy(design, model) for model in args.models], "simulation models")
    same_files(reference["bench"]["files"], design["bench"]["files"], "bench files")

    # Every clock gate that the design adds must be named in the harness, which checks its enable
    harness = strip_comments(open(args.harness).read())
    added = gate_instances(design_modules, args.gate_module) - gate_instances(reference_modules, args.gate_module)
    for module, instance in sorted(added):
        if not re.search(rf"\b{instance}\b", harness):
            sys.exit(f"lockstep: clock gate {instance} of {module} has no entry in {args.harness}")

    # Renamed copies
    reference_names, reference_files = rename(reference_modules, args.reference_prefix,
                                              os.path.join(args.out, "reference"))
    design_names, design_files = rename(design_modules, args.design_prefix, os.path.join(args.out, "design"))
    for names, files in ((reference_names, reference_modules), (design_names, design_modules)):
        if reference["top"] not in names:
            sys.exit(f"lockstep: no module {reference['top']} in {os.path.dirname(files[0])}")

    # Design file of the lockstep top, with the bench and plusargs of the design under test
    lockstep = dict(design)
    lockstep["files"] = design_packages + reference_files + design_files + [args.harness]
    with open(os.path.join(args.out, "design.json"), "w") as handle:
        json.dump(lockstep, handle, indent=2)
        handle.write("\n")

    print(f"lockstep: {len(reference_names)} modules as {args.reference_prefix}*, "
          f"{len(design_names)} as {args.design_prefix}*, {len(design_packages)} shared packages, "
          f"new clock gates {', '.join(sorted(instance for _, instance in added)) or 'none'}")


if __name__ == "__main__":
    main()
