#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py: hand-off views against the routed netlist and die
# ----------------------------------------------------------------------------
"""Prints one PASS or FAIL line per item and exits 1 on any FAIL. Every input
must exist and parse; a line that is not understood fails its file."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))
import settings  # noqa: E402

SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_LAYER = "met5"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
EDGE_TOLERANCE = 0.01

# Clock of each functional port, by interface
PORT_CLOCKS = [
    (r"axi_", "core_clk"),
    (r"fs_", "core_clk"),
    (r"core_rst_n$", "core_clk"),
    (r"ahb_", "fabric_clk"),
    (r"irq$", "fabric_clk"),
    (r"fabric_rst_n$", "fabric_clk"),
]

# Ports that carry no timing arc in the functional models, with the reason
WITHOUT_ARCS = [
    (r"core_clk$|fabric_clk$", "clock ports, checked for their clock attribute instead"),
    (r"scan_en$|scan_in\[\d+\]$", "held at 0 by the functional constraints"),
    (r"scan_out\[\d+\]$", "chain ends gated by scan_en, so 0 in the functional mode"),
    (r"axi_arid\[\d+\]$|axi_awid\[\d+\]$", "constant 0, since the master uses one ID"),
    (r"axi_rid\[\d+\]$|axi_bid\[\d+\]$", "unread, since with one ID outstanding the returned IDs carry nothing"),
    (r"axi_rresp\[0\]$|axi_bresp\[0\]$", "unread, since SLVERR and DECERR both set bit 1"),
    (r"ahb_haddr\[[01]\]$", "unread, since registers are words and only 32-bit transfers are supported"),
    (r"ahb_htrans\[0\]$", "unread, since IDLE and BUSY are answered alike"),
]

# Low phase that core_clk needs, as the models must state it
VIEW_SETTINGS = Path(__file__).resolve().parents[1] / "flow" / "views_settings.tcl"
LOW_PHASE_TOLERANCE = 0.0005

SETUP_TYPES = {"setup_rising", "recovery_rising"}
HOLD_TYPES = {"hold_rising", "removal_rising"}
OUTPUT_TYPES = {"rising_edge"}


class Unparsed(Exception):
    pass


# ----------------------------------------------------------------------------
# Routed netlist and DEF
# ----------------------------------------------------------------------------

def read_netlist(path):
    """Port bits of module mcdi: {bit name: direction}, and {port: (msb, lsb)}."""
    bits, ranges = {}, {}
    with open(path) as netlist:
        first = netlist.readline()
        if not re.match(r"module\s+mcdi\s*\(", first):
            raise Unparsed(f"line 1 is not 'module mcdi (': {first.strip()}")
        for number, line in enumerate(netlist, start=2):
            line = line.strip()
            if not line or re.fullmatch(r"\w+\s*(,|\);)", line):
                continue
            if line.startswith("wire "):
                break
            match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if not match:
                raise Unparsed(f"line {number}: {line}")
            direction, msb, lsb, name = match.groups()
            if msb is None:
                bits[name] = direction
            else:
                ranges[name] = (int(msb), int(lsb))
                for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    bits[f"{name}[{index}]"] = direction
        else:
            raise Unparsed("no wire declaration after the port list")
    if not bits:
        raise Unparsed("no port declarations")
    return bits, ranges


def read_die(path):
    """Die rectangle of a DEF in um, from the header ahead of its components."""
    unit = None
    with open(path) as design:
        for number, line in enumerate(design, start=1):
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)\s*;", line)
            if match:
                unit = float(match.group(1))
            if line.startswith("DIEAREA"):
                match = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line.strip())
                if not match:
                    raise Unparsed(f"line {number}: {line.strip()}")
                if unit is None:
                    raise Unparsed("DIEAREA ahead of UNITS")
                return [float(value) / unit for value in match.groups()]
            if line.startswith(("COMPONENTS", "PINS", "NETS")):
                break
    raise Unparsed("no DIEAREA in the header")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path):
    """The one macro of a LEF abstract: its size and {pin: direction, use, shapes}."""
    macro = None
    pins = {}
    pin = None
    section = "top"
    layer = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), start=1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]

        def unparsed():
            raise Unparsed(f"line {number}: {raw.strip()}")

        if section == "top":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                continue
            if keyword == "UNITS":
                section = "units"
            elif keyword == "MACRO" and len(words) == 2 and macro is None:
                macro = {"name": words[1], "size": None, "pins": pins, "line": number}
                section = "macro"
            elif line == "END LIBRARY":
                section = "done"
            else:
                unparsed()
        elif section == "units":
            if line == "END UNITS":
                section = "top"
            elif not re.fullmatch(r"DATABASE MICRONS \d+ ;", line):
                unparsed()
        elif section == "macro":
            if keyword in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                continue
            if keyword == "SIZE":
                match = re.fullmatch(r"SIZE ([\d.]+) BY ([\d.]+) ;", line)
                if not match:
                    unparsed()
                macro["size"] = (float(match.group(1)), float(match.group(2)))
            elif keyword == "PIN" and len(words) == 2:
                pin = {"direction": None, "use": "SIGNAL", "shapes": [], "line": number}
                if words[1] in pins:
                    unparsed()
                pins[words[1]] = pin
                pin_name = words[1]
                section = "pin"
            elif line == "OBS":
                section = "obs"
            elif words == ["END", macro["name"]]:
                section = "top"
            else:
                unparsed()
        elif section == "pin":
            if keyword == "DIRECTION" and len(words) == 2:
                pin["direction"] = words[1]
            elif keyword == "USE" and len(words) == 2:
                pin["use"] = words[1]
            elif keyword.startswith("ANTENNA") or keyword == "SHAPE":
                continue
            elif line == "PORT":
                section = "port"
                layer = None
            elif words == ["END", pin_name]:
                section = "macro"
            else:
                unparsed()
        elif section in ("port", "obs"):
            if keyword == "LAYER" and len(words) == 2:
                layer = words[1]
            elif keyword == "RECT" and len(words) == 5 and layer:
                try:
                    rect = [float(value) for value in words[1:]]
                except ValueError:
                    unparsed()
                if section == "port":
                    pin["shapes"].append((layer, rect))
            elif line == "END":
                section = "pin" if section == "port" else "macro"
            else:
                unparsed()
        else:
            unparsed()
    if macro is None:
        raise Unparsed("no MACRO")
    if section != "done":
        raise Unparsed("no END LIBRARY")
    if macro["size"] is None:
        raise Unparsed(f"macro {macro['name']} has no SIZE")
    return macro


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|\\[ \t]*\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


def tokens_of(text):
    line = 1
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unparsed(f"line {line}: {text[position:position + 40]!r}")
        token = match.group(0)
        if not (token[0].isspace() or token.startswith(("/*", "\\"))):
            found.append((token.strip('"') if token.startswith('"') else token, line))
        line += token.count("\n")
        position = match.end()
    return found


def read_liberty(path):
    """The library group of a Liberty file, every group and attribute parsed."""
    tokens = tokens_of(Path(path).read_text())
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unparsed("the file ends inside a group")
        token, line = tokens[position]
        if expected is not None and token != expected:
            raise Unparsed(f"line {line}: '{expected}' expected, found '{token}'")
        position += 1
        return token, line

    def statement(parent):
        name, line = take()
        if not re.fullmatch(r"[A-Za-z_]\w*", name):
            raise Unparsed(f"line {line}: '{name}' is not an attribute or group name")
        punctuation, _ = take()
        if punctuation == ":":
            value, _ = take()
            take(";")
            parent.attributes.setdefault(name, []).append(value)
            return
        if punctuation != "(":
            raise Unparsed(f"line {line}: ':' or '(' expected after '{name}'")
        args = []
        while True:
            token, token_line = take()
            if token == ")":
                break
            if token == ",":
                continue
            if token in "{};:(":
                raise Unparsed(f"line {token_line}: '{token}' inside the arguments of '{name}'")
            args.append(token)
        following, _ = take()
        if following == ";":
            parent.attributes.setdefault(name, []).append(args)
            return
        if following != "{":
            raise Unparsed(f"line {line}: '{{' or ';' expected after '{name} (...)'")
        group = Group(name, args, line)
        while position < len(tokens) and tokens[position][0] != "}":
            statement(group)
        take("}")
        parent.groups.append(group)

    root = Group("file", [], 0)
    while position < len(tokens):
        statement(root)
    libraries = root.find("library")
    if len(libraries) != 1 or root.attributes or len(root.groups) != 1:
        raise Unparsed("the file is not one library group")
    return libraries[0]


def single(group, name):
    values = group.attributes.get(name, [])
    if len(values) != 1 or isinstance(values[0], list):
        raise Unparsed(f"line {group.line}: {group.kind} {group.name()} has no single '{name}'")
    return values[0]


def model_pins(library):
    """{bit name: (direction, [(related pin, timing type)], clock attribute)} of
    cell mcdi, and {bus: (msb, lsb)}."""
    cells = [cell for cell in library.find("cell") if cell.name() == "mcdi"]
    if len(cells) != 1:
        raise Unparsed("no cell mcdi")
    types = {}
    for kind in library.find("type"):
        types[kind.name()] = (int(single(kind, "bit_from")), int(single(kind, "bit_to")), int(single(kind, "bit_width")))

    def arcs(group):
        found = []
        for timing in group.find("timing"):
            related = single(timing, "related_pin") if "related_pin" in timing.attributes else ""
            found.append((related, single(timing, "timing_type")))
        return found

    pins, buses = {}, {}
    for pin in cells[0].find("pin"):
        pins[pin.name()] = (single(pin, "direction"), arcs(pin), pin.attributes.get("clock") == ["true"])
    for bus in cells[0].find("bus"):
        kind = single(bus, "bus_type")
        if kind not in types:
            raise Unparsed(f"line {bus.line}: bus {bus.name()} names no known type")
        high, low, width = types[kind]
        if abs(high - low) + 1 != width:
            raise Unparsed(f"line {bus.line}: type {kind} is {width} bits wide from {high} to {low}")
        buses[bus.name()] = (high, low)
        direction = single(bus, "direction")
        shared = arcs(bus)
        for pin in bus.find("pin"):
            bit_direction = single(pin, "direction") if "direction" in pin.attributes else direction
            pins[pin.name()] = (bit_direction, shared + arcs(pin), False)
    return pins, buses


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Check:
    def __init__(self):
        self.failed = []

    def result(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {name:<13} {text}")
        if not ok:
            self.failed.append(name)


def listed(names, limit=8):
    names = sorted(names, key=bit_order)
    shown = ", ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


def bit_order(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def compare_ports(check, item, view, view_bits, netlist_bits):
    missing = set(netlist_bits) - set(view_bits)
    extra = set(view_bits) - set(netlist_bits)
    turned = [name for name in set(view_bits) & set(netlist_bits) if view_bits[name] != netlist_bits[name]]
    faults = []
    if missing:
        faults.append(f"missing from the {view}: {listed(missing)}")
    if extra:
        faults.append(f"not in the netlist: {listed(extra)}")
    if turned:
        faults.append(f"other direction: {listed(turned)}")
    check.result(item, not faults, "; ".join(faults) if faults else
                 f"{len(view_bits)} pin bits equal the netlist's in name, direction and bus width")


def port_clock(name):
    for pattern, clock in PORT_CLOCKS:
        if re.match(pattern, name):
            return clock
    return None


def exemption(name):
    for pattern, reason in WITHOUT_ARCS:
        if re.match(pattern, name):
            return reason
    return None


def edge_of(shapes, width, height):
    edges = set()
    for _, (x1, y1, x2, y2) in shapes:
        if abs(y2 - height) < EDGE_TOLERANCE:
            edges.add("north")
        elif abs(y1) < EDGE_TOLERANCE:
            edges.add("south")
        elif abs(x1) < EDGE_TOLERANCE:
            edges.add("west")
        elif abs(x2 - width) < EDGE_TOLERANCE:
            edges.add("east")
        else:
            edges.add("inside")
    return "/".join(sorted(edges)) or "nowhere"


def centre_x(shapes):
    xs = [x for _, (x1, _, x2, _) in shapes for x in (x1, x2)]
    return (min(xs) + max(xs)) / 2


def check_arcs(check, item, pins, netlist_bits):
    faults = []
    exempt_with_arcs = []
    resets = {}
    for name, (direction, arcs, is_clock) in sorted(pins.items(), key=lambda entry: bit_order(entry[0])):
        if name not in netlist_bits:
            continue
        reason = exemption(name)
        if name in ("core_clk", "fabric_clk"):
            if not is_clock:
                faults.append(f"{name} is not marked as a clock")
            continue
        if reason:
            if arcs:
                exempt_with_arcs.append(name)
            continue
        clock = port_clock(name)
        if clock is None:
            faults.append(f"{name} belongs to no clock")
            continue
        types = {kind for related, kind in arcs if related == clock}
        if direction == "input":
            if not types & SETUP_TYPES:
                faults.append(f"{name} has no setup arc against {clock}")
            if not types & HOLD_TYPES:
                faults.append(f"{name} has no hold arc against {clock}")
        elif not types & OUTPUT_TYPES:
            faults.append(f"{name} has no clock-to-output arc from {clock}")
        if name.endswith("_rst_n"):
            resets[name] = sorted(types)
    if exempt_with_arcs:
        faults.append(f"listed as without arcs but timed: {listed(exempt_with_arcs)}")
    timed = sum(1 for name, entry in pins.items() if entry[1] and name in netlist_bits and not exemption(name))
    reset_text = "; ".join(f"{name} {' and '.join(kinds)}" for name, kinds in resets.items())
    check.result(item, not faults, "; ".join(faults) if faults else
                 f"{timed} functional pin bits timed against their clock; resets by {reset_text}")


def low_phase_need(points, transition):
    pairs = list(zip(points[0::2], points[1::2]))
    if transition >= pairs[-1][0]:
        return pairs[-1][1]
    for (low, low_width), (high, high_width) in zip(pairs, pairs[1:]):
        if transition <= high:
            return low_width + max(transition - low, 0.0) / (high - low) * (high_width - low_width)
    return pairs[0][1]


def table_row(text):
    return [float(value) for value in text.split(",")]


def check_low_phase(check, item, library, points):
    """The low pulse width of core_clk's pulse-width arc, against the need
    at every clock transition of its table."""
    def failed(text):
        check.result(item, False, text)

    cells = [cell for cell in library.find("cell") if cell.name() == "mcdi"]
    pins = [pin for cell in cells for pin in cell.find("pin") if pin.name() == "core_clk"]
    if len(pins) != 1:
        return failed("no single pin core_clk")
    arcs = [timing for timing in pins[0].find("timing")
            if timing.attributes.get("timing_type") == ["min_pulse_width"]]
    tables = [table for arc in arcs for table in arc.find("fall_constraint")]
    if len(tables) != 1:
        return failed(f"core_clk has {len(tables)} low pulse widths (min_pulse_width fall_constraint), not one")
    table = tables[0]
    index = table.attributes.get("index_1")
    if index is None:
        templates = [group for group in library.find("lu_table_template") if group.name() == table.name()]
        if table.name() == "scalar":
            index = [["0"]]
        elif len(templates) != 1 or "index_1" not in templates[0].attributes:
            return failed(f"line {table.line}: template {table.name()} has no index_1")
        else:
            index = templates[0].attributes["index_1"]
    transitions = table_row(index[0][0])
    values = table.attributes.get("values", [])
    if len(values) != 1 or len(values[0]) != 1:
        return failed(f"line {table.line}: the low pulse width of core_clk is not one row of values")
    widths = table_row(values[0][0])
    if len(widths) != len(transitions):
        return failed(f"line {table.line}: {len(widths)} widths against {len(transitions)} transitions")
    short = [f"{width:.3f} ns at {transition:.3f} ns, {low_phase_need(points, transition):.3f} needed"
             for transition, width in zip(transitions, widths)
             if width < low_phase_need(points, transition) - LOW_PHASE_TOLERANCE]
    check.result(item, not short, "core_clk low pulse width " + (
                 f"{len(short)} of {len(widths)} points short: {', '.join(short[:4])}" if short else
                 f"{min(widths):.3f} to {max(widths):.3f} ns over {transitions[0]:.3f} to "
                 f"{transitions[-1]:.3f} ns of transition, none below the need"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--slow", type=Path, required=True, help="timing model at ss")
    parser.add_argument("--fast", type=Path, required=True, help="timing model at ff")
    parser.add_argument("--netlist", type=Path, required=True, help="routed netlist")
    parser.add_argument("--def", dest="design", type=Path, required=True, help="routed DEF")
    args = parser.parse_args()
    conf = settings.load()
    check = Check()

    # Inputs
    inputs = {"netlist": (args.netlist, read_netlist), "def": (args.design, read_die), "lef": (args.lef, read_lef),
              "slow": (args.slow, read_liberty), "fast": (args.fast, read_liberty)}
    read = {}
    for name, (path, reader) in inputs.items():
        if not path.is_file():
            check.result(f"{name}_file", False, f"{path} is missing")
            continue
        try:
            read[name] = reader(path)
        except (Unparsed, ValueError) as error:
            check.result(f"{name}_file", False, f"{path} not understood: {error}")
            continue
        check.result(f"{name}_file", True, f"{path} read")

    def cannot(item, *needed):
        absent = [name for name in needed if name not in read]
        if absent:
            check.result(item, False, f"cannot be checked without the {' and '.join(absent)} file")
        return bool(absent)

    netlist_bits = read["netlist"][0] if "netlist" in read else {}
    netlist_ranges = read["netlist"][1] if "netlist" in read else {}

    # Pins against the netlist
    if not cannot("lef_pins", "lef", "netlist"):
        macro = read["lef"]
        lef_bits = {name: pin["direction"].lower() for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL"}
        compare_ports(check, "lef_pins", "LEF", lef_bits, netlist_bits)
    models = {}
    for corner in ("slow", "fast"):
        if cannot(f"{corner}_pins", corner, "netlist"):
            continue
        try:
            pins, buses = model_pins(read[corner])
        except Unparsed as error:
            check.result(f"{corner}_pins", False, f"{corner} model not understood: {error}")
            continue
        models[corner] = pins
        compare_ports(check, f"{corner}_pins", f"{corner} model",
                      {name: entry[0] for name, entry in pins.items()}, netlist_bits)
        widths = [f"{bus} [{high}:{low}] against [{netlist_ranges[bus][0]}:{netlist_ranges[bus][1]}]"
                  for bus, (high, low) in buses.items()
                  if bus in netlist_ranges and {high, low} != set(netlist_ranges[bus])]
        unknown = sorted(set(buses) - set(netlist_ranges))
        check.result(f"{corner}_buses", not widths and not unknown,
                     f"bus ranges differ: {', '.join(widths)}" if widths else
                     f"buses not in the netlist: {', '.join(unknown)}" if unknown else
                     f"{len(buses)} buses with the netlist's ranges")

    # Size
    if not cannot("size", "lef", "def"):
        die = read["def"]
        width, height = die[2] - die[0], die[3] - die[1]
        size = read["lef"]["size"]
        check.result("size", abs(size[0] - width) < EDGE_TOLERANCE and abs(size[1] - height) < EDGE_TOLERANCE,
                     f"LEF SIZE {size[0]:g} BY {size[1]:g} um, DEF die {width:g} x {height:g} um")

    # Pin edges and layers
    if not cannot("pin_edges", "lef"):
        macro = read["lef"]
        width, height = macro["size"]
        centre = width / 2
        half_group = conf["south_pin_width"] / 2
        signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL"}
        place = {name: (edge_of(pin["shapes"], width, height), centre_x(pin["shapes"]) if pin["shapes"] else 0.0)
                 for name, pin in signal.items()}

        def off(names, edge, centred):
            wrong = []
            for name in names:
                found, x = place[name]
                if found != edge:
                    wrong.append(f"{name} ({found})")
                elif centred and abs(x - centre) > half_group:
                    wrong.append(f"{name} ({edge}, x {x:.1f} um, outside the centre)")
            return wrong

        axi = [name for name in signal if name.startswith("axi_")]
        wrong = off(axi, "north", False)
        check.result("north_edge", axi and not wrong,
                     f"{len(wrong)} {'pin' if len(wrong) == 1 else 'pins'} off the north edge: {', '.join(wrong[:8])}" if wrong else
                     f"{len(axi)} AXI pins on the north edge")

        south = [name for name in signal if name.startswith(("ahb_", "fs_")) or name == "irq"]
        wrong = off(south, "south", True)
        check.result("south_edge", south and not wrong,
                     f"{len(wrong)} {'pin' if len(wrong) == 1 else 'pins'} off the south centre: {', '.join(wrong[:8])}" if wrong else
                     f"{len(south)} AHB-Lite, strobe and interrupt pins on the south edge within "
                     f"{half_group:g} um of its centre")

        # Clocks, resets and scan as the floorplan section of the
        # specification places them: core_rst_n north, the rest south centre
        def is_other(name):
            return name in ("core_clk", "fabric_clk", "core_rst_n", "fabric_rst_n") or name.startswith("scan_")

        others = {name: ("north", False) if name == "core_rst_n" else ("south", True)
                  for name in signal if is_other(name)}
        wanted = {name for name in netlist_bits if is_other(name)}
        wrong = [f"{name} (missing)" for name in sorted(wanted - set(others), key=bit_order)]
        for name, (edge, centred) in others.items():
            wrong += off([name], edge, centred)
        scan_x = [place[name][1] for name in others if name.startswith("scan_")]
        where = [f"{name} {place[name][0]} x {place[name][1]:.1f}"
                 for name in ("core_clk", "fabric_clk", "core_rst_n", "fabric_rst_n") if name in place]
        if scan_x:
            where.append(f"{len(scan_x)} scan pins x {min(scan_x):.1f} to {max(scan_x):.1f}")
        check.result("other_edges", bool(others) and not wrong,
                     (f"{', '.join(wrong[:8])}" if wrong else
                      f"{len(others)} clock, reset and scan pins where the floorplan places them")
                     + f"; {', '.join(where)} um")

        high = [f"{name} ({layer})" for name, pin in signal.items() for layer, _ in pin["shapes"]
                if layer not in SIGNAL_LAYERS]
        bare = [name for name, pin in signal.items() if not pin["shapes"]]
        layers = sorted({layer for pin in signal.values() for layer, _ in pin["shapes"]})
        check.result("signal_layers", not high and not bare,
                     f"pins outside met1 to met4: {', '.join(sorted(set(high))[:8])}" if high else
                     f"pins without shapes: {listed(bare)}" if bare else
                     f"{len(signal)} signal pins on {', '.join(layers)}")

        faults = []
        for name, use in SUPPLIES.items():
            pin = macro["pins"].get(name)
            if pin is None:
                faults.append(f"no {name} pin")
            elif pin["use"] != use:
                faults.append(f"{name} is USE {pin['use']}, not {use}")
            elif not pin["shapes"] or {layer for layer, _ in pin["shapes"]} != {SUPPLY_LAYER}:
                faults.append(f"{name} on {', '.join(sorted({layer for layer, _ in pin['shapes']})) or 'no layer'}")
        extra = sorted(name for name, pin in macro["pins"].items() if pin["use"] != "SIGNAL" and name not in SUPPLIES)
        if extra:
            faults.append(f"other supply pins: {', '.join(extra)}")
        check.result("supply_pins", not faults, "; ".join(faults) if faults else
                     f"VDD and VSS on {SUPPLY_LAYER} only, "
                     f"{sum(len(macro['pins'][name]['shapes']) for name in SUPPLIES)} shapes")

    # Timing arcs
    for corner in ("slow", "fast"):
        if corner not in models:
            check.result(f"{corner}_arcs", False, f"cannot be checked without the {corner} model's pins")
            continue
        check_arcs(check, f"{corner}_arcs", models[corner], netlist_bits)

    # Low phase of core_clk
    figures = settings.load(VIEW_SETTINGS)["core_clk_low_phase"]
    for corner, points in zip(figures[0::2], figures[1::2]):
        if cannot(f"{corner}_pulse", corner):
            continue
        check_low_phase(check, f"{corner}_pulse", read[corner], points)

    print(f"view check FAIL: {', '.join(check.failed)}" if check.failed else "view check PASS")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
