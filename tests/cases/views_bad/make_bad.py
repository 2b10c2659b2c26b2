#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad.py: a LEF abstract and both models with five view faults
# ----------------------------------------------------------------------------
"""Copies the LEF abstract and the timing models with five faults that
check_views.py must find. axi_bready is taken out of the LEF and the slow
model, axi_awaddr[7] moves to the south edge of the LEF, and the setup arc
of fs_main leaves the slow model. The slow model asks 0.1 ns less low phase
of core_clk at its largest clock transition, and the fast model loses the
pulse-width arc of core_clk. The faults are made on the views of the current
build, so that the check is held to the real views rather than a stand-in.
"""

import re
import sys
from pathlib import Path

REMOVED_PIN = "axi_bready"
MOVED_PIN = "axi_awaddr[7]"
TIMED_PIN = "fs_main"
CLOCK_PIN = "core_clk"
LOW_PHASE_CUT = 0.1


def group_end(lines, start):
    """Index of the line that closes the Liberty group opened on line start."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    sys.exit(f"the group on line {start + 1} is not closed")


def liberty_group(lines, pattern, start=0, stop=None):
    for index in range(start, len(lines) if stop is None else stop):
        if re.match(pattern, lines[index]):
            return index
    sys.exit(f"no line matches {pattern}")


def pulse_width_arc(lines):
    """First and last line of the clock pin's min_pulse_width group."""
    start = liberty_group(lines, rf'\s*pin\("{re.escape(CLOCK_PIN)}"\)')
    end = group_end(lines, start)
    kind = liberty_group(lines, r"\s*timing_type : min_pulse_width;", start, end)
    timing = max(index for index in range(start, kind) if re.match(r"\s*timing\(\)", lines[index]))
    return timing, group_end(lines, timing)


def main():
    lef, model, fast, folder = (Path(argument) for argument in sys.argv[1:5])
    folder.mkdir(parents=True, exist_ok=True)

    # LEF: one pin out, one pin to the south edge
    text = lef.read_text()
    text, removed = re.subn(rf"  PIN {re.escape(REMOVED_PIN)}\n.*?  END {re.escape(REMOVED_PIN)}\n", "", text, flags=re.S)
    if removed != 1:
        sys.exit(f"{REMOVED_PIN} appears {removed} times in {lef}")
    pin = re.search(rf"  PIN {re.escape(MOVED_PIN)}\n.*?  END {re.escape(MOVED_PIN)}\n", text, re.S)
    if not pin:
        sys.exit(f"no pin {MOVED_PIN} in {lef}")
    moved, count = re.subn(r"(RECT\s+[\d.]+) [\d.]+ ([\d.]+) [\d.]+ ;", r"\1 0 \2 1 ;", pin.group(0))
    if count == 0:
        sys.exit(f"{MOVED_PIN} has no rectangle")
    text = text.replace(pin.group(0), moved)
    (folder / lef.name).write_text(text)

    # Slow model: the same pin out, and one setup arc
    lines = model.read_text().splitlines(keepends=True)
    start = liberty_group(lines, rf'\s*pin\("{re.escape(REMOVED_PIN)}"\)')
    del lines[start:group_end(lines, start) + 1]
    start = liberty_group(lines, rf'\s*pin\("{re.escape(TIMED_PIN)}"\)')
    end = group_end(lines, start)
    setup = liberty_group(lines, r"\s*timing_type : setup_rising;", start, end)
    timing = max(index for index in range(start, setup) if re.match(r"\s*timing\(\)", lines[index]))
    del lines[timing:group_end(lines, timing) + 1]

    # Slow model: less low phase at the largest transition
    timing, end = pulse_width_arc(lines)
    table = liberty_group(lines, r"\s*fall_constraint\(", timing, end)
    row = liberty_group(lines, r"\s*values\(", table, end)
    widths = re.search(r'"([^"]*)"', lines[row]).group(1).split(",")
    widths[-1] = f"{float(widths[-1]) - LOW_PHASE_CUT:.5f}"
    lines[row] = re.sub(r'"[^"]*"', '"' + ",".join(widths) + '"', lines[row], count=1)
    (folder / model.name).write_text("".join(lines))

    # Fast model: no pulse-width arc on the clock
    lines = fast.read_text().splitlines(keepends=True)
    timing, end = pulse_width_arc(lines)
    del lines[timing:end + 1]
    (folder / fast.name).write_text("".join(lines))

    print(f"wrote {folder / lef.name}, {folder / model.name} and {folder / fast.name}: {REMOVED_PIN} removed, "
          f"{MOVED_PIN} on the south edge, setup arc of {TIMED_PIN} removed, low phase of {CLOCK_PIN} "
          f"{LOW_PHASE_CUT} ns short at ss, no pulse-width arc of {CLOCK_PIN} at ff")


if __name__ == "__main__":
    main()
