#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# supply_diff.py: supply wiring of a metal-only strap ECO
# ----------------------------------------------------------------------------
"""Compares the VDD and VSS wiring of two DEF files. Shapes on met5, and vias
that reach met5, may differ; every other supply shape must be in both files
exactly once as often. Anything that cannot be parsed fails."""

import argparse
import re
import sys
from collections import Counter

SUPPLIES = ("VDD", "VSS")
FREE_LAYERS = {"met5", "via4"}
VIA_DEFINITION = re.compile(r"^\s*- (\S+) .*?\+ LAYERS (\S+) (\S+) (\S+)", re.M)
SEGMENT = re.compile(r"^(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+)((?: \( [-\d*]+ [-\d*]+(?: [-\d*]+)? \))+)(?: (\S+))?$")


def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"END {name}", start)
    if start < 0 or end < 0:
        raise ValueError(f"{path} has no {name} section")
    return text[start:end]


def supply_shapes(path):
    text = open(path).read()
    via_layers = {name: {bottom, cut, top}
                  for name, bottom, cut, top in VIA_DEFINITION.findall(section(text, "VIAS", path))}
    shapes = {net: Counter() for net in SUPPLIES}
    entries = section(text, "SPECIALNETS", path).split(";")
    for entry in entries:
        head = re.match(r"\s*- (\S+)", entry)
        if not head or head.group(1) not in SUPPLIES:
            continue
        net = head.group(1)
        for line in entry.splitlines()[1:]:
            line = line.strip()
            if not line.startswith(("+ ROUTED", "NEW")):
                continue
            match = SEGMENT.match(line)
            if not match:
                raise ValueError(f"{path}: {net} has a wiring statement that is not understood: {line}")
            layer, width, kind, points, via = match.groups()
            if via:
                if via not in via_layers:
                    raise ValueError(f"{path}: {net} uses via {via}, which the VIAS section does not define")
                layers = via_layers[via]
            else:
                layers = {layer}
            free = bool(layers & FREE_LAYERS)
            shapes[net][(free, f"{layer} {width} {kind}{points} {via or ''}".strip())] += 1
    for net in SUPPLIES:
        if not shapes[net]:
            raise ValueError(f"{path}: no wiring of {net}")
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF before the ECO")
    parser.add_argument("final", help="DEF after the ECO")
    args = parser.parse_args()

    try:
        start = supply_shapes(args.start)
        final = supply_shapes(args.final)
    except (OSError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        sys.exit(1)

    failed = False
    for net in SUPPLIES:
        kept = Counter({key: count for key, count in start[net].items() if not key[0]})
        kept_after = Counter({key: count for key, count in final[net].items() if not key[0]})
        lost = kept - kept_after
        gained = kept_after - kept
        free_before = sum(count for key, count in start[net].items() if key[0])
        free_after = sum(count for key, count in final[net].items() if key[0])
        if lost or gained:
            failed = True
            for key in list(lost)[:5]:
                print(f"FAIL {net}: shape removed or moved below met5: {key[1]}")
            for key in list(gained)[:5]:
                print(f"FAIL {net}: shape added below met5: {key[1]}")
            print(f"FAIL {net}: {sum(lost.values())} shapes below met5 removed, {sum(gained.values())} added")
        else:
            print(f"PASS {net}: {sum(kept.values())} shapes below met5 unchanged; "
                  f"met5 and via4 shapes {free_before} before, {free_after} after")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
