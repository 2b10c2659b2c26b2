#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad.py: a strap ECO DEF with one supply rail moved
# ----------------------------------------------------------------------------
"""Copies a DEF with the first met1 rail of VSS moved up by 0.1 um, which the
supply comparison must report as a shape changed below met5."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    lines = open(args.source).read().split("\n")
    in_special = False
    in_vss = False
    for index, line in enumerate(lines):
        if line.startswith("SPECIALNETS "):
            in_special = True
        elif in_special and line.startswith("    - "):
            in_vss = line.startswith("    - VSS ")
        elif in_vss and "met1 480 + SHAPE FOLLOWPIN" in line:
            head, points = line.split(" + SHAPE FOLLOWPIN ")
            x1, y, x2 = points.replace("(", "").replace(")", "").replace("*", "").split()[:3]
            moved = f"{head} + SHAPE FOLLOWPIN ( {x1} {int(y) + 100} ) ( {x2} {int(y) + 100} )"
            lines[index] = moved + (" ;" if line.rstrip().endswith(";") else "")
            print(f"VSS rail {line.strip()} moved to {moved.strip()}")
            break
    else:
        sys.exit("no met1 rail of VSS was found")
    open(args.target, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
