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

![Routed layout, run route-14](runs/mcdi_final.png)

The block is **signed off**. `make signoff` on a clean checkout of commit
bdc5093 with an empty `build/` built the layout of run route-14 from
synthesis to GDS, passed every own check of the project, and ended the whole
sign-off run signoff-5 with SIGNOFF PASS: 29 checks passed and 5 not
applicable (`runs/signoff_route14.rst`). The specification's starting
utilization of 56% cannot hold inside the 7 mm2 outline at the measured cell
and macro area, so that item of the project's own checks stays listed in
`signoff/pending` with its figure, and the outline is kept.

## Release 1.0

Release 1.0 is the layout of run route-14, built by `make signoff` and
`make handoff` from a clean checkout of commit bdc5093 with an empty
`build/`. Its whole sign-off run signoff-5 ended SIGNOFF PASS. The release
run (`signoff run signoff/mcdi.toml --release`, which allows nothing open)
was started on the same clone after it and had not ended when this README
was written.

The hand-off folder `build/handoff` holds the merged GDS, the LEF abstract,
Liberty timing models at ss (1.60 V, 100 C) and ff (1.95 V, -40 C), the
routed netlist, SPEF at both corners, the SDC of `func` and `scan_shift`
with every port budget resolved to its reference register, and the IHP
SG13G2 reference netlist synthesized at slow, 1.08 V, 125 C, with a manifest
of sizes, checksums, targets and the commit. `doc/integration.rst` is what
the chip team integrates from, and `doc/port.rst` is the port note.

Closed since the first full pass: every slew and load limit (a limit ECO
stage on the routed database, `runs/electrical_eco.rst`), the mutant score
(26 of 30, the block start latency checked at the AXI ports), the cause of
the Verilator gate-level failures (`runs/verilator_gates.rst`), the reading
of reset recovery against sign-off's (`runs/recovery_correlation.rst`), the
hand-off target with its view check, and the integration notes. Open, or
known and not repaired: the utilization item above; 190 of the 308 SRAM
address and mask pins see more than the 0.5 ns slew that the SRAMs'
typical-only views default to (worst 1.311 ns), which sign-off holds to the
constraints' 1.5 ns; the timing models carry no on-chip variation, crossing
or reset bounds, which the chip constraints must add
(`doc/integration.rst`, section 12); the clock gate probes reach inside the
design and therefore run outside the sign-off bench (`make gate-probes`).

## Targets and results

The table compares the specification's targets with the measured figures of
release 1.0. Each figure names the run in `runs/runs.csv` or the check that
gave it. Every figure comes from the RTL of commit 7acc5bb, at which the RTL
is frozen (`runs/rtl_freeze.rst`), and from the layout scripts of commit
bdc5093. `runs/signoff.csv` holds the main figures of signoff-5,
written by `signoff run --record`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, func, ss 1.60 V 100 C, with 5% OCV, recovery included | slack at least 0 | +0.260 ns | signoff-5 |
| Setup, func, tt and ff | slack at least 0 | +2.218 ns at tt, +2.976 ns at ff | signoff-5 |
| Hold and removal, func, ss, tt and ff | slack at least 0 | +0.469 ns at ss, +0.193 ns at tt, +0.091 ns at ff | signoff-5 |
| Setup and hold, scan_shift at 25 MHz | slack at least 0 | setup +15.476 ns at ss; hold as in func | signoff-5 |
| Core-domain skew, every register and SRAM clock pin | at most 0.6 ns | 0.458 ns at ss, 0.201 ns at ff | `make clock-skew`, route-14 |
| Clock latency and port skew (sign-off's own figures) | registers on port paths within 300 ps of the mean, 500 ps with macros | pass: latency 5.26 ns at ss, port skew 0.292 ns, clock slew 117 ps at typical | signoff-5 clocks check |
| Global route overflow | 0 before detailed routing | 844 tracks after repair, cleared by the detailed router | route-14 |
| Router violations, antennas | none | 0 and 0 | route-14, signoff-5 |
| DRC (KLayout deck) and LVS | clean | 0 markers; LVS clean | signoff-5 |
| Slew and load limits | within Liberty's and the constraints' limits | all met; worst slew 1.424 ns at ss against 1.5 ns | signoff-5 |
| Static IR drop, 12 mW per 512x32 and 7 mW per 256x32 macro | 3% per rail | 0.12% (2.2 mV), at 409 mW | signoff-5 |
| Synthesized cells | 85,000 planned | 88,209 (IHP reference 125,344 cells and 15 macros) | synthesis |
| Die area | under 7 mm2 | 6.902 mm2 (4550 x 1517 um, 3:1) | floorplan |
| Starting utilization | 56% | 67.3% after placement (cells and taps plus macros over the core); 40.4% of the area that macros and keep-outs leave | `make check-floorplan`, route-14 |
| Signal layers | met1 to met4, met5 supply only | met1 to met4 | sign-off routing check |
| Sustained throughput, both inputs | at least 249 Mpixel/s | 252.2 Mpixel/s | sign-off bench, case workload |
| Testbench runs | all pass | 12 of 12, on the RTL and on both netlists | sign-off bench and gatesim |
| RTL coverage | 90% of lines and branches | 98.9% of lines, 98.0% of branches | signoff-5 |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (87%), 19 of 20 in control | signoff-5 |
| IHP frames equal to sky130 frames | bit-identical | identical DRAM images in all 12 cases, routed sky130 netlist | `make netlist-bench`, route-14 |
| Control outputs known after reset | no X | pass | `make reset-sim` |
| Shift through every scan chain of the routed netlist | 8 chains | pass | `make scan-sim`, route-14 |
| Routed netlist equal to the RTL | proved | EQUIVALENT in two links (RTL to synthesized, synthesized to routed); sign-off equiv and rtl pass | `make equiv-final` (CI), signoff-5 |
| Hand-off views | pins, edges, layers and arcs as the netlist and floorplan give | pass | `make check-views`, route-14 |

The five worst setup paths at ss and hold paths at ff of signoff-5, with
what limits each, are in `runs/signoff_route14.rst`.

## Building

The tools that the project needs are the `signoff` command and those listed
in `tools/README.rst`, which also says which tool runs each step. The test
command is `make ci`, which `.ci/run` calls. Its last run on a clean clone
took 41 minutes, beside a whole sign-off run on the same machine.

| Command | Result |
|---|---|
| `make synth` | sky130 netlist in `build/synth/`, with cell counts by unit |
| `make synth-ihp` | IHP reference netlist in `build/synth_ihp/` |
| `make final` | the layout to GDS: `build/final/` holds the database, DEF, netlist, SDC, SPEF at both corners and GDS |
| `make views` | LEF abstract, and a timing model at ss and at ff, each written in a session of its own |
| `make handoff` | the hand-off folder `build/handoff` with its manifest, after the view check |
| `make model-timing` | each timing model under a small top against flat timing, by port group |
| `make port-table` | the port table of the port note from both kits' synthesis reports |
| `make route-check` | placement and a global route only, for floorplan work |
| `make image` | picture of the routed layout |
| `make early` | `signoff run --early` on the placed DEF |
| `make flow-gate` | the routed flow against its gate (constraints, placement, supplies, routing, slack) |
| `make check-floorplan` | the placed DEF against the floorplan and scan targets, with utilization |
| `make check-views` | the LEF and both models against the routed netlist, die and floorplan |
| `make reset-sim`, `make scan-sim` | four-state reset simulation, shift through every chain of the routed netlist |
| `make gate-probes` | the clock gate and block start probes on the RTL, which the sign-off bench may not hold |
| `make clock-skew` | core-domain skew of the routed layout at both corners |
| `make equiv-final` | the routed netlist proved equal to the RTL |
| `make netlist-bench` | the routed sky130 and the IHP netlists through every testbench run, frames compared |
| `make ci` | what CI runs (`.ci/run`); the test command |
| `make signoff` | the project's own checks of the routed layout, then the whole sign-off run |

The project's own checks (flow gate, floorplan, views, reset and scan
simulations, probes, skew, equivalence and port table) each have a `-bad`
target that builds a faulty input and requires the check to reject it.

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
| `scripts/` | the project's own checks and the hand-off scripts |
| `runs/` | run table and records |
| `doc/` | specification, interface, verification plan, review table, port note, integration notes |
