#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_table.py: synthesis figures of both kits for the port note
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import sys
from decimal import ROUND_HALF_UP, Decimal
from pathlib import Path

# Kit, report folder and log under the build folder, standard-cell prefix
KITS = [
    ("sky130", "synth", "synth.log", "sky130_fd_sc_hd__"),
    ("IHP SG13G2", "synth_ihp", "synth_ihp.log", "sg13g2_"),
]

RESULTS = {
    "cells": re.compile(r"^cells (\d+)$", re.M),
    "registers": re.compile(r"^registers (\d+)$", re.M),
    "area": re.compile(r"^area ([\d.]+)$", re.M),
    "worst slack": re.compile(r"^worst slack (-?[\d.]+)$", re.M),
}
HIERARCHY = "=== design hierarchy ==="
TOTAL = re.compile(r"^\s+(\d+)\s+([\d.]+) cells$")
CELL = re.compile(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$")
SUMMARY = re.compile(r"(\d+) cells, (\d+) of them registers, area ([\d.]+);(.*)$", re.M)

# Only a clock that is met is parsed. A missed clock is worded differently
# and stops the table rather than showing a wrong sign.
SPARE = re.compile(r"\bmet with ([\d.]+) ns to spare\b")


class CannotRun(Exception):
    pass


def read(path):
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    return path.read_text(errors="replace")


def results(path):
    text = read(path)
    figures = {}
    for key, pattern in RESULTS.items():
        match = pattern.search(text)
        if not match:
            raise CannotRun(f"{path}: no '{key}' figure")
        figures[key] = match.group(1)
    return figures


def hierarchy(path, prefix):
    """Totals and macros of the flat cell list that ends the report."""
    lines = read(path).splitlines()
    if HIERARCHY not in lines:
        raise CannotRun(f"{path}: no '{HIERARCHY}' section")
    rows = iter(lines[lines.index(HIERARCHY) + 1:])
    total = None
    for line in rows:
        if line.strip():
            total = TOTAL.match(line)
            break
    if not total:
        raise CannotRun(f"{path}: no cell total under '{HIERARCHY}'")

    cells = area = 0.0
    macros = macro_area = 0.0
    for line in rows:
        if not line.strip():
            break
        match = CELL.match(line)
        if not match:
            raise CannotRun(f"{path}: unparsed line '{line.strip()}'")
        count, cell_area, name = int(match.group(1)), float(match.group(2)), match.group(3)
        cells += count
        area += cell_area
        if not name.startswith(prefix):
            macros += count
            macro_area += cell_area

    if cells != int(total.group(1)) or abs(area - float(total.group(2))) > 0.01:
        raise CannotRun(f"{path}: the cell list adds up to {cells:.0f} cells and {area:.3f} um2, "
                        f"not the {total.group(1)} and {total.group(2)} of its total")
    if not macros:
        raise CannotRun(f"{path}: no macro among the cells (standard cells start with {prefix})")
    return int(cells), area, int(macros), macro_area


def estimate(path):
    """Cells, registers and slack of the log's summary line."""
    text = read(path)
    summary = SUMMARY.search(text)
    if not summary:
        raise CannotRun(f"{path}: no summary line with cells, registers and area")
    spare = SPARE.search(summary.group(4))
    if not spare:
        raise CannotRun(f"{path}: unparsed slack in '{summary.group(0).strip()}'")
    return int(summary.group(1)), int(summary.group(2)), spare.group(1)


def head_commit(root):
    git = root / ".git"
    if git.is_file():
        git = (root / read(git).split(":", 1)[1].strip()).resolve()
    common = git
    if (git / "commondir").is_file():
        common = (git / read(git / "commondir").strip()).resolve()
    head = read(git / "HEAD").strip()
    if not head.startswith("ref: "):
        return head[:7]
    ref = head[len("ref: "):]
    for folder in (git, common):
        if (folder / ref).is_file():
            return read(folder / ref).strip()[:7]
    packed = common / "packed-refs"
    if packed.is_file():
        for line in read(packed).splitlines():
            fields = line.split()
            if len(fields) == 2 and fields[1] == ref:
                return fields[0][:7]
    raise CannotRun(f"no commit found for {ref}; give --commit")


def known_run(runs, name):
    with open(runs, newline="") as table:
        names = {row["run"] for row in csv.DictReader(table)}
    if name not in names:
        raise CannotRun(f"run {name} is not in {runs}")


def signed(text):
    return f"+{text}" if float(text) > 0 else text


def kit_row(build, kit, folder, log, prefix):
    report = results(build / folder / "results.rpt")
    cells, area, macros, macro_area = hierarchy(build / folder / "cells_by_module.rpt", prefix)
    if cells != int(report["cells"]) or abs(area - float(report["area"])) > 0.01:
        raise CannotRun(f"{build / folder}: cells_by_module.rpt and results.rpt disagree "
                        f"({cells} and {report['cells']} cells)")
    log_cells, log_registers, spare = estimate(build / log)
    if (log_cells, log_registers) != (cells, int(report["registers"])):
        raise CannotRun(f"{build / log} gives {log_cells} cells and {log_registers} registers, "
                        f"the reports {cells} and {report['registers']}: not the same run")

    ideal = Decimal(report["worst slack"]).quantize(Decimal("0.001"), ROUND_HALF_UP)
    return [
        kit,
        f"{cells - macros:,}",
        f"{int(report['registers']):,}",
        f"{macros}",
        f"{(area - macro_area) / 1e6:.3f}",
        signed(spare),
        signed(str(ideal)),
    ]


def table(header, rows):
    columns = list(zip(*([line for line in header] + rows)))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = " ".join("=" * width for width in widths)
    out = [rule]
    out += [" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in header]
    out.append(rule)
    out += [" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in rows]
    out.append(rule)
    return out


def main():
    parser = argparse.ArgumentParser(description="Writes the port table of doc/port.rst from the "
                                     "synthesis reports and logs of both kits.")
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--run", required=True, help="run of runs/runs.csv that read these netlists")
    parser.add_argument("--runs", type=Path, default=Path("runs/runs.csv"))
    parser.add_argument("--commit", help="commit to name; the checked-out one by default")
    parser.add_argument("--output", type=Path, default=Path("doc/port_table.rst"))
    args = parser.parse_args()

    try:
        known_run(args.runs, args.run)
        rows = [kit_row(args.build, *kit) for kit in KITS]
        commit = args.commit or head_commit(Path(__file__).resolve().parent.parent)
    except (CannotRun, OSError) as error:
        sys.exit(f"port_table: {error}")

    header = [
        ["Kit", "Standard", "Registers", "SRAM", "Standard-cell", "Worst slack,", "Worst slack,"],
        ["", "cells", "", "macros", "area (mm2)", "estimate (ns)", "ideal clocks (ns)"],
    ]
    lines = [f".. Generated by scripts/port_table.py at commit {commit} from the synthesis "
             f"reports of run {args.run}; do not edit.", ""]
    lines += table(header, rows)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"port_table: {args.output} written, run {args.run}, commit {commit}")


if __name__ == "__main__":
    main()
