#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan.py: die, bands, macro slots and pin regions
# ----------------------------------------------------------------------------
"""Works out the floorplan from flow/settings.tcl and the macros' LEF sizes.

Writes OUT/floorplan.json for the checks and OUT/floorplan.tcl for the
floorplan stage. Both are generated; edit the settings instead.
"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

import settings

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
GRID = 0.005


def macro_size(lef):
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(lef).read_text())
    return float(match.group(1)), float(match.group(2))


def snap(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


def edge_rule(y, height, pitch, offset):
    """Moves y by less than one pitch so that the top edge lies offset above a pitch line."""
    top = y + height
    below = math.floor((top - offset) / pitch) * pitch + offset
    above = below + pitch
    best = below if top - below <= above - top else above
    return round(round((best - height) / GRID) * GRID, 3)


def place_row(slots, weights, sizes, x0, x1, y_edge, align, rule):
    widths = [sizes[int(slot[1])][0] for slot in slots]
    spare = (x1 - x0) - sum(widths)
    if spare < 0:
        sys.exit(f"row does not fit: {sum(widths):.2f} um of macros in {x1 - x0:.2f} um")
    if len(weights) != len(slots) - 1:
        sys.exit(f"{len(slots)} macros need {len(slots) - 1} gap weights, not {len(weights)}")
    unit = spare / sum(weights)

    placed = []
    x = x0
    for index, slot in enumerate(slots):
        name, kind, regex, orient = slot
        width, height = sizes[int(kind)]
        if index == len(slots) - 1:
            x = x1 - width
        left = round(x0 + snap(x - x0, SITE_WIDTH), 3)
        y = y_edge if align == "bottom" else y_edge - height
        y = edge_rule(y, height, *rule)
        placed.append({"name": name, "kind": int(kind), "regex": regex, "orient": orient,
                       "x": left, "y": y, "width": width, "height": height})
        if index < len(weights):
            x += width + weights[index] * unit
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--kit-views", type=Path, default=Path("build/kit"))
    args = parser.parse_args()
    conf = settings.load()

    sizes = {512: macro_size(args.kit_views / f"{conf['sram_512']}.lef"),
             256: macro_size(args.kit_views / f"{conf['sram_256']}.lef")}

    # Die, core and bands
    # The core snaps inwards to whole sites and rows, and the spine takes
    # what the rows leave of the band heights.
    margin = conf["core_margin"]
    die = [0.0, 0.0, conf["die_width"], conf["die_height"]]
    core = [math.ceil(margin / SITE_WIDTH) * SITE_WIDTH, math.ceil(margin / ROW_HEIGHT) * ROW_HEIGHT]
    core += [core[0] + math.floor((die[2] - margin - core[0]) / SITE_WIDTH) * SITE_WIDTH,
             core[1] + math.floor((die[3] - margin - core[1]) / ROW_HEIGHT) * ROW_HEIGHT]
    core = [round(value, 3) for value in core]
    names = ["south", "row_s", "spine", "row_n", "north"]
    heights = [conf[f"band_{name}"] for name in names]
    heights[2] = (core[3] - core[1]) - (sum(heights) - heights[2])
    if abs(heights[2] - conf["band_spine"]) > 5.0:
        sys.exit(f"the spine would be {heights[2]:.2f} um high, not {conf['band_spine']:.2f}")
    bands = {}
    y = core[1]
    for name, height in zip(names, heights):
        bands[name] = [core[0], y, core[2], y + height]
        y += height

    # Row N sits on the spine and row S hangs below it, so that every macro
    # meets the spine with the port that serves it.
    rule = (conf["macro_edge_pitch"], conf["macro_edge_offset"])
    row_n = place_row(conf["row_n_slots"], conf["row_n_gap_weights"], sizes,
                      core[0], core[2], bands["row_n"][1], "bottom", rule)
    row_s = place_row(conf["row_s_slots"], conf["row_s_gap_weights"], sizes,
                      core[0], core[2], bands["row_s"][3], "top", rule)

    gaps = []
    for row, band in ((row_n, bands["row_n"]), (row_s, bands["row_s"])):
        for left, right in zip(row, row[1:]):
            gaps.append([round(left["x"] + left["width"], 3), band[1], right["x"], band[3]])

    # Pin regions: AXI writes above the output buffers, AXI reads above the
    # current-field and vector macros, the rest at the south centre.
    slot = {macro["name"]: macro for macro in row_n}
    south_width = conf["south_pin_width"]
    centre = (die[0] + die[2]) / 2
    pins = {
        "axi_write": ["top", slot["output_0"]["x"], slot["output_1"]["x"] + slot["output_1"]["width"]],
        "axi_read": ["top", slot["current_0"]["x"], slot["temporal_1"]["x"] + slot["temporal_1"]["width"]],
        "south": ["bottom", centre - south_width / 2, centre + south_width / 2],
    }

    area = {"core_um2": (core[2] - core[0]) * (core[3] - core[1]),
            "macro_um2": sum(m["width"] * m["height"] for m in row_n + row_s)}
    plan = {"die": die, "core": core, "bands": bands, "macros": row_n + row_s, "gaps": gaps,
            "pins": pins, "area": area, "halo": conf["macro_halo"]}

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")

    lines = ["# generated by flow/floorplan.py from flow/settings.tcl; do not edit", ""]
    lines.append(f"set die_area  {{{' '.join(f'{v:.3f}' for v in die)}}}")
    lines.append(f"set core_area {{{' '.join(f'{v:.3f}' for v in core)}}}")
    lines.append("set macro_slots {")
    for m in row_n + row_s:
        master = conf["sram_512"] if m["kind"] == 512 else conf["sram_256"]
        lines.append(f"  {{{m['name']:<15} {master} {{{m['regex']}}} {m['x']:9.3f} {m['y']:8.3f} {m['orient']}}}")
    lines.append("}")
    lines.append("set gap_boxes {")
    for gap in gaps:
        lines.append("  {" + " ".join(f"{v:.3f}" for v in gap) + "}")
    lines.append("}")
    lines.append("set strip_boxes {")
    for name in ("north", "south"):
        lines.append(f"  {{{name:<6} " + " ".join(f"{v:.3f}" for v in bands[name]) + "}")
    lines.append("}")
    lines.append("set pin_regions {")
    for group, (edge, start, end) in pins.items():
        lines.append(f"  {{{group:<10} {edge:<6} {start:9.3f} {end:9.3f}}}")
    lines.append("}")
    (args.out / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    print(f"die {die[2]:.1f} x {die[3]:.1f} um, core {area['core_um2'] / 1e6:.3f} mm2, "
          f"macros {area['macro_um2'] / 1e6:.3f} mm2 ({100 * area['macro_um2'] / area['core_um2']:.1f}% of the core)")
    for m in row_n + row_s:
        print(f"  {m['name']:<15} {m['x']:9.3f} {m['y']:8.3f} {m['orient']}")
    print("  gaps " + " ".join(f"{g[2] - g[0]:.1f}" for g in gaps))


if __name__ == "__main__":
    main()
