#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py: scan chain order by clock and location
# ----------------------------------------------------------------------------
"""Reads the flop list of the place stage and writes 'chain INDEX NAME ...' lines.

Each clock's flops are cut into columns of equal count by x. A chain runs
north up the west half of its column and back south down the east half, so
that both of its ends lie near the scan pins on the south edge.
"""

import argparse
import sys
from pathlib import Path

import settings

ROW = 20.0


def snake(flops, upward):
    rows = {}
    for flop in flops:
        rows.setdefault(int(flop[2] // ROW), []).append(flop)
    ordered = []
    for count, row in enumerate(sorted(rows, reverse=not upward)):
        ordered += sorted(rows[row], key=lambda flop: flop[1], reverse=bool(count % 2))
    return ordered


def columns(flops, count):
    flops = sorted(flops, key=lambda flop: (flop[1], flop[2]))
    size = len(flops) / count
    return [flops[round(i * size):round((i + 1) * size)] for i in range(count)]


def order(column):
    middle = sorted(flop[1] for flop in column)[len(column) // 2] if column else 0
    west = [flop for flop in column if flop[1] < middle]
    east = [flop for flop in column if flop[1] >= middle]
    chain = snake(west, True) + snake(east, False)

    # A synchronizer's first stage must not end a chain
    for index in range(len(chain) - 1, -1, -1):
        if not chain[index][4]:
            chain.append(chain.pop(index))
            break
    return chain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flops", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    conf = settings.load()
    total = int(conf["scan_chains"])
    fabric_count = int(conf["fabric_chains"])

    by_clock = {}
    for line in args.flops.read_text().splitlines():
        name, x, y, clock, first = line.split("\t")
        by_clock.setdefault(clock, []).append((name, float(x), float(y), clock, first == "1"))
    unknown = set(by_clock) - {"core_clk", "fabric_clk"}
    if unknown:
        sys.exit(f"flops on no known clock: {', '.join(f'{c} ({len(by_clock[c])})' for c in unknown)}")

    chains = columns(by_clock.get("core_clk", []), total - fabric_count)
    chains += columns(by_clock.get("fabric_clk", []), fabric_count)
    lines = []
    for index, column in enumerate(chains):
        chain = order(column)
        if not chain or chain[-1][4]:
            sys.exit(f"chain {index} is empty or ends on a synchronizer's first stage")
        lines.append(" ".join(["chain", str(index)] + ["{" + flop[0] + "}" for flop in chain]))
        print(f"chain {index}: {len(chain)} flops on {chain[0][3]}")
    args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
