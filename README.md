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

![Placed layout, run place-6](runs/mcdi_place.png)

The design is **not signed off**. The layout ends at a global route, which
still overflows, and `signoff/pending` lists every open check with its figure
or reason.

## Targets and results

The table compares the specification's targets with the latest measured
figures. Each figure names the run in `runs/runs.csv` or the check that gave
it, on the RTL of commit 7acc5bb or later.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock setup at ss, func, after placement (ideal clocks) | 10.0 ns, slack at least 0 | -0.216 ns, TNS -0.44 ns (core_rst_n recovery at the AXI port); +0.133 ns, TNS 0 before the strip blockages | runs place-6, place-5 |
| Core clock setup after global route | slack at least 0 | -16.3 ns, TNS -178 ns (detours around overflow) | run place-6 |
| Hold at placement (ideal clocks) | slack at least 0 | +0.042 ns | run place-6 |
| Scan shift at 25 MHz after placement (ideal clocks) | slack at least 0 | setup +15.99 ns, hold +0.24 ns | run place-5-shift |
| Global route overflow | 0 | 8,032 tracks | run place-6 |
| Synthesized cells | 85,000 planned, 170,000 ceiling | 88,224 (IHP reference 125,359) | synthesis, commit 7acc5bb |
| Die area | under 7 mm2 | 6.902 mm2 (4550 x 1517 um) | floorplan |
| Starting utilization | 56% | 68% (cells, taps and macros over the core) | run place-6 |
| Signal layers | met1 to met4, met5 supply only | met1 to met4 | flow settings |
| Sustained throughput, both inputs | at least 249 Mpixel/s | 252.2 Mpixel/s | sign-off bench check, case workload |
| Testbench runs | all pass | 12 of 12 | sign-off bench check |
| RTL coverage | 90% of lines and branches | 98.3% and 96.9% | sign-off coverage check |
| Mutants caught | 26 of 30, 14 of 20 in control | 23 of 30, 19 of 20 in control | sign-off mutant check in CI |
| IHP frames equal to sky130 frames | bit-identical | identical DRAM images in all 12 cases (synthesized netlists) | `make netlist-bench` |
| Control outputs known after reset | no X | pass | `make reset-sim` |
| Shift through every scan chain | 8 chains | pass | `make scan-sim` |
| Synthesized netlist equal to the RTL | proved | EQUIVALENT, from reset and settled (free registers) | `make equiv-synth` |
| Core-domain skew | at most 0.6 ns | not measured, no clock tree | |
| Static IR drop | 3% per rail | not measured | |

## What is closed and what is open

The specification, interface, verification plan, review table and port note
are in `doc/`. The RTL is complete at `LANES` = 2 with all 15 macros, and the
top-level testbench passes all twelve cases against the reference model,
including resets of each domain in mid-traffic and the sustained workload.
Setup at ss after placement with ideal clocks is within 0.22 ns of the period,
and met everywhere but the recovery check of `core_rst_n` at the AXI port. The open items are the
routing congestion in the row N gaps and the two strips, the clock and reset
trees, detailed routing, GDS, DRC, LVS and IR drop, the equivalence check
of the final netlist, and the mutant score. Flat timing across a
hierarchy does not apply, because the block is a single level.

## Building

The tools that the project needs are the `signoff` command and those listed
in `tools/README.rst`, which also says which tool runs each step.

| Command | Result |
|---|---|
| `make synth` | sky130 netlist in `build/synth/`, with cell counts by unit |
| `make synth-ihp` | IHP reference netlist in `build/synth_ihp/` |
| `make route-check` | floorplan, power grid, placement with scan chains, global route |
| `make image` | picture of the placed layout |
| `make early` | `signoff run --early` on the placed DEF |
| `make check-floorplan` | the placed DEF against the floorplan and scan targets |
| `make reset-sim`, `make scan-sim` | four-state reset simulation, shift through every chain |
| `make netlist-bench` | both kits' netlists through every testbench run, frames compared |
| `make ci` | what CI runs (`.ci/run`); the test command |
| `make signoff` | the whole sign-off run and the project's own checks |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, with the kit layer in `rtl/kit/sky130/` and `rtl/kit/ihp/` |
| `tb/`, `tests/cases/` | top-level testbench and its generated cases |
| `model/` | reference model and sequencing model |
| `constraints/` | SDC for the `func` and `scan_shift` modes |
| `flow/` | layout stages and their settings |
| `tools/` | tool commands, synthesis scripts and hooks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | the project's own checks |
| `runs/` | run table and records |
| `doc/` | specification, interface, verification plan, review table, port note |
