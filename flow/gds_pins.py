#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_pins.py: draw the block's pin shapes as metal
# ----------------------------------------------------------------------------
"""The layout writes each port as a pin shape (datatype 16) with only as
much drawn metal (datatype 20) as its wire covers. A chip wire that ends on
the pin would then stop short of the block's metal, so every pin shape of
the top cell is drawn as metal too."""

import sys

import klayout.db as db

PIN = 16
DRAWING = 20
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_pins.py GDS")
    path = sys.argv[1]
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()

    drawn = 0
    for name, number in METALS.items():
        pins = db.Region(top.shapes(layout.layer(number, PIN)))
        if pins.is_empty():
            continue
        top.shapes(layout.layer(number, DRAWING)).insert(pins)
        drawn += pins.count()
        print(f"{name}: {pins.count()} pin shapes drawn")
    if drawn == 0:
        sys.exit(f"gds_pins: {path} holds no pin shape")
    layout.write(path)


if __name__ == "__main__":
    main()
