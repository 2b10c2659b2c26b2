#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pad_models.py: timing model arcs moved to bound flat timing
# ----------------------------------------------------------------------------
"""Copies a timing model with the arcs of each optimistic pin moved by its
own difference from flat timing. Every other line is copied as it stands."""

import argparse
import re
import sys
from pathlib import Path

# Arcs moved at each corner
CORNERS = {
    "slow": {"checks": {"setup_rising", "recovery_rising"}, "output_group": "late", "output_sign": +1},
    "fast": {"checks": {"hold_rising", "removal_rising"}, "output_group": "early", "output_sign": -1},
}
CHECK_TABLES = {"rise_constraint", "fall_constraint"}
DELAY_TABLES = {"cell_rise", "cell_fall"}

# The model's note on its early clock-to-output groups
EARLY_NOTE = "Early times stand in the groups with an sdf_cond."

NUMBER = re.compile(r"-?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


class Refused(Exception):
    pass


def read_differences(path, corner):
    """{(pin, clock): (direction, difference)} of one corner."""
    differences = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip():
            continue
        match = re.fullmatch(r"difference (slow|fast) (\S+) (input|output) (\S+) ([-+]?\d+\.\d+)", line)
        if not match:
            raise Refused(f"{path} line {number} not understood: {line}")
        if match.group(1) == corner:
            differences[(match.group(2), match.group(4))] = (match.group(3), float(match.group(5)))
    if not differences:
        raise Refused(f"{path} gives no difference at the {corner} corner")
    return differences


def depth_change(line):
    return line.count("{") - line.count("}")


def moved_value(text, amount):
    value = float(text) + amount
    shown = f"{value:.6f}".rstrip("0").rstrip(".")
    return "0" if shown in ("-0", "") else shown


def move_tables(block, tables, amount):
    """The lines of a timing group with the values of the named tables moved;
    index lines and every other table are left alone."""
    moved = []
    table = None
    in_values = False
    count = 0
    for line in block:
        start = re.match(r"\s*(\w+)\s*\([^)]*\)\s*\{", line)
        if start and table is None and start.group(1) in tables:
            table = start.group(1)
        elif table is not None and re.match(r"\s*values\s*\(", line):
            in_values = True
        if table is not None and in_values:
            head, quoted = line.split("(", 1) if "values" in line else ("", line)
            quoted = re.sub(r'"[^"]*"', lambda part: NUMBER.sub(
                lambda number: moved_value(number.group(0), amount), part.group(0)), quoted)
            line = f"{head}({quoted}" if head else quoted
            count += 1
            if ");" in line:
                in_values = False
        if table is not None and not in_values and re.match(r"\s*\}", line):
            table = None
        moved.append(line)
    if count == 0:
        raise Refused("a timing group to move has none of the tables " + ", ".join(sorted(tables)))
    return moved


def attribute(block, name):
    for line in block[1:]:
        match = re.match(rf'\s*{name}\s*:\s*"?([^";]*)"?\s*;', line)
        if match:
            return match.group(1)
    return None


def pad(lines, corner, pads, output_groups=None):
    """Model lines with the arcs of every (pin, clock) in pads moved by its
    amount in ns; a negative amount makes the pin optimistic. An output's
    early or late clock-to-output group is moved as the corner has it, or
    those named in output_groups. Returns the lines and {(pin, clock):
    timing groups moved}."""
    rule = CORNERS[corner]
    output_groups = output_groups or {rule["output_group"]}
    if pads and not any(EARLY_NOTE in line for line in lines[:20]):
        raise Refused("the model does not state which groups hold the early times")
    result = []
    moved = {key: 0 for key in pads}
    pin = None
    direction = None
    pin_depth = None
    in_bus = False
    depth = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        pin_start = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if pin_start:
            pin, direction, pin_depth = pin_start.group(1), None, depth
        if re.match(r'\s*bus\s*\(', line):
            in_bus = True
        found = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if found and pin is not None:
            direction = found.group(1)

        if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            end = index
            level = 0
            while True:
                level += depth_change(lines[end])
                if level == 0:
                    break
                end += 1
                if end == len(lines):
                    raise Refused(f"the timing group on line {index + 1} is not closed")
            block = lines[index:end + 1]
            if pin is None:
                where = "a bus" if in_bus else "the cell"
                raise Refused(f"line {index + 1}: a timing group of {where}, outside any pin")
            clock = attribute(block, "related_pin")
            kind = attribute(block, "timing_type")
            key = (pin, clock)
            if key in pads:
                if direction == "input" and kind in rule["checks"]:
                    block = move_tables(block, CHECK_TABLES, pads[key])
                    moved[key] += 1
                elif direction == "output" and kind == "rising_edge":
                    group = "early" if attribute(block, "sdf_cond") is not None else "late"
                    if group in output_groups:
                        block = move_tables(block, DELAY_TABLES, rule["output_sign"] * pads[key])
                        moved[key] += 1
            result.extend(block)
            index = end + 1
            continue

        result.append(line)
        depth += depth_change(line)
        if pin is not None and depth <= pin_depth:
            pin = None
        if in_bus and depth <= 2:
            in_bus = False
        index += 1
    return result, moved


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--corner", choices=sorted(CORNERS), required=True)
    parser.add_argument("--differences", type=Path, required=True,
                        help="model minus flat slack of every pin, from the table of model_timing.tcl")
    parser.add_argument("model", type=Path, help="timing model as written")
    parser.add_argument("padded", type=Path, help="padded model to write")
    args = parser.parse_args()

    try:
        differences = read_differences(args.differences, args.corner)
        pads = {key: difference for key, (_, difference) in differences.items() if difference > 0}
        lines = args.model.read_text().splitlines(keepends=True)
        padded, moved = pad(lines, args.corner, pads)
    except (Refused, OSError, ValueError) as error:
        sys.exit(f"pad_models: {error}")
    unmoved = sorted(f"{pin} ({clock})" for (pin, clock), count in moved.items() if count == 0)
    if unmoved:
        sys.exit(f"pad_models: no arc to move for {', '.join(unmoved[:8])}"
                 + (f" and {len(unmoved) - 8} more" if len(unmoved) > 8 else ""))

    largest = max(pads.items(), key=lambda item: item[1]) if pads else (("none", "none"), 0.0)
    header = (f"/* padded by scripts/pad_models.py from {args.model} with {args.differences}: "
              f"{len(pads)} pins moved, at most {largest[1]:.3f} ns ({largest[0][0]}) */\n")
    args.padded.parent.mkdir(parents=True, exist_ok=True)
    args.padded.write_text(header + "".join(padded))

    inputs = sum(1 for key in pads if differences[key][0] == "input")
    print(f"{args.padded}: {len(pads)} of {len(differences)} pins moved ({inputs} inputs, "
          f"{len(pads) - inputs} outputs), at most {largest[1]:.3f} ns at {largest[0][0]} ({largest[0][1]})")


if __name__ == "__main__":
    main()
