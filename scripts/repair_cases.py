#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# repair_cases.py: repair cases of the second bench in the simulator
# ----------------------------------------------------------------------------
"""Runs the cases of the sign-off's second bench on an RTL folder.

The cases are the plusargs of the extra bench in signoff/mcdi.toml. A case
passes when the simulator exits 0, its last line is BENCH PASS, and it printed
no BENCH FAIL, error or failed assertion. The exit status is 0 only when
every case passes.
"""

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "design.json"
SIGNOFF = ROOT / "signoff" / "mcdi.toml"
SIMULATOR_ENV = ROOT / "tools" / "simulator.env"
SRAMS = ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8")

PASS_LINE = re.compile(r"^BENCH PASS\s*$")
FAIL_LINE = re.compile(r"^BENCH FAIL: (.*)$")
ERROR_LINE = re.compile(r"^(?:(?!warning|note|info)[^\s:]+(?::\d+)?:\s*)?%?(?:error|fatal)\b",
                        re.IGNORECASE)
WARNING_LINE = re.compile(r"^(?:[^\s:]+(?::\d+)?:\s*)?%?warning\b", re.IGNORECASE)
ASSERTION_LINE = re.compile(r"assert\w*\b.*\bfail|\bfail\w*\b.*\bassert", re.IGNORECASE)


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Simulator, kit and sources
# ----------------------------------------------------------------------------

def simulator_command():
    command = os.environ.get("SIMULATOR_COMMAND", "").strip()
    if not command and SIMULATOR_ENV.is_file():
        for line in SIMULATOR_ENV.read_text().splitlines():
            if line.lstrip().startswith("#"):
                continue
            name, _, value = line.partition("=")
            if name.strip() == "SIMULATOR_COMMAND":
                command = value.strip()
    if not command:
        raise CannotRun(f"no simulator: set SIMULATOR_COMMAND or write it into {SIMULATOR_ENV}")
    return shlex.split(command)


# The macro models print every access unless VERBOSE is 0, so quiet copies
# are made in the build area.
def kit_models(build):
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
    cells = pdk / "sky130_fd_sc_hd" / "verilog"
    models = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]
    folder = build / "models"
    folder.mkdir(parents=True, exist_ok=True)
    for name in SRAMS:
        source = pdk / "sky130_sram_macros" / "verilog" / f"{name}.v"
        if not source.is_file():
            raise CannotRun(f"{source} is missing")
        text, count = re.subn(r"parameter VERBOSE = 1", "parameter VERBOSE = 0", source.read_text())
        if count != 1:
            raise CannotRun(f"{source.name}: VERBOSE parameter not found")
        copy = folder / source.name
        copy.write_text(text)
        models.append(copy)
    for model in models:
        if not model.is_file():
            raise CannotRun(f"{model} is missing")
    return models


def expand(patterns, root):
    files = []
    for pattern in patterns:
        found = sorted(root.glob(pattern))
        if not found:
            raise CannotRun(f"'{pattern}' matches no file under {root}")
        files += [path for path in found if path not in files]
    return files


def extra_bench():
    try:
        config = tomllib.loads(SIGNOFF.read_text())
    except (OSError, tomllib.TOMLDecodeError) as reason:
        raise CannotRun(f"cannot read {SIGNOFF}: {reason}")
    benches = config.get("extra_bench", [])
    if len(benches) != 1:
        raise CannotRun(f"{SIGNOFF.name} has {len(benches)} extra benches, expected 1")
    bench = benches[0]
    cases = []
    for plusarg in bench.get("plusargs", []):
        match = re.fullmatch(r"\+test=(\w+)", plusarg)
        if not match:
            raise CannotRun(f"{SIGNOFF.name}: extra bench plusarg '{plusarg}' is not +test=NAME")
        cases.append(match.group(1))
    if not cases:
        raise CannotRun(f"{SIGNOFF.name}: the extra bench lists no case")
    for name in ("top", "files"):
        if not bench.get(name):
            raise CannotRun(f"{SIGNOFF.name}: the extra bench has no {name}")
    return bench, cases


# The design's files come from design.json with rtl/ replaced by the folder
# given, and the bench's from the extra bench.
def sources(rtl, models, bench):
    design = json.loads(DESIGN.read_text())
    patterns = design["files"]
    if rtl != ROOT / "rtl":
        patterns = [re.sub(r"^rtl/", "", pattern) for pattern in patterns]
        design_files = expand(patterns, rtl)
    else:
        design_files = expand(patterns, ROOT)
    bench_files = expand(bench["files"], ROOT)
    return design_files + models + bench_files


def write_file_list(path, files):
    lines = ["-DFUNCTIONAL", "-DUNIT_DELAY="] + [str(file) for file in files]
    path.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run(command, log, timeout):
    started = time.monotonic()
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as reason:
            raise CannotRun(f"cannot start {command[0]}: {reason}")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    return status, time.monotonic() - started


def judge(text, status):
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    failure = None
    error = None
    for line in lines:
        fail = FAIL_LINE.match(line)
        if fail:
            failure = failure or fail.group(1)
        elif ERROR_LINE.match(line) or ASSERTION_LINE.search(line):
            error = error or line

    problems = []
    if status is None:
        problems.append("time-out")
    if failure:
        problems.append(f"BENCH FAIL: {failure}")
    if error:
        problems.append(f"simulator error: {error}")
    if status not in (None, 0) and not failure:
        problems.append(f"exit status {status}")
    # The simulator's warning summary may follow the bench's last line
    bench_lines = [line for line in lines if not WARNING_LINE.match(line)]
    if not problems:
        if not bench_lines:
            problems.append("no output from the bench")
        elif not PASS_LINE.match(bench_lines[-1]):
            problems.append(f"last line is not BENCH PASS: {bench_lines[-1][:120]}")
        elif sum(bool(PASS_LINE.match(line)) for line in lines) != 1:
            problems.append("more than one BENCH PASS line")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder (default rtl/)")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "repair_cases",
                        help="build folder (default build/repair_cases/)")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds a case (default 600)")
    args = parser.parse_args()

    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    try:
        bench, cases = extra_bench()
        simulator = simulator_command()
        files = sources(args.rtl.resolve(), kit_models(build), bench)
        file_list = build / "files.f"
        write_file_list(file_list, files)
    except CannotRun as reason:
        print(f"repair_cases: FAIL: {reason}")
        return 2

    print(f"repair_cases: {len(cases)} cases on {args.rtl}, file list {file_list}", flush=True)
    failed = 0
    for case in cases:
        log = build / f"{case}.log"
        command = simulator + ["-f", str(file_list), "--top", bench["top"],
                               "--timescale", bench.get("timescale", "1ns/1ps"),
                               f"+test={case}", "+period_ns=10"]
        try:
            status, seconds = run(command, log, args.timeout)
        except CannotRun as reason:
            print(f"repair_cases: FAIL: {reason}")
            return 2
        problems = judge(log.read_text(errors="replace"), status)
        print(f"  {case:<14} {'FAIL' if problems else 'PASS':<5} {seconds:>7.1f} s", flush=True)
        for problem in problems:
            print(f"  {'':<14} {problem} (log {log})")
        failed += bool(problems)

    if failed:
        print(f"repair_cases: FAIL: {failed} of {len(cases)} cases ({args.rtl})")
        return 1
    print(f"repair_cases: PASS: {len(cases)} cases ({args.rtl})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
