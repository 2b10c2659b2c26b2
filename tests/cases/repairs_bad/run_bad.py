#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_bad.py: repair cases on RTL with each fault put back
# ----------------------------------------------------------------------------
"""Runs scripts/repair_cases.py on RTL copies with one repaired fault each.

The exit status is 0 only when every copy fails in its case with the
expected BENCH FAIL message. A patch that does not apply, or a copy that
cannot be built or run, counts as a miss.
"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CASE = Path(__file__).resolve().parent
RUNNER = ROOT / "scripts" / "repair_cases.py"

# Patch, case, and the start of the expected failure
FAULTS = (
    ("aw_credit_taken", "axi_order", r"watchdog: '"),
    ("command_release_lost", "command_pair", r"watchdog: 'write_pair "),
    ("outstanding_wraps", "axi_order",
     r"read burst at 0x[0-9a-f]+ reads 0x[0-9a-f]+ before the response to its write"),
    ("size_range_lost", "size_ranges",
     r"(?:write of [0-9a-f]+ to 0x[0-9a-f]+ lies outside every region|watchdog: )"),
)

CASE_LINE = re.compile(r"^  (\w+)\s+(PASS|FAIL)\s+[\d.]+ s\s*$")
FAIL_LINE = re.compile(r"^\s+BENCH FAIL: (.*) \(log .*\)\s*$")


class CannotRun(Exception):
    pass


def faulty_copy(name, build):
    folder = build / name
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    patch = CASE / f"{name}.patch"
    result = subprocess.run(["patch", "-s", "-p1", "--no-backup-if-mismatch", "-i", str(patch)],
                            cwd=folder, capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotRun(f"{patch.name} does not apply: {result.stdout}{result.stderr}".strip())
    return folder


# A fault must fail its own case with the expected message, so the case that
# catches it is named; the other cases may pass or fail.
def verdict(output, status, case, expected):
    results = {}
    failures = {}
    current = None
    for line in output.splitlines():
        result = CASE_LINE.match(line)
        failure = FAIL_LINE.match(line)
        if result:
            current = result.group(1)
            results[current] = result.group(2)
        elif failure and current and current not in failures:
            failures[current] = failure.group(1)

    if status == 0:
        return "MISS", "repair_cases.py passed"
    if case not in results:
        last = output.strip().splitlines()[-1] if output.strip() else "no output"
        return "MISS", f"{case} did not run: {last}"
    if results[case] != "FAIL":
        return "MISS", f"{case} passed"
    if case not in failures:
        return "MISS", f"{case} failed with no BENCH FAIL line"
    if not re.match(expected, failures[case]):
        return "MISS", f"other failure: {failures[case]}"
    return "CAUGHT", failures[case]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "repairs_bad",
                        help="build folder (default build/repairs_bad/)")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds a case (default 600)")
    args = parser.parse_args()

    build = args.build.resolve()
    misses = 0
    for name, case, expected in FAULTS:
        try:
            folder = faulty_copy(name, build)
        except CannotRun as reason:
            print(f"MISS    {name:<21} {case:<13} {reason}", flush=True)
            misses += 1
            continue
        command = [sys.executable, str(RUNNER), "--rtl", str(folder / "rtl"),
                   "--build", str(folder / "run"), "--timeout", str(args.timeout)]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        output = result.stdout + result.stderr
        (folder / "repair_cases.out").write_text(output)
        found, reason = verdict(output, result.returncode, case, expected)
        misses += found != "CAUGHT"
        print(f"{found:<7} {name:<21} {case:<13} {reason}", flush=True)

    if misses:
        print(f"run_bad: FAIL: {misses} of {len(FAULTS)} faults not caught as expected")
        return 1
    print(f"run_bad: PASS: all {len(FAULTS)} faults caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
