#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_sim.py: four-state reset simulation of mcdi
# ----------------------------------------------------------------------------
"""Builds and runs the reset harness in the simulator and judges its log.

The exit status is 0 only when the harness ends with RESET_SIM PASS and every
line it printed is understood. A check that cannot run counts as a failure.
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

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "reset_sim"
HARNESS = CASE / "reset_sim_tb.sv"
BAD_PATCH = CASE / "unreset_arvalid.patch"
SIMULATOR_ENV = ROOT / "tools" / "simulator.env"
TOP = "reset_sim_tb"

PORTS = (
    "axi_arvalid", "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_rready",
    "axi_bready", "ahb_hreadyout", "ahb_hresp", "irq", "scan_out",
)
SRAMS = ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8")

PORT_LINE = re.compile(
    r"RESET_SIM PORT (\S+) reset=([01xz]+) idle=([01xz]+) "
    r"samples=(\d+)/(\d+) faults=(\d+)/(\d+)$")
FAULT_LINE = re.compile(
    r"RESET_SIM FAULT (\S+) (reset|idle) time=\S+ value=([01xz]+) expected=(zero|known)$")
VERDICT_LINE = re.compile(r"RESET_SIM (PASS|FAIL)$")
ERROR_LINE = re.compile(r"^(?:(?!warning|note|info)[^\s:]+(?::\d+)?:\s*)?%?(?:error|fatal)\b",
                        re.IGNORECASE)
SHOWN_PROBLEMS = 12


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Simulator and kit
# ----------------------------------------------------------------------------

def simulator_command():
    command = os.environ.get("SIMULATOR_COMMAND", "").strip()
    if not command and SIMULATOR_ENV.is_file():
        for line in SIMULATOR_ENV.read_text().splitlines():
            if line.lstrip().startswith("#"):
                continue
            name, _, value = line.partition("=")
            if name.strip() == "SIMULATOR_COMMAND":
                command = " ".join(shlex.split(value))
    if not command:
        raise CannotRun(f"no simulator: set SIMULATOR_COMMAND or write it into {SIMULATOR_ENV}")
    return shlex.split(command)


def kit_folders():
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
    cells = pdk / "sky130_fd_sc_hd" / "verilog"
    macros = pdk / "sky130_sram_macros" / "verilog"
    for folder in (cells, macros):
        if not folder.is_dir():
            raise CannotRun(f"kit folder {folder} is missing")
    return cells, macros


# The macro models print every access unless VERBOSE is 0, so quiet copies
# are made in the build area.
def quiet_models(macros, build):
    models = build / "models"
    models.mkdir(parents=True, exist_ok=True)
    copies = []
    for name in SRAMS:
        text = (macros / f"{name}.v").read_text()
        text, count = re.subn(r"parameter VERBOSE = 1", "parameter VERBOSE = 0", text)
        if count != 1:
            raise CannotRun(f"{name}.v: VERBOSE parameter not found")
        copy = models / f"{name}.v"
        copy.write_text(text)
        copies.append(copy)
    return copies


# ----------------------------------------------------------------------------
# Bad design
# ----------------------------------------------------------------------------

# Hunks are placed by their text, not their line numbers, so the patch keeps
# applying while unrelated lines of the file move.
def apply_patch(patch, target):
    lines = patch.read_text().splitlines()
    index = 0
    while index < len(lines):
        if not (lines[index].startswith("--- ") and index + 1 < len(lines)
                and lines[index + 1].startswith("+++ ")):
            index += 1
            continue
        name = lines[index + 1].split()[1]
        if "/" not in name:
            raise CannotRun(f"{patch.name}: path {name} has no b/ prefix")
        path = target / name.split("/", 1)[1]
        text = path.read_text().splitlines()
        index += 2

        while index < len(lines) and lines[index].startswith("@@"):
            counts = re.match(r"@@ -\d+(?:,(\d+))? \+\d+(?:,(\d+))? @@", lines[index])
            if not counts:
                raise CannotRun(f"{patch.name}: bad hunk header '{lines[index]}'")
            old_left = int(counts.group(1) or 1)
            new_left = int(counts.group(2) or 1)
            index += 1
            old, new = [], []
            while old_left or new_left:
                line = lines[index] if index < len(lines) else None
                if line is None:
                    raise CannotRun(f"{patch.name}: hunk is cut short")
                kind, body = (line[:1] or " "), line[1:]
                if kind in " -":
                    old.append(body)
                    old_left -= 1
                if kind in " +":
                    new.append(body)
                    new_left -= 1
                if kind not in " -+":
                    raise CannotRun(f"{patch.name}: bad hunk line '{line}'")
                index += 1

            places = [start for start in range(len(text) - len(old) + 1)
                      if text[start:start + len(old)] == old]
            if len(places) != 1:
                raise CannotRun(f"{patch.name}: hunk matches {name} {len(places)} times")
            text[places[0]:places[0] + len(old)] = new

        path.write_text("\n".join(text) + "\n")


def bad_copy(rtl, build):
    copy = build / "bad"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(rtl, copy / "rtl")
    apply_patch(BAD_PATCH, copy)
    return copy / "rtl"


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

def rtl_sources(rtl):
    package = rtl / "mcdi_pkg.sv"
    others = sorted(path for path in rtl.glob("*.sv") if path != package)
    kit = sorted((rtl / "kit" / "sky130").glob("*.sv"))
    if not package.is_file() or not others or not kit:
        raise CannotRun(f"{rtl}: RTL or kit layer is missing")
    return [package] + others + kit


def write_file_list(path, sources):
    lines = ["-DFUNCTIONAL", "-DUNIT_DELAY="]
    lines += [str(source.resolve()) for source in sources]
    path.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Log
# ----------------------------------------------------------------------------

def judge(log_text):
    problems = []
    faults = []
    ports = {}
    verdicts = []

    for line in log_text.splitlines():
        line = line.strip()
        if ERROR_LINE.match(line):
            problems.append(f"simulator error: {line}")
            continue
        if not line.startswith("RESET_SIM"):
            continue
        if verdicts:
            problems.append(f"line after the verdict: {line}")
        port = PORT_LINE.match(line)
        fault = FAULT_LINE.match(line)
        verdict = VERDICT_LINE.match(line)
        if port:
            name = port.group(1)
            if name not in PORTS or name in ports:
                problems.append(f"unexpected port line: {line}")
            ports[name] = port
        elif fault:
            faults.append(line)
        elif verdict:
            verdicts.append(verdict.group(1))
        else:
            problems.append(f"cannot parse: {line}")

    if not ports and not verdicts:
        problems.append("the harness printed no results")
        return ports, faults, verdicts, problems

    for name in PORTS:
        port = ports.get(name)
        if port is None:
            problems.append(f"no result for {name}")
            continue
        if int(port.group(4)) == 0 or int(port.group(5)) == 0:
            problems.append(f"{name} was never sampled in one phase")
        if int(port.group(6)) or int(port.group(7)):
            problems.append(f"{name} failed: reset={port.group(2)} idle={port.group(3)} "
                            f"faults={port.group(6)}/{port.group(7)}")

    if len(verdicts) != 1:
        problems.append(f"{len(verdicts)} verdict lines, expected one")
    elif verdicts[0] == "FAIL" and not problems:
        problems.append("harness reports FAIL with no failed port")
    elif verdicts[0] == "PASS" and problems:
        problems.append("harness reports PASS but the log disagrees")

    return ports, faults, verdicts, problems


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def run(command, folder, log, timeout):
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(command, cwd=folder, stdout=stream,
                                       stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as reason:
            raise CannotRun(f"cannot start {command[0]}: {reason}")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", type=Path,
                        help="gate-level netlist of mcdi in place of the RTL")
    parser.add_argument("--bad", action="store_true",
                        help="run a copy of the RTL with the bad patch applied (must fail)")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl",
                        help="RTL folder (default rtl/)")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "reset_sim",
                        help="build folder (default build/reset_sim/)")
    parser.add_argument("--timeout", type=float, default=110.0,
                        help="wall-clock limit of the simulation in seconds")
    args = parser.parse_args()

    if args.netlist and args.bad:
        parser.error("--netlist and --bad exclude each other")
    variant = "netlist" if args.netlist else "bad" if args.bad else "rtl"
    build = args.build.resolve()
    folder = build / variant

    log = folder / "sim.log"
    try:
        command = simulator_command()
        cells, macros = kit_folders()
        folder.mkdir(parents=True, exist_ok=True)
        models = quiet_models(macros, build)

        if args.netlist:
            if not args.netlist.is_file():
                raise CannotRun(f"netlist {args.netlist} is missing")
            design = [args.netlist]
        elif args.bad:
            design = rtl_sources(bad_copy(args.rtl.resolve(), build))
        else:
            design = rtl_sources(args.rtl.resolve())

        file_list = folder / "files.f"
        kit = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"] + models
        write_file_list(file_list, design + kit + [HARNESS])

        command += ["-f", str(file_list), "--top", TOP]
        print(f"reset_sim: {variant}: {shlex.join(command)}")
        status = run(command, folder, log, args.timeout)
    except CannotRun as reason:
        print(f"reset_sim: FAIL ({variant}): {reason}")
        return 2

    ports, faults, verdicts, problems = judge(log.read_text(errors="replace"))
    if status is None:
        problems.insert(0, f"time-out after {args.timeout:g} s")
    elif status < 0:
        problems.insert(0, f"simulator ended by signal {-status}")
    elif status != 0:
        problems.insert(0, f"simulator exit status {status}")

    for name in PORTS:
        if name in ports:
            port = ports[name]
            print(f"  {name:<14} reset {port.group(2):<9} idle {port.group(3):<9} "
                  f"samples {port.group(4)}/{port.group(5):<5} faults {port.group(6)}/{port.group(7)}")
    for line in faults:
        print(f"  {line}")

    if problems:
        for problem in problems[:SHOWN_PROBLEMS]:
            print(f"reset_sim: {problem}")
        if len(problems) > SHOWN_PROBLEMS:
            print(f"reset_sim: {len(problems) - SHOWN_PROBLEMS} more problems in the log")
        print(f"reset_sim: FAIL ({variant}), log in {log}")
        return 1
    print(f"reset_sim: PASS ({variant})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
