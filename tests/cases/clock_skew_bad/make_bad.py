#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad.py: a SPEF with one leaf clock net made resistive
# ----------------------------------------------------------------------------
"""Copies a SPEF with every resistance of one leaf clock net multiplied.

The net is the one that drives the given pin, by default clk0 of the bank 3
window SRAM. Its sinks then arrive nanoseconds late, so the skew check must
fail and name the net. The name is printed as the timer writes it, without
the SPEF's escapes.
"""

import argparse
import sys

DEFAULT_PIN = "u_core.u_window.u_bank3.u_macro/clk0"
DEFAULT_FACTOR = 10000.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", default=DEFAULT_PIN, help="instance/pin on the net to change")
    parser.add_argument("--factor", type=float, default=DEFAULT_FACTOR)
    args = parser.parse_args()

    instance, pin = args.pin.rsplit("/", 1)
    names = {}
    delimiter = ":"
    changed = []

    with open(args.source) as source, open(args.target, "w") as target:
        section = None
        block = []
        for line in source:
            words = line.split()

            # Header and name map
            if not block:
                if words[:1] == ["*DELIMITER"]:
                    delimiter = words[1]
                elif words[:1] == ["*NAME_MAP"]:
                    section = "names"
                elif section == "names" and len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
                elif words[:1] == ["*D_NET"]:
                    section = None
                    block = [line]
                    continue
                target.write(line)
                continue

            # One net, held until its *END
            block.append(line)
            if words[:1] != ["*END"]:
                continue
            if drives(block, instance, pin, names, delimiter):
                block = scaled(block, args.factor)
                net = block[0].split()[1]
                changed.append(names.get(net, net).replace("\\", ""))
            target.writelines(block)
            block = []

    if len(changed) != 1:
        sys.exit(f"{args.pin} is on {len(changed)} nets of {args.source}, not one")
    print(changed[0])


def drives(block, instance, pin, names, delimiter):
    for line in block:
        words = line.split()
        if words[:1] == ["*CAP"]:
            return False
        if words[:1] == ["*I"]:
            node, _, node_pin = words[1].rpartition(delimiter)
            if node_pin == pin and names.get(node, node).replace("\\", "") == instance:
                return True
    return False


def scaled(block, factor):
    result = []
    in_resistors = False
    for line in block:
        words = line.split()
        if words[:1] == ["*RES"]:
            in_resistors = True
        elif words[:1] == ["*END"]:
            in_resistors = False
        elif in_resistors and len(words) == 4:
            line = f"{words[0]} {words[1]} {words[2]} {float(words[3]) * factor:.6g}\n"
        result.append(line)
    return result


if __name__ == "__main__":
    main()
