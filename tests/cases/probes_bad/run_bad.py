#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_bad.py: clock gate and start rule checks on faulty RTL
# ----------------------------------------------------------------------------
"""Runs the top-level testbench on RTL copies with one fault each.

Most faults are run with the probes compiled in. The last is run without
them, as the sign-off runs the bench, so that the port-level start check
must find it alone.

The exit status is 0 only when every copy fails its case with the expected
BENCH FAIL message. A copy that cannot be built or run counts as a miss.
"""

import argparse
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CASE = Path(__file__).resolve().parent
SIMULATOR_ENV = ROOT / "tools" / "simulator.env"
BENCH = ("mcdi_tb_ahb_master.sv", "mcdi_tb_axi_memory.sv", "mcdi_tb.sv")
PROBES = "mcdi_tb_probes.sv"
SRAMS = ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8")

# Patch, case, probes compiled in, and the start of the expected failure
FAULTS = (
    ("estimator_gate_open", "axi_error", True, "the estimator clock ran in core cycle .* with no strobe taken"),
    ("estimator_enable_held", "axi_error", True, "the estimator clock ran in core cycle .* with the fetch clocks stopped"),
    ("read_gate_held", "registers", True, "a done event was read with no stop of the fetch clocks"),
    ("bank_gate_reads", "registers", True, "the register bank clock enable is 1 where the bus asks 0"),
    ("window_wait_36", "axi_error", True, "block pair at x = .* waited 17 cycles"),
    ("window_wait_24", "axi_error", True, "block pair at x = .* started with .* window columns, needs"),
    ("window_wait_36", "workload", False, "first write of frame line .* at column 160 in core cycle .*, 32 cycles late"),
)

FAIL_LINE = re.compile(r"^BENCH FAIL: (.*)$", re.MULTILINE)
PASS_LINE = re.compile(r"^BENCH PASS\s*$", re.MULTILINE)


class CannotRun(Exception):
    pass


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


# The macro models print every access unless VERBOSE is 0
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


def faulty_copy(name, build):
    folder = build / name
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    patch = CASE / f"{name}.patch"
    result = subprocess.run(["patch", "-s", "-p1", "-i", str(patch)], cwd=folder,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotRun(f"{patch.name} does not apply: {result.stdout}{result.stderr}".strip())
    return folder


def file_list(folder, models, probes):
    rtl = folder / "rtl"
    package = rtl / "mcdi_pkg.sv"
    sources = [package] + sorted(path for path in rtl.glob("*.sv") if path != package)
    sources += sorted((rtl / "kit" / "sky130").glob("*.sv")) + models
    sources += [ROOT / "tb" / name for name in BENCH]
    lines = ["-DFUNCTIONAL", "-DUNIT_DELAY="]
    if probes:
        sources.append(ROOT / "tb" / PROBES)
        lines.append("-DMCDI_TB_PROBES")
    lines += [str(path) for path in sources]
    path = folder / ("files.f" if probes else "files_ports.f")
    path.write_text("\n".join(lines) + "\n")
    return path


def run_case(simulator, files, case, log, timeout):
    command = simulator + ["-f", str(files), "--top", "mcdi_tb", "--timescale", "1ns/1ps",
                           f"+test={case}", "+period_ns=10"]
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as reason:
            raise CannotRun(f"cannot start {command[0]}: {reason}")
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "probes_bad",
                        help="build folder (default build/probes_bad/)")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds a run (default 600)")
    args = parser.parse_args()

    misses = 0
    try:
        simulator = simulator_command()
        build = args.build.resolve()
        models = kit_models(build)
        for name, case, probes, expected in FAULTS:
            folder = faulty_copy(name, build)
            log = folder / f"{case}.log"
            status = run_case(simulator, file_list(folder, models, probes), case, log, args.timeout)
            text = log.read_text(errors="replace")
            failures = FAIL_LINE.findall(text)
            if status is None:
                verdict, reason = "MISS", "time-out"
            elif not failures:
                verdict = "MISS"
                reason = "BENCH PASS" if PASS_LINE.search(text) else f"exit status {status}, no BENCH FAIL line"
            elif status == 0:
                verdict, reason = "MISS", f"exit status 0 after BENCH FAIL: {failures[0]}"
            elif not re.match(expected, failures[0]):
                verdict, reason = "MISS", f"other failure: {failures[0]}"
            else:
                verdict, reason = "CAUGHT", failures[0]
            misses += verdict != "CAUGHT"
            where = case if probes else f"{case} (ports only)"
            print(f"{verdict:<7} {name:<22} {where:<23} {reason}", flush=True)
    except CannotRun as reason:
        print(f"run_bad: FAIL: {reason}")
        return 2

    if misses:
        print(f"run_bad: FAIL: {misses} of {len(FAULTS)} faults not caught as expected")
        return 1
    print(f"run_bad: PASS: all {len(FAULTS)} faults caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
