"""Compare the stage digests of two runs of the flow.

Usage: compare_digests.py RUN_A RUN_B

Each run folder holds one folder a stage, written by scripts/stage_digest.tcl, with its
digest.txt. Every part of every stage is listed as same or different. The pin access indexes
are the router's numbering of cell classes, which its threads may assign in another order
with the same access points, so they are listed but do not fail the comparison. Any other
part that differs, a stage that one run lacks, or an unreadable digest fails it.
"""
import pathlib
import sys

PARTS = ["COMPONENTS", "PINS", "NETS", "SPECIALNETS", "GUIDES", "ACCESS_POINTS", "ACCESS_INDEXES"]
NUMBERING_ONLY = {"ACCESS_INDEXES"}


def read_digest(path):
    parts = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or fields[3] != "lines" or fields[0] not in PARTS:
            raise ValueError(f"{path}: unparsed line {line!r}")
        parts[fields[0]] = (fields[1], int(fields[2]))
    missing = [part for part in PARTS if part not in parts]
    if missing:
        raise ValueError(f"{path}: parts missing: {' '.join(missing)}")
    return parts


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    run_a, run_b = (pathlib.Path(arg) for arg in sys.argv[1:])
    stages_a = {p.parent.name for p in run_a.glob("*/digest.txt")}
    stages_b = {p.parent.name for p in run_b.glob("*/digest.txt")}
    failed = False
    if not stages_a or not stages_b:
        print(f"compare_digests: FAIL no digests in {run_a if not stages_a else run_b}")
        return 1
    for stage in sorted(stages_a ^ stages_b):
        print(f"compare_digests: {stage}: FAIL only in one run")
        failed = True
    for stage in sorted(stages_a & stages_b):
        try:
            parts_a = read_digest(run_a / stage / "digest.txt")
            parts_b = read_digest(run_b / stage / "digest.txt")
        except ValueError as error:
            print(f"compare_digests: {stage}: FAIL {error}")
            failed = True
            continue
        for part in PARTS:
            same = parts_a[part] == parts_b[part]
            if same:
                verdict = "same"
            elif part in NUMBERING_ONLY:
                verdict = "differs (numbering only, not failed)"
            else:
                verdict = "FAIL differs"
                failed = True
            print(f"compare_digests: {stage} {part}: {verdict} ({parts_a[part][1]} and {parts_b[part][1]} lines)")
    print(f"compare_digests: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
