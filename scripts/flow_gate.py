#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flow_gate.py: pass or fail the routed flow for CI
# ----------------------------------------------------------------------------
"""Reads the stage logs and the final stage's reports, and fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
placement, an unconnected supply, an unrouted net, a router DRC violation or
negative slack, unless signoff/pending lists the item (routing, or slack of
the stage's sign-off configuration).
Every input must exist and parse; anything unread fails.
"""

import argparse
import re
import sys
from pathlib import Path

STAGES = ["floorplan", "grid", "place", "cts", "route", "eco", "final"]
NOT_FOUND = re.compile(r"\[WARNING (STA-\d+)\] (.* not found\.)")
# Sign-off configuration of each stage, whose slack rows the gate accepts
STAGE_CONFIGS = {"final": "mcdi", "straps": "mcdi_straps", "sramslew": "mcdi_sramslew"}
SLACK = re.compile(r"^worst slack (max|min) (-?[\d.]+)$", re.M)
DRC_ENTRY = re.compile(r"^violation type:", re.M)


class Gate:
    def __init__(self):
        self.failed = []

    def result(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {name:<14} {text}")
        if not ok:
            self.failed.append(name)


def read(path):
    if not path.is_file():
        raise FileNotFoundError(f"{path} is missing")
    return path.read_text(errors="replace")


def pending_items(path):
    items = set()
    for line in read(path).splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            items.add(line.split()[0])
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--stage", default="final",
                        help="the stage whose database is judged: final, straps or sramslew")
    args = parser.parse_args()
    final = args.build / args.stage
    stages = STAGES + ([args.stage] if args.stage not in STAGES else [])
    gate = Gate()

    try:
        pending = pending_items(args.pending)

        # Constraints that match nothing, in any stage
        misses = []
        for stage in stages:
            for code, text in NOT_FOUND.findall(read(args.build / f"{stage}.log")):
                misses.append(f"{stage}: {code} {text}")
        gate.result("constraints", not misses,
                    misses[0] if misses else f"no unmatched name in {len(stages)} stage logs")

        # Unconstrained endpoints and other gaps of the constraints
        setup = read(final / "check_setup.rpt")
        gaps = [line for line in setup.splitlines() if line.strip() and not line.startswith(" ")]
        gate.result("unconstrained", not gaps,
                    gaps[0] if gaps else "check_setup reports no unconstrained endpoint or other gap")

        # Legal placement and macros
        log = read(args.build / f"{args.stage}.log")
        placement = re.findall(r"\[ERROR (DPL-\d+)\]|check_placement.*fail", log)
        gate.result("placement", not placement and "6_final.def" in log,
                    "check_placement clean on the final database" if not placement else f"{placement[0]}")

        # Supplies and routing
        connections = read(final / "connections.rpt")
        open_supply = int(re.search(r"^unconnected supply pins (\d+)$", connections, re.M).group(1))
        unrouted = int(re.search(r"^unrouted nets (\d+)$", connections, re.M).group(1))
        grid_faults = [net for net in ("VDD", "VSS")
                       if (final / f"power_grid_{net}.rpt").is_file() and (final / f"power_grid_{net}.rpt").stat().st_size]
        gate.result("supply", open_supply == 0 and not grid_faults,
                    f"{open_supply} unconnected supply pins, grid faults on {grid_faults or 'no net'}")
        wiring = int(re.search(r"^wiring faults (\d+)$", read(final / "check_wiring.rpt"), re.M).group(1))
        gate.result("unrouted", unrouted == 0 and wiring == 0, f"{unrouted} nets without wire, {wiring} wiring faults")

        drc = len(DRC_ENTRY.findall(read(final / "final_drc.rpt")))
        listed = "mcdi:routing" in pending
        gate.result("router_drc", drc == 0 or listed,
                    f"{drc} router violations" + (" (listed in pending)" if drc and listed else ""))

        # Slack of the final database at both corners
        slacks = dict(SLACK.findall(log))
        if set(slacks) != {"max", "min"}:
            raise ValueError(f"{args.stage}.log holds no worst slack for setup and hold")
        setup_slack = float(slacks["max"])
        hold_slack = float(slacks["min"])
        config = STAGE_CONFIGS[args.stage]
        listed = any(item == f"{config}:slack" or item.startswith(f"{config}:slack:") for item in pending)
        negative = setup_slack < 0 or hold_slack < 0
        gate.result("slack", not negative or listed,
                    f"setup {setup_slack:+.3f} ns, hold {hold_slack:+.3f} ns"
                    + (" (listed in pending)" if negative and listed else ""))
    except (OSError, ValueError, AttributeError) as error:
        gate.result("inputs", False, str(error))

    if gate.failed:
        print(f"flow gate FAIL: {', '.join(gate.failed)}")
        sys.exit(1)
    print("flow gate PASS")


if __name__ == "__main__":
    main()
