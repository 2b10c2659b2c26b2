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

![Routed layout, run route-9](runs/mcdi_final.png)

The design is **not signed off**. The layout is routed to GDS, and the whole
sign-off run signoff-4 on run route-9 ended SIGNOFF OPEN with 27 checks
passed, every timing check, DRC and LVS among them. Two items stay open,
each listed in `signoff/pending` with its figure: the mutant score and a few
slew and load limits. The run before it, signoff-3 (`make signoff`, with the
project's own checks, on the same layout), gave the same figures but ended
SIGNOFF FAIL, because the open items list still held rows for slack and DRC,
under which nothing failed any more (`runs/signoff_route9.rst`).

## Targets and results

The table compares the specification's targets with the latest measured
figures. Each figure names the run in `runs/runs.csv` or the check that gave
it. Every figure comes from the RTL of commit 7acc5bb, at which the RTL is
frozen (`runs/rtl_freeze.rst`). `runs/signoff.csv` holds the main figures of
the last whole run, written by `signoff run --record`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, func, ss 1.60 V 100 C, with 5% OCV, recovery included | slack at least 0 | +0.236 ns | signoff-4 |
| Setup, func, tt and ff | slack at least 0 | +2.129 ns at tt, +2.944 ns at ff | signoff-4 |
| Hold and removal, func, ss, tt and ff | slack at least 0 | +0.468 ns at ss, +0.195 ns at tt, +0.091 ns at ff | signoff-4 |
| Setup and hold, scan_shift at 25 MHz | slack at least 0 | setup +15.236 ns at ss; hold as in func | signoff-4 |
| Core-domain skew, every register and SRAM clock pin | at most 0.6 ns | 0.441 ns at ss, 0.185 ns at ff | `make clock-skew`, route-9 |
| Clock latency and port skew (sign-off's own figures) | registers on port paths within 300 ps of the mean, 500 ps with macros | pass: latency 5.26 ns at ss, port skew 0.298 ns, clock slew 117 ps at typical | signoff-4 clocks check |
| Global route overflow | 0 before detailed routing | 844 tracks after repair, cleared by the detailed router | route-9 |
| Router violations, antennas | none | 0 and 0 | route-9, signoff-4 |
| DRC (KLayout deck) and LVS | clean | 0 markers; LVS clean | signoff-4 |
| Slew and load limits | within Liberty's and the constraints' limits | 11 pins over the 1.5 ns slew limit at ss (worst 1.622 ns), 1 pin 2 fF over its load limit | signoff-4 |
| Static IR drop, 12 mW per 512x32 and 7 mW per 256x32 macro | 3% per rail | 0.12% (2.2 mV), at 409 mW | signoff-4 |
| Synthesized cells | 85,000 planned | 88,209 (IHP reference 125,359) | synthesis |
| Die area | under 7 mm2 | 6.902 mm2 (4550 x 1517 um, 3:1) | floorplan |
| Starting utilization | 56% | 67.3% after placement (cells and taps plus macros over the core); 40.4% of the area that macros and keep-outs leave | `make check-floorplan`, route-9 |
| Signal layers | met1 to met4, met5 supply only | met1 to met4 | sign-off routing check |
| Sustained throughput, both inputs | at least 249 Mpixel/s | 252.2 Mpixel/s | sign-off bench, case workload |
| Testbench runs | all pass | 12 of 12, on the RTL and on both netlists | sign-off bench and gatesim |
| RTL coverage | 90% of lines and branches | 98.9% of lines, 98.0% of branches | signoff-4 |
| Mutants caught | 85% of 30, 70% of 20 in control | 25 of 30 (83%), 19 of 20 in control | signoff-4 |
| IHP frames equal to sky130 frames | bit-identical | identical DRAM images in all 12 cases, routed sky130 netlist | `make netlist-bench`, route-9 |
| Control outputs known after reset | no X | pass | `make reset-sim` |
| Shift through every scan chain of the routed netlist | 8 chains | pass | `make scan-sim`, route-9 |
| Routed netlist equal to the RTL | proved | EQUIVALENT in two links (RTL to synthesized, synthesized to routed); sign-off equiv and rtl pass | `make equiv-final`, signoff-4 |

## What is closed and what is open

The RTL is complete at `LANES` = 2 with all 15 macros and frozen. The layout
runs in `flow/` from synthesis to GDS in about 10 minutes at 8 threads:
floorplan and pins, power grid, placement with eight scan chains, buffer
trees for both resets and `scan_en`, one inverter clock tree with the SRAM
clock pins on it, repair at the slow and fast corners aimed at sign-off's own
reading of timing, global and detailed routing with antenna repair, the clock
tree evened out and timing repaired on extracted wires, decap and fill,
extraction at both corners, and the hand-off netlist, SDC, SPEF and GDS.
`make views` writes the LEF abstract and a timing model at each corner. The
whole sign-off run passes the bench, gate-level simulation, coverage,
structure, crossings, equivalence with the RTL and with the synthesized
netlist, placement, macros, grid, antennas, routing, DRC, LVS, power, IR
drop, parasitics, corners, clocks, slack, constraints and exceptions.

Open, each in `signoff/pending` with its figure: the mutant score (25 of 30
against 26), whose five survivors change no output that the interface
defines or only the cycle at which work is done, and 12 slew and load limits
that sign-off's extraction reads up to 8% over where the layout's own reads
them within. The timing models carry no clock-crossing or reset bounds and
take SRAM timing from typical-only views. Flat timing across a hierarchy
does not apply, because the block is a single level. The run records in
`runs/` give the cause of each miss.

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
