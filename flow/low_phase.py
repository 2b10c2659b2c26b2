#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# low_phase.py: core_clk low-phase need written into a timing model
# ----------------------------------------------------------------------------
"""Raises the low pulse width that a timing model asks of core_clk to the
low phase that the block needs at that corner. Every other line is copied as
it stands."""

import argparse
import re
import sys
from pathlib import Path

import settings

CLOCK = "core_clk"
SETTINGS = Path(__file__).with_name("views_settings.tcl")


class Refused(Exception):
    pass


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise Refused(f"the group on line {start + 1} is not closed")


def numbers(line):
    quoted = re.search(r'"([^"]*)"', line)
    if not quoted:
        raise Refused(f"no quoted values in: {line.strip()}")
    return [float(value) for value in quoted.group(1).split(",")]


def template_index(lines, name):
    for index, line in enumerate(lines):
        if re.match(rf"\s*lu_table_template\s*\(\s*{re.escape(name)}\s*\)", line):
            for inner in lines[index:group_end(lines, index)]:
                if re.match(r"\s*index_1\s*\(", inner):
                    return numbers(inner)
            raise Refused(f"template {name} has no index_1")
    raise Refused(f"no template {name}")


def need(points, transition):
    """Low phase at a clock transition, on straight lines between the
    points, held at the last point's width beyond it."""
    pairs = list(zip(points[0::2], points[1::2]))
    if transition >= pairs[-1][0]:
        return pairs[-1][1]
    for (low, low_width), (high, high_width) in zip(pairs, pairs[1:]):
        if transition <= high:
            share = max(transition - low, 0.0) / (high - low)
            return low_width + share * (high_width - low_width)
    return pairs[0][1]


def raise_low_phase(lines, points):
    """Lines with the fall constraint of the clock pin's pulse-width arc
    raised to the need of points; returns the lines and the values written."""
    start = next((index for index, line in enumerate(lines)
                  if re.match(rf'\s*pin\s*\(\s*"?{CLOCK}"?\s*\)\s*\{{', line)), None)
    if start is None:
        raise Refused(f"no pin {CLOCK}")
    end = group_end(lines, start)

    arc = None
    index = start + 1
    while index < end:
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", lines[index]):
            close = group_end(lines, index)
            if any(re.match(r"\s*timing_type\s*:\s*\"?min_pulse_width\"?\s*;", line)
                   for line in lines[index:close]):
                arc = (index, close)
                break
            index = close
        index += 1
    if arc is None:
        raise Refused(f"pin {CLOCK} has no min_pulse_width arc")

    table = next((index for index in range(*arc)
                  if re.match(r"\s*fall_constraint\s*\(", lines[index])), None)
    if table is None:
        raise Refused(f"the pulse-width arc of {CLOCK} has no fall_constraint")
    table_end = group_end(lines, table)
    template = re.match(r"\s*fall_constraint\s*\(\s*(\w+)\s*\)", lines[table]).group(1)
    own_index = [index for index in range(table, table_end) if re.match(r"\s*index_1\s*\(", lines[index])]
    transitions = numbers(lines[own_index[0]]) if own_index else template_index(lines, template)
    row = [index for index in range(table, table_end) if re.match(r"\s*values\s*\(", lines[index])]
    if len(row) != 1:
        raise Refused(f"the low pulse width of {CLOCK} is not one row of values")
    old = numbers(lines[row[0]])
    if len(old) != len(transitions):
        raise Refused(f"{len(old)} values against {len(transitions)} transitions in template {template}")

    new = [max(value, need(points, transition)) for value, transition in zip(old, transitions)]
    text = ",".join(f"{value:.5f}".rstrip("0").rstrip(".") for value in new)
    lines[row[0]] = re.sub(r'"[^"]*"', f'"{text}"', lines[row[0]], count=1)
    return lines, list(zip(transitions, old, new))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--corner", choices=["slow", "fast"], required=True)
    parser.add_argument("model", type=Path, help="timing model, rewritten in place")
    args = parser.parse_args()

    conf = settings.load(SETTINGS)
    figures = dict(zip(conf["core_clk_low_phase"][0::2], conf["core_clk_low_phase"][1::2]))
    try:
        lines, written = raise_low_phase(args.model.read_text().splitlines(keepends=True),
                                         figures[args.corner])
    except (Refused, OSError, ValueError) as error:
        sys.exit(f"low_phase: {error}")
    args.model.write_text("".join(lines))
    for transition, old, new in written:
        print(f"{CLOCK} low phase at {transition:.3f} ns transition: {old:.3f} -> {new:.3f} ns")


if __name__ == "__main__":
    main()
