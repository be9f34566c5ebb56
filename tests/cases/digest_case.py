"""Bad inputs for scripts/compare_digests.py, which must fail each of them.

Usage: digest_case.py OUT_DIR

Writes two runs whose stage digests differ in the nets of one stage, two that differ only
in the pin access numbering (which must pass), one with an unparsed line and one with a
stage missing, and runs the comparison on each.
"""
import pathlib
import subprocess
import sys

PARTS = ["COMPONENTS", "PINS", "NETS", "SPECIALNETS", "GUIDES", "ACCESS_POINTS", "ACCESS_INDEXES"]


def write_run(folder, stages, change=None, extra_line=None):
    for stage in stages:
        lines = []
        for index, part in enumerate(PARTS):
            digest = f"{index:032x}"
            if change == (stage, part):
                digest = "f" * 32
            lines.append(f"{part:<15} {digest} {100 + index:9d} lines")
        if extra_line and stage == stages[-1]:
            lines.append(extra_line)
        path = folder / stage
        path.mkdir(parents=True, exist_ok=True)
        (path / "digest.txt").write_text("\n".join(lines) + "\n")


def compare(run_a, run_b):
    script = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "compare_digests.py"
    return subprocess.run([sys.executable, str(script), str(run_a), str(run_b)],
                          capture_output=True, text=True).returncode


def main():
    out = pathlib.Path(sys.argv[1])
    stages = ["4_place", "5_1_cts", "5_3_route"]
    write_run(out / "base", stages)
    write_run(out / "nets", stages, change=("5_3_route", "NETS"))
    write_run(out / "numbering", stages, change=("5_1_cts", "ACCESS_INDEXES"))
    write_run(out / "unparsed", stages, extra_line="NETS garbage")
    write_run(out / "missing", stages[:-1])
    expected = {"nets": 1, "numbering": 0, "unparsed": 1, "missing": 1}
    failed = False
    for case, code in expected.items():
        got = compare(out / "base", out / case)
        verdict = "as it must" if got == code else "WRONG"
        failed |= got != code
        print(f"digest case: {case}: comparison exit {got}, {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
