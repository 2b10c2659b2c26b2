#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad.py: synthesis reports with the sky130 results cut short
# ----------------------------------------------------------------------------

import shutil
import sys
from pathlib import Path

REPORTS = ["synth/results.rpt", "synth/cells_by_module.rpt", "synth.log",
           "synth_ihp/results.rpt", "synth_ihp/cells_by_module.rpt", "synth_ihp.log"]


def main():
    build, out = Path(sys.argv[1]), Path(sys.argv[2])
    for name in REPORTS:
        source = build / name
        if not source.is_file():
            sys.exit(f"make_bad: {source} is missing; run the synthesis first")
        (out / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, out / name)

    # The table must refuse a report that ends before its area and slack
    shutil.copyfile(Path(__file__).with_name("results.rpt"), out / "synth/results.rpt")
    print(f"make_bad: {out} holds the reports with synth/results.rpt cut short")


if __name__ == "__main__":
    main()
