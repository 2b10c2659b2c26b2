#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad.py: flow gate inputs with four planted faults
# ----------------------------------------------------------------------------
"""Copies the stage logs and final reports of BUILD to OUT and plants a
constraint that matches nothing, one router violation, three unrouted nets
and negative setup slack, with an empty list of open items."""

import re
import shutil
import sys
from pathlib import Path

STAGES = ["floorplan", "grid", "place", "cts", "route", "eco", "final"]
REPORTS = ["check_setup.rpt", "connections.rpt", "check_wiring.rpt", "final_drc.rpt"]


def main():
    build, out = Path(sys.argv[1]), Path(sys.argv[2])
    if out.exists():
        shutil.rmtree(out)
    (out / "final").mkdir(parents=True)
    for stage in STAGES:
        shutil.copy(build / f"{stage}.log", out / f"{stage}.log")
    for report in REPORTS:
        shutil.copy(build / "final" / report, out / "final" / report)
    (out / "pending").write_text("# no open items\n")

    cts = out / "cts.log"
    cts.write_text(cts.read_text() + "[WARNING STA-0366] port 'nowhere_port' not found.\n")

    drc = out / "final" / "final_drc.rpt"
    drc.write_text(drc.read_text() + "violation type: Short\n\tsrcs: net:a net:b\n"
                   "\tbbox = ( 100.0, 100.0 ) - ( 100.2, 100.1 ) on Layer met2\n")

    connections = out / "final" / "connections.rpt"
    connections.write_text(re.sub(r"^unrouted nets \d+$", "unrouted nets 3", connections.read_text(), flags=re.M))

    final = out / "final.log"
    text = re.sub(r"^worst slack max -?[\d.]+$", "worst slack max -0.500", final.read_text(), flags=re.M)
    final.write_text(text)


if __name__ == "__main__":
    main()
