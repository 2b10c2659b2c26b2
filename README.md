# mcdi

`mcdi` is a field-rate motion-compensated deinterlacer block. It reads
interlaced fields of a main and a picture-in-picture input from DRAM over a
128-bit AXI4 master, and writes progressive frames back one tile of 96 x 8
field pixels at a time. A block-recursive motion estimator picks one of six
half-pel candidates for every 8 x 4 block, two interpolation lanes combine
the current field with the motion-compensated previous field, and an
edge-directed intra interpolator takes over where the match fails. 3:2 and
2:2 film is detected and woven. Software controls the block through a 32-bit
AHB-Lite slave. The block is implemented flat on sky130hd at 100 MHz with 15
SRAM macros, and an IHP SG13G2 netlist of the same RTL is kept as the
reference.

![Routed layout, run route-3](runs/mcdi_final.png)

The design is **not signed off**. The layout is routed to GDS, and the whole
sign-off run signoff-2 (`make signoff` on run route-3) ended SIGNOFF OPEN
with 25 checks passed. `signoff/pending` lists every open item with its
figure.

## Targets and results

The table compares the specification's targets with the latest measured
figures. Each figure names the run in `runs/runs.csv` or the check that gave
it. Every figure comes from the RTL of commit 7acc5bb, at which the RTL is
frozen (`runs/rtl_freeze.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, func, ss 1.60 V 100 C, with 5% OCV | slack at least 0 | met on every data path; the worst check is the recovery below | signoff-2 |
| Setup, func, tt and ff | slack at least 0 | +1.894 ns at tt, +3.141 ns at ff | signoff-2 |
| Recovery of `core_rst_n`, func, ss | slack at least 0 | -1.027 ns on 429 of 2,530 reset pins | signoff-2 |
| Hold, func, ss and ff | slack at least 0 | +0.365 ns at ss, +0.064 ns at ff | signoff-2 |
| Setup and hold, scan_shift at 25 MHz | slack at least 0 | setup +15.748 ns; hold -0.186 ns at one pin (scan_in[4] into chain 4) | signoff-2 |
| Core-domain skew, every register and SRAM clock pin | at most 0.6 ns | 0.800 ns at ss, 0.341 ns at ff | `make clock-skew`, route-3 |
| Clock latency and port skew (sign-off's own figures) | registers on port paths within 300 ps of the mean, 500 ps with macros | pass: latency 4.55 ns at ss, port skew 0.39 ns, clock slew 105 ps at typical | signoff-2 clocks check |
| Global route overflow | 0 before detailed routing | 1,902 tracks, cleared by the detailed router | route-3 |
| Router violations, antennas | none | 0 and 0 | route-3, signoff-2 |
| DRC (KLayout deck) and LVS | clean | DRC: 3 npc.2 markers where and2_0 abuts a neighbour; LVS clean | signoff-2 |
| Static IR drop, 12 mW per 512x32 and 7 mW per 256x32 macro | 3% per rail | 0.12% (2.2 mV), at 409 mW | signoff-2 |
| Synthesized cells | 85,000 planned | 88,224 (IHP reference 125,359) | synthesis |
| Die area | under 7 mm2 | 6.902 mm2 (4550 x 1517 um, 3:1) | floorplan |
| Starting utilization | 56% | 68.3% after placement, 71.3% routed (cells and taps plus macros over the core); 42.6% and 48.8% of the area that macros and keep-outs leave | `make check-floorplan`, route-3 |
| Signal layers | met1 to met4, met5 supply only | met1 to met4 | sign-off routing check |
| Sustained throughput, both inputs | at least 249 Mpixel/s | 252.2 Mpixel/s | sign-off bench, case workload |
| Testbench runs | all pass | 12 of 12, on the RTL and on both netlists | sign-off bench and gatesim |
| RTL coverage | 90% of lines and branches | 98.9% of lines, 98.0% of branches | signoff-2 |
| Mutants caught | 85% of 30, 70% of 20 in control | 23 of 30 (77%), 19 of 20 in control | signoff-2 |
| IHP frames equal to sky130 frames | bit-identical | identical DRAM images in all 12 cases, routed sky130 netlist | `make netlist-bench`, route-3 |
| Control outputs known after reset | no X | pass | `make reset-sim` |
| Shift through every scan chain of the routed netlist | 8 chains | pass | `make scan-sim`, route-3 |
| Routed netlist equal to the RTL | proved | EQUIVALENT in two links (RTL to synthesized, synthesized to routed); sign-off equiv and rtl pass | `make equiv-final`, signoff-2 |

## What is closed and what is open

The RTL is complete at `LANES` = 2 with all 15 macros and frozen. The layout
runs in `flow/` from synthesis to GDS: floorplan and pins, power grid,
placement with eight scan chains, buffer trees for both resets and
`scan_en`, one inverter clock tree with the SRAM clock pins on it, repair at
the slow and fast corners, global and detailed routing with antenna repair,
decap and fill, extraction at both corners, and the hand-off netlist, SDC,
SPEF and GDS. The whole sign-off run passes the bench, gate-level
simulation, coverage, structure, crossings, equivalence with the RTL and
with the synthesized netlist, placement, macros, grid, antennas, routing,
LVS, power, IR drop, parasitics, corners, clocks, constraints and
exceptions.

Open, each in `signoff/pending` with its figure: recovery of the core reset
at its far registers, a hold miss at the first flop of one scan chain, a few
slew and load limits on long repaired nets and ten input ports without a
buffer, three npc.2 markers of the DRC deck, the core-domain skew of the
project's own check, the mutant score and the record of sign-off figures.
The LEF abstract and the Liberty views of the block are not written yet.
Flat timing across a hierarchy does not apply, because the block is a single
level. The run records in `runs/` give the cause of each miss.

## Building

The tools that the project needs are the `signoff` command and those listed
in `tools/README.rst`, which also says which tool runs each step.

| Command | Result |
|---|---|
| `make synth` | sky130 netlist in `build/synth/`, with cell counts by unit |
| `make synth-ihp` | IHP reference netlist in `build/synth_ihp/` |
| `make final` | the layout to GDS: `build/final/` holds the database, DEF, netlist, SDC, SPEF at both corners and GDS |
| `make views` | hand-off views in `build/views/`: LEF abstract, and a timing model at ss and at ff, each written in a session of its own |
| `make route-check` | placement and a global route only, for floorplan work |
| `make image` | picture of the routed layout |
| `make early` | `signoff run --early` on the placed DEF |
| `make flow-gate` | the routed flow against its gate (constraints, placement, supplies, routing, slack) |
| `make check-floorplan` | the placed DEF against the floorplan and scan targets, with utilization |
| `make reset-sim`, `make scan-sim` | four-state reset simulation, shift through every chain of the routed netlist |
| `make clock-skew` | core-domain skew of the routed layout at both corners |
| `make equiv-final` | the routed netlist proved equal to the RTL |
| `make netlist-bench` | the routed sky130 and the IHP netlists through every testbench run, frames compared |
| `make ci` | what CI runs (`.ci/run`); the test command |
| `make signoff` | the project's own checks of the routed layout, then the whole sign-off run |

The project's own checks (flow gate, floorplan, reset and scan simulations,
skew and equivalence) each have a `-bad` target that builds a faulty input
and requires the check to reject it.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, with the kit layer in `rtl/kit/sky130/` and `rtl/kit/ihp/` |
| `tb/`, `tests/cases/` | top-level testbench, its generated cases and the faulty inputs of the checks |
| `model/` | reference model and sequencing model |
| `constraints/` | SDC for the `func` and `scan_shift` modes |
| `flow/` | layout stages and their settings |
| `tools/` | tool commands, synthesis scripts and hooks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | the project's own checks |
| `runs/` | run table and records |
| `doc/` | specification, interface, verification plan, review table, port note |
