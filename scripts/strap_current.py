#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strap_current.py: supply current density against the kit's limits
# ----------------------------------------------------------------------------

import argparse
import bisect
import csv
import math
import re
import sys


def fail(message):
    print(f"strap_current: {message}", file=sys.stderr)
    sys.exit(2)


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

def read_tech(path):
    layers = []
    limit = {}
    kind = {}
    block = None
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if block is None:
                if words[0] in ("LAYER", "VIA", "VIARULE", "PROPERTYDEFINITIONS", "SITE", "MACRO"):
                    block = words[0]
                    name = words[1] if len(words) > 1 else words[0]
                    if block == "LAYER":
                        layers.append(name)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                block = None
            elif block == "LAYER" and words[0] == "TYPE":
                kind[name] = words[1]
            elif block == "LAYER" and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                limit[name] = float(words[2])
    return layers, kind, limit


def read_macros(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": None, "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[macro]["pins"][pin] = []
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin is not None and words[0] == "LAYER":
                    layer = words[1]
                elif pin is not None and words[0] == "RECT":
                    macros[macro]["pins"][pin].append((layer, [float(value) for value in words[1:5]]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    for name, macro in macros.items():
        if macro["size"] is None:
            fail(f"macro {name} has no SIZE")
    return macros


# ----------------------------------------------------------------------------
# DEF supply wiring
# ----------------------------------------------------------------------------

def read_def(path, nets, macros):
    units = None
    via_cuts = {}
    wires = []
    placements = {}
    instances = []
    pins = {}
    section = None
    net = None
    statement = []

    def points(tokens):
        found = []
        last = None
        index = 0
        while index < len(tokens):
            if tokens[index] == "(":
                x = tokens[index + 1]
                y = tokens[index + 2]
                if x == "*":
                    x = last[0]
                if y == "*":
                    y = last[1]
                last = (int(x), int(y))
                found.append(last)
                index += 4
            else:
                index += 1
        return found

    def route(tokens):
        layer = tokens[0]
        width = int(tokens[1])
        rest = tokens[2:]
        if rest and rest[0] == "+":
            if rest[1] != "SHAPE":
                fail(f"unread routing option {rest[1]} on {net}")
            rest = rest[3:]
        corners = points(rest)
        after = [word for word in rest if word not in ("(", ")")]
        via = None
        if after and not re.fullmatch(r"-?\d+|\*", after[-1]):
            via = after[-1]
        if via is not None:
            if len(corners) != 1:
                fail(f"via {via} with {len(corners)} points on {net}")
            placements.setdefault((net, corners[0][0], corners[0][1]), []).append(via)
        else:
            if len(corners) != 2:
                fail(f"wire with {len(corners)} points on {net} {layer}")
            wires.append((net, layer, width, corners[0], corners[1], "block"))

    def special_net(words):
        nonlocal net
        if words[0] == "-":
            net = words[1]
            words = words[2:]
        text = " ".join(words)
        if net not in nets:
            return
        pins[net] = re.findall(r"\( \* (\S+) \)", text)
        pieces = re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |\bNEW ", text)
        for piece in pieces[1:]:
            piece = re.split(r" \+ USE | \+ WEIGHT ", piece)[0]
            route(piece.replace("(", " ( ").replace(")", " ) ").split())

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "VIAS":
                    section = "VIAS"
                elif words[0] == "SPECIALNETS":
                    section = "SPECIALNETS"
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                if statement[2] in macros:
                    if "FIXED" not in statement and "PLACED" not in statement:
                        fail(f"macro {statement[1]} is not placed")
                    at = statement.index("(")
                    instances.append((statement[2], int(statement[at + 1]), int(statement[at + 2]), statement[at + 4]))
            elif section == "VIAS":
                name = statement[1]
                rows, cols = 1, 1
                cut_layer = None
                cut = spacing = enclosure = None
                for index, word in enumerate(statement):
                    if word == "ROWCOL":
                        rows, cols = int(statement[index + 1]), int(statement[index + 2])
                    elif word == "LAYERS":
                        cut_layer = statement[index + 2]
                    elif word == "CUTSIZE":
                        cut = (int(statement[index + 1]), int(statement[index + 2]))
                    elif word == "CUTSPACING":
                        spacing = (int(statement[index + 1]), int(statement[index + 2]))
                    elif word == "ENCLOSURE":
                        enclosure = [int(value) for value in statement[index + 1:index + 5]]
                if None in (cut_layer, cut, spacing, enclosure):
                    fail(f"via {name} is not a generated via array")
                half_x = (cols * cut[0] + (cols - 1) * spacing[0]) // 2 + max(enclosure[0], enclosure[2])
                half_y = (rows * cut[1] + (rows - 1) * spacing[1]) // 2 + max(enclosure[1], enclosure[3])
                via_cuts[name] = (cut_layer, rows * cols, half_x, half_y)
            else:
                special_net(statement[:-1])
            statement = []
    if units is None:
        fail(f"{path} has no UNITS statement")

    # Supply pins of the macros, as wires along their long side
    for master, x, y, orient in instances:
        width, height = macros[master]["size"]
        for net, names in pins.items():
            for name in names:
                for layer, (x1, y1, x2, y2) in macros[master]["pins"].get(name, []):
                    if orient == "N":
                        box = (x1, y1, x2, y2)
                    elif orient == "FS":
                        box = (x1, height - y2, x2, height - y1)
                    elif orient == "FN":
                        box = (width - x2, y1, width - x1, y2)
                    elif orient == "S":
                        box = (width - x2, height - y2, width - x1, height - y1)
                    else:
                        fail(f"macro orientation {orient} is not handled")
                    x1, y1, x2, y2 = (round(value * units) for value in box)
                    x1, x2 = x1 + x, x2 + x
                    y1, y2 = y1 + y, y2 + y
                    if x2 - x1 <= y2 - y1:
                        centre = (x1 + x2) // 2
                        wires.append((net, layer, x2 - x1, (centre, y1), (centre, y2), "macro"))
                    else:
                        centre = (y1 + y2) // 2
                        wires.append((net, layer, y2 - y1, (x1, centre), (x2, centre), "macro"))
    return units, via_cuts, wires, placements


# ----------------------------------------------------------------------------
# Judging
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tlef", required=True)
    parser.add_argument("--current", action="append", required=True, help="NET=file")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF")
    parser.add_argument("--report", required=True)
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()

    layers, kind, limit = read_tech(args.tlef)
    currents = dict(item.split("=", 1) for item in args.current)
    macros = read_macros(args.lef)
    units, via_cuts, wires, placements = read_def(args.def_file, set(currents), macros)
    cut_between = {}
    for index in range(1, len(layers) - 1):
        if kind.get(layers[index]) == "CUT":
            below = [name for name in layers[:index] if kind.get(name) == "ROUTING"]
            above = [name for name in layers[index + 1:] if kind.get(name) == "ROUTING"]
            if below and above:
                cut_between[(below[-1], above[0])] = layers[index]

    # Via arrays by net and cut layer, in buckets of 20 um. The solver joins
    # an array's layers at nearby mesh nodes, which can lie outside the array
    # and can split one array into several parallel elements. An element
    # belongs to the array nearest its midpoint, within half the distance
    # between two arrays of that net and layer.
    bucket = 20 * units
    arrays = {}
    for (net, x, y), names in placements.items():
        for name in names:
            if name not in via_cuts:
                fail(f"via {name} is not defined in the DEF")
            cut_layer, cuts = via_cuts[name][:2]
            arrays.setdefault((net, cut_layer, x // bucket, y // bucket), []).append((x, y, cuts))

    def nearest(net, cut_layer, point, limit, skip=None):
        best = None
        column = int(point[0] // bucket)
        row = int(point[1] // bucket)
        for near_column in (column - 1, column, column + 1):
            for near_row in (row - 1, row, row + 1):
                for x, y, cuts in arrays.get((net, cut_layer, near_column, near_row), []):
                    if (x, y) == skip:
                        continue
                    distance = math.hypot(point[0] - x, point[1] - y)
                    if distance <= limit and (best is None or distance < best[0]):
                        best = (distance, cuts, x, y)
        return best

    radius = {}
    for (net, cut_layer, column, row), entries in arrays.items():
        for x, y, cuts in entries:
            neighbour = nearest(net, cut_layer, (x, y), bucket, skip=(x, y))
            if neighbour is not None:
                key = (net, cut_layer)
                radius[key] = min(radius.get(key, bucket), neighbour[0] / 2)

    def via_array(net, cut_layer, ends):
        middle = ((ends[0][0] + ends[1][0]) / 2, (ends[0][1] + ends[1][1]) / 2)
        return nearest(net, cut_layer, middle, radius.get((net, cut_layer), bucket) - 1)

    # Wires indexed by layer and direction, sorted by centre line
    index = {}
    for net, layer, width, start, end, owner in wires:
        if start[1] == end[1]:
            key = (net, layer, "H")
            entry = (start[1], min(start[0], end[0]), max(start[0], end[0]), width, owner)
        elif start[0] == end[0]:
            key = (net, layer, "V")
            entry = (start[0], min(start[1], end[1]), max(start[1], end[1]), width, owner)
        else:
            fail(f"diagonal wire on {net} {layer}")
        index.setdefault(key, []).append(entry)
    widest = {}
    for key in index:
        index[key].sort()
        widest[key] = max(entry[3] for entry in index[key])
    centres = {key: [entry[0] for entry in entries] for key, entries in index.items()}

    def wire_width(net, layer, start, end):
        best = None
        for direction, along, across in (("H", 0, 1), ("V", 1, 0)):
            key = (net, layer, direction)
            if key not in index:
                continue
            reach = widest[key] // 2
            line_low = min(start[across], end[across])
            line_high = max(start[across], end[across])
            first = bisect.bisect_left(centres[key], line_high - reach)
            for entry in index[key][first:]:
                if entry[0] > line_low + reach:
                    break
                half = entry[3] // 2
                inside = all(abs(point[across] - entry[0]) <= half
                             and entry[1] - half <= point[along] <= entry[2] + half
                             for point in (start, end))
                if inside and (best is None or entry[3] > best[0]):
                    best = (entry[3], entry[4])
        return best

    results = []
    unjudged = {}
    via_current = {}
    for net, path in currents.items():
        with open(path) as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None or len(header) != 7 or header[-1] != "Current":
                fail(f"{path} does not have the expected header")
            for row in reader:
                if len(row) != 7:
                    fail(f"{path}: unread row {row}")
                layer0, x0, y0, layer1, x1, y1, amps = row
                x0 = round(float(x0) * units)
                y0 = round(float(y0) * units)
                x1 = round(float(x1) * units)
                y1 = round(float(y1) * units)
                milliamps = abs(float(amps)) * 1e3
                if layer0 != layer1:
                    pair = tuple(sorted((layer0, layer1), key=layers.index))
                    cut_layer = cut_between.get(pair)
                    if cut_layer is None:
                        fail(f"no cut layer between {pair}")
                    found = via_array(net, cut_layer, ((x0, y0), (x1, y1)))
                    if found is None:
                        unjudged.setdefault(cut_layer, []).append(milliamps)
                        continue
                    if cut_layer not in limit:
                        fail(f"the technology LEF gives {cut_layer} no DC current limit")
                    cuts, x, y = found[1:]
                    key = (net, cut_layer, x, y, cuts)
                    via_current[key] = via_current.get(key, 0.0) + milliamps
                    continue
                else:
                    found = wire_width(net, layer0, (x0, y0), (x1, y1))
                    if found is None:
                        unjudged.setdefault(layer0, []).append(milliamps)
                        continue
                    width, owner = found
                    if layer0 not in limit:
                        fail(f"the technology LEF gives {layer0} no DC current limit")
                    capacity = width / units * limit[layer0]
                    detail = f"{width / units:.2f} um"
                    judged_layer = layer0
                location = f"({x0 / units:.2f}, {y0 / units:.2f})"
                if (x1, y1) != (x0, y0):
                    location += f"-({x1 / units:.2f}, {y1 / units:.2f})"
                results.append((milliamps / capacity, net, judged_layer, location, milliamps, capacity, detail, owner))

    for (net, cut_layer, x, y, cuts), milliamps in via_current.items():
        capacity = cuts * limit[cut_layer]
        location = f"({x / units:.2f}, {y / units:.2f})"
        results.append((milliamps / capacity, net, cut_layer, location, milliamps, capacity, f"{cuts} cuts", "block"))

    if not results:
        fail("no segment was judged")
    results.sort(reverse=True)
    # Macro pins are listed but not judged. They are the macro's own metal,
    # and the solver draws each macro's current from a few nodes of its pins,
    # not through the macro's internal grid.
    own = [item for item in results if item[7] == "block"]
    over = [item for item in own if item[0] > 1.0]
    lines = []
    lines.append(f"DEF      {args.def_file}")
    lines.append(f"Limits   {args.tlef} (DCCURRENTDENSITY AVERAGE)")
    for net, path in currents.items():
        lines.append(f"{net:<8} {path}")

    for owner, title in (("block", "Block supply wiring"), ("macro", "Macro supply pins, not judged")):
        lines.append("")
        lines.append(title)
        lines.append(f"{'Layer':<8} {'Items':>8} {'Worst mA':>9} {'Limit mA':>9} {'Ratio':>7}")
        by_layer = {}
        for item in results:
            if item[7] == owner:
                by_layer.setdefault(item[2], []).append(item)
        for layer in layers:
            if layer in by_layer:
                worst = by_layer[layer][0]
                lines.append(f"{layer:<8} {len(by_layer[layer]):>8} {worst[4]:>9.3f} {worst[5]:>9.3f} {worst[0]:>7.3f}")

    lines.append("")
    lines.append(f"Worst {args.worst} segments and via arrays")
    lines.append(f"{'Ratio':>7} {'Net':<5} {'Layer':<6} {'Owner':<6} {'mA':>8} {'Limit':>8} {'Size':<10} Location (um)")
    for ratio, net, layer, location, milliamps, capacity, detail, owner in results[:args.worst]:
        lines.append(f"{ratio:>7.3f} {net:<5} {layer:<6} {owner:<6} {milliamps:>8.3f} {capacity:>8.3f} {detail:<10} {location}")

    # A segment that matches no wiring means the geometry was not understood
    lines.append("")
    for layer, values in sorted(unjudged.items()):
        lines.append(f"Unmatched on {layer}: {len(values)} segments, largest {max(values):.3f} mA")
    faults = []
    if over:
        faults.append(f"{len(over)} over the limit")
    if unjudged:
        faults.append(f"{sum(len(values) for values in unjudged.values())} unmatched")
    verdict = "PASS" if not faults else "FAIL (" + ", ".join(faults) + ")"
    lines.append(f"Current density: {verdict}")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as report:
        report.write(text)
    print(text, end="")
    sys.exit(0 if not faults else 1)


if __name__ == "__main__":
    main()
