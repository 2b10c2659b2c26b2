#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_sim.py: scan shift simulation of the placed or routed netlist
# ----------------------------------------------------------------------------
"""Shifts a pattern through every scan chain of the placed or routed mcdi and judges it.

The exit status is 0 only when every chain of the chain list gives back the
pattern delayed by exactly its length, scan_out is 0 while scan_en is low,
and every line that the harness printed is understood. A check that cannot
run counts as a failure.
"""

import argparse
import os
import re
import shlex
import shutil
import signal
import random
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "scan_sim"
HARNESS = CASE / "scan_sim_tb.sv"
NETLIST_SCRIPT = CASE / "placed_netlist.tcl"
BAD_SWAPS = CASE / "swapped_scan_inputs.txt"
SIMULATOR_ENV = ROOT / "tools" / "simulator.env"
LAYOUT_ENV = ROOT / "tools" / "layout.env"
TOP = "scan_sim_tb"
PROBE = "scan_probe"

CHAINS = 8
MARGIN = 16
SEED = 2026
FUNCTION_SAMPLES = {"start": 1, "held": 1, "clocked": 4}
SRAMS = ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8")

SHIFT_LINE = re.compile(r"SCAN_SIM SHIFT (\d+) ([01xz]{8})$")
FUNCTION_LINE = re.compile(r"SCAN_SIM FUNCTION (start|held|clocked) ([01xz]{8})$")
FLOPS_LINE = re.compile(r"SCAN_SIM FLOPS (\d+) ([01xz]+)$")
DONE_LINE = re.compile(r"SCAN_SIM DONE (\d+)$")
WARNING_LINE = re.compile(r"^\S+:(?:\d+:)? warning: ", re.IGNORECASE)
ERROR_LINE = re.compile(r"\b(error|fatal)\b", re.IGNORECASE)
SHOWN_PROBLEMS = 12
SHOWN_MISMATCHES = 3

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
PASSING_CELLS = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate\w*|dlymetal\w*)_\d+$")


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Tools and kit
# ----------------------------------------------------------------------------

def tool_command(variable, env_file):
    command = os.environ.get(variable, "").strip()
    if not command and env_file.is_file():
        for line in env_file.read_text().splitlines():
            if line.lstrip().startswith("#"):
                continue
            name, _, value = line.partition("=")
            if name.strip() == variable:
                command = " ".join(shlex.split(value))
    if not command:
        raise CannotRun(f"no command: set {variable} or write it into {env_file}")

    # Leading NAME=VALUE words, as in a make variable, go to the environment
    words = shlex.split(command)
    settings = {}
    while words and re.match(r"^[A-Za-z_]\w*=", words[0]):
        name, _, value = words.pop(0).partition("=")
        settings[name] = value
    if not words:
        raise CannotRun(f"{variable} holds no command")
    return words, settings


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


def run(command, folder, log, timeout, settings=None):
    environment = dict(os.environ, **(settings or {}))
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(command, cwd=folder, stdout=stream, env=environment,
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


# ----------------------------------------------------------------------------
# Chains and netlist
# ----------------------------------------------------------------------------

# 'chain INDEX NAME ...', names in Tcl braces with the database's escapes
def read_chains(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        words = re.findall(r"\{([^{}]*)\}|(\S+)", line)
        words = [braced or bare for braced, bare in words]
        if len(words) < 3 or words[0] != "chain" or not words[1].isdigit():
            raise CannotRun(f"{path.name}:{number}: cannot parse the chain line")
        index = int(words[1])
        if index in chains:
            raise CannotRun(f"{path.name}:{number}: chain {index} is listed twice")
        chains[index] = [re.sub(r"\\(.)", r"\1", name) for name in words[2:]]

    missing = [index for index in range(CHAINS) if index not in chains]
    extra = sorted(index for index in chains if index >= CHAINS)
    if missing or extra:
        raise CannotRun(f"{path.name}: chains missing {missing or '-'}, unknown {extra or '-'}")
    return [chains[index] for index in range(CHAINS)]


def copy_inputs(database, chain_list, folder):
    for source in (database, chain_list):
        if not source.is_file():
            raise CannotRun(f"{source} is missing")

    # The chain list is written in the middle of the place stage and the
    # database at its end, so a newer list means the stage is running.
    if chain_list.stat().st_mtime > database.stat().st_mtime + 1:
        raise CannotRun(f"{chain_list.name} is newer than {database.name}: the place stage is running")
    copies = []
    for source in (database, chain_list):
        copy = folder / source.name
        shutil.copy2(source, copy)
        copies.append(copy)
    return copies


def write_netlist(database, netlist, folder, timeout):
    command, settings = tool_command("LAYOUT_COMMAND", LAYOUT_ENV)
    settings.update(SCAN_SIM_DB=str(database), SCAN_SIM_NETLIST=str(netlist))
    command += [str(NETLIST_SCRIPT)]
    log = folder / "netlist.log"
    if netlist.exists():
        netlist.unlink()
    print(f"scan_sim: netlist: {shlex.join(command)}")
    status = run(command, ROOT, log, timeout, settings)
    if status != 0 or not netlist.is_file():
        raise CannotRun(f"writing the netlist failed (status {status}), log in {log}")


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read_swaps(path):
    swaps = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 4 or words[0] != "swap" or not all(word.isdigit() for word in words[1:]):
            raise CannotRun(f"{path.name}:{number}: expected 'swap CHAIN FIRST SECOND'")
        swaps.append(tuple(int(word) for word in words[1:]))
    if not swaps:
        raise CannotRun(f"{path.name}: no swap")
    return swaps


def swap_scan_inputs(netlist, chains, swaps, copy):
    text = netlist.read_text()
    edits = []
    lengths = [len(chain) for chain in chains]
    for chain, first, second in swaps:
        if chain >= CHAINS or not 0 <= first < second < len(chains[chain]):
            raise CannotRun(f"swap {chain} {first} {second} lies outside the chains")
        spans = []
        for position in (first, second):
            name = verilog_name(chains[chain][position])
            head = re.compile(r"^\s*sky130_fd_sc_hd__sdf\w+\s+" + re.escape(name) + r"\s*\(", re.M)
            found = head.search(text)
            if not found:
                raise CannotRun(f"flop {chains[chain][position]} not found in {netlist.name}")
            end = text.index(");", found.end())
            pin = re.compile(r"\.SCD\(([^()]*)\)").search(text, found.end(), end)
            if not pin:
                raise CannotRun(f"flop {chains[chain][position]} has no SCD connection")
            spans.append(pin.span(1))
        nets = [text[start:end] for start, end in spans]
        edits += [(spans[0], nets[1]), (spans[1], nets[0])]
        lengths[chain] -= second - first
        print(f"scan_sim: bad: chain {chain}: scan inputs of flops {first} and {second} "
              f"swapped ({nets[0].strip()} <-> {nets[1].strip()})")

    for (start, end), net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    copy.write_text(text)
    return lengths


# Asynchronous set and reset pins of the scan flops whose net comes, through
# buffers and inverters only, from another flop. In shift such a pin follows
# the shifted data and can clear part of a chain.
def flop_driven_resets(netlist):
    drivers = {}
    flops = []
    for found in INSTANCE.finditer(netlist.read_text()):
        cell, name, body = found.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (cell, name.strip().lstrip("\\"), pins)
        if "__sdf" in cell:
            flops.append((name.strip().lstrip("\\"), pins))

    found = {}
    for name, pins in flops:
        for pin in ("RESET_B", "SET_B"):
            net = pins.get(pin)
            for _ in range(64):
                driver = drivers.get(net)
                if driver is None or not PASSING_CELLS.search(driver[0]):
                    break
                net = driver[2].get("A")
            if driver is not None and "__sdf" in driver[0]:
                found.setdefault(driver[1], []).append(name)
    return found


# ----------------------------------------------------------------------------
# Pattern
# ----------------------------------------------------------------------------

# A walking one, a random stretch and the complement of the walking one, each
# longer than the longest chain. Chain i carries its single 1 (later its
# single 0) at its own offset, so that chains of equal length that are
# crossed do not pass. The flops are read while the random stretch fills
# them, and the chains end full of ones.
def make_pattern(lengths):
    window = max(lengths) + MARGIN
    offsets = [4 * (index + 1) for index in range(CHAINS)]
    cycles = 3 * window + max(lengths)
    draw = random.Random(SEED)
    words = []
    for cycle in range(cycles):
        if window <= cycle < 2 * window:
            words.append(draw.getrandbits(CHAINS))
            continue
        word = 0
        for index, offset in enumerate(offsets):
            if cycle < window:
                bit = cycle == offset
            else:
                bit = cycle != 2 * window + offset
            word |= int(bit) << index
        words.append(word)
    return words, window, offsets


def write_pattern(path, words):
    path.write_text("".join(f"{word:02x}\n" for word in words))


# A second top that prints every chain's flops, first flop leftmost, when the
# harness takes its snapshot
def write_probe(path, chains):
    lines = [
        "// " + "-" * 76,
        f"// {path.name}: chain flop states, generated by scripts/scan_sim.py",
        "// " + "-" * 76,
        "",
        f"module {PROBE};",
        "",
        f"  always @({TOP}.snapshot) begin",
    ]
    for index, chain in enumerate(chains):
        pins = ",\n      ".join(f"{TOP}.dut.{verilog_name(name)}.Q" for name in chain)
        lines.append(f'    $display("SCAN_SIM FLOPS {index} %b", {{\n      {pins}\n    }});')
    lines += ["  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


# ----------------------------------------------------------------------------
# Log
# ----------------------------------------------------------------------------

def read_log(log_text, cycles):
    problems = []
    warnings = 0
    shift = {}
    function = {kind: [] for kind in FUNCTION_SAMPLES}
    flops = {}
    done = []

    for line in log_text.splitlines():
        line = line.strip()
        if not line:
            continue
        if WARNING_LINE.match(line):
            warnings += 1
            continue
        if ERROR_LINE.search(line) and not SHIFT_LINE.match(line):
            problems.append(f"simulator error: {line}")
            continue
        if not line.startswith("SCAN_SIM"):
            problems.append(f"cannot parse: {line}")
            continue
        if done:
            problems.append(f"line after the end: {line}")
        step = SHIFT_LINE.match(line)
        sample = FUNCTION_LINE.match(line)
        state = FLOPS_LINE.match(line)
        end = DONE_LINE.match(line)
        if step:
            cycle = int(step.group(1))
            if cycle in shift or cycle != len(shift):
                problems.append(f"shift cycle {cycle} out of order")
            shift[cycle] = step.group(2)
        elif sample:
            function[sample.group(1)].append(sample.group(2))
        elif state:
            if int(state.group(1)) in flops:
                problems.append(f"flops of chain {state.group(1)} printed twice")
            flops[int(state.group(1))] = state.group(2)
        elif end:
            done.append(int(end.group(1)))
        else:
            problems.append(f"cannot parse: {line}")

    if done != [cycles]:
        problems.append(f"harness ended with {done or 'no end line'}, expected {cycles} cycles")
    if len(shift) != cycles + 1:
        problems.append(f"{len(shift)} shift samples, expected {cycles + 1}")
    for kind, count in FUNCTION_SAMPLES.items():
        values = function[kind]
        if len(values) != count:
            problems.append(f"{len(values)} function samples '{kind}', expected {count}")
        for value in values:
            if value != "00000000":
                problems.append(f"scan_out is {value} with scan_en low ({kind})")
    return shift, flops, warnings, problems


# Column i of the 8-bit samples is chain i, most significant bit first
def judge_outputs(index, length, shift, words, window, offset, cycles):
    mismatches = []
    for cycle in range(length, cycles + 1):
        if cycle not in shift:
            continue
        expected = "1" if words[cycle - length] >> index & 1 else "0"
        seen = shift[cycle][7 - index]
        if seen != expected:
            mismatches.append((cycle, seen, expected))

    # The flops start unknown, so the first known sample, the first 1 and the
    # last 0 each tell the real delay of a chain that is only a delay line
    column = [(cycle, shift[cycle][7 - index]) for cycle in sorted(shift)]
    known = [cycle for cycle, bit in column if bit in "01"]
    ones = [cycle for cycle, bit in column if bit == "1"]
    zeros = [cycle for cycle, bit in column if bit == "0"]
    delays = {
        known[0] if known else None,
        ones[0] - offset if ones else None,
        zeros[-1] - 2 * window - offset if zeros else None,
    }
    return mismatches, sorted(delay for delay in delays if delay is not None)


# At the snapshot of cycle c, flop k of a chain holds pattern word c - 1 - k
def judge_flops(index, length, state, words, snapshot):
    if state is None or len(state) != length:
        return None
    wrong = []
    for position, seen in enumerate(state):
        expected = "1" if words[snapshot - 1 - position] >> index & 1 else "0"
        if seen != expected:
            wrong.append(position)
    return wrong


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", type=Path, default=ROOT / "build" / "place" / "3_place.odb",
                        help="placed database (default build/place/3_place.odb)")
    parser.add_argument("--chains", type=Path, default=ROOT / "build" / "place" / "scan_chains.txt",
                        help="chain list of the place stage (default build/place/scan_chains.txt)")
    parser.add_argument("--netlist", type=Path,
                        help="netlist already written from the database named by --db")
    parser.add_argument("--bad", action="store_true",
                        help="swap the scan inputs listed in tests/cases/scan_sim (must fail)")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "scan_sim",
                        help="build folder (default build/scan_sim/)")
    parser.add_argument("--timeout", type=float, default=120.0,
                        help="wall-clock limit of each tool run in seconds")
    args = parser.parse_args()

    variant = "bad" if args.bad else "good"
    build = args.build.resolve()
    folder = build / variant
    log = folder / "sim.log"
    started = time.monotonic()
    try:
        simulator, simulator_settings = tool_command("SIMULATOR_COMMAND", SIMULATOR_ENV)
        cells, macros = kit_folders()
        folder.mkdir(parents=True, exist_ok=True)

        # Database and chain list are copied first, since the flow may
        # rewrite them while this runs
        if args.netlist:
            if not args.netlist.is_file() or not args.chains.is_file():
                raise CannotRun(f"{args.netlist} or {args.chains} is missing")
            chain_list = folder / args.chains.name
            shutil.copy2(args.chains, chain_list)
            netlist = args.netlist.resolve()
        else:
            database, chain_list = copy_inputs(args.db.resolve(), args.chains.resolve(), build)
            netlist = build / "placed.v"
            write_netlist(database, netlist, build, args.timeout)
        chains = read_chains(chain_list)
        listed = [len(chain) for chain in chains]
        swapped = listed

        if args.bad:
            bad_netlist = folder / "placed_bad.v"
            swapped = swap_scan_inputs(netlist, chains, read_swaps(BAD_SWAPS), bad_netlist)
            netlist = bad_netlist

        # The expectation always comes from the chain list, so a bad netlist
        # is judged against the chains it should have had
        words, window, offsets = make_pattern(listed)
        cycles = len(words)
        pattern = folder / "pattern.hex"
        write_pattern(pattern, words)

        # Flops get a 1 ns clock-to-output delay. With none, whether a flop
        # behind a clock gate sees the new value of a neighbour on the ungated
        # clock would depend on the simulator's event order.
        models = quiet_models(macros, build)
        probe = folder / f"{PROBE}.sv"
        write_probe(probe, chains)
        file_list = folder / "files.f"
        sources = [netlist, cells / "primitives.v", cells / "sky130_fd_sc_hd.v"] + models
        sources += [HARNESS, probe]
        file_list.write_text("\n".join(["-DFUNCTIONAL", "-DUNIT_DELAY=#1"]
                                       + [str(source) for source in sources]) + "\n")

        command = simulator + ["-f", str(file_list), "--top", TOP, "--top", PROBE,
                               f"+pattern={pattern}", f"+cycles={cycles}",
                               f"+snapshot={2 * window}"]
        print(f"scan_sim: {variant}: {shlex.join(command)}")
        simulated = time.monotonic()
        status = run(command, folder, log, args.timeout, simulator_settings)
        simulated = time.monotonic() - simulated
    except CannotRun as reason:
        print(f"scan_sim: FAIL ({variant}): {reason}")
        return 2

    shift, flops, warnings, problems = read_log(log.read_text(errors="replace"), cycles)
    if status is None:
        problems.insert(0, f"time-out after {args.timeout:g} s")
    elif status < 0:
        problems.insert(0, f"simulator ended by signal {-status}")
    elif status != 0:
        problems.insert(0, f"simulator exit status {status}")

    print(f"  {cycles} shift cycles, walking one, random and complement over {window} cycles each, "
          f"simulated in {simulated:.0f} s")
    print(f"  {'chain':<6}{'flops':>7}{'samples':>9}{'wrong':>7}{'delay':>16}{'wrong flops':>13}  result")
    complete = len(shift) == cycles + 1
    notes = []
    for index, length in enumerate(listed):
        mismatches, delays = judge_outputs(index, length, shift, words, window,
                                           offsets[index], cycles)
        wrong = judge_flops(index, length, flops.get(index), words, 2 * window)
        checked = max(0, cycles + 1 - length)
        delay = "/".join(str(delay) for delay in delays) or "-"
        passed = complete and not mismatches and wrong == []
        print(f"  {index:<6}{length:>7}{checked:>9}{len(mismatches):>7}{delay:>16}"
              f"{'-' if wrong is None else len(wrong):>13}  {'pass' if passed else 'FAIL'}")

        if swapped[index] != length:
            verdict = "matches" if delays == [swapped[index]] else "does not match"
            notes.append(f"bad: chain {index} delay {delay} {verdict} the {swapped[index]} "
                         f"flops left by the swaps")
        if passed or not complete:
            continue
        problems.append(f"chain {index}: {len(mismatches)} of {checked} samples wrong, "
                        f"delay {delay} where the list has {length} flops")
        for cycle, seen, expected in mismatches[:SHOWN_MISMATCHES]:
            problems.append(f"chain {index}: cycle {cycle} gave {seen}, expected {expected}")
        if wrong is None:
            problems.append(f"chain {index}: no flop states of {length} flops in the log")
        elif wrong:
            problems.append(f"chain {index}: {len(wrong)} flops hold a wrong value, the first is "
                            f"flop {wrong[0]} ({chains[index][wrong[0]]}) = {flops[index][wrong[0]]}")
    if warnings:
        print(f"  {warnings} simulator warnings in the log")

    chain_of = {name: index for index, chain in enumerate(chains) for name in chain}
    for source, targets in sorted(flop_driven_resets(netlist).items()):
        indices = sorted({chain_of.get(name, -1) for name in targets})
        notes.append(f"{len(targets)} asynchronous set or reset pins follow flop {source} "
                     f"(chain {', '.join(str(index) for index in indices)})")
    for note in notes:
        print(f"scan_sim: {note}")

    if problems:
        for problem in problems[:SHOWN_PROBLEMS]:
            print(f"scan_sim: {problem}")
        if len(problems) > SHOWN_PROBLEMS:
            print(f"scan_sim: {len(problems) - SHOWN_PROBLEMS} more problems")
        print(f"scan_sim: FAIL ({variant}) after {time.monotonic() - started:.0f} s, log in {log}")
        return 1
    print(f"scan_sim: PASS ({variant}) after {time.monotonic() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
