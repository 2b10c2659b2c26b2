# mcdi

`mcdi` is a field-rate motion-compensated deinterlacer block. It reads
interlaced fields of a main and a picture-in-picture input from DRAM over a
128-bit AXI4 master and writes progressive frames back in tiles of 96 x 8
field pixels. A block-recursive motion estimator picks one of six half-pel
candidates for every 8 x 4 block, two interpolation lanes combine the
current field with the motion-compensated previous field, and an
edge-directed intra interpolator takes over where the match fails. 3:2 and
2:2 film is detected and woven. Software controls the block through a
32-bit AHB-Lite slave. The block is implemented flat on sky130hd at 100 MHz
with 15 SRAM macros, and an IHP SG13G2 netlist of the same RTL is kept as
the reference.

![Routed layout, run route-14](runs/mcdi_final.png)

![Supply straps of release 1.1 on met5, run straps-10](runs/mcdi_straps.png)

## Targets and results

The specification's targets are compared below with the figures of release
1.1, each with its run in `runs/runs.csv`. A row that names a release 1.0
run gives that release's figure. Release 1.1 changes nothing of release
1.0 below via4. Its timing at tt, its setup at ff and its scan_shift timing
were not recorded.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, ss 1.60 V 100 C, 5% OCV, recovery included | slack at least 0 | +0.239 ns (recovery +0.871 ns) | record-straps10 |
| Hold and removal, func, ss and ff | slack at least 0 | +0.463 ns at ss, +0.089 ns at ff | record-straps10 |
| Setup at tt and ff, hold and removal at tt, func | slack at least 0 | setup +2.218 ns at tt and +2.976 ns at ff, hold +0.193 ns at tt | signoff-5 |
| Setup and hold, scan_shift at 25 MHz | slack at least 0 | setup +15.476 ns at ss, hold as in func | signoff-5 |
| Core-domain skew, every register and SRAM clock pin | at most 0.6 ns | 0.456 ns at ss, 0.201 ns at ff | straps-10 |
| Clock latency and port skew (sign-off's own figures) | registers on port paths within 300 ps of the mean, 500 ps with macros | pass, latency 5.26 ns at ss, port skew 0.292 ns, clock slew 117 ps at typical | signoff-5 |
| Global route overflow | 0 before detailed routing | 844 tracks after repair, cleared by the detailed router | route-14 |
| Router violations, antennas | none | 0 and 0 | route-14, signoff-5 |
| Signal layers | met1 to met4, met5 supply only | met1 to met4 | record-straps10 |
| DRC (KLayout deck) and LVS | clean | 0 markers of 236 rules, density not checked, LVS clean | release-13 |
| Slew and load limits | within Liberty's and the constraints' limits | all met, worst slew 1.426 ns at ss (limit 1.5 ns), worst SRAM output load 23.4 fF (limit 27.56 fF) | record-straps10 |
| Static IR drop, pin feed, 12 mW per 512x32 and 7 mW per 256x32 macro | 3% per rail | 0.104% on VDD (1.88 mV), 0.062% on VSS, at 408.9 mW | pinfeed-straps10 |
| Static IR drop, strap-end feed | 1.5% per rail (the block's share) | 0.811% on VDD (14.6 mV), 0.767% on VSS | release-13 |
| Via4 array current, strap-end feed | the kit's DC average limit | worst 94% (14.06 of 14.94 mA) | current-release13 |
| Synthesized cells | 85,000 planned | 88,209 (IHP reference 125,344 cells and 15 macros) | route-14 |
| Die area | under 7 mm2 | 6.902 mm2 (4550 x 1517 um, 3:1) | route-14 |
| Starting utilization | 56% | 67.3% after placement (cells and taps plus macros over the core), 40.4% of the area that macros and keep-outs leave | route-14 |
| Sustained throughput, both inputs | at least 249 Mpixel/s | 252.2 Mpixel/s (sign-off bench, case workload) | signoff-5 |
| Testbench runs | all pass | 12 of 12, on the RTL and on both netlists | signoff-5 |
| RTL coverage | 90% of lines and branches | 98.9% of lines, 98.0% of branches | signoff-5 |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (87%), 19 of 20 in control | signoff-5 |
| IHP frames equal to sky130 frames | bit-identical | identical DRAM images in all 12 cases, routed sky130 netlist (`make netlist-bench`) | route-14 |
| Control outputs known after reset | no X | pass (`make reset-sim`) | signoff-5 |
| Shift through every scan chain of the routed netlist | 8 chains | pass (`make scan-sim`) | route-14 |
| Routed netlist equal to the RTL | proved | EQUIVALENT in two links, RTL to synthesized and synthesized to routed (`make equiv-final`, in CI), sign-off's equiv and rtl checks pass | signoff-5 |
| Hand-off views | pins, edges, layers and arcs as the netlist and floorplan give | pass (`make check-views`) | own-straps10 |
| Timing models against flat timing, per pin at ss setup and ff hold | no pin better than flat timing | none after padding (raw models +0.454 ns and +0.161 ns) | handoff-7 |

## Closed and open

Closed:

- slew and load limits, by a limit ECO stage on the routed database
- mutant score, with the block start latency checked at the AXI ports
- cause of the Verilator gate-level failures
- reading of reset recovery against sign-off's
- hand-off target with its view check, and the integration notes
- drop and via4 current with the strap-end feed (release 1.1)
- timing models that bound flat timing per pin (release 1.1)

Open, or known and not repaired:

- starting utilization of 56%, which cannot hold inside the 7 mm2 outline
  (kept open in `signoff/pending` with its figure)
- slew at 190 of the 308 SRAM address and mask pins, over the 0.5 ns of the
  SRAMs' typical-only views (worst 1.311 ns, held to 1.5 ns by sign-off)
- crossing and reset bounds, absent from the timing models, which the chip
  constraints must add, and model padding, which covers ss setup and ff hold
  only, at the constraints' port loads
  ([mcdi: integration notes](doc/integration.rst), section 12)
- current in the SRAM supply ring bars (up to 14.7 mA, no limit in their
  views), and the kit's current limits, stated at Tj = 90 C while ss is at
  100 C
- density rules of the DRC deck, not checked
- clock gate probes, run outside the sign-off bench (`make gate-probes`)

## Releases

Release 1.0 is the layout of run route-14, from the RTL of commit 7acc5bb
and the layout scripts of commit bdc5093. On a clean checkout of bdc5093,
`make signoff` passed every own check and its whole run signoff-5 ended
SIGNOFF PASS, as did the release run release-10 (30 checks).

Release 1.1, commit 07334f0, is release 1.0 with its met5 supply straps
widened from 3.2 to 10 um by a metal-only ECO (run straps-10) and its
timing models padded per pin. On a clean clone the release run release-13
ended SIGNOFF PASS with 31 checks, and own-straps10 (own checks),
current-release13 (supply current) and handoff-8 (hand-off) passed. On the
same clone release 1.0's whole run signoff-10 ended SIGNOFF PASS.

The builds, runs and figures of both releases are given in the run record
[Releases: builds, sign-off runs and hand-off](runs/releases.rst).

## Building

The tools that the project needs are the `signoff` command and those listed
in [tools: the team's tools and how the flow calls them](tools/README.rst),
which also says which tool runs each step. The test command is `make ci`,
which `.ci/run` calls. Besides release 1.0's layout and checks, it builds
the strap ECO and its views and runs the model comparison and the ECO's
checks.

| Command | Result |
|---|---|
| `make synth`, `make synth-ihp` | sky130 netlist in `build/synth/` with cell counts by unit, IHP reference netlist in `build/synth_ihp/` |
| `make final` | the layout to GDS, with the database, DEF, netlist, SDC, SPEF at both corners and GDS in `build/final/` |
| `make views` | LEF abstract, and a timing model at ss and at ff, each corner written separately |
| `make straps`, `make straps-views` | the release 1.1 supply strap ECO on the routed database in `build/straps/` with its extraction, reports and GDS, then its LEF abstract and timing models |
| `make handoff` | the release 1.1 hand-off folder `build/handoff` with its manifest, after the model comparison and the view check |
| `make model-timing` | each pin of the timing models against flat timing of the routed block, the padded models in `build/models`, and their comparison |
| `make strap-feeds`, `make strap-current` | `signoff/strap_feeds.toml`, the strap-end feed points of sign-off's IR analysis, and the solver's supply currents with that feed against the kit's DC limits |
| `make supply-diff`, `make straps-config` | the ECO's supply wiring below met5 and its sign-off configuration against release 1.0's |
| `make port-table` | the port table of the port note from both kits' synthesis reports |
| `make route-check`, `make early` | placement and a global route only, for floorplan work, and `signoff run --early` on the placed DEF |
| `make image` | picture of the routed layout |
| `make flow-gate` | the routed flow against its gate (constraints, placement, supplies, routing, slack) |
| `make check-floorplan` | the placed DEF against the floorplan and scan targets, with utilization |
| `make check-views`, `make check-views-release` | the LEF and both models against the routed netlist, die and floorplan, of release 1.1 and of release 1.0 |
| `make reset-sim`, `make scan-sim` | four-state reset simulation, shift through every chain of the routed netlist |
| `make gate-probes` | the clock gate and block start probes on the RTL, which the sign-off bench may not hold |
| `make clock-skew` | core-domain skew of the routed layout at both corners |
| `make equiv-final` | the routed netlist proved equal to the RTL |
| `make netlist-bench` | the routed sky130 and the IHP netlists through every testbench run, frames compared |
| `make ci` | what CI runs (`.ci/run`), the test command |
| `make signoff` | the own checks of both releases, the whole sign-off runs of release 1.0 and of the ECO one after the other (side by side with `SIGNOFF_SIDE_BY_SIDE=1`, which needs more than 47 GB of memory), then `make strap-current` |

The project's own checks (flow gate, floorplan, views, reset and scan
simulations, probes, skew, equivalence, port table, model comparison,
supply wiring, supply current and the ECO's configuration) each have a
`-bad` target that builds a faulty input and requires the check to reject
it.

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
