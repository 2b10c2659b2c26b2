#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_cells.py: cell counts of a flat netlist by unit
# ----------------------------------------------------------------------------
"""Counts the cells of the synthesized netlist for each unit of the block.

Cells are named by the instance path of the module that they came from, so
the first path levels tell the unit. Macros are counted apart.
"""

import re
import sys
from collections import Counter
from pathlib import Path

# First match wins; the paths follow rtl/mcdi.sv and rtl/mcdi_core.sv
UNITS = [
    ("Motion estimator", r"u_core\.u_estimator\b"),
    ("Interpolation lanes", r"u_core\.g_lanes"),
    ("Processing core", r"u_core\b"),
    ("Fetch engine", r"u_fetch\b"),
    ("Register block", r"u_(regs|cdc)\b"),
    ("Top level", r""),
]
CELL = re.compile(r"^\s+(\w+)\s+\\?(\S+)\s*\(", re.M)


def main():
    text = Path(sys.argv[1]).read_text()
    counts = Counter()
    macros = Counter()
    for master, name in CELL.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        if "sram" in master:
            macros[master] += 1
            continue
        name = name.replace("\\", "")
        for unit, pattern in UNITS:
            if re.match(pattern, name):
                counts[unit] += 1
                break

    total = sum(counts.values())
    print(f"{'Unit':<22} {'Cells':>8} {'Share':>7}")
    for unit, _ in UNITS:
        print(f"{unit:<22} {counts[unit]:>8} {100 * counts[unit] / total:>6.1f}%")
    print(f"{'All cells':<22} {total:>8}")
    for master, count in sorted(macros.items()):
        print(f"{master:<40} {count:>3}")


if __name__ == "__main__":
    main()
