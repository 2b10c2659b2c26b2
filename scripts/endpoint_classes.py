#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# endpoint_classes.py: failing ends grouped by path class
# ----------------------------------------------------------------------------
"""Groups the ends of scripts/endpoint_slack.tcl by the classes of the timing
plan, with their count and worst slack. Ends that fit no class are grouped by
the units of their start and end."""

import argparse
import re
import sys
from pathlib import Path

CLASSES = [
    ("candidate address sum", r"", r"u_estimator\.win_p1_addr"),
    ("window bank address", r"u_estimator\.winner_index", r"u_window\.u_bank\d\.u_macro/addr0"),
    ("half-cycle SRAM read", r"\.u_macro/(clk|dout)[01]", r""),
    ("core_rst_n recovery", r"^core_rst_n$", r""),
    ("fabric_rst_n recovery", r"^fabric_rst_n$", r""),
    ("AXI4 input port", r"^axi_", r""),
    ("AXI4 output port", r"", r"^axi_"),
    ("SRAM input pin", r"", r"\.u_macro/"),
]


def unit(name):
    parts = re.split(r"[./]", name)
    kept = [part for part in parts[:-1] if part.startswith(("u_", "g_"))]
    return ".".join(kept[:3]) or "top"


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if start_pattern and not re.search(start_pattern, start):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        return name
    return f"other: {unit(start)} to {unit(end)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--below", type=float, default=0.0, help="count ends below this slack, ns")
    args = parser.parse_args()

    path = Path(args.table)
    if not path.is_file():
        sys.exit(f"FAIL: {path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["slack", "clock", "startpoint", "endpoint"]:
        sys.exit(f"FAIL: {path} has no header line")

    classes = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"FAIL: {path}:{number}: cannot read '{line}'")
        try:
            slack = float(fields[0])
        except ValueError:
            sys.exit(f"FAIL: {path}:{number}: slack '{fields[0]}' is not a number")
        if slack >= args.below:
            continue
        name = classify(fields[2], fields[3])
        entry = classes.setdefault(name, [0, slack, fields[2], fields[3]])
        entry[0] += 1
        if slack < entry[1]:
            entry[1:] = [slack, fields[2], fields[3]]

    total = sum(entry[0] for entry in classes.values())
    print(f"{total} ends below {args.below:.3f} ns in {path}")
    print(f"{'class':<52} {'ends':>6} {'worst':>8}  worst path")
    for name, (count, slack, start, end) in sorted(classes.items(), key=lambda item: item[1][1]):
        print(f"{name:<52} {count:>6} {slack:>8.3f}  {start} -> {end}")


if __name__ == "__main__":
    main()
