#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_probes.py: clock gate and block start probes on the RTL
# ----------------------------------------------------------------------------
"""Runs the top-level testbench with its probes on the RTL in the simulator.

The probes reach inside the design, so they are kept out of the sign-off
bench and run here. The exit status is 0 only when every case ends with
BENCH PASS, both probes say what they checked, and the cases together make
every probe check fire at least once.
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
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "design.json"
SIMULATOR_ENV = ROOT / "tools" / "simulator.env"
PROBES = ROOT / "tb" / "mcdi_tb_probes.sv"
DEFINE = "MCDI_TB_PROBES"
SRAMS = ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8")

# axi_error for the estimator and lane clocks and the first window waits,
# registers for the register bank clock and the fetch clocks between fields,
# core_reset for the gated clocks after a core reset, and film22 for window
# waits over many tile rows
CASES = ("axi_error", "registers", "core_reset", "film22")

PASS_LINE = re.compile(r"^BENCH PASS\s*$")
FAIL_LINE = re.compile(r"^BENCH FAIL: (.*)$")
GATE_LINE = re.compile(r"^NOTE clock gates: (\d+) cells checked over (\d+) core cycles, (\d+) field ends, "
                       r"(\d+) register writes, (\d+) other gate cells\s*$")
START_LINE = re.compile(r"^NOTE start rule: (\d+) block pairs started, (\d+) held by the window, "
                        r"(\d+) of them at x \+ 32 columns\s*$")
UNCHECKED_LINE = re.compile(r"^NOTE (clock gates|start rule): .*not checked\s*$")
ERROR_LINE = re.compile(r"^(?:(?!warning|note|info)[^\s:]+(?::\d+)?:\s*)?%?(?:error|fatal)\b",
                        re.IGNORECASE)
GATE_CELLS = 6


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
            raise CannotRun(f"design.json: '{pattern}' matches no file under {root}")
        files += [path for path in found if path not in files]
    return files


# The design's files come from design.json with rtl/ replaced by the folder
# given, and the bench's from design.json with the probe file added.
def sources(rtl, models):
    design = json.loads(DESIGN.read_text())
    bench = design["bench"]
    patterns = design["files"]
    if rtl != ROOT / "rtl":
        patterns = [re.sub(r"^rtl/", "", pattern) for pattern in patterns]
        design_files = expand(patterns, rtl)
    else:
        design_files = expand(patterns, ROOT)
    bench_files = expand(bench["files"], ROOT)
    if PROBES in bench_files:
        raise CannotRun(f"design.json already lists {PROBES.relative_to(ROOT)} in the bench")
    if not PROBES.is_file():
        raise CannotRun(f"{PROBES} is missing")
    return design_files + models + bench_files + [PROBES], bench["top"], bench.get("timescale", "1ns/1ps")


def write_file_list(path, files):
    lines = ["-DFUNCTIONAL", "-DUNIT_DELAY=", f"-D{DEFINE}"] + [str(file) for file in files]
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
    result = {"passes": 0, "failure": None, "error": None, "gates": None, "start": None, "unchecked": []}
    for line in text.splitlines():
        line = line.strip()
        fail = FAIL_LINE.match(line)
        gates = GATE_LINE.match(line)
        start = START_LINE.match(line)
        unchecked = UNCHECKED_LINE.match(line)
        if PASS_LINE.match(line):
            result["passes"] += 1
        elif fail:
            result["failure"] = result["failure"] or fail.group(1)
        elif gates:
            result["gates"] = [int(value) for value in gates.groups()]
        elif start:
            result["start"] = [int(value) for value in start.groups()]
        elif unchecked:
            result["unchecked"].append(unchecked.group(1))
        elif ERROR_LINE.match(line):
            result["error"] = result["error"] or line

    problems = []
    if status is None:
        problems.append("time-out")
    if result["failure"]:
        problems.append(f"BENCH FAIL: {result['failure']}")
    if result["error"]:
        problems.append(f"simulator error: {result['error']}")
    if status not in (None, 0) and not result["failure"]:
        problems.append(f"exit status {status}")
    if status == 0 and result["passes"] != 1:
        problems.append(f"{result['passes']} BENCH PASS lines")
    if not problems:
        for name in result["unchecked"]:
            problems.append(f"the {name} probe checked nothing")
        if result["gates"] is None:
            problems.append("no clock gate summary")
        elif result["gates"][0] != GATE_CELLS:
            problems.append(f"{result['gates'][0]} of {GATE_CELLS} clock gate cells checked")
        if result["start"] is None:
            problems.append("no start rule summary")
        elif result["start"][0] == 0:
            problems.append("no block pair started")
    return result, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder (default rtl/)")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "gate_probes",
                        help="build folder (default build/gate_probes/)")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds a case (default 300)")
    args = parser.parse_args()

    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    try:
        simulator = simulator_command()
        files, top, timescale = sources(args.rtl.resolve(), kit_models(build))
        file_list = build / "files.f"
        write_file_list(file_list, files)
    except CannotRun as reason:
        print(f"gate_probes: FAIL: {reason}")
        return 2

    print(f"gate_probes: {len(CASES)} cases on {args.rtl}, file list {file_list}", flush=True)
    print(f"  {'case':<11} {'result':<6} {'seconds':>7} {'cycles':>7} {'fields':>6} {'writes':>6} "
          f"{'pairs':>6} {'held':>5} {'at x+32':>7}")
    totals = [0, 0, 0, 0, 0]
    failed = 0
    for case in CASES:
        log = build / f"{case}.log"
        command = simulator + ["-f", str(file_list), "--top", top, "--timescale", timescale,
                               f"+test={case}", "+period_ns=10"]
        try:
            status, seconds = run(command, log, args.timeout)
        except CannotRun as reason:
            print(f"gate_probes: FAIL: {reason}")
            return 2
        result, problems = judge(log.read_text(errors="replace"), status)
        gates = result["gates"] or [0, 0, 0, 0, 0]
        start = result["start"] or [0, 0, 0]
        print(f"  {case:<11} {'FAIL' if problems else 'PASS':<6} {seconds:>7.1f} {gates[1]:>7} {gates[2]:>6} "
              f"{gates[3]:>6} {start[0]:>6} {start[1]:>5} {start[2]:>7}", flush=True)
        for problem in problems:
            print(f"  {'':<11} {problem} (log {log})")
        failed += bool(problems)
        if not problems:
            totals = [total + value for total, value in zip(totals, [gates[2], gates[3], *start])]

    # Every probe check must have had something to judge
    fields, writes, pairs, held, tight = totals
    for count, what in ((fields, "field end"), (writes, "register write"), (pairs, "block pair start"),
                        (held, "pair held by the window"), (tight, "start at exactly x + 32 columns")):
        if count == 0 and not failed:
            print(f"gate_probes: no {what} in any case")
            failed += 1

    if failed:
        print(f"gate_probes: FAIL ({args.rtl})")
        return 1
    print(f"gate_probes: PASS ({args.rtl}): {fields} field ends, {writes} register writes, "
          f"{pairs} pair starts, {held} held by the window, {tight} at x + 32")
    return 0


if __name__ == "__main__":
    sys.exit(main())
