#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad.py: padded timing models with one optimistic pin each
# ----------------------------------------------------------------------------
"""Copies the padded slow and fast timing models with one pin made 0.2 ns
optimistic in each, which the comparison with flat timing must reject,
naming those two pins and no other. In the slow model the setup constraint
of axi_rvalid shrinks, and in the fast model both clock-to-output groups of
irq grow, since a hold check takes the earlier of the two. The faults are
made on the models of the current build, so that the comparison is held to
the real models rather than a stand-in.
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import pad_models  # noqa: E402

AMOUNT = 0.2
FAULTS = {
    "slow": ("axi_rvalid", "core_clk", "setup constraint"),
    "fast": ("irq", "fabric_clk", "clock-to-output delays"),
}


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: make_bad.py PADDED_SLOW PADDED_FAST FOLDER")
    models = {"slow": Path(sys.argv[1]), "fast": Path(sys.argv[2])}
    folder = Path(sys.argv[3])
    folder.mkdir(parents=True, exist_ok=True)

    for corner, model in models.items():
        pin, clock, arc = FAULTS[corner]
        lines = model.read_text().splitlines(keepends=True)
        try:
            faulty, moved = pad_models.pad(lines, corner, {(pin, clock): -AMOUNT}, {"early", "late"})
        except pad_models.Refused as error:
            sys.exit(f"{model}: {error}")
        if moved[(pin, clock)] == 0:
            sys.exit(f"{model} has no arc of {pin} against {clock} to move")
        header = (f"/* copy of {model} with the {arc} of {pin} made {AMOUNT:.1f} ns optimistic "
                  f"by tests/cases/models_bad/make_bad.py */\n")
        target = folder / model.name
        target.write_text(header + "".join(faulty))
        count = moved[(pin, clock)]
        print(f"wrote {target}: {pin} ({clock}) {AMOUNT:.3f} ns optimistic, {count} timing {'group' if count == 1 else 'groups'} moved")


if __name__ == "__main__":
    main()
