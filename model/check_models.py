#!/usr/bin/env python3
"""Run the peel models, a smaller variant and the planted faults that each must catch."""

import argparse
import pathlib
import re
import subprocess
import sys
import time

MODEL_DIR = pathlib.Path(__file__).resolve().parent
TIME_LIMIT = 300
THREADS = 4

MESSAGES = "peel_messages.m"
PIPELINE = "peel_pipeline.m"

# name, model, replacements (old, new[, occurrences]), expected message (None: must pass)
RUNS = [
    ("messages", MESSAGES, [], None),
    ("pipeline", PIPELINE, [], None),
    ("pipeline_depth_1", PIPELINE, [
        ("QUEUE_DEPTH: 2;", "QUEUE_DEPTH: 1;"),
        ("CYCLE_LIMIT: 24;", "CYCLE_LIMIT: 40;"),
    ], None),

    # In-flight counts lowered one cycle late, with the broadcast register read live
    # at the end. The late count keeps the rows busy through the broadcast cycle.
    ("pipeline_late_departures", PIPELINE, [
        ("    idle: boolean;\n  end;", "    idle: boolean;\n    departing: 0..4;\n  end;"),
        ("      s.rows[r].idle := false;\n",
         "      s.rows[r].idle := false;\n      s.rows[r].departing := 0;\n"),
        ("n.rows[r].inflight := n.rows[r].inflight - 1;",
         "n.rows[r].departing := n.rows[r].departing + 1;", 6),
        ("    for r: row_t do\n      -- Stage 1 enters stage 2",
         "    for r: row_t do\n"
         "      n.rows[r].inflight := s.rows[r].inflight - s.rows[r].departing;\n"
         "      n.rows[r].departing := 0;\n      -- Stage 1 enters stage 2"),
        ("          n.rows[r].inflight := 0;\n",
         "          n.rows[r].inflight := 0;\n          n.rows[r].departing := 0;\n"),
        ("s.rows[r].inflight = occupancy(s.rows[r])",
         "s.rows[r].inflight - s.rows[r].departing = occupancy(s.rows[r])"),
        ("idle endforall & s.broadcast_idle then", "idle endforall & !s.broadcast.valid then"),
        ("CYCLE_LIMIT: 24;", "CYCLE_LIMIT: 40;"),
    ], None),

    # Planted faults in the message model
    ("messages_no_row_hazard", MESSAGES, [
        ("| key_in_row(r, rows[r].candidates[0].key)", "| false"),
        ("& !key_in_row(r, rows[r].candidates[0].key)", "& true"),
    ], "key committed twice"),
    ("messages_no_written_check", MESSAGES, [
        ("(rows[r].candidates[0].written\n", "(false\n"),
        ("& !rows[r].candidates[0].written\n", "& true\n"),
    ], "key committed twice"),
    ("messages_no_room_check", MESSAGES, [
        ("    & queues_have_room()\n", "\n"),
    ], "peel queue overflow"),
    ("messages_no_recheck", MESSAGES, [
        ("rows[r].recheck[b] := true;", "rows[r].recheck[b] := false;"),
    ], "decode ended with a pure bucket left"),
    ("messages_end_never_seen", MESSAGES, [
        ("!finished & decode_idle()", "!finished & decode_idle() & false"),
    ], "deadlock"),

    # Planted faults in the pipeline model
    ("pipeline_end_without_inflight", PIPELINE, [
        ("& row.inflight = 0\n", "\n"),
    ], "decode ended with work left"),
    ("pipeline_end_flags_mixed", PIPELINE, [
        ("idle endforall & s.broadcast_idle then", "idle endforall & !s.broadcast.valid then"),
    ], "decode ended with work left"),
    # The written-bucket check and the subtraction check cover each other, so
    # the model catches only the loss of both.
    ("pipeline_no_written_or_subtract_check", PIPELINE, [
        ("                  & !s.rows[r].stage2.written\n", ""),
        ("elsif s.rows[r].stage1.written | queued", "elsif queued"),
        ("| (s.rows[r].subtract.valid & s.rows[r].subtract.key = s.rows[r].stage1.key)", ""),
    ], "no key committed twice"),
    ("pipeline_no_queue_hazard", PIPELINE, [
        ("| queued(s.rows[r], s.rows[r].stage1.key)", ""),
    ], "no key committed twice"),
    ("pipeline_no_broadcast_check_at_entry", PIPELINE, [
        ("| (s.broadcast.valid & s.broadcast.key = s.rows[r].stage1.key)", ""),
    ], "no key committed twice"),
    ("pipeline_no_broadcast_check_in_stage_2", PIPELINE, [
        ("& !(s.broadcast.valid & s.broadcast.key = s.rows[r].stage2.key)", ""),
    ], "no key committed twice"),
    ("pipeline_no_room_check", PIPELINE, [
        ("QUEUE_DEPTH: 2;", "QUEUE_DEPTH: 1;"),
        ("if s.rows[r].queue_count + 1 > QUEUE_DEPTH then", "if false then"),
        ("if s.broadcast.valid & s.rows[r].queue_count + 2 > QUEUE_DEPTH then",
         "if false then"),
    ], "peel queue overflow"),
    ("pipeline_no_return_from_stage_1", PIPELINE, [
        ("n.rows[r].recheck[s.rows[r].stage1.bucket] := true;", ""),
    ], "decode ended with a pure bucket left"),
    ("pipeline_no_recheck", PIPELINE, [
        ("n.rows[r].recheck[s.rows[r].mask_update.bucket] := true;", ""),
    ], "decode ended with a pure bucket left"),
    ("pipeline_count_ends_at_write", PIPELINE, [
        ("        n.rows[r].recheck[s.rows[r].mask_update.bucket] := true;\n"
         "        n.rows[r].inflight := n.rows[r].inflight - 1;\n",
         "        n.rows[r].recheck[s.rows[r].mask_update.bucket] := true;\n"),
        ("        empty_peel(n.rows[r].subtract);\n      elsif",
         "        empty_peel(n.rows[r].subtract);\n"
         "        n.rows[r].inflight := n.rows[r].inflight - 1;\n      elsif"),
    ], "in-flight count matches the stages"),
    ("pipeline_stop_clears_at_once", PIPELINE, [
        ("if forall r: row_t do !n.rows[r].subtract.valid & !n.rows[r].mask_update.valid "
         "endforall then", "if true then"),
    ], "nothing left to commit after a budget stop"),
    ("pipeline_decode_too_slow", PIPELINE, [
        ("CYCLE_LIMIT: 24;", "CYCLE_LIMIT: 23;"),
    ], "decode ends in time when reports drain"),
]


def build(name, model, replacements, folder):
    text = (MODEL_DIR / model).read_text()
    for replacement in replacements:
        old, new = replacement[:2]
        expected = replacement[2] if len(replacement) > 2 else 1
        if text.count(old) != expected:
            raise RuntimeError(f"{name}: text to replace found {text.count(old)} times, "
                               f"expected {expected}: {old!r}")
        text = text.replace(old, new)
    source = folder / f"{name}.m"
    source.write_text(text)
    subprocess.run(["rumur", "--deadlock-detection", "stuck", "--threads", str(THREADS),
                    "--output", str(folder / f"{name}.c"), str(source)], check=True)
    subprocess.run(["cc", "-std=gnu11", "-O2", "-mcx16", "-o", str(folder / name),
                    str(folder / f"{name}.c"), "-lpthread"], check=True)


def run(name, folder):
    start = time.monotonic()
    try:
        result = subprocess.run([str(folder / name)], capture_output=True, text=True,
                                timeout=TIME_LIMIT)
        output, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired:
        output, code = "", None
    seconds = time.monotonic() - start
    (folder / f"{name}.log").write_text(output)
    match = re.search(r"(\d+) states, (\d+) rules fired", output)
    states = int(match.group(1)) if match else None
    return code, output, seconds, states


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, required=True, help="scratch folder")
    parser.add_argument("--only", help="run only the runs whose name contains this text")
    options = parser.parse_args()
    options.build.mkdir(parents=True, exist_ok=True)

    failures = 0
    for name, model, replacements, expected in RUNS:
        if options.only and options.only not in name:
            continue
        build(name, model, replacements, options.build)
        code, output, seconds, states = run(name, options.build)

        if code is None:
            verdict = f"FAIL time-out after {TIME_LIMIT} s"
        elif expected is None:
            passed = code == 0 and "No error found" in output and states is not None
            verdict = "pass" if passed else f"FAIL exit {code}, see {name}.log"
        else:
            caught = code != 0 and "error trace" in output and expected in output
            verdict = f"caught: {expected}" if caught else f"FAIL not caught, see {name}.log"

        failures += verdict.startswith("FAIL")
        shown = states if states is not None else "-"
        print(f"{name:36s} {seconds:7.1f} s {shown:>10} states  {verdict}", flush=True)

    if failures:
        print(f"check_models: {failures} run(s) failed", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
