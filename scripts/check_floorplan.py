#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py: placed layout against the floorplan and scan targets
# ----------------------------------------------------------------------------
"""Exits 1 and names each failure."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))
import settings  # noqa: E402

ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}
DIE_AREA_LIMIT_UM2 = 7_000_000
# The sign-off tool's notes on closing report that 68% routed clean on sky130
# with four signal layers and 74% did not; the starting figure is 56%
UTILIZATION_LIMIT = 70.0
LAYERS = ["met1", "met2", "met3", "met4", "met5"]
FILLER = re.compile(r"__(fill|decap)_\d+$")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(path).read_text(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / unit for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    components = {}
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", section(text, "COMPONENTS"), re.M):
        components[name] = (master, float(x) / unit, float(y) / unit, orient, status)

    pins = {}
    for entry in section(text, "PINS").split(";\n"):
        head = re.search(r"- (\S+) \+ NET (\S+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if head and place and "USE SIGNAL" in entry:
            pins[head.group(1)] = (float(place.group(1)) / unit, float(place.group(2)) / unit, layer.group(1) if layer else "")

    nets = {}
    wired_layers = set()
    for entry in section(text, "NETS").split(";\n"):
        head = re.match(r"\s*- (\S+)", entry)
        if not head:
            continue
        nets[head.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        wired_layers.update(re.findall(r"(?:ROUTED|NEW) (met\d)", entry))
    return die, components, pins, nets, wired_layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--plan", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True, help="scan_chains.txt beside scan_flops.tsv")
    args = parser.parse_args()
    conf = settings.load()
    plan = json.loads(args.plan.read_text())
    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL  {message}")

    flow_home = __import__("os").environ.get("FLOW_HOME", "/opt/orfs/flow")
    sizes = lef_sizes([f"{flow_home}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
                       f"build/kit/{conf['sram_512']}.lef", f"build/kit/{conf['sram_256']}.lef"])
    die, components, pins, nets, wired_layers = read_def(args.def_file)

    # Die
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"die          {width:.1f} x {height:.1f} um, {width * height / 1e6:.3f} mm2, aspect {width / height:.2f}")
    if die != plan["die"]:
        fail(f"die {die} is not the floorplan's {plan['die']}")
    if width * height > DIE_AREA_LIMIT_UM2:
        fail(f"die area {width * height:.0f} um2 is over the limit of {DIE_AREA_LIMIT_UM2} um2")

    # Macros in their slots
    macros = {name: c for name, c in components.items() if c[0] in (conf["sram_512"], conf["sram_256"])}
    taken = set()
    for slot in plan["macros"]:
        found = [name for name, c in macros.items()
                 if abs(c[1] - slot["x"]) < 0.01 and abs(c[2] - slot["y"]) < 0.01 and name not in taken]
        if len(found) != 1:
            fail(f"slot {slot['name']} at ({slot['x']}, {slot['y']}) holds {len(found)} macros")
            continue
        name = found[0]
        taken.add(name)
        orient = ORIENT.get(macros[name][3], macros[name][3])
        if orient != slot["orient"]:
            fail(f"{name} in slot {slot['name']} is turned {orient}, not {slot['orient']}")
        if not re.search(slot["regex"], "." + name):
            fail(f"{name} does not belong in slot {slot['name']}")
        if macros[name][4] not in ("FIXED", "FIRM"):
            fail(f"{name} is not fixed")
    for name in sorted(set(macros) - taken):
        fail(f"{name} lies in no slot")

    # Keep-outs around the macros
    halo = plan["halo"]
    boxes = []
    for name, (master, x, y, orient, _) in macros.items():
        w, h = sizes[master]
        boxes.append((x - halo, y - halo, x + w + halo, y + h + halo))
    intruders = []
    cell_area = 0.0
    for name, (master, x, y, orient, _) in components.items():
        if name in macros:
            continue
        w, h = sizes.get(master, (0.0, 0.0))
        if not FILLER.search(master):
            cell_area += w * h
        for box in boxes:
            if x < box[2] - 1e-6 and x + w > box[0] + 1e-6 and y < box[3] - 1e-6 and y + h > box[1] + 1e-6:
                intruders.append(name)
                break
    if intruders:
        fail(f"{len(intruders)} cells inside the {halo} um keep-out of a macro, such as {intruders[0]}")

    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in macros.values())
    utilization = 100 * (cell_area + macro_area) / core_area
    print(f"utilization  {utilization:.1f}% of the core ({cell_area / 1e6:.3f} mm2 of cells with taps, "
          f"{macro_area / 1e6:.3f} mm2 of macros, core {core_area / 1e6:.3f} mm2)")
    kept_out = sum((min(b[2], core[2]) - max(b[0], core[0])) * (min(b[3], core[3]) - max(b[1], core[1]))
                   for b in boxes)
    free_area = core_area - kept_out
    print(f"utilization  {100 * cell_area / free_area:.1f}% of the area that macros and keep-outs leave "
          f"({free_area / 1e6:.3f} mm2)")
    if utilization > UTILIZATION_LIMIT:
        fail(f"utilization {utilization:.1f}% is over {UTILIZATION_LIMIT}%")

    # Pin sides
    wrong = []
    for name, (x, y, layer) in pins.items():
        edge = "top" if abs(y - die[3]) < 1.0 else "bottom" if abs(y - die[1]) < 1.0 else "side"
        want = "top" if name.startswith("axi_") or name == "core_rst_n" else "bottom"
        if edge != want:
            wrong.append(f"{name} ({edge})")
        if want == "bottom" and not plan["pins"]["south"][1] <= x <= plan["pins"]["south"][2]:
            wrong.append(f"{name} (outside the south centre)")
    print(f"pins         {len(pins)} signal pins, {sum(1 for n in pins if n.startswith('axi_') or n == 'core_rst_n')} on the north edge")
    if wrong:
        fail(f"{len(wrong)} pins on the wrong edge, such as {wrong[0]}")

    # Scan chains, traced through the nets
    net_of = {}
    scan_readers = {}
    for net, terms in nets.items():
        for comp, pin in terms:
            net_of[(comp, pin)] = net
            if pin == "SCD":
                scan_readers.setdefault(net, []).append(comp)

    clocks = {}
    for line in args.chains.with_name("scan_flops.tsv").read_text().splitlines():
        name, _, _, clock, first = line.split("\t")
        clocks[name.replace("\\", "")] = (clock, first == "1")

    def reached(net, wanted):
        """Cells whose pin 'wanted' the net reaches, through buffers and inverters that repair added."""
        found, seen, todo = [], set(), [net]
        while todo:
            net = todo.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for comp, pin in nets.get(net, []):
                master = components.get(comp, ("",))[0]
                if pin == "A" and re.search(r"__(clk)?(bufinv|bufbuf|buf|inv|invlp)_\d+$", master):
                    todo += [net_of.get((comp, "X")), net_of.get((comp, "Y"))]
                elif pin == wanted:
                    found.append(comp)
        return found

    stitched = 0
    for index in range(int(conf["scan_chains"])):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        chain = []
        while net is not None and len(chain) <= len(components):
            following = reached(net, "SCD")
            if len(following) != 1:
                break
            chain.append(following[0])
            net = net_of.get((chain[-1], "Q"))
        if not chain:
            fail(f"chain {index} does not start at scan_in[{index}]")
            continue
        ends = [comp for comp in reached(net, "A") if comp.startswith("scan_out_gate")]
        domains = {clocks.get(flop.replace("\\", ""), ("none", False))[0] for flop in chain}
        if len(domains) != 1:
            fail(f"chain {index} mixes clocks: {sorted(domains)}")
        if clocks.get(chain[-1].replace("\\", ""), ("", False))[1]:
            fail(f"chain {index} ends on a synchronizer's first stage, {chain[-1]}")
        if not ends:
            fail(f"chain {index} does not end at a scan_out gate")
        stitched += len(chain)
        print(f"chain {index}      {len(chain)} flops on {'/'.join(sorted(domains))}")
    scan_flops = [name for name, c in components.items() if c[0].startswith("sky130_fd_sc_hd__sdf")]
    plain_flops = [name for name, c in components.items() if re.match(r"sky130_fd_sc_hd__df", c[0])]
    if plain_flops:
        fail(f"{len(plain_flops)} flops have no scan input, such as {plain_flops[0]}")
    if stitched != len(scan_flops):
        fail(f"the chains hold {stitched} of {len(scan_flops)} scan flops")

    # Routing layers
    signal = conf["routing_layers"].split("-")
    top = signal[-1]
    if top != "met4" or LAYERS.index(top) >= LAYERS.index("met5"):
        fail(f"signal routing reaches {top}; signals must stay on met1 to met4")
    high = [name for name, (_, _, layer) in pins.items() if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(top)]
    if high:
        fail(f"{len(high)} pins above {top}, such as {high[0]}")
    if wired_layers - set(LAYERS[:LAYERS.index(top) + 1]) - {"li1"}:
        fail(f"signal wires on {sorted(wired_layers)}")
    print(f"layers       signals on {conf['routing_layers']}, pins on {sorted({p[2] for p in pins.values()})}")

    print(f"{len(failures)} failed" if failures else "floorplan and scan targets met")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
