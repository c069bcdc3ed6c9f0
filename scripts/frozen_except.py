#!/usr/bin/env python3
"""Exact [frozen].except of an ECO: the cells of the start layout that the ECO removed and the registers it added."""
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

FILL_MASTERS = re.compile(r"^(FILLER|DECAP)")
SEQUENTIAL_MASTERS = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)")
BUFFER_MASTERS = re.compile(r"^(BUF|HB)")


def fail(message):
    raise SystemExit(f"frozen except: {message}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def components(path):
    """Instance name (as sign-off prints it) to master, fill cells left out."""
    if not Path(path).is_file():
        fail(f"no such file {path}")
    cells = {}
    declared = None
    seen = 0
    statement = []
    with open(path) as handle:
        for line in handle:
            if declared is None:
                found = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if found:
                    declared = int(found.group(1))
                continue
            if re.match(r"\s*END\s+COMPONENTS\b", line):
                ended = any(re.match(r"\s*END\s+DESIGN\b", rest) for rest in handle)
                break
            statement.extend(line.split())
            if not statement or statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 4:
                fail(f"{path}: cannot read component '{' '.join(statement)}'")
            name, master = unescape(statement[1]), statement[2]
            statement = []
            seen += 1
            if FILL_MASTERS.match(master):
                continue
            if name in cells:
                fail(f"{path}: {name} appears twice")
            cells[name] = master
        else:
            fail(f"{path}: no complete COMPONENTS section")
    if statement:
        fail(f"{path}: unfinished component at END COMPONENTS")
    if not ended:
        fail(f"{path}: no END DESIGN, the file is cut short")
    if seen != declared:
        fail(f"{path}: COMPONENTS declares {declared} and lists {seen}")
    return cells


def glob(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def cross_check(removed, added, start, patch_path, stage_report):
    # The patch lists the cells that it deletes. The stage may delete more (repair and hold
    # buffers that drove only removed gates), so the rest must be buffers and, with the stage's
    # report, add up to its own count.
    try:
        patch = json.loads(Path(patch_path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {patch_path}: {error}")
    for key in ("removed", "new_registers"):
        if not isinstance(patch.get(key), list):
            fail(f"{patch_path}: no list '{key}'")
    patch_removed = {unescape(name) for name in patch["removed"]}
    kept = sorted(patch_removed - removed)
    if kept:
        fail(f"{len(kept)} cells that the patch removes are still in the ECO's layout or missing from the start: {kept[:5]}")
    stage_removed = sorted(removed - patch_removed)
    not_buffers = [name for name in stage_removed if not BUFFER_MASTERS.match(start[name])]
    if not_buffers:
        fail(f"{len(not_buffers)} removed cells are neither in the patch nor buffers: {not_buffers[:5]}")

    if stage_report:
        if not Path(stage_report).is_file():
            fail(f"no such file {stage_report}")
        found = re.search(r"\bremoved\s+(\d+)", Path(stage_report).read_text())
        if not found:
            fail(f"{stage_report}: no count of removed cells")
        if int(found.group(1)) != len(removed):
            fail(f"{stage_report} counts {found.group(1)} removed cells, the layouts differ by {len(removed)}")

    patch_registers = {unescape(name) for name in patch["new_registers"]}
    if patch_registers != added:
        missing = sorted(patch_registers - added)
        extra = sorted(added - patch_registers)
        fail(f"new registers differ from the patch: {len(missing)} not added {missing[:5]}, {len(extra)} not in the patch {extra[:5]}")
    return len(patch_removed), len(stage_removed)


def toml_lines(names, width=100):
    lines = []
    line = " "
    for name in names:
        entry = f' "{name}",'
        if len(line) + len(entry) > width and line.strip():
            lines.append(line)
            line = " "
        line += entry
    if line.strip():
        lines.append(line)
    return lines


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def grouped(names):
    """One group per scope, with the indices of generated blocks taken as one scope."""
    groups = {}
    for name in sorted(names, key=natural):
        scope = re.sub(r"\[\d+\]", "", name.rpartition(".")[0])
        groups.setdefault(scope, []).append(name)
    return [groups[scope] for scope in sorted(groups, key=natural)]


def check(toml_path, start, final, removed, added):
    if not Path(toml_path).is_file():
        fail(f"no such file {toml_path}")
    try:
        config = tomllib.loads(Path(toml_path).read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"{toml_path}: {error}")
    entries = config.get("frozen", {}).get("except")
    if not isinstance(entries, list) or not entries:
        fail(f"{toml_path}: no [frozen].except list")

    allowed = removed | added
    every_cell = set(start) | set(final)
    covered = set()
    problems = []
    for entry in entries:
        pattern = glob(entry)
        matched = {name for name in every_cell if pattern.match(name)}
        if not matched:
            problems.append(f"'{entry}' matches no cell")
        beyond = sorted(matched - allowed)
        if beyond:
            problems.append(f"'{entry}' matches {len(beyond)} cells that the ECO kept or added as logic, such as {beyond[0]}")
        covered |= matched & allowed
    for name in sorted(allowed - covered):
        kind = "removed cell" if name in removed else "new register"
        problems.append(f"{kind} {name} is not listed")
    for problem in problems:
        print(f"frozen except: {toml_path}: {problem}", file=sys.stderr)
    return not problems, len(entries)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", help="DEF of the ECO's layout")
    parser.add_argument("--patch", required=True, help="summary of the ECO patch (removed, new_registers)")
    parser.add_argument("--stage-report", help="report of the ECO stage with its count of removed cells")
    parser.add_argument("--check", metavar="TOML", help="compare this configuration's [frozen].except with the derived set")
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    removed = set(start) - set(final)
    added = {name for name in set(final) - set(start) if SEQUENTIAL_MASTERS.match(final[name])}
    patch_count, stage_count = cross_check(removed, added, start, args.patch, args.stage_report)
    summary = (f"{len(removed)} cells removed ({patch_count} by the patch, {stage_count} more by the stage), "
               f"{len(added)} registers added")

    if args.check:
        exact, count = check(args.check, start, final, removed, added)
        if not exact:
            print(f"frozen except: {args.check} FAILS against {summary}", file=sys.stderr)
            return 1
        print(f"frozen except: {args.check} matches exactly {summary}, with {count} entries")
        return 0

    print(f"  # {summary}")
    for group in grouped(removed):
        print("\n".join(toml_lines(group)))
    print("  # new registers")
    for group in grouped(added):
        print("\n".join(toml_lines(group)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
