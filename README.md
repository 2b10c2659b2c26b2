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

Releases 1.0 and 1.1 of the block are **signed off**. Release 1.0 is the
layout of run route-14: `make signoff` on a clean checkout of commit bdc5093
with an empty `build/` built it from synthesis to GDS, passed every own
check of the project, and ended the whole sign-off run signoff-5 with
SIGNOFF PASS, and the release run on the same build (`--release`, run
release-10) ended SIGNOFF PASS too. Release 1.1 is the same layout with its
met5 supply straps widened from 3.2 to 10 um by a metal-only ECO (run
straps-10), so that the block's drop, fed only at the strap ends as the chip
grid feeds it, stays within 1.5% and every via4 array of the block stays
within the kit's DC current limit, and its timing models are padded per pin
so that no pin reads better than flat timing. Its release run on a clean
checkout of commit 07334f0 (`signoff run signoff/mcdi_straps.toml
--release`, run release-13) ended SIGNOFF PASS with 31 checks passed. The
specification's starting utilization of 56% cannot hold inside the 7 mm2
outline at the measured cell and macro area, so that item of the project's
own checks stays listed in `signoff/pending` with its figure, and the
outline is kept.

## Release 1.1

Release 1.1 is built by `make straps` from the routed release 1.0 database
(`flow/straps.tcl`, width in `flow/straps_settings.tcl`). Every met5 strap
keeps its centre line, net and ends and becomes 10 um wide, and every
overlap of a strap with a met4 strap or macro supply pin of its net gets a
via4 array that fills it (24,498 cuts in all). Nothing below via4 changes.
Its sign-off configuration `signoff/mcdi_straps.toml` repeats release 1.0's
(`make straps-config` compares them), feeds each supply net only at its 50
strap ends (`signoff/strap_feeds.toml`), sets a goal of 1.5% for the drop,
and holds a frozen table against the release 1.0 DEF: netlist, placement,
base layers, pins, pin order, outline and every layer from li1 to met4. VDD
and VSS are excepted from that table, because sign-off counts a via4 array
as a met4 change too, and `make supply-diff` shows that no supply shape
below met5 other than a via4 array changed. The width was chosen from trial
layouts at 6, 8, 10 and 12 um (`runs/supply_straps.rst`): 8 um met the drop
with a third of the share to spare, but `make strap-current`, which judges
the IR solver's currents with the strap-end feed against the kit's limits,
found the via4 array where the top VSS strap meets an SRAM ring bar at 102%
of its limit, since a 1.74 um ring bar takes one column of cuts and 8 um
only five rows. At 10 um that array has six rows and carries 94% of its
limit, the worst in the block.

![Supply straps of release 1.1 on met5, run straps-10](runs/mcdi_straps.png)

The figures of both releases are listed below. Release 1.0 is signoff-5 and
endfeed-10 (the release 1.0 layout with the strap-end feed). Release 1.1 is
the recording run record-straps10 (every check but DRC, mutants, coverage
and gate simulation, with `--record`, SIGNOFF PARTIAL with 26 passed), the
release run release-13 for DRC, LVS, the drop and the frozen check,
pinfeed-straps10 for the pin feed, and straps-10 for skew.

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Met5 supply straps | 25 + 25, 3.2 um, 8,266 via4 cuts | 25 + 25, 10 um, 24,498 via4 cuts |
| IR drop, strap-end feed, VDD / VSS (limit 1.5%) | 1.966% / 1.861% (35.4 mV) | 0.811% / 0.767% (14.6 mV) |
| IR drop, pin feed, VDD / VSS | 0.12% / 0.09% | 0.104% / 0.062% (1.88 mV) |
| Worst via4 array current, strap-end feed, of the kit's limit | 291% (19 arrays over) | 94% (14.06 of 14.94 mA) |
| Worst slew at ss (limit 1.5 ns) | 1.424 ns | 1.426 ns |
| Worst load, SRAM output at ss (limit 27.56 fF) | 23.1 fF | 23.4 fF |
| Setup at ss | +0.260 ns | +0.239 ns |
| Hold at ss and ff | +0.469 ns, +0.091 ns | +0.463 ns, +0.089 ns |
| Recovery at ss | +0.914 ns | +0.871 ns |
| Core skew at ss and ff (limit 0.6 ns) | 0.458 ns, 0.201 ns | 0.456 ns, 0.201 ns |
| Power, sustained workload | 408.7 mW | 408.9 mW |
| DRC and LVS | 0 markers, clean | 0 markers, clean (release-13) |
| Timing models, most optimistic pin against flat timing | +0.451 ns at ss setup, +0.160 ns at ff hold (raw, handoff-3) | none (padded, handoff-7; raw +0.454 ns and +0.161 ns) |

`make handoff` writes the release 1.1 folder from the ECO database: the LEF
gives each supply pin as 25 straps 10 um wide, and the timing models are
padded per pin. `make model-timing` compares each pin of the models with
flat timing of the routed block under one clock reference (the flat
timing's reference register, late for setup and early for hold), pads every
optimistic pin by its own difference, and fails if any padded pin still
reads better than flat timing; `make model-timing-bad` shows that a model
with `axi_rvalid` and `irq` made 0.2 ns optimistic is rejected. The raw
models were optimistic on outputs by up to 0.454 ns at ss and 0.161 ns at
ff, about the 5% derate that their clock-to-output arcs lack
(`runs/timing_models.rst`), and the earlier comparison by port group had
hidden this. After padding the largest pessimism left is 0.002 ns at ss and
0.011 ns at ff. The integration notes (`doc/integration.rst`, sections 4
and 12) give the strap width, the drops, the chip's remaining share of
about 2.2%, the currents at the strap ends, and the rule that no derate
goes on the block's cell.

Closed in release 1.1: the drop along the straps with the feed the chip can
give (1.97% measured on release 1.0, 0.81% now, against 1.5%), the via4
current with that feed, and models that bound flat timing per pin at ss
setup and ff hold. Open, or known and not repaired: the utilization item
above; 190 of the 308 SRAM address and mask pins see more than the 0.5 ns
slew that the SRAMs' typical-only views default to (worst 1.311 ns), which
sign-off holds to the constraints' 1.5 ns; the models carry no crossing or
reset bounds, which the chip constraints must add, and their padding covers
ss setup and ff hold only, at the constraints' port loads
(`doc/integration.rst`, section 12); the SRAM supply ring bars carry up to
14.7 mA with the strap-end feed and are not judged, since the SRAM views
give no current limit, and the kit's limits hold at Tj = 90 C while the ss
corner is at 100 C; the clock gate probes run outside the sign-off bench
(`make gate-probes`).

Release 1.1 was rebuilt and checked on a clean clone of commit 07334f0 with
an empty `build/` and an empty HOME. `make final views straps straps-views`
built both layouts from synthesis in 17 minutes with the slack of straps-10.
Every own check that `make signoff` runs passed there (run own-straps10),
`make strap-current` passed on the release run's solver currents (run
current-release13), `make handoff` wrote the 1.1 folder in 9 minutes with
the padded models passing (run handoff-8), and the release run release-13
ended SIGNOFF PASS. Its record check found every figure equal to
`runs/signoff.csv`. Release 1.0's whole run on the same clone, with
`--record` as `make signoff` runs it (run signoff-10), ended SIGNOFF PASS
with 29 checks passed and left `runs/signoff.csv` unchanged.

`make signoff` runs the two whole sign-off runs one after the other, about
five hours in all, because the two side by side were ended by the
out-of-memory killer on a machine of 47 GB (run signoff-8), and
`SIGNOFF_SIDE_BY_SIDE=1` restores side by side. The target was run as one
command on a clean checkout of commit 79051a0, with the 8 um layout, where
every own check passed and release 1.0's whole run signoff-7 ended SIGNOFF
PASS. At 10 um it was not run as one command, and its steps were run one by
one as above, with the ECO's whole run as the release run.

## Release 1.0

Release 1.0 is the layout of run route-14, built by `make signoff` and
`make handoff` from a clean checkout of commit bdc5093 with an empty
`build/`. Its whole sign-off run signoff-5 ended SIGNOFF PASS. The release
run on the same build (`signoff run signoff/mcdi.toml --release`, which
allows nothing open, run release-10) ended SIGNOFF PASS with 30 checks
passed and frozen, rebuilt, levels and faults not applicable. Its DRC check
notes that the deck's density rules were not checked. `make` still builds
release 1.0 in `build/final` and `build/views`, and its hand-off folder is
written by `make handoff HANDOFF_LAYOUT=build/final HANDOFF_VIEWS=build/views
HANDOFF_LAYOUT_TARGET=final HANDOFF_VIEWS_TARGET=views HANDOFF_RELEASE=1.0`.

The hand-off folder `build/handoff` holds, for either release, the merged
GDS, the LEF abstract, Liberty timing models at ss (1.60 V, 100 C) and ff
(1.95 V, -40 C) with their comparison against flat timing, the routed
netlist, SPEF at both corners, the SDC of `func` and `scan_shift`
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
constraints' 1.5 ns; the timing models of release 1.0 carry no on-chip
variation, crossing or reset bounds, and the drop along its 3.2 um straps
with the strap-end feed is over the block's share (both answered by release
1.1); the clock gate probes reach inside the design and therefore run
outside the sign-off bench (`make gate-probes`).

## Targets and results

The table compares the specification's targets with the measured figures of
release 1.0. Each figure names the run in `runs/runs.csv` or the check that
gave it. Every figure comes from the RTL of commit 7acc5bb, at which the RTL
is frozen (`runs/rtl_freeze.rst`), and from the layout scripts of commit
bdc5093. `runs/signoff.csv` holds the main figures of signoff-5 (name
`mcdi`), written by `signoff run --record`. Release 1.1 differs only in the figures of its own table above.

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
| Hand-off views | pins, edges, layers and arcs as the netlist and floorplan give | pass | `make check-views-release`, route-14 |

The five worst setup paths at ss and hold paths at ff of signoff-5, with
what limits each, are in `runs/signoff_route14.rst`.

## Building

The tools that the project needs are the `signoff` command and those listed
in `tools/README.rst`, which also says which tool runs each step. The test
command is `make ci`, which `.ci/run` calls. Its last run on a clean clone
took 66 minutes, beside two whole sign-off runs and a second layout flow on
the same machine (run ci-straps). It now also builds the strap ECO and its
views and runs the model comparison and the ECO's checks.

| Command | Result |
|---|---|
| `make synth` | sky130 netlist in `build/synth/`, with cell counts by unit |
| `make synth-ihp` | IHP reference netlist in `build/synth_ihp/` |
| `make final` | the layout to GDS: `build/final/` holds the database, DEF, netlist, SDC, SPEF at both corners and GDS |
| `make views` | LEF abstract, and a timing model at ss and at ff, each written in a session of its own |
| `make straps` | the release 1.1 supply strap ECO on the routed database, in `build/straps/` with its extraction, reports and GDS |
| `make straps-views` | LEF abstract and timing models of the ECO layout |
| `make handoff` | the release 1.1 hand-off folder `build/handoff` with its manifest, after the model comparison and the view check |
| `make model-timing` | each pin of the timing models against flat timing of the routed block, the padded models in `build/models`, and their comparison |
| `make strap-feeds` | `signoff/strap_feeds.toml`, the strap-end feed points of sign-off's IR analysis |
| `make supply-diff`, `make straps-config` | the ECO's supply wiring below met5 and its sign-off configuration against release 1.0's |
| `make port-table` | the port table of the port note from both kits' synthesis reports |
| `make route-check` | placement and a global route only, for floorplan work |
| `make image` | picture of the routed layout |
| `make early` | `signoff run --early` on the placed DEF |
| `make flow-gate` | the routed flow against its gate (constraints, placement, supplies, routing, slack) |
| `make check-floorplan` | the placed DEF against the floorplan and scan targets, with utilization |
| `make check-views`, `make check-views-release` | the LEF and both models against the routed netlist, die and floorplan, of release 1.1 and of release 1.0 |
| `make reset-sim`, `make scan-sim` | four-state reset simulation, shift through every chain of the routed netlist |
| `make gate-probes` | the clock gate and block start probes on the RTL, which the sign-off bench may not hold |
| `make clock-skew` | core-domain skew of the routed layout at both corners |
| `make equiv-final` | the routed netlist proved equal to the RTL |
| `make netlist-bench` | the routed sky130 and the IHP netlists through every testbench run, frames compared |
| `make ci` | what CI runs (`.ci/run`); the test command |
| `make signoff` | the project's own checks of both releases, then the whole sign-off runs of release 1.0 and of the ECO, one after the other (side by side with `SIGNOFF_SIDE_BY_SIDE=1`, which needs more than 47 GB of memory) |

The project's own checks (flow gate, floorplan, views, reset and scan
simulations, probes, skew, equivalence, port table, model comparison, supply
wiring and the ECO's configuration) each have a `-bad` target that builds a
faulty input and requires the check to reject it.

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
