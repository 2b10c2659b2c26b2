#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# latency_curve.py: workload throughput against memory read latency
# ----------------------------------------------------------------------------
"""Runs the workload case at several memory read latencies and core periods.

Every point runs on its own copy of tb/ in which the memory model's latency
lines are rewritten. The exit status is 0 only when every run ends with
BENCH PASS and a figure. Block start misses are listed, not failed.
"""

import argparse
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "design.json"
SIMULATOR_ENV = ROOT / "tools" / "simulator.env"
BENCH = ROOT / "tb"
MEMORY_FILE = "mcdi_tb_axi_memory.sv"
BENCH_FILE = "mcdi_tb.sv"
SRAMS = ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8")

READ_LINE = "localparam int unsigned READ_LATENCY   = {};"
WRITE_LINE = "localparam int unsigned WRITE_RESPONSE = {};"
BENCH_READ_LATENCY = 20
BENCH_WRITE_RESPONSE = 4
LATENCIES = (10, 20, 24, 28, 32, 40, 60)
WRITE_POINTS = ((20, 40),)
TARGET = 249.0

# The bench stops at the first block start miss, which would leave long
# latencies without a figure. The copy prints each miss under its own tag
# and carries on, while every other check still stops the run.
START_FAIL = 'fail($sformatf("first write of frame line'
START_NOTE = '$display("START MISS: %s", $sformatf("first write of frame line'
START_FAILS = 2

PASS_LINE = re.compile(r"^BENCH PASS\s*$")
FAIL_LINE = re.compile(r"^BENCH FAIL: (.*)$")
FIGURE_LINE = re.compile(r"^FIGURE mpixels_per_s (\S+)\s*$")
TIMED_LINE = re.compile(r"^NOTE block start latency: (\d+) groups timed\s*$")
MISS_LINE = re.compile(r"^START MISS: first write of frame line (\d+) at column (\d+) in core cycle (\d+), "
                       r"(\d+) cycles (late|early): window strip \d+ ended in cycle \d+, which sets cycle \d+\s*$")
MISS_TAG = re.compile(r"^START MISS:")
ERROR_LINE = re.compile(r"^(?:(?!warning|note|info)[^\s:]+(?::\d+)?:\s*)?%?(?:error|fatal)\b",
                        re.IGNORECASE)


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Simulator and sources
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


def design_sources(rtl):
    design = json.loads(DESIGN.read_text())
    patterns = [re.sub(r"^rtl/", "", pattern) for pattern in design["files"]]
    bench = design["bench"]
    for name in bench["files"]:
        if not name.startswith("tb/"):
            raise CannotRun(f"design.json: bench file {name} is not under tb/")
    return expand(patterns, rtl), bench


# ----------------------------------------------------------------------------
# Bench copies
# ----------------------------------------------------------------------------

def rewrite(path, old, new, expected):
    lines = path.read_text().splitlines(keepends=True)
    hits = [index for index, line in enumerate(lines) if line.lstrip().startswith(old)]
    if len(hits) != expected:
        raise CannotRun(f"{path}: '{old}' found on {len(hits)} lines, expected {expected}")
    for index in hits:
        lines[index] = lines[index].replace(old, new, 1)
    path.write_text("".join(lines))

    # Read back, so that a copy that kept its old value is never simulated
    lines = path.read_text().splitlines()
    if sum(line.lstrip().startswith(new) for line in lines) != expected:
        raise CannotRun(f"{path}: '{new}' is not on {expected} lines of the copy")
    if old != new and any(line.lstrip().startswith(old) for line in lines):
        raise CannotRun(f"{path}: '{old}' is still in the copy")


def bench_copy(source, folder, read_latency, write_response):
    copy = folder / "tb"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(source, copy)
    memory = copy / MEMORY_FILE
    rewrite(memory, READ_LINE.format(BENCH_READ_LATENCY), READ_LINE.format(read_latency), 1)
    rewrite(memory, WRITE_LINE.format(BENCH_WRITE_RESPONSE), WRITE_LINE.format(write_response), 1)
    rewrite(copy / BENCH_FILE, START_FAIL, START_NOTE, START_FAILS)
    return copy


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run(command, folder, log, timeout):
    started = time.monotonic()
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(command, cwd=folder, stdout=stream, stderr=subprocess.STDOUT,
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
    result = {"figure": None, "passes": 0, "failures": [], "errors": [], "timed": None, "misses": [],
              "problems": []}
    for line in text.splitlines():
        line = line.strip()
        figure = FIGURE_LINE.match(line)
        fail = FAIL_LINE.match(line)
        timed = TIMED_LINE.match(line)
        miss = MISS_LINE.match(line)
        if PASS_LINE.match(line):
            result["passes"] += 1
        elif figure:
            try:
                result["figure"] = float(figure.group(1))
            except ValueError:
                result["problems"].append(f"cannot read the figure in '{line}'")
        elif fail:
            result["failures"].append(fail.group(1))
        elif timed:
            result["timed"] = int(timed.group(1))
        elif miss:
            frame_line, column, cycle, cycles, direction = miss.groups()
            result["misses"].append({"line": int(frame_line), "column": int(column),
                                     "group": int(column) // 32, "cycle": int(cycle),
                                     "cycles": int(cycles), "direction": direction})
        elif MISS_TAG.match(line):
            result["problems"].append(f"cannot read the block start line '{line}'")
        elif ERROR_LINE.match(line):
            result["errors"].append(line)

    problems = result["problems"]
    if status is None:
        problems.append("time-out")
    elif status != 0:
        problems.append(f"exit status {status}")
    problems += [f"BENCH FAIL: {failure}" for failure in result["failures"]]
    if not result["failures"]:
        problems += [f"simulator error: {error}" for error in result["errors"]]
    if result["figure"] is None:
        problems.append("no FIGURE mpixels_per_s line")
    if status == 0 and result["passes"] != 1:
        problems.append(f"{result['passes']} BENCH PASS lines")
    if status == 0 and result["timed"] is None:
        problems.append("no count of timed groups")
    return result


def run_point(context, period, read_latency, write_response):
    folder = context["build"] / f"period_{period:g}" / f"read{read_latency}_write{write_response}"
    folder.mkdir(parents=True, exist_ok=True)
    copy = bench_copy(context["bench_source"], folder, read_latency, write_response)
    bench_files = [copy / Path(name).relative_to("tb") for name in context["bench"]["files"]]
    file_list = folder / "files.f"
    lines = ["-DFUNCTIONAL", "-DUNIT_DELAY="] + [str(path) for path in context["sources"] + bench_files]
    file_list.write_text("\n".join(lines) + "\n")

    command = context["simulator"] + ["-f", str(file_list), "--top", context["bench"]["top"],
                                      "--timescale", context["bench"].get("timescale", "1ns/1ps"),
                                      "+test=workload", f"+period_ns={period:g}",
                                      f"+cases={context['cases']}"]
    log = folder / "sim.log"
    status, seconds = run(command, folder, log, context["timeout"])
    result = judge(log.read_text(errors="replace"), status)
    result.update(period=period, read_latency=read_latency, write_response=write_response,
                  seconds=round(seconds, 1), log=str(log))
    state = "FAIL" if result["problems"] else "done"
    figure = "none" if result["figure"] is None else f"{result['figure']:.1f}"
    print(f"latency_curve: {period:g} ns, read {read_latency}, write {write_response}: {state}, "
          f"{figure} Mpixel/s, {len(result['misses'])} block start misses, {seconds:.1f} s", flush=True)
    return result


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def miss_summary(result):
    if result["timed"] is None:
        return "-"
    if not result["misses"]:
        return f"none of {result['timed']} groups"
    kinds = {}
    for miss in result["misses"]:
        key = (miss["direction"], miss["cycles"])
        kinds[key] = kinds.get(key, 0) + 1
    parts = [f"{count} {direction} by {cycles}" for (direction, cycles), count in sorted(kinds.items())]
    return f"{len(result['misses'])} of {result['timed']} groups: " + ", ".join(parts)


def highest_latency(points):
    if not points:
        return None, "no point at the bench's write response"
    points = sorted(points)
    if points[-1][1] >= TARGET:
        return None, f"not reached: {points[-1][1]:.1f} Mpixel/s at the longest point, {points[-1][0]} cycles"
    if points[0][1] < TARGET:
        return None, f"below the shortest point: {points[0][1]:.1f} Mpixel/s at {points[0][0]} cycles"
    for (low, low_figure), (high, high_figure) in reversed(list(zip(points, points[1:]))):
        if low_figure >= TARGET > high_figure:
            latency = low + (low_figure - TARGET) * (high - low) / (low_figure - high_figure)
            return latency, f"interpolated linearly between {low} cycles ({low_figure:.1f}) and " \
                            f"{high} cycles ({high_figure:.1f})"
    return None, "no crossing found"


def report(results, rtl):
    lines = ["The bench column gives the committed testbench's verdict, which stops at the first",
             "block start miss. Each run here carried on past the misses, and its frames are",
             "correct when every check of the case passed.", "", ""]
    for period in sorted({result["period"] for result in results}, reverse=True):
        rows = sorted((result for result in results if result["period"] == period),
                      key=lambda result: (result["write_response"] != BENCH_WRITE_RESPONSE,
                                          result["read_latency"], result["write_response"]))
        lines += [f"core_clk {period:g} ns, workload case, RTL {rtl}", "",
                  f"  {'read latency':>17} {'write':>9} {'Mpixel/s':>9}  {'bench':<6} {'frames':<8} "
                  f"{'seconds':>7}  block start misses",
                  f"  {'cycles':>6} {'ns':>10} {'response':>9}"]
        for result in rows:
            figure = "none" if result["figure"] is None else f"{result['figure']:.1f}"
            if result["problems"]:
                verdict, frames = "ERROR", "-"
            else:
                verdict, frames = ("FAIL" if result["misses"] else "PASS"), "correct"
            lines.append(f"  {result['read_latency']:>6} {result['read_latency'] * period:>10.1f} "
                         f"{result['write_response']:>9} {figure:>9}  {verdict:<6} {frames:<8} "
                         f"{result['seconds']:>7.1f}  {miss_summary(result)}")
        lines.append("")

        missed = [result for result in rows if result["misses"]]
        if missed:
            lines.append("  Groups whose first write missed the block start edge:")
            for result in missed:
                lines.append(f"    read {result['read_latency']}, write {result['write_response']}")
                for miss in result["misses"]:
                    lines.append(f"      core cycle {miss['cycle']:>6}  frame line {miss['line']:>3}  "
                                 f"column {miss['column']:>3}  group {miss['group']:>2}  "
                                 f"{miss['cycles']} cycles {miss['direction']}")
            lines.append("")

        points = [(result["read_latency"], result["figure"]) for result in rows
                  if result["write_response"] == BENCH_WRITE_RESPONSE and result["figure"] is not None
                  and not result["problems"]]
        latency, how = highest_latency(points)
        if latency is None:
            lines.append(f"  Highest read latency at {TARGET:.0f} Mpixel/s or more: {how}.")
        else:
            lines.append(f"  Highest read latency at {TARGET:.0f} Mpixel/s or more: {latency:.1f} cycles "
                         f"({latency * period:.0f} ns), {how}.")
        lines += ["", ""]

    failed = [result for result in results if result["problems"]]
    for result in failed:
        lines.append(f"{result['period']:g} ns, read {result['read_latency']}, write "
                     f"{result['write_response']}: {'; '.join(result['problems'])} (log {result['log']})")
    return "\n".join(lines).rstrip() + "\n"


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# A copy of tb/ without the latency line, and one with it twice, must both
# be refused before anything is simulated.
def self_test(build):
    folder = build / "self_test"
    if folder.exists():
        shutil.rmtree(folder)
    line = READ_LINE.format(BENCH_READ_LATENCY)
    failures = 0

    try:
        bench_copy(BENCH, folder / "intact", 28, BENCH_WRITE_RESPONSE)
        print("latency_curve: self-test: intact bench accepted")
    except CannotRun as reason:
        print(f"latency_curve: self-test: FAIL: intact bench refused: {reason}")
        failures += 1

    for name, change in (("missing", lambda text: text.replace(line, "")),
                         ("doubled", lambda text: text.replace(line, line + "\n  " + line))):
        source = folder / f"{name}_source"
        shutil.copytree(BENCH, source)
        memory = source / MEMORY_FILE
        memory.write_text(change(memory.read_text()))
        try:
            bench_copy(source, folder / name, 28, BENCH_WRITE_RESPONSE)
            print(f"latency_curve: self-test: FAIL: bench with the latency line {name} accepted")
            failures += 1
        except CannotRun as reason:
            print(f"latency_curve: self-test: bench with the latency line {name} refused: {reason}")

    if failures:
        print("latency_curve: self-test: FAIL")
        return 1
    print("latency_curve: self-test: PASS")
    return 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def write_point(text):
    read, _, write = text.partition(":")
    try:
        return int(read), int(write)
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not READ:WRITE in cycles")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder (default rtl/)")
    parser.add_argument("--period", type=float, action="append",
                        help="core_clk period in ns, repeatable (default 10)")
    parser.add_argument("--latency", type=int, action="append",
                        help="read latency in cycles, repeatable (default 10 20 24 28 32 40 60)")
    parser.add_argument("--write-response", type=write_point, action="append", metavar="READ:WRITE",
                        help="extra point with a write response, repeatable (default 20:40)")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "latency_curve",
                        help="build folder (default build/latency_curve/)")
    parser.add_argument("--jobs", type=int, default=4, help="simulations side by side, 1 to 4 (default 4)")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds a run (default 600)")
    parser.add_argument("--report", type=Path, help="report file (default BUILD/report.txt)")
    parser.add_argument("--self-test", action="store_true",
                        help="check that bench copies without the latency line are refused, and stop")
    args = parser.parse_args()

    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    if args.self_test:
        return self_test(build)

    if not 1 <= args.jobs <= 4:
        parser.error("--jobs must be 1 to 4")
    periods = args.period or [10.0]
    latencies = args.latency or list(LATENCIES)
    write_points = args.write_response or list(WRITE_POINTS)
    if any(period <= 0 for period in periods):
        parser.error("--period must be above 0")
    if any(value < 1 for value in latencies + [value for point in write_points for value in point]):
        parser.error("latencies and write responses must be 1 cycle or more")
    points = sorted({(latency, BENCH_WRITE_RESPONSE) for latency in latencies} | set(write_points))

    try:
        simulator = simulator_command()
        sources, bench = design_sources(args.rtl.resolve())
        sources += kit_models(build)
    except CannotRun as reason:
        print(f"latency_curve: FAIL: {reason}")
        return 2
    context = {"build": build, "bench_source": BENCH, "bench": bench, "sources": sources,
               "simulator": simulator, "cases": ROOT / bench["data"][0], "timeout": args.timeout}

    runs = [(period, read, write) for period in periods for read, write in points]
    print(f"latency_curve: {len(runs)} runs on {args.rtl}, {args.jobs} at a time, in {build}", flush=True)
    try:
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run_point, context, *point) for point in runs]
            results = [future.result() for future in futures]
    except CannotRun as reason:
        print(f"latency_curve: FAIL: {reason}")
        return 2

    rtl = args.rtl.resolve()
    text = report(results, rtl.relative_to(ROOT) if rtl.is_relative_to(ROOT) else rtl)
    report_file = args.report or build / "report.txt"
    report_file.parent.mkdir(parents=True, exist_ok=True)
    report_file.write_text(text)
    (build / "results.json").write_text(json.dumps(results, indent=1) + "\n")
    print()
    print(text)

    failed = [result for result in results if result["problems"]]
    if failed:
        print(f"latency_curve: FAIL: {len(failed)} of {len(results)} runs gave no valid figure, report {report_file}")
        return 1
    print(f"latency_curve: done, {len(results)} runs, report {report_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
