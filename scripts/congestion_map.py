#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_map.py: global-route overflow binned by area
# ----------------------------------------------------------------------------
"""Sums the overflow of a global-route congestion report over bins.

Every entry of the report gives a gcell edge box and its congestion, the
tracks that it lacks. The entries are binned by the centre of their box and
the hottest bins are listed, with the split into horizontal and vertical
edges.
"""

import argparse
import re
from collections import Counter
from pathlib import Path

BOX = re.compile(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\) - \(\s*([\d.]+),\s*([\d.]+)\)")
CONGESTION = re.compile(r"congestion:(\d+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path)
    parser.add_argument("--bin", nargs=2, type=float, default=[250.0, 100.0], metavar=("X", "Y"))
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()
    bin_x, bin_y = args.bin

    bins = Counter()
    kinds = Counter()
    for entry in args.report.read_text().split("violation type:")[1:]:
        box = BOX.search(entry)
        congestion = CONGESTION.search(entry)
        if not box or not congestion:
            continue
        x0, y0, x1, y1 = map(float, box.groups())
        tracks = int(congestion.group(1))
        kind = entry.split("\n", 1)[0].split()[0].lower()
        bins[(int((x0 + x1) / 2 // bin_x), int((y0 + y1) / 2 // bin_y))] += tracks
        kinds[kind] += tracks

    total = sum(kinds.values())
    print(f"overflow {total} tracks: " + ", ".join(f"{kind} {tracks}" for kind, tracks in kinds.most_common()))
    print(f"{'x (um)':>13} {'y (um)':>13} {'tracks':>7}")
    for (column, row), tracks in bins.most_common(args.top):
        print(f"{column * bin_x:6.0f}-{(column + 1) * bin_x:<6.0f} {row * bin_y:6.0f}-{(row + 1) * bin_y:<6.0f} {tracks:7d}")


if __name__ == "__main__":
    main()
