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
the reference. Release 1.2 is the product. Release 2.0, a 111 MHz grade of
the same level (`core_clk` at 9.0 ns), is built and judged but not signed
off.

![Routed layout of release 1.2, run sramslew-5](runs/mcdi_sramslew.png)

![Routed layout of the 111 MHz grade, run grade-3](runs/mcdi_111.png)

## Targets and results

The specification's targets are compared below with the figures of release
1.2 and of the 111 MHz grade, each with its run in `runs/runs.csv`. A row
that names a release 1.0 run gives that release's figure, which the two ECOs
did not change. The grade's limits are those of release 1.2 but for
`core_clk` at 9.0 ns, the macro power at that clock and a throughput goal of
274 Mpixel/s.

| Target | Limit | Release 1.2 | Run | Release 2.0, 9.0 ns | Run |
|---|---|---|---|---|---|
| Setup, func, ss 1.60 V 100 C, 5% OCV, recovery included | slack at least 0 | +0.161 ns (recovery +0.864 ns) | record-sramslew | -0.038 ns (recovery -0.057 ns over 2 ends), open | signoff-grade-3 |
| Hold and removal, func, ss and ff | slack at least 0 | +0.464 ns at ss, +0.089 ns at ff | record-sramslew | +0.419 ns at ss, +0.082 ns at ff (removal) | signoff-grade-3 |
| Setup at tt and ff, hold and removal at tt, func | slack at least 0 | setup +2.205 ns at tt and +2.969 ns at ff, hold +0.191 ns at tt | record-sramslew | setup +1.870 ns at tt and +2.578 ns at ff, hold +0.134 ns at tt | signoff-grade-3 |
| Setup and hold, scan_shift at 25 MHz | slack at least 0 | setup +15.431 ns at ss, `scan_en` to `scan_out[0]` +9.373 ns, hold as in func | record-sramslew, shift-1 | setup +15.750 ns at ss, hold as in func, `scan_en` untimed | signoff-grade-3 |
| SRAM data and control inputs, 833 pins, ss and ff, both modes | at most 0.5 ns of slew | all within, worst 0.400 ns at ss (538 over in release 1.1, worst 1.314 ns) | sramslew-release14 | all within, worst 0.476 ns at ss, 0.201 ns at ff (624 over before the slew rounds, worst 1.708 ns) | sramslew-grade3 |
| Core-domain skew, every register and SRAM clock pin | at most 0.6 ns | 0.455 ns at ss, 0.200 ns at ff | sramslew-5, own-sramslew | 0.607 ns at ss, over the limit, and 0.234 ns at ff | own-grade-3 |
| Clock latency and port skew (sign-off's own figures) | registers on port paths within 300 ps of the mean, 500 ps with macros | pass, latency 5.30 ns at ss, port skew 0.301 ns, clock slew 117 ps at typical | record-sramslew | port skew 0.522 ns on one register, over 0.5 ns, open | signoff-grade-3 |
| Global route overflow | 0 before detailed routing | 844 tracks after repair, cleared by the detailed router | route-14 | 3,341 tracks after repair, cleared by the detailed router | grade-1 |
| Router violations, antennas | none | 0 and 0 | record-sramslew | 0 and 0 | signoff-grade-3 |
| Signal layers | met1 to met4, met5 supply only | met1 to met4 | record-sramslew | met1 to met4 | signoff-grade-3 |
| DRC (KLayout deck) and LVS | clean | 0 markers of 236 rules, density not checked, LVS clean | release-14 | 0 markers, density not checked, LVS clean | signoff-grade-3 |
| Slew and load limits | within Liberty's and the constraints' limits | all met, worst slew 1.427 ns at ss (limit 1.5 ns), worst SRAM output load 23.4 fF (limit 27.56 fF) | record-sramslew | two pins of one net at 1.643 ns, over 1.5 ns, open | signoff-grade-3 |
| Static IR drop, pin feed, 12 mW per 512x32 and 7 mW per 256x32 macro | 3% per rail | 0.104% on VDD (1.88 mV), 0.062% on VSS, at 409.8 mW | pinfeed-sramslew | not run for the grade | none |
| Static IR drop, strap-end feed | 1.5% per rail (the block's share) | 0.812% on VDD (14.6 mV), 0.769% on VSS, at 409.8 mW | record-sramslew | not run: the locked bench runs fabric_clk faster than the signed-off 20 ns, open | signoff-grade-3 |
| Via4 array current, strap-end feed | the kit's DC average limit | worst 94% (14.07 of 14.94 mA) | sramslew-release14 | not known without the grade's power; straps widened to 12 um for seven rows of cuts | none |
| Synthesized cells | 85,000 planned | 88,209 (IHP reference 125,344 cells and 15 macros) | route-14 | 88,875 (ceiling 170,000) | grade-measure |
| Die area | under 7 mm2 | 6.902 mm2 (4550 x 1517 um, 3:1) | route-14 | 6.902 mm2, the same outline | grade-3 |
| Starting utilization | 56% | 67.3% after placement (cells and taps plus macros over the core), 40.4% of the area that macros and keep-outs leave | route-14 | 67.5% after placement | grade-1 |
| Sustained throughput, both inputs | at least 249 Mpixel/s | 252.2 Mpixel/s (sign-off bench, case workload) | record-sramslew | 280.3 Mpixel/s, against the grade's goal of 274 | signoff-grade-3 |
| Testbench runs | all pass | 12 of 12, on the RTL and on the synthesized and routed netlists from four starts | release-14 | 12 of 12 on the RTL, and on both netlists from four starts | signoff-grade-3 |
| RTL coverage | 90% of lines and branches | 98.9% of lines, 98.0% of branches | release-14 | 98.9% of lines, 98.0% of branches | signoff-grade-3 |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (87%), 19 of 20 in control | release-14 | 26 of 30 (87%), 19 of 20 in control | signoff-grade-3 |
| IHP frames equal to sky130 frames | bit-identical | identical DRAM images in all 12 cases, routed sky130 netlist of release 1.0 (`make netlist-bench`) | route-14 | not repeated; the RTL and the IHP reference are those of 1.2 | none |
| Control outputs known after reset | no X | pass (`make reset-sim`) | signoff-5 | pass on the same RTL (`make grade-reset-sim`) | ci-grade-1 |
| Shift through every scan chain of the routed netlist | 8 chains | pass (`make scan-sim-sramslew`) | own-sramslew | pass (8 chains) | own-grade-3 |
| Routed netlist equal to the RTL | proved | sign-off's equiv passes, and its rtl check passes with 454 of 80,500 points on random cycles; `make equiv-sramslew` EQUIVALENT in two links | record-sramslew, own-sramslew | sign-off's equiv and rtl checks pass; EQUIVALENT in three links | signoff-grade-3, own-grade-3 |
| Hand-off views | pins, edges, layers and arcs as the netlist and floorplan give | pass (`make check-views`) | handoff-10 | not built for the layout of grade-3 | none |
| Timing models against flat timing, per pin at ss setup and ff hold | no pin better than flat timing | none after padding (raw models +0.454 ns and +0.161 ns) | handoff-10 | not built for the layout of grade-3 | none |
| Slow model's minimum period of `core_clk` | at most the period, or its paths shown | 9.991 ns at 10 ns, paths shown in the integration notes | handoff-10 | 9.103 ns at 9.0 ns, paths not traced | grade-3 |
| Low phase of `core_clk` in both models | at least the need of the half-cycle SRAM read paths | 4.832 ns sharp to 4.998 ns at 1.5 ns at ss, 2.057 to 2.437 ns at ff; a 45/55 clock fails the slow model (`make model-duty`) | lowphase-1 | not built for the layout of grade-3 | none |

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

Release 2.0, the 111 MHz grade, is open ([The 111 MHz grade](runs/grade_111.rst)):

- the sign-off items of the grade's layout grade-3, each in `signoff/pending`
  with its figure and cause: recovery -0.057 ns, setup -0.038 ns on one
  window bank address, two pins at 1.643 ns of slew, `core_clk` port skew of
  0.522 ns, and power and IR drop, which the locked bench cannot give at the
  grade's clock periods; and the own core skew of 0.607 ns
- the SRAM read capture registers are not placed beside their macros: three
  placements that did so routed worse than leaving them
- the grade's hand-off folder and padded models were not written for its
  last layout, whose slow model states a minimum period of 9.103 ns for
  `core_clk`, over 9.0 ns, with its paths not traced
- `make signoff` and the release run of the grade were not run on a clean
  clone of the last flow
- the block start latency of section 5.4 of the specification is specified
  for memory read latencies of up to 20 core cycles, and the groups that miss
  it at longer latencies, with correct frames, are listed in the
  [verification plan](doc/verification.rst), section 6
- the router's antenna repair leaves load gates with open outputs; the kit's
  diode cell alone was not tried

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

Release 2.0 runs `core_clk` at 9.0 ns (111 MHz), which keeps 249 Mpixel/s
up to about 358 ns of memory read latency instead of 259 ns at 100 MHz
(run latency-1). It is a new layout of the same level from the same RTL,
built by the grade's flow in `grade/`. The figures above come from its layout
of run grade-3 (commit cd21224) and the whole run signoff-grade-3, which
ended SIGNOFF FAIL with 23 checks passed. It is not signed off, and release 1.2 stays the product.
The best period reached is about 9.06 ns, 9.0 ns less the worst slack of -0.057 ns (core reset recovery); the slow model of that layout states 9.103 ns.

The builds, runs and figures of the releases are given in the run records
[Releases: builds, sign-off runs and hand-off](runs/releases.rst),
[SRAM input slew](runs/sram_slew.rst) and
[The 111 MHz grade](runs/grade_111.rst).

## Building

The tools that the project needs are the `signoff` command and those listed
in [tools: the team's tools and how the flow calls them](tools/README.rst),
which also says which tool runs each step. The test command is `make ci`,
which `.ci/run` calls. It builds the 111 MHz grade through detailed routing
and runs its flow gate, early check, the sign-off groups that need only the
sources, mutants, and the checks and bad cases that need no more than that
layout. The 1.x layouts are no longer rebuilt in CI; `make signoff` rebuilds
them and compares their checksums.

The grade stands apart from the 1.x sources, since releases 1.0 to 1.2 must
rebuild to their released checksums and so nothing that their builds read
may change. Its files lie in `grade/` at the paths of the files that they
replace, and `make grade-TARGET` makes any target in a copy of the
repository under `build/grade` with `grade/` laid over it
([grade: files of the 111 MHz grade](grade/README.rst)). The grade's RTL is
the RTL of the 1.x releases, since no RTL change was needed at 9.0 ns.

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
| `make release-checksums` | the rebuilt DEF and netlist of releases 1.0 to 1.2 against `runs/release_checksums.txt` |
| `make port-table` | the port table of the port note from both kits' synthesis reports |
| `make route-check`, `make early` | placement and a global route only, for floorplan work, and `signoff run --early` on the placed DEF |
| `make image` | picture of the routed layout |
| `make flow-gate` | the routed flow against its gate (constraints, placement, supplies, routing, slack) |
| `make check-floorplan` | the placed DEF against the floorplan and scan targets, with utilization |
| `make check-views`, `make check-views-straps`, `make check-views-release` | the LEF and both models against the routed netlist, die and floorplan, of releases 1.2, 1.1 and 1.0 |
| `make reset-sim`, `make scan-sim` | four-state reset simulation, shift through every chain of the routed netlist |
| `make gate-probes` | the clock gate and block start probes on the RTL, which the sign-off bench may not hold |
| `make repair-cases`, `make repair-cases-bad` | the repair cases of the second bench on the RTL in the simulator, and on copies of the RTL with each repaired fault put back, where each must fail |
| `make clock-skew` | core-domain skew of the routed layout at both corners |
| `make equiv-final`, `make equiv-sramslew` | the routed netlist of release 1.0 or 1.2 proved equal to the RTL |
| `make netlist-bench` | the routed sky130 and the IHP netlists through every testbench run, frames compared |
| `make grade-build`, `make grade-TARGET` | the grade's layout, views and picture in `build/grade/build/`, and any other target in the grade's tree |
| `make grade-early`, `make grade-signoff-quick`, `make grade-mutants` | sign-off runs of the grade's configuration `signoff/mcdi_111.toml` |
| `make grade-handoff` | the grade's hand-off folder in `build/grade/build/handoff`, its manifest naming release 2.0 (not yet run) |
| `make latency-curve` | workload throughput against the memory's read latency at 10 and 9.0 ns, on a copy of the bench |
| `make ci` | what CI runs (`.ci/run`), the test command |
| `make signoff` | builds the grade and the three 1.x releases (side by side with `make -j 2`), compares the 1.x DEF and netlist with their checksums, runs the grade's own checks and its whole sign-off run with `make sram-slew` and the supply current check after it; `SIGNOFF_RELEASES="1.0 1.1 1.2"` adds the 1.x releases' own checks and whole runs, one after the other |

For release 1.2 the steps of `make signoff` took 31 minutes for the build of
all three releases (handoff-10), 21 minutes for the own checks
(own-sramslew), beside other runs, 2 hours 4 minutes for the whole run
(release-14), and 2 minutes 27 seconds for `make sram-slew` and the supply
current check after it (sramslew-release14). `make signoff` in its present
form, which builds and signs off the grade, has not yet been run as one
command: its run on a clean clone (grade-2) was stopped in the slew stage
when the flow changed. The grade's build to detailed routing takes about
20 minutes of CI's 27 to 38 (ci-grade-1 to ci-grade-3), and the whole run of
the grade took 1 h 40 min (signoff-grade-3).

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
