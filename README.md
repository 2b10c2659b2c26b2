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

![Routed layout of release 1.2, run sramslew-5](runs/mcdi_sramslew.png)

## Targets and results

The specification's targets are compared below with the figures of release
1.2, each with its run in `runs/runs.csv`. A row that names a release 1.0
run gives that release's figure, which the two ECOs did not change.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, ss 1.60 V 100 C, 5% OCV, recovery included | slack at least 0 | +0.161 ns (recovery +0.864 ns) | record-sramslew |
| Hold and removal, func, ss and ff | slack at least 0 | +0.464 ns at ss, +0.089 ns at ff | record-sramslew |
| Setup at tt and ff, hold and removal at tt, func | slack at least 0 | setup +2.205 ns at tt and +2.969 ns at ff, hold +0.191 ns at tt | record-sramslew |
| Setup and hold, scan_shift at 25 MHz | slack at least 0 | setup +15.431 ns at ss, hold as in func | record-sramslew |
| SRAM data and control inputs, 833 pins, ss and ff, both modes | at most 0.5 ns of slew | all within, worst 0.400 ns at ss (538 over in release 1.1, worst 1.314 ns) | sramslew-release14 |
| Core-domain skew, every register and SRAM clock pin | at most 0.6 ns | 0.455 ns at ss, 0.200 ns at ff | sramslew-5, own-sramslew |
| Clock latency and port skew (sign-off's own figures) | registers on port paths within 300 ps of the mean, 500 ps with macros | pass, latency 5.30 ns at ss, port skew 0.301 ns, clock slew 117 ps at typical | record-sramslew |
| Global route overflow | 0 before detailed routing | 844 tracks after repair, cleared by the detailed router | route-14 |
| Router violations, antennas | none | 0 and 0 | record-sramslew |
| Signal layers | met1 to met4, met5 supply only | met1 to met4 | record-sramslew |
| DRC (KLayout deck) and LVS | clean | 0 markers of 236 rules, density not checked, LVS clean | release-14 |
| Slew and load limits | within Liberty's and the constraints' limits | all met, worst slew 1.427 ns at ss (limit 1.5 ns), worst SRAM output load 23.4 fF (limit 27.56 fF) | record-sramslew |
| Static IR drop, pin feed, 12 mW per 512x32 and 7 mW per 256x32 macro | 3% per rail | 0.104% on VDD (1.88 mV), 0.062% on VSS, at 409.8 mW | pinfeed-sramslew |
| Static IR drop, strap-end feed | 1.5% per rail (the block's share) | 0.812% on VDD (14.6 mV), 0.769% on VSS, at 409.8 mW | record-sramslew |
| Via4 array current, strap-end feed | the kit's DC average limit | worst 94% (14.07 of 14.94 mA) | sramslew-release14 |
| Synthesized cells | 85,000 planned | 88,209 (IHP reference 125,344 cells and 15 macros) | route-14 |
| Die area | under 7 mm2 | 6.902 mm2 (4550 x 1517 um, 3:1) | route-14 |
| Starting utilization | 56% | 67.3% after placement (cells and taps plus macros over the core), 40.4% of the area that macros and keep-outs leave | route-14 |
| Sustained throughput, both inputs | at least 249 Mpixel/s | 252.2 Mpixel/s (sign-off bench, case workload) | record-sramslew |
| Testbench runs | all pass | 12 of 12, on the RTL and on the synthesized and routed netlists from four starts | release-14 |
| RTL coverage | 90% of lines and branches | 98.9% of lines, 98.0% of branches | release-14 |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (87%), 19 of 20 in control | release-14 |
| IHP frames equal to sky130 frames | bit-identical | identical DRAM images in all 12 cases, routed sky130 netlist of release 1.0 (`make netlist-bench`) | route-14 |
| Control outputs known after reset | no X | pass (`make reset-sim`) | signoff-5 |
| Shift through every scan chain of the routed netlist | 8 chains | pass (`make scan-sim-sramslew`) | own-sramslew |
| Routed netlist equal to the RTL | proved | sign-off's equiv passes, and its rtl check passes with 454 of 80,500 points on random cycles; `make equiv-sramslew` EQUIVALENT in two links | record-sramslew, own-sramslew |
| Hand-off views | pins, edges, layers and arcs as the netlist and floorplan give | pass (`make check-views`) | handoff-10 |
| Timing models against flat timing, per pin at ss setup and ff hold | no pin better than flat timing | none after padding (raw models +0.454 ns and +0.161 ns) | handoff-10 |

## Closed and open

Closed:

- slew and load limits, by a limit ECO stage on the routed database
- mutant score, with the block start latency checked at the AXI ports
- cause of the Verilator gate-level failures
- reading of reset recovery against sign-off's
- hand-off target with its view check, and the integration notes
- drop and via4 current with the strap-end feed (release 1.1)
- timing models that bound flat timing per pin (release 1.1)
- slew at every SRAM data and control input within 0.5 ns (release 1.2)
- the slow model's minimum period of `core_clk`, explained in
  [mcdi: integration notes](doc/integration.rst), section 12

Open, or known and not repaired:

- starting utilization of 56%, which cannot hold inside the 7 mm2 outline
  (kept open in `signoff/pending` with its figure)
- crossing and reset bounds, absent from the timing models, which the chip
  constraints must add, and model padding, which covers ss setup and ff hold
  only, at the constraints' port loads
  ([mcdi: integration notes](doc/integration.rst), section 12)
- current in the SRAM supply ring bars (up to 14.7 mA, no limit in their
  views), and the kit's current limits, stated at Tj = 90 C while ss is at
  100 C
- density rules of the DRC deck, not checked
- clock gate probes, run outside the sign-off bench (`make gate-probes`)
- `make signoff` for release 1.2 was run step by step, not as one command
  ([SRAM input slew](runs/sram_slew.rst), section 5)

## Releases

Release 1.0 is the layout of run route-14, from the RTL of commit 7acc5bb
and the layout scripts of commit bdc5093. On a clean checkout of bdc5093,
`make signoff` passed every own check and its whole run signoff-5 ended
SIGNOFF PASS, as did the release run release-10 (30 checks).

Release 1.1, commit 07334f0, is release 1.0 with its met5 supply straps
widened from 3.2 to 10 um by a metal-only ECO (run straps-10) and its
timing models padded per pin. On a clean clone the release run release-13
ended SIGNOFF PASS with 31 checks.

Release 1.2, commit d1ad78f, is release 1.1 with 561 buffers added and
58 drivers upsized on the SRAM inputs by an ECO on its routed database (run
sramslew-5), so that every SRAM data and control input stays within 0.5 ns.
On a clean clone of 9205b2d, `make final views straps straps-views sramslew
sramslew-views` rebuilt all three releases in 31 minutes, the layouts of
1.0 and 1.1 equal to their released checksums and that of 1.2 equal to
sramslew-5's, `make handoff` wrote the 1.2 folder (handoff-10), and the
release run release-14 ended SIGNOFF PASS with 31 checks, its frozen check
(8 of 8) and its record check (16 of 16) among them.

The builds, runs and figures of the releases are given in the run records
[Releases: builds, sign-off runs and hand-off](runs/releases.rst) and
[SRAM input slew](runs/sram_slew.rst).

## Building

The tools that the project needs are the `signoff` command and those listed
in [tools: the team's tools and how the flow calls them](tools/README.rst),
which also says which tool runs each step. The test command is `make ci`,
which `.ci/run` calls. Besides release 1.0's layout and checks, it builds
both ECOs and their views and runs the model comparison, the ECOs' checks
and the SRAM input slew check's bad case on release 1.1.

| Command | Result |
|---|---|
| `make synth`, `make synth-ihp` | sky130 netlist in `build/synth/` with cell counts by unit, IHP reference netlist in `build/synth_ihp/` |
| `make final` | the layout to GDS, with the database, DEF, netlist, SDC, SPEF at both corners and GDS in `build/final/` |
| `make views` | LEF abstract, and a timing model at ss and at ff, each corner written separately |
| `make straps`, `make straps-views` | the release 1.1 supply strap ECO on the routed database in `build/straps/` with its extraction, reports and GDS, then its LEF abstract and timing models |
| `make sramslew`, `make sramslew-views` | the release 1.2 SRAM input slew ECO on the strap ECO's database in `build/sramslew/`, its rounds in `build/sramslew/rounds/`, then its LEF abstract and timing models |
| `make sram-slew` | every SRAM data and control input of release 1.2 against 0.5 ns, on the extraction of the sign-off run in `SRAM_SLEW_RUN` |
| `make handoff` | the release 1.2 hand-off folder `build/handoff` with its manifest, after the model comparison and the view check |
| `make model-timing` | each pin of the timing models against flat timing of the routed block, the padded models in `build/models`, and their comparison |
| `make strap-feeds`, `make strap-current` | `signoff/strap_feeds.toml`, the strap-end feed points of sign-off's IR analysis, and the solver's supply currents with that feed against the kit's DC limits |
| `make supply-diff`, `make straps-config`, `make sramslew-config` | the strap ECO's supply wiring below met5, and each ECO's sign-off configuration against the release before it |
| `make release-checksums` | the rebuilt DEF and netlist of releases 1.0 and 1.1 against `runs/release_checksums.txt` |
| `make port-table` | the port table of the port note from both kits' synthesis reports |
| `make route-check`, `make early` | placement and a global route only, for floorplan work, and `signoff run --early` on the placed DEF |
| `make image` | picture of the routed layout |
| `make flow-gate` | the routed flow against its gate (constraints, placement, supplies, routing, slack) |
| `make check-floorplan` | the placed DEF against the floorplan and scan targets, with utilization |
| `make check-views`, `make check-views-straps`, `make check-views-release` | the LEF and both models against the routed netlist, die and floorplan, of releases 1.2, 1.1 and 1.0 |
| `make reset-sim`, `make scan-sim` | four-state reset simulation, shift through every chain of the routed netlist |
| `make gate-probes` | the clock gate and block start probes on the RTL, which the sign-off bench may not hold |
| `make clock-skew` | core-domain skew of the routed layout at both corners |
| `make equiv-final`, `make equiv-sramslew` | the routed netlist of release 1.0 or 1.2 proved equal to the RTL |
| `make netlist-bench` | the routed sky130 and the IHP netlists through every testbench run, frames compared |
| `make ci` | what CI runs (`.ci/run`), the test command |
| `make signoff` | builds the three releases, runs the own checks of each and the release checksums, then the whole sign-off run of release 1.2 with `make sram-slew` and its supply current check after it; `SIGNOFF_RELEASES="1.0 1.1 1.2"` runs the earlier releases' whole runs too, one after the other |

The steps of `make signoff` took 31 minutes for the build of all three
releases (handoff-10), 21 minutes for the own checks (own-sramslew), beside
other runs, 2 hours 4 minutes for the whole run of release 1.2 (release-14), and
2 minutes 27 seconds for `make sram-slew` and the supply current check
after it (sramslew-release14).

The project's own checks (flow gate, floorplan, views, reset and scan
simulations, probes, skew, equivalence, port table, model comparison,
supply wiring, supply current, SRAM input slew, release checksums and the
ECOs' configurations) each have a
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
