#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad.py: a routed netlist with one AND gate made an OR
# ----------------------------------------------------------------------------
"""Copies a routed netlist with one logic gate changed, which the equivalence
check must reject.

The gate is the first AND2 of the motion estimator, by instance name, whose
output goes straight to the D pin of a flop. It becomes the OR2 of the same
drive, which has the same pins. The change is made on the netlist of the
current build, so that the check is held to the real layout.
"""

import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^ (sky130_fd_sc_hd__\w+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)", re.S)
UNIT = "\\u_core.u_estimator."


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()

    # Readers of each net, and the AND2 gates of the estimator
    readers = defaultdict(list)
    gates = []
    for match in INSTANCE.finditer(text):
        cell, name, pins = match.group(1), match.group(2), match.group(3)
        for pin, net in PIN.findall(pins):
            readers[net.strip()].append((cell, pin, name.strip().lstrip("\\")))
        if re.fullmatch(r"sky130_fd_sc_hd__and2_\d", cell) and name.startswith(UNIT):
            gates.append(match)

    # First gate that loads a flop's D pin
    chosen = None
    for match in sorted(gates, key=lambda gate: gate.group(2)):
        output = dict(PIN.findall(match.group(3))).get("X", "").strip()
        flops = [flop for cell, pin, flop in readers[output] if re.match(r"sky130_fd_sc_hd__s?df", cell) and pin == "D"]
        if flops:
            chosen = match
            break
    if chosen is None:
        sys.exit(f"no AND2 of {UNIT} drives a flop's D pin")

    cell = chosen.group(1)
    changed = cell.replace("__and2_", "__or2_")
    start = chosen.start(1)
    text = text[:start] + changed + text[start + len(cell):]

    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    gate = chosen.group(2).strip().lstrip("\\")
    print(f"wrote {target} with {gate} changed from {cell} to {changed}")
    print(f"flop {flops[0]}")


if __name__ == "__main__":
    main()
