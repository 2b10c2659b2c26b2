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
the reference. Release 1.4 is the product. Its whole sign-off run ended
SIGNOFF PASS with 29 checks passed.

![Routed layout of release 1.4, run closing-4](runs/mcdi_sramslew.png)

## Targets and results

The specification's targets are compared below with the figures of release
1.4, each with its run in `runs/runs.csv`. Release 1.4 has the placement,
clock tree and routing of release 1.3 with a new last layout stage, and every
figure below was measured on it or on its RTL.

| Target | Limit | Release 1.4 | Run |
|---|---|---|---|
| Setup, func, ss 1.60 V 100 C, 5% OCV, recovery included | slack at least 0 | +0.062 ns (`winner_index[0]` to window bank 0 `addr0[0]`), recovery +0.166 ns | signoff-14 |
| Hold and removal, func, ss and ff | slack at least 0 | hold +0.506 ns at ss and +0.102 ns at ff, removal +0.292 ns at ss and +0.095 ns at ff | signoff-14 |
| Setup at tt and ff, hold and removal at tt, func | slack at least 0 | setup +2.264 ns at tt and +2.996 ns at ff, hold +0.197 ns and removal +0.149 ns at tt | signoff-14 |
| Setup and hold, scan_shift at 25 MHz | slack at least 0 | setup +8.265 ns at ss (`scan_en` to `scan_out[6]`), +14.359 ns from `scan_en` to a clock gate's SCE, hold as in func | signoff-14 |
| SRAM data and control inputs, 833 pins, ss and ff, both modes | at most 0.5 ns of slew | all within, worst 0.398 ns at ss and 0.170 ns at ff (627 over before the slew stage, worst 1.393 ns) | sramslew-14 |
| Core-domain skew, every register and SRAM clock pin | at most 0.6 ns | 0.570 ns at ss, 0.269 ns at ff, on sign-off's extraction (release 1.3 read 0.609 ns there) | own-14 |
| Clock latency and port skew (sign-off's own figures) | registers on port paths within 300 ps of the mean, 500 ps with macros | pass, latency 4.99 ns at ss, `core_clk` port skew 0.237 ns, clock slew 120 ps at typical | signoff-14 |
| Global route overflow | 0 before detailed routing | 5,326 tracks after repair, cleared by the detailed router (placement and routing of release 1.3) | repairs-6 |
| Router violations, antennas | none | 0 and 0 | signoff-14 |
| Signal layers | met1 to met4, met5 supply only | met1 to met4 | signoff-14 |
| DRC (KLayout deck) and LVS | clean | 0 markers of 236 rules, density not checked, LVS clean | signoff-14 |
| Slew and load limits | within Liberty's and the constraints' limits | within, worst slew 1.456 ns (limit 1.5 ns), worst SRAM output load 23.97 fF (limit 27.56 fF) | signoff-14 |
| Static IR drop, strap-end feed, 12 mW per 512x32 and 7 mW per 256x32 macro | 1.5% per rail (the block's share of 3%) | 0.841% on VDD (15.1 mV), 0.799% on VSS (14.4 mV), at 413.9 mW | signoff-14 |
| Static IR drop, pin feed | 3% per rail | 0.104% on VDD (1.88 mV), 0.062% on VSS (1.11 mV), at 413.9 mW | pinfeed-14 |
| Via4 array current, strap-end feed | the kit's DC average limit | worst 95% (14.19 of 14.94 mA) | sramslew-14 |
| Synthesized cells | 85,000 planned | 89,117 (IHP reference 127,030 cells and 15 macros) | signoff-14, closing-4 |
| Die area | under 7 mm2 | 6.902 mm2 (4550 x 1517 um, 3:1) | signoff-14 |
| Starting utilization | 56% | 67.5% after placement (cells and taps plus macros over the core), 41.0% of the area that macros and keep-outs leave | repairs-6 |
| Sustained throughput, both inputs | at least 249 Mpixel/s | 272.1 Mpixel/s over eight video fields with temporal vectors (sign-off bench, case workload) | signoff-14 |
| Testbench runs | all pass | 12 of 12 on the RTL and on the synthesized and routed netlists from four starts; the 3 repair cases pass on the RTL (`make repair-cases`) | signoff-14, own-14 |
| RTL coverage | 90% of lines and branches | 98.3% of lines, 97.7% of branches | signoff-14 |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (87%), 18 of 20 in control | signoff-14 |
| IHP frames equal to sky130 frames | bit-identical | identical DRAM images in all 12 cases, 272.1 Mpixel/s on both netlists (`make netlist-bench`) | own-14 |
| Control outputs known after reset | no X | pass (`make reset-sim`) | own-14 |
| Shift through every scan chain of the routed netlist | 8 chains | pass (`make scan-sim-sramslew`) | own-14 |
| Routed netlist equal to the RTL | proved | sign-off's equiv and rtl checks pass; `make equiv-sramslew` EQUIVALENT | signoff-14, own-14 |
| Hand-off views | pins, edges, layers and arcs as the netlist and floorplan give | pass (`make check-views`) | handoff-14 |
| Timing models against flat timing, per pin at ss setup and ff hold | no pin better than flat timing | none after padding (raw models +0.490 ns and +0.172 ns) | handoff-14 |
| Slow model's minimum period of `core_clk` | at most the period, or its paths shown | 9.939 ns at 10 ns (`fabric_clk` 11.107 ns at 20 ns) | handoff-14 |
| Low phase of `core_clk` in both models | at least the need of the half-cycle SRAM read paths | 4.743 ns sharp to 4.908 ns at 1.5 ns at ss, 2.093 to 2.472 ns at ff; a 50/50 clock passes at both corners up to 1.5 ns and a 45/55 clock fails the slow model (`make model-duty`) | own-14 |

## Closed and open

Closed in release 1.4:

- setup at ss on the `axi_awready` input path and the slew at an antenna
  repeater behind the scan enable tree, the two items that failed in release
  1.3's sign-off, by closing rounds on the routed layout
- the port budgets of the timing repair, which now chooses the reference
  register on sign-off's parasitics
- core-domain skew on sign-off's extraction, 0.570 against 0.6 ns
- the slow model's minimum period of `core_clk`, now 9.939 ns
- a 50/50 `core_clk` with 1.5 ns edges serves the half-cycle SRAM read paths
  at ss, with the models' low phase measured on sign-off's extraction
- the drop with the pin feed, measured again

Closed in release 1.3:

- write data no longer waits for AWREADY, so a slave that raises AWREADY
  only after WVALID works
- a COMMAND write right behind another COMMAND write completes
- the done event and the next field's vector reads wait for the field's last
  write response, however many writes are outstanding
- a field whose size lies outside the register ranges is dropped and never
  hangs the block or writes outside its lines
- sustained throughput over video fields with temporal vectors, 272.1
  against 249 Mpixel/s
- both timing models carry the low phase that `core_clk` needs
- `scan_en` is timed in `scan_shift` against its 10 ns budget

Closed before:

- slew and load limits, by a limit repair stage on the routed database
- mutant score, with the block start latency checked at the AXI ports
- cause of the Verilator gate-level failures
- reading of reset recovery against sign-off's
- hand-off target with its view check, and the integration notes
- drop and via4 current with the strap-end feed
- timing models that bound flat timing per pin
- slew at every SRAM data and control input within 0.5 ns

Open, or known and not repaired:

- global route overflow of 5,326 tracks after repair, which the detailed
  router clears
- starting utilization of 56%, which cannot hold inside the 7 mm2 outline
  (kept open in `signoff/pending` with its figure)
- crossing and reset bounds, absent from the timing models, which the chip
  constraints must add, and model padding, which covers ss setup and ff hold
  only, at the constraints' port loads
  ([mcdi: integration notes](doc/integration.rst), section 12)
- current in the SRAM supply ring bars (no limit in their views), and the
  kit's current limits, stated at Tj = 90 C while ss is at 100 C
- density rules of the DRC deck, not checked
- clock gate probes, run outside the sign-off bench (`make gate-probes`);
  since the rate repair the bench's port-level block start check times
  groups in the workload case only ([verification plan](doc/verification.rst),
  section 4)
- the block start latency of section 5.4 of the specification holds up to
  32 cycles of memory read latency; the groups that miss it at longer
  latencies, with correct frames, are listed in the
  [verification plan](doc/verification.rst), section 6
- the repair cases run as a second bench, which sign-off's coverage and
  mutant checks run but its bench check and the release bars do not, since
  the bench holds its twelve runs at most and its cases are locked
- the arithmetic that sizes outside the ranges broke (last tile row sums,
  zero block columns, the window's width) is unreachable behind the range
  check and was not widened
- the router's antenna repair leaves load gates with open outputs; the kit's
  diode cell alone was not tried
- the closing rounds mend a skew only on its late side, and judge each round
  on a new extraction, since the layout tool's timer no longer reads the
  changed nets as extracted within the round
- the timing repair of the flow's earlier stages (and of the 111 MHz grade)
  chooses the port budgets' reference register on the wires of its own
  stage, which may differ from sign-off's by about 0.1 ns; only the slew
  stage's repair and closing rounds read sign-off's parasitics
- the router warns of met3 of one net 0.04 um from the die's west edge
  (DRT-9970 in the layout log), where the integration notes say that only
  pins and met5 straps reach the edge; it was not checked further
- the 111 MHz grade is deferred (see below)

## Releases

Release 1.4 is the layout of run closing-4, built by `make signoff` as one
command on a clean clone of commit 442e3d0 (1 h 42 min for every stage, the
own checks, the whole run and the checks after it, on 8 threads). It has
the RTL, placement, clock tree and routing of release 1.3 and a new slew
stage: its timing repair reads sign-off's parasitics before the constraints,
and closing rounds on sign-off's extraction follow it. Its whole run
signoff-14 (`signoff run signoff/mcdi_sramslew.toml --record`, 62 minutes)
ended SIGNOFF PASS with 29 checks passed, the own checks passed (own-14,
sramslew-14), the release run on the same build (`--release`, release-15)
ended SIGNOFF PASS with 30 checks passed, and `make handoff` wrote its folder
(handoff-14). Its changes
are given in the run record [Release 1.4: closing rounds on sign-off's
extraction](runs/release_14.rst).

Release 1.3 is the layout of run repairs-6, built on a clean clone of commit
1f4e777, whose RTL release 1.4 keeps. Its whole run signoff-13 ended SIGNOFF
FAIL with 27 checks passed, failing setup on the `axi_awready` input by
0.065 ns and the slew at one antenna repeater. Its changes are given in the
run record [Release 1.3: RTL, constraint and flow repairs](runs/release_13.rst).

Releases 1.0 to 1.2 were laid out from the RTL before the repairs. Release
1.0 is the layout of run route-14 (RTL of commit 7acc5bb, layout scripts of
commit bdc5093), release 1.1 (commit 07334f0) widened its met5 straps to
10 um by a metal-only ECO, and release 1.2 (commit d1ad78f) repaired its
SRAM inputs by an ECO on its routed database. Each ended SIGNOFF PASS in its
release run (release-10, release-13, release-14). The strap and slew ECO
scripts are now stages of the flow. The rebuild of all three releases to
their checksums in `runs/release_checksums.txt` (`make release-checksums`)
runs at commit a1ef2a1, the last before the RTL repairs. On the present
measurement of the workload case their RTL sustains 236.5 Mpixel/s, below
249 (run latency-2).

Release 2.0, the 111 MHz grade (`core_clk` at 9.0 ns), is deferred. Its
figures come from the RTL of releases 1.0 to 1.2 and its layout of run
grade-3 (commit cd21224), whose whole run signoff-grade-3 ended SIGNOFF FAIL
with 23 checks passed: recovery -0.057 ns, setup -0.038 ns on one window
bank address, two pins at 1.643 ns of slew and `core_clk` port skew of
0.522 ns, each in `signoff/pending`, with power and IR drop not run with the
locked bench. That RTL sustains 262.7 Mpixel/s at 9.0 ns on the present
workload case, below the grade's 274 (run latency-2), and the repaired RTL
302.3 (run latency-3), which the grade's layout does not hold
([The 111 MHz grade](runs/grade_111.rst)).

The builds, runs and figures of the releases are given in the run records
[Releases: builds, sign-off runs and hand-off](runs/releases.rst),
[SRAM input slew](runs/sram_slew.rst),
[Release 1.3: RTL, constraint and flow repairs](runs/release_13.rst),
[Release 1.4: closing rounds on sign-off's extraction](runs/release_14.rst) and
[The 111 MHz grade](runs/grade_111.rst).

## Building

The tools that the project needs are the `signoff` command and those listed
in [tools: the team's tools and how the flow calls them](tools/README.rst),
which also says which tool runs each step. The test command is `make ci`,
which `.ci/run` calls. It builds the layout through its last stage, the SRAM
input slew stage with its timing repair and closing rounds, and runs the
flow gate and the skew check of that stage, the early check, the sign-off groups that need only the sources,
mutants, the repair cases, and the checks and bad cases that need no more
than the routed layout.

The layout is built in stages that each start from the database of the one
before: the routed and filled layout (`make final`), its met5 supply straps
widened to 10 um (`make straps`), and the repair of the SRAM data and
control inputs with a timing repair and closing rounds after it (`make
sramslew`). The closing rounds judge the layout on sign-off's own extraction,
which is also the stage's SPEF. The last stage is the product's layout. The 111 MHz grade is deferred. Its files lie in
`grade/` at the paths of the files that they replace, and `make grade-TARGET`
makes any target in a copy of the repository under `build/grade` with
`grade/` laid over it ([grade: files of the 111 MHz grade](grade/README.rst)).

| Command | Result |
|---|---|
| `make synth`, `make synth-ihp` | sky130 netlist in `build/synth/` with cell counts by unit, IHP reference netlist in `build/synth_ihp/` |
| `make final` | the routed and filled layout, with the database, DEF, netlist, SDC, SPEF at both corners and GDS in `build/final/` |
| `make straps`, `make sramslew` | the supply strap stage in `build/straps/` and the SRAM input slew stage in `build/sramslew/`, its rounds, timing repair and closing rounds in `build/sramslew/rounds/` |
| `make views`, `make straps-views`, `make sramslew-views` | LEF abstract, and a timing model at ss and at ff, each corner written separately, of each stage |
| `make sram-slew` | every SRAM data and control input of the slew stage against 0.5 ns, on the extraction of the sign-off run in `SRAM_SLEW_RUN` |
| `make handoff` | the release 1.4 hand-off folder `build/handoff` with its manifest, after the model comparison and the view check |
| `make model-timing`, `make model-duty`, `make low-phase-need` | each pin of the timing models against flat timing of the routed block with the padded models in `build/models`; the models' pulse-width check at 50/50 and 45/55; the low phase that `core_clk` needs, measured on the layout |
| `make strap-feeds`, `make strap-current` | `signoff/strap_feeds.toml`, the strap-end feed points of sign-off's IR analysis, and the solver's supply currents with that feed against the kit's DC limits |
| `make supply-diff`, `make straps-config`, `make sramslew-config` | the strap stage's supply wiring below met5, and each stage's sign-off configuration against the one before it |
| `make port-table` | the port table of the port note from both kits' synthesis reports |
| `make route-check`, `make early` | placement and a global route only, for floorplan work, and `signoff run --early` on the placed DEF |
| `make image`, `make readme-picture` | pictures of the routed layout, and the README's copies |
| `make flow-gate`, `make flow-gate-sramslew` | a stage against the flow's gate (constraints, placement, supplies, routing, slack) |
| `make check-floorplan` | the placed DEF against the floorplan and scan targets, with utilization |
| `make check-views` | the LEF and both models of the slew stage against its netlist, die and floorplan |
| `make reset-sim`, `make scan-sim`, `make scan-sim-sramslew` | four-state reset simulation, shift through every chain of the routed netlist |
| `make gate-probes` | the clock gate and block start probes on the RTL, which the sign-off bench may not hold |
| `make repair-cases`, `make repair-cases-bad` | the repair cases of the second bench on the RTL in the simulator, and on copies of the RTL with each repaired fault put back, where each must fail |
| `make clock-skew`, `make clock-skew-sramslew` | core-domain skew of a stage at both corners |
| `make equiv-final`, `make equiv-sramslew` | the routed netlist of a stage proved equal to the RTL |
| `make netlist-bench` | the routed sky130 and the IHP netlists through every testbench run, frames compared |
| `make latency-curve` | workload throughput against the memory's read latency at 10 and 9.0 ns, on a copy of the bench |
| `make grade-build`, `make grade-TARGET` | the grade's layout, views and picture in `build/grade/build/`, and any other target in the grade's tree |
| `make ci` | what CI runs (`.ci/run`), the test command |
| `make signoff` | builds every stage and its views, runs the own checks, the whole sign-off run of the slew stage with `--record`, and `make sram-slew` and the supply current check after it |

For release 1.4 `make signoff` ran as one command on a clean clone with 8
threads and took 102 minutes: 29 minutes for the build of every stage with
its views (closing-4), 10 for the own checks (own-14), 61 for the whole run
(signoff-14), beside CI and the pin-feed run, and 3 for `make sram-slew` and
the supply current check after it (sramslew-14).

The project's own checks (flow gate, floorplan, views, reset and scan
simulations, probes, repair cases, skew, equivalence, port table, model
comparison, low phase, supply wiring, supply current, SRAM input slew and
the stages' configurations) each have a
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
