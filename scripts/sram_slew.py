#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sram_slew.py: SRAM input slew check and repair plan
# ----------------------------------------------------------------------------
"""Reads the tables of scripts/sram_slew.tcl, one per mode and corner.

check: fails on any SRAM data or control input over the limit, on a table
that does not hold exactly the expected pins, or on a line it cannot read.
plan: classifies every net whose SRAM inputs read over the selection level
and writes the repair of each net for the ECO stage.
"""

import argparse
import collections
import heapq
import math
import re
import sys

COLUMNS = ["pin", "macro", "port", "face", "slew_ns", "net", "driver", "driver_cell",
           "driver_x", "driver_y", "pin_x", "pin_y", "distance_um", "reach_um",
           "sinks", "macro_sinks", "setup_ns", "hold_ns"]
NUMBERS = ["slew_ns", "driver_x", "driver_y", "pin_x", "pin_y", "distance_um", "reach_um"]
COUNTS = ["sinks", "macro_sinks"]
SLACKS = ["setup_ns", "hold_ns"]

# Inputs of each SRAM, clocks excluded
PORTS = {
    "sky130_sram_2kbyte_1rw1r_32x512_8": 9 + 9 + 4 + 32 + 3,
    "sky130_sram_1kbyte_1rw1r_32x256_8": 8 + 8 + 4 + 32 + 3,
}
MACROS = {"sky130_sram_2kbyte_1rw1r_32x512_8": 4, "sky130_sram_1kbyte_1rw1r_32x256_8": 11}
PORT_NAMES = re.compile(r"^(addr0|addr1|wmask0|din0)\[\d+\]$|^(csb0|csb1|web0)$")


class TableError(Exception):
    pass


def read_table(label, path):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        raise TableError(f"{label}: {path} cannot be read ({error.strerror})")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise TableError(f"{label}: {path} does not start with the expected header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise TableError(f"{label}: {path}:{number}: unread line: {line.strip()}")
            row = dict(zip(COLUMNS, fields))
            try:
                for key in NUMBERS:
                    row[key] = float(row[key])
                for key in COUNTS:
                    row[key] = int(row[key])
                for key in SLACKS:
                    row[key] = None if row[key] == "none" else float(row[key])
            except ValueError:
                raise TableError(f"{label}: {path}:{number}: unread line: {line.strip()}")
            if not PORT_NAMES.match(row["port"]) or not row["pin"].endswith("/" + row["port"]):
                raise TableError(f"{label}: {path}:{number}: {row['pin']} is no SRAM data or control input")
            if row["face"] not in "NSEW" or len(row["face"]) != 1:
                raise TableError(f"{label}: {path}:{number}: unread face {row['face']}")
            if row["pin"] in rows:
                raise TableError(f"{label}: {path}:{number}: {row['pin']} is listed twice")
            rows[row["pin"]] = row
    return rows


def read_tables(specs):
    tables = {}
    for spec in specs:
        label, _, path = spec.partition("=")
        if not path or label.count(":") != 1:
            raise TableError(f"table {spec} is not given as MODE:CORNER=PATH")
        tables[label] = read_table(label, path)
    return tables


def expected_count():
    return sum(PORTS[master] * count for master, count in MACROS.items())


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def check(arguments):
    lines = []
    failures = []

    def say(text=""):
        lines.append(text)

    try:
        tables = read_tables(arguments.table)
    except TableError as error:
        failures.append(str(error))
        tables = {}

    expected = expected_count()
    say(f"SRAM data and control inputs against {arguments.limit:.3f} ns")
    say()
    names = None
    for label, rows in tables.items():
        if len(rows) != expected:
            failures.append(f"{label}: {len(rows)} inputs read, {expected} expected")
        if names is None:
            names = set(rows)
        elif set(rows) != names:
            failures.append(f"{label}: the inputs differ from those of {next(iter(tables))}")
        per_macro = collections.Counter(row["macro"] for row in rows.values())
        for macro, count in sorted(per_macro.items()):
            if count not in PORTS.values():
                failures.append(f"{label}: {macro} has {count} inputs")
        if len(per_macro) != sum(MACROS.values()):
            failures.append(f"{label}: {len(per_macro)} macros read, {sum(MACROS.values())} expected")
    if len(tables) != 4:
        failures.append(f"{len(tables)} tables read, 4 expected (func and scan_shift at slow and fast)")

    say(f"{'Mode and corner':<20} {'Inputs':>6} {'Over':>6} {'Worst':>8}  Worst pin")
    over_pins = {}
    for label, rows in tables.items():
        over = [row for row in rows.values() if row["slew_ns"] > arguments.limit]
        worst = max(rows.values(), key=lambda row: row["slew_ns"]) if rows else None
        if worst:
            say(f"{label:<20} {len(rows):>6} {len(over):>6} {worst['slew_ns']:>8.3f}  {worst['pin']}")
        for row in over:
            over_pins.setdefault(row["pin"], []).append((label, row["slew_ns"]))
    say()

    if over_pins:
        say("Inputs over the limit by macro and face, every mode and corner")
        spread = collections.Counter()
        for pin in over_pins:
            row = next(rows[pin] for rows in tables.values() if pin in rows)
            spread[(row["macro"], row["face"])] += 1
        say(f"{'Macro':<40} {'N':>4} {'S':>4} {'E':>4} {'W':>4}")
        for macro in sorted({macro for macro, _ in spread}):
            say(f"{macro:<40} " + " ".join(f"{spread[(macro, face)]:>4}" for face in "NSEW"))
        say()
        say("Inputs over the limit")
        for pin in sorted(over_pins, key=lambda name: -max(value for _, value in over_pins[name])):
            readings = ", ".join(f"{label} {value:.3f}" for label, value in over_pins[pin])
            say(f"  {pin}: {readings}")
        say()
        failures.append(f"{len(over_pins)} inputs over {arguments.limit:.3f} ns")

    for failure in failures:
        say(f"FAIL: {failure}")
    if not failures:
        say(f"PASS: {expected} inputs within {arguments.limit:.3f} ns in every mode and corner")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def net_routes(def_path, wanted):
    """Wire segments of each wanted net in microns, from the DEF's NETS."""
    segments = {}
    units = None
    die = None
    current = None
    in_nets = False
    with open(def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if die is None and line.startswith("DIEAREA"):
                corners = [(float(x), float(y)) for x, y in POINT.findall(line)]
                die = (min(x for x, _ in corners), min(y for _, y in corners),
                       max(x for x, _ in corners), max(y for _, y in corners))
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                current = name if name in wanted else None
                if current:
                    segments[current] = []
            if current is None or "RECT" in text or not re.match(r"(\+ ROUTED|NEW) ", text):
                continue
            previous = None
            for x_text, y_text in POINT.findall(text):
                if previous is None:
                    x, y = float(x_text), float(y_text)
                else:
                    x = previous[0] if x_text == "*" else float(x_text)
                    y = previous[1] if y_text == "*" else float(y_text)
                    if (x, y) != previous:
                        segments[current].append((previous, (x, y)))
                previous = (x, y)
    if units is None or die is None:
        raise TableError(f"{def_path} gives no distance units or die area")
    missing = wanted - set(segments)
    if missing:
        raise TableError(f"{def_path} holds no route of {sorted(missing)[0]} and {len(missing) - 1} more")
    routes = {net: [((a[0] / units, a[1] / units), (b[0] / units, b[1] / units)) for a, b in pieces]
              for net, pieces in segments.items()}
    return routes, tuple(value / units for value in die)


def route_path(segments, start, end):
    """The routed path between the wire points nearest two pins, as a list of points."""
    points = {point for segment in segments for point in segment}
    if not points:
        return None
    graph = collections.defaultdict(dict)
    for a, b in segments:
        inside = [point for point in points
                  if min(a[0], b[0]) <= point[0] <= max(a[0], b[0])
                  and min(a[1], b[1]) <= point[1] <= max(a[1], b[1])
                  and (a[0] == b[0] == point[0] or a[1] == b[1] == point[1])]
        inside.sort(key=lambda point: abs(point[0] - a[0]) + abs(point[1] - a[1]))
        for first, second in zip(inside, inside[1:]):
            length = abs(first[0] - second[0]) + abs(first[1] - second[1])
            graph[first][second] = length
            graph[second][first] = length

    def nearest(target):
        return min(points, key=lambda point: abs(point[0] - target[0]) + abs(point[1] - target[1]))

    source, sink = nearest(start), nearest(end)
    distances = {source: 0.0}
    before = {}
    queue = [(0.0, source)]
    while queue:
        distance, point = heapq.heappop(queue)
        if point == sink:
            break
        if distance > distances[point]:
            continue
        for other, length in graph[point].items():
            if distance + length < distances.get(other, math.inf):
                distances[other] = distance + length
                before[other] = point
                heapq.heappush(queue, (distance + length, other))
    if sink not in distances:
        return None
    path = [sink]
    while path[-1] != source:
        path.append(before[path[-1]])
    return [start] + path[::-1] + [end]


def path_length(path):
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(path, path[1:]))


def point_along(path, distance):
    for a, b in zip(path, path[1:]):
        step = abs(a[0] - b[0]) + abs(a[1] - b[1])
        if distance <= step and step > 0:
            share = distance / step
            return (a[0] + (b[0] - a[0]) * share, a[1] + (b[1] - a[1]) * share)
        distance -= step
    return path[-1]


def plan(arguments):
    try:
        tables = read_tables(arguments.table)
    except TableError as error:
        print(f"FAIL: {error}")
        return 1

    # Worst reading of each pin, setup slack at slow and hold at fast
    pins = {}
    for label, rows in tables.items():
        corner = label.split(":")[1]
        for name, row in rows.items():
            pin = pins.setdefault(name, dict(row, slew_ns=0.0, setup_ns=None, hold_ns=None))
            pin["slew_ns"] = max(pin["slew_ns"], row["slew_ns"])
            side = "setup_ns" if corner == "slow" else "hold_ns"
            if row[side] is not None and (pin[side] is None or row[side] < pin[side]):
                pin[side] = row[side]

    nets = collections.defaultdict(list)
    for pin in pins.values():
        if pin["slew_ns"] > arguments.select:
            nets[pin["net"]].append(pin)
    try:
        routes, die = net_routes(arguments.def_file, set(nets))
    except (OSError, TableError) as error:
        print(f"FAIL: {error}")
        return 1

    plans = []
    for net, selected in sorted(nets.items()):
        first = selected[0]
        setups = [pin["setup_ns"] for pin in selected if pin["setup_ns"] is not None]
        holds = [pin["hold_ns"] for pin in selected if pin["hold_ns"] is not None]
        groups = collections.defaultdict(list)
        for pin in selected:
            groups[pin["macro"]].append(pin)
        far_groups = []
        for macro, group in groups.items():
            x = sum(pin["pin_x"] for pin in group) / len(group)
            y = sum(pin["pin_y"] for pin in group) / len(group)
            distance = abs(x - first["driver_x"]) + abs(y - first["driver_y"])
            path = route_path(routes[net], (first["driver_x"], first["driver_y"]), (group[0]["pin_x"], group[0]["pin_y"]))
            far_groups.append((distance, macro, group, path))
        far_groups.sort(key=lambda item: item[0])
        run = lambda item: path_length(item[3]) if item[3] else item[0]
        chained = any(run(item) > arguments.last for item in far_groups)

        for item in far_groups:
            distance, macro, group, path = item
            length = run(item)
            places = []
            worst = max(pin["slew_ns"] for pin in group)
            setup = min([pin["setup_ns"] for pin in group if pin["setup_ns"] is not None], default=None)
            guarded = worst <= arguments.limit and setup is not None and setup < arguments.guard
            pin = group[0]
            walled = min(pin["pin_x"] - die[0], die[2] - pin["pin_x"],
                         pin["pin_y"] - die[1], die[3] - pin["pin_y"]) < arguments.edge
            if guarded:
                kind, action = "within the limit, setup too short for a buffer", "none"
            elif length > arguments.last and path and (walled or distance <= 2 * arguments.last):
                repeaters = max(1, math.ceil((length - arguments.last) / arguments.segment))
                kind = "long run round a macro" if walled else "short run with a detour"
                action = f"chain {repeaters}"
                places = [point_along(path, (length - arguments.last) * index / repeaters)
                          for index in range(repeaters, 0, -1)]
            elif length > arguments.last:
                repeaters = max(1, math.ceil((distance - arguments.last) / arguments.segment))
                kind, action = "long run", f"chain {repeaters}"
            elif distance > arguments.near:
                kind, action = "within one repeater's reach", "split"
            elif chained:
                kind, action = "near, shares a long run", "split"
            elif first["reach_um"] <= 1.5 * arguments.near:
                kind, action = "near, weak driver", "size"
            else:
                kind, action = "near, far loads", "split"
            plans.append({
                "net": net, "macro": macro, "kind": kind, "action": action, "places": places,
                "driver": first["driver"], "driver_cell": first["driver_cell"].replace("sky130_fd_sc_hd__", ""),
                "distance": distance, "route": length, "reach": first["reach_um"], "path": bool(path),
                "sinks": first["sinks"], "macros": first["macro_sinks"],
                "worst": max(pin["slew_ns"] for pin in group), "pins": [pin["pin"] for pin in group],
                "setup": min(setups) if setups else None, "hold": min(holds) if holds else None,
            })

    def slack(value):
        return "none" if value is None else f"{value:.3f}"

    with open(arguments.classes, "w") as output:
        output.write("\t".join(["net", "macro", "pins", "worst_ns", "driver_cell", "distance_um", "path_um",
                                "reach_um", "sinks", "macros", "setup_ns", "hold_ns", "class", "repair"]) + "\n")
        for item in plans:
            output.write("\t".join([item["net"], item["macro"], str(len(item["pins"])), f"{item['worst']:.3f}",
                                    item["driver_cell"], f"{item['distance']:.1f}", f"{item['route']:.1f}",
                                    f"{item['reach']:.1f}", str(item["sinks"]), str(item["macros"]),
                                    slack(item["setup"]), slack(item["hold"]), item["kind"], item["action"]]) + "\n")
    with open(arguments.out, "w") as output:
        for item in plans:
            if item["action"] == "none":
                continue
            action = item["action"].split()
            count = action[1] if len(action) > 1 else "0"
            places = ";".join(f"{x:.2f},{y:.2f}" for x, y in item["places"])
            output.write("\t".join([item["net"], action[0], count, ",".join(item["pins"]), places]) + "\n")

    kinds = collections.Counter(item["kind"] for item in plans)
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"sram slew plan: {len(pins)} inputs, {sum(len(item['pins']) for item in plans)} over "
          f"{arguments.select:.3f} ns on {len(nets)} nets; groups: {summary or 'none'}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("check", "plan"):
        command = commands.add_parser(name)
        command.add_argument("--table", action="append", default=[], help="MODE:CORNER=PATH")
    commands.choices["check"].add_argument("--limit", type=float, default=0.5)
    commands.choices["check"].add_argument("--report")
    commands.choices["plan"].add_argument("--def", dest="def_file", required=True)
    commands.choices["plan"].add_argument("--select", type=float, required=True)
    commands.choices["plan"].add_argument("--near", type=float, required=True)
    commands.choices["plan"].add_argument("--last", type=float, required=True)
    commands.choices["plan"].add_argument("--edge", type=float, required=True)
    commands.choices["plan"].add_argument("--limit", type=float, required=True)
    commands.choices["plan"].add_argument("--guard", type=float, required=True)
    commands.choices["plan"].add_argument("--segment", type=float, required=True)
    commands.choices["plan"].add_argument("--out", required=True)
    commands.choices["plan"].add_argument("--classes", required=True)
    arguments = parser.parse_args()
    return check(arguments) if arguments.command == "check" else plan(arguments)


if __name__ == "__main__":
    sys.exit(main())
