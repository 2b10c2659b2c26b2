#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad.py: a placed DEF with three deliberate floorplan faults
# ----------------------------------------------------------------------------
"""Copies a placed DEF with three faults that check_floorplan.py must find.

The first macro of row N is turned MX in place of R0, axi_awid[0] moves to
the south edge, and scan_in[3] is cut from its chain. The faults are made on
the placed layout of the current build, so that the check is held to the
real design rather than a stand-in.
"""

import re
import sys
from pathlib import Path

def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()

    macro = re.search(r"^(\s*- \S+ sky130_sram_2kbyte_1rw1r_32x512_8 \+ FIXED \( \d+ (\d+) \) )N ;", text, re.M)
    text = text.replace(macro.group(0), macro.group(1) + "FS ;", 1)

    pin = re.search(r"(- axi_awid\[0\] \+ NET .*?\+ (?:FIXED|PLACED) \( (\d+) )(\d+)( \) N ;)", text, re.S)
    text = text.replace(pin.group(0), pin.group(1) + "500" + pin.group(4), 1)

    text, cuts = re.subn(r"\( PIN scan_in\[3\] \)", "", text)
    if cuts != 1:
        sys.exit(f"scan_in[3] appears {cuts} times in the nets")

    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    print(f"wrote {target} with three faults")


if __name__ == "__main__":
    main()
