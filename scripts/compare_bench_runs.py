#!/usr/bin/env python3
"""Compare the stimulus of two sets of bench run logs.

Usage: compare_bench_runs.py BEFORE_DIR AFTER_DIR

Each folder holds sign-off's bench run logs (run.*.log). For every run of BEFORE_DIR the
script takes from both logs the bench's `reset N asserted` and `reset N released` lines, the
figures (`FIGURE tile_cycles`, `FIGURE start_latency`) and the closing count line, and fails
if any of them differs. A run that failed before is compared up to its failing time: the
reset lines up to that time must be equal, and the figures and counts, which the failing
run never printed, are listed as not compared. Every run after must end in BENCH PASS.
The script also says whether every other bench line is equal, up to the failing time where
there is one. It fails on a missing log, a log without a verdict, a run that is only in
one folder, and a reset line that it cannot read.
"""
import os
import re
import sys

RESET_ASSERTED = re.compile(r"^bench: reset (\d+) asserted \(.*\) at ([0-9.]+) ns, ready [01xz]$")
RESET_RELEASED = re.compile(r"^bench: reset (\d+) released at ([0-9.]+) ns$")
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$")
CLOSING = re.compile(r"^bench: \d+ tiles and \d+ requests checked, \d+ resets, .*err_flags \S+$")
FAIL = re.compile(r"^BENCH FAIL: .*\[case \S+, ([0-9.]+) ns,")


def read_run(path):
    """Return the run's reset lines with times, figures, closing line, other bench lines and verdict"""
    resets, figures, closing, others = [], [], [], []
    verdict, fail_time = None, None
    with open(path, errors="replace") as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if line.startswith("bench: reset ") and (" asserted " in line or " released " in line):
                match = RESET_ASSERTED.match(line) or RESET_RELEASED.match(line)
                if not match:
                    raise ValueError(f"{path}:{number}: reset line not read: {line}")
                resets.append((float(match.group(2)), line))
            elif FIGURE.match(line):
                figures.append(line)
            elif CLOSING.match(line):
                closing.append(line)
            elif line == "BENCH PASS":
                verdict = "PASS"
            elif line.startswith("BENCH FAIL"):
                match = FAIL.match(line)
                if not match:
                    raise ValueError(f"{path}:{number}: failure line not read: {line}")
                verdict, fail_time = "FAIL", float(match.group(1))
            elif line.startswith("bench: "):
                others.append(line)
    if verdict is None:
        raise ValueError(f"{path}: no BENCH PASS or BENCH FAIL line")
    return {"resets": resets, "figures": figures, "closing": closing, "others": others,
            "verdict": verdict, "fail_time": fail_time}


def runs_of(folder):
    if not os.path.isdir(folder):
        raise ValueError(f"{folder}: no such folder")
    names = sorted(name for name in os.listdir(folder) if name.startswith("run.") and name.endswith(".log"))
    if not names:
        raise ValueError(f"{folder}: no run logs")
    return names


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    before_dir, after_dir = argv[1], argv[2]
    try:
        before_names, after_names = runs_of(before_dir), runs_of(after_dir)
    except ValueError as error:
        print(f"compare_bench_runs: FAIL {error}")
        return 1
    problems = []
    for name in sorted(set(before_names) ^ set(after_names)):
        problems.append(f"{name}: only in {'the first' if name in before_names else 'the second'} folder")
    print(f"{'run':<58} {'before':<22} {'after':<6} {'resets':>6} {'equal':<5} {'figures, counts':<15} {'other lines'}")
    for name in before_names:
        if name not in after_names:
            continue
        try:
            before = read_run(os.path.join(before_dir, name))
            after = read_run(os.path.join(after_dir, name))
        except ValueError as error:
            problems.append(str(error))
            continue
        limit = before["fail_time"]
        resets_before = [line for time, line in before["resets"] if limit is None or time <= limit]
        resets_after = [line for time, line in after["resets"] if limit is None or time <= limit]
        resets_equal = resets_before == resets_after
        if not resets_equal:
            problems.append(f"{name}: reset lines differ")
        if limit is None:
            counts_equal = before["figures"] == after["figures"] and before["closing"] == after["closing"]
            if not before["closing"]:
                problems.append(f"{name}: no closing count line before")
            if not counts_equal:
                problems.append(f"{name}: figures or closing counts differ")
            counts = "equal" if counts_equal else "DIFFER"
            others_equal = before["others"] == after["others"]
        else:
            counts = "not compared"
            count = len(before["others"])
            others_equal = before["others"] == after["others"][:count]
        if after["verdict"] != "PASS":
            problems.append(f"{name}: the run after fails")
        label = "PASS" if limit is None else f"FAIL at {limit:.3f} ns"
        run = name[len("run."):-len(".log")]
        print(f"{run:<58} {label:<22} {after['verdict']:<6} {len(resets_before):>6} "
              f"{'yes' if resets_equal else 'NO':<5} {counts:<15} {'equal' if others_equal else 'differ'}")
    for problem in problems:
        print(f"compare_bench_runs: FAIL {problem}")
    if problems:
        return 1
    print(f"compare_bench_runs: PASS {len(before_names)} runs, the reset lines, figures and closing counts equal")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
