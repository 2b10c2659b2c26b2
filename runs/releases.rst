===============================================================================
Releases: builds, sign-off runs and hand-off
===============================================================================

1 Release 1.0
=============

Release 1.0 is the layout of run route-14. Its figures come from the RTL of
commit 7acc5bb, at which the RTL is frozen (*RTL freeze*), and from
the layout scripts of commit bdc5093. ``make signoff`` on a clean checkout
of bdc5093 with an empty ``build/`` built the layout from synthesis to GDS,
passed the project's own checks and ended the whole sign-off run
signoff-5 with SIGNOFF PASS. The release run on the same build (``signoff
run signoff/mcdi.toml --release``, which allows nothing open, run
release-10) ended SIGNOFF PASS with 30 checks passed and frozen, rebuilt,
levels and faults not applicable. Its DRC check notes that the deck's
density rules were not checked.

``runs/signoff.csv`` holds the main figures of signoff-5 under the name
``mcdi``, as written by ``signoff run --record``. The five worst setup paths
at ss and hold paths at ff of signoff-5, with what limits each, are given in
*Whole sign-off on run route-14*, section 3.

``make`` still builds release 1.0 in ``build/final`` and ``build/views``.
Its hand-off folder is written by the same target as that of release 1.1,
with the layout named as below.

.. code-block:: text

   make handoff HANDOFF_LAYOUT=build/final HANDOFF_VIEWS=build/views \
     HANDOFF_LAYOUT_TARGET=final HANDOFF_VIEWS_TARGET=views HANDOFF_RELEASE=1.0

The sign-off runs of release 1.0 are listed below. signoff-7 and signoff-10
rebuilt it on later commits from an empty ``build/``.

=========== ========= ======================================== ================
Run         Commit    Run made                                 Verdict
=========== ========= ======================================== ================
signoff-5   bdc5093   whole run of ``make signoff``, 152 min   SIGNOFF PASS,
                      from synthesis on                        29 passed
release-10  bdc5093   release run on the build of signoff-5    SIGNOFF PASS,
                                                               30 passed
signoff-7   79051a0   whole run of ``make signoff``, side by   SIGNOFF PASS,
                      side with the ECO's run at first         29 passed
signoff-10  07334f0   whole run with ``--record``, as          SIGNOFF PASS,
                      ``make signoff`` runs it, 2 h 3 min      29 passed
=========== ========= ======================================== ================

signoff-7 and signoff-10 gave the figures of signoff-5, and signoff-10 left
``runs/signoff.csv`` unchanged.

Closed since the first full pass are every slew and load limit (a limit ECO
stage on the routed database, *Slew and load limits: the layout's reading
against sign-off's*), the mutant score (26 of 30, the block start latency
checked at the AXI ports), the cause of the Verilator gate-level failures
(*Gate-level runs in Verilator with the sky130 cell models*), the reading of
reset recovery against sign-off's (*Reset recovery: the layout's reading
against sign-off's*), the hand-off target with its view check, and the
integration notes. The timing models of release 1.0 carry no on-chip
variation, and the drop along its 3.2 um straps with the strap-end feed is
over the block's share. Release 1.1 answers both.

2 Release 1.1
=============

Release 1.1 is the layout of release 1.0 with its met5 supply straps
widened from 3.2 to 10 um by a metal-only ECO (run straps-10), so that the
block's drop, fed only at the strap ends as the chip grid feeds it, stays
within 1.5% and every via4 array of the block stays within the kit's DC
current limit. Its timing models are padded per pin so that no pin reads
better than flat timing. The release commit is 07334f0.

``make straps`` builds the ECO from the routed release 1.0 database
(``flow/straps.tcl``, width in ``flow/straps_settings.tcl``). Every met5
strap keeps its centre line, net and ends and becomes 10 um wide, and every
overlap of a strap with a met4 strap or macro supply pin of its net gets a
via4 array that fills it (24,498 cuts in all). Nothing below via4 changes.

The sign-off configuration ``signoff/mcdi_straps.toml`` repeats release
1.0's, which ``make straps-config`` checks. It feeds each supply net only at
its 50 strap ends (``signoff/strap_feeds.toml``), sets a goal of 1.5% for
the drop, and holds a frozen table against the release 1.0 DEF, with
netlist, placement, base layers, pins, pin order, outline and every layer
from li1 to met4. VDD and VSS are excepted from that table, because
sign-off counts a via4 array as a met4 change too. ``make supply-diff``
shows instead that no supply shape below met5 other than a via4 array
changed.

The width was chosen from trial layouts at 6, 8, 10 and 12 um (*Supply
straps: drop with the strap-end feed and the 10 um ECO*, sections 3 and 4).
8 um met the drop with a third of the share to spare. ``make
strap-current``, which judges the IR solver's currents with the strap-end
feed against the kit's limits, then found the via4 array where the top VSS
strap meets an SRAM ring bar at 102% of its limit, since a 1.74 um ring bar
takes one column of cuts and 8 um only five rows. At 10 um that array has
six rows and carries 94% of its limit, the worst in the block.

3 Figures of both releases
==========================

The figures of both releases are listed below. Release 1.0 is signoff-5 and
endfeed-10 (the release 1.0 layout with the strap-end feed). Release 1.1 is
the recording run record-straps10 (every check but DRC, mutants, coverage
and gate simulation, with ``--record``, SIGNOFF PARTIAL with 26 passed), the
release run release-13 for DRC, LVS, the drop and the frozen check,
pinfeed-straps10 for the pin feed, and straps-10 for skew. The currents are
those of current-endfeed10 and current-release13, and the models those of
handoff-3 and handoff-7.

====================================== ==================== ====================
Figure                                 Release 1.0          Release 1.1
====================================== ==================== ====================
Met5 supply straps                     25 + 25, 3.2 um,     25 + 25, 10 um,
                                       8,266 via4 cuts      24,498 via4 cuts
Drop, strap-end feed, VDD / VSS        1.966% / 1.861%      0.811% / 0.767%
(limit 1.5%)                           (35.4 mV)            (14.6 mV)
Drop, pin feed, VDD / VSS              0.12% / 0.09%        0.104% / 0.062%
                                       (2.2 mV)             (1.88 mV)
Worst via4 array current, strap-end    291% (19 arrays      94% (14.06 of
feed, of the kit's limit               over)                14.94 mA)
Worst slew at ss (limit 1.5 ns)        1.424 ns             1.426 ns
Worst SRAM output load at ss           23.1 fF              23.4 fF
(limit 27.56 fF)
Setup at ss                            +0.260 ns            +0.239 ns
Hold at ss and ff                      +0.469 ns, +0.091 ns +0.463 ns, +0.089 ns
Recovery at ss                         +0.914 ns            +0.871 ns
Core skew at ss and ff (limit 0.6 ns)  0.458 ns, 0.201 ns   0.456 ns, 0.201 ns
Power, sustained workload              408.7 mW             408.9 mW
DRC and LVS                            0 markers, clean     0 markers, clean
Models, most optimistic pin against    +0.451 ns at ss      none (padded), raw
flat timing                            setup, +0.160 ns at  +0.454 ns and
                                       ff hold (raw)        +0.161 ns
====================================== ==================== ====================

``runs/signoff.csv`` holds the main figures of record-straps10 under the
name ``mcdi_straps``. The figures of release 1.1 at tt, its setup at ff and
its scan_shift timing were not recorded, and release 1.0's figures stand
for them in the project's table of targets.

4 Timing models of release 1.1
==============================

``make handoff`` writes the release 1.1 folder from the ECO database. The
LEF gives each supply pin as 25 straps 10 um wide, and the timing models
are padded per pin. ``make model-timing`` compares each pin of the models
with flat timing of the routed block under one clock reference, which is
the flat timing's reference register, late for setup and early for hold.
It pads every optimistic pin by its own difference and fails if any padded
pin still reads better than flat timing. ``make model-timing-bad`` shows
that a model with ``axi_rvalid`` and ``irq`` made 0.2 ns optimistic is
rejected.

The raw models were optimistic on outputs by up to 0.454 ns at ss and
0.161 ns at ff, about the 5% derate that their clock-to-output arcs lack
(*Timing models bounded by flat timing per pin, runs handoff-3 and
handoff-7*, sections 3 and 6). The earlier comparison by port group had
hidden this. After padding the largest pessimism left is 0.002 ns at ss and
0.011 ns at ff. Sections 4 and 12 of *mcdi: integration notes* give the
strap width, the drops, the chip's remaining share of about 2.2%, the
currents at the strap ends, and the rule that no derate goes on the block's
cell.

5 Rebuild and check of release 1.1
==================================

Release 1.1 was rebuilt and checked on a clean clone of commit 07334f0 with
an empty ``build/`` and an empty HOME. ``make final views straps
straps-views`` built both layouts from synthesis in 17 minutes with the
slack of straps-10. The own checks that ``make signoff`` runs were then
run each by its own target. The runs on that clone are listed below.

================== ============================================ ===============
Run                Run made                                     Result
================== ============================================ ===============
own-straps10       the 13 own checks of ``make signoff``,       all pass
                   13 min
current-release13  ``make strap-current`` on the solver         PASS, 94%
                   currents of release-13
handoff-8          ``make handoff``, 9 min 4 s                  padded models
                                                                and view check
                                                                pass
release-13         ``signoff run signoff/mcdi_straps.toml       SIGNOFF PASS,
                   --release``, 2 h 15 min                      31 passed
signoff-10         release 1.0's whole run with ``--record``,   SIGNOFF PASS,
                   2 h 3 min                                    29 passed
ci-straps10        ``make ci`` with an empty HOME, 53 min 50 s  exit 0
================== ============================================ ===============

The record check of release-13 found every figure equal to
``runs/signoff.csv``, and signoff-10 left that file unchanged. The release
runs release-11 and release-12 of the same layout were cut off when the
machine was shut down, before any verdict. Later, on a clean clone of
commit ccd71fe, hand-off run handoff-9 wrote a manifest that names release
1.1, with models and LEF equal to those of handoff-8.

6 Whole runs of make signoff
============================

Up to release 1.1, ``make signoff`` ran the whole runs of releases 1.0 and
1.1 one after the other, about five hours in all. The two side by side were
ended by the out-of-memory killer on a machine of 47 GB (run signoff-8),
and ``SIGNOFF_SIDE_BY_SIDE=1`` put them side by side until release 1.2. The
target was run as one command on a clean checkout of commit 79051a0 with
the 8 um layout, where every own check passed and release 1.0's whole run
signoff-7 ended SIGNOFF PASS. At 10 um it was not run as one command. Its
steps were run one by one as in section 5, with the ECO's whole run made as
the release run release-13. From release 1.2 on, the target builds all
three releases, runs the own checks of each, compares the rebuilt layouts
of 1.0 and 1.1 with their checksums, and makes the whole run of the newest
release only (``SIGNOFF_RELEASES`` names more, run one after the other).

7 Hand-off folder
=================

The hand-off folder ``build/handoff`` holds, for either release, the merged
GDS, the LEF abstract, Liberty timing models at ss (1.60 V, 100 C) and ff
(1.95 V, -40 C) with their comparison against flat timing, the routed
netlist, SPEF at both corners, the SDC of ``func`` and ``scan_shift`` with
every port budget resolved to its reference register, and the IHP SG13G2
reference netlist synthesized at slow, 1.08 V, 125 C. Its manifest gives
sizes, checksums, targets and the commit. The chip team integrates from
*mcdi: integration notes*, beside *mcdi: port note*.

8 Test command
==============

``make ci`` is the test command, which ``.ci/run`` calls. Its runs on clean
clones with an empty HOME are listed below, each beside other work on the
same machine.

=========== ========= =============== =========================================
Run         Commit    Time            Beside it
=========== ========= =============== =========================================
ci-route14  bdc5093   41 min 29 s     whole run signoff-5
ci-release  b6cccd0   44 min 34 s     a release run of sign-off
ci-straps   3550fb5   66 min 16 s     release-10, signoff-6 and the flow of a
                                      second clone
ci-straps10 07334f0   53 min 50 s     release-13
ci-handoff9 956f027   47 min 20 s     whole run signoff-10
ci-sramslew d1ad78f   72 min 21 s     release-14 and the own checks of
                                      own-sramslew
=========== ========= =============== =========================================

All six ended with exit 0. From ci-straps on, the target also builds the
strap ECO and its views and runs the model comparison and the ECO's checks,
and from ci-sramslew on the slew ECO, its checks and the SRAM input slew
check's bad case on release 1.1.

9 Release 1.2
=============

Release 1.2 holds every SRAM data and control input within 0.5 ns by an
ECO on the routed release 1.1 database (``make sramslew``). Its cause,
repair and figures are given in *SRAM input slew: measurement and the
release 1.2 ECO*. Its runs are listed below.

================ ========= ================================================ =========================
Run              Commit    Run made                                         Verdict
================ ========= ================================================ =========================
sramslew-5       9205b2d   the ECO stage, two rounds, 14 min 47 s           833 inputs within 0.5 ns
record-sramslew  9205b2d   every check but drc, mutants, coverage and       SIGNOFF PARTIAL,
                           gatesim, with ``--record``, 53 min               26 passed
handoff-10       9205b2d   the three releases rebuilt on a clean clone in   padded models and view
                           31 min, then ``make handoff``                    check pass
release-14       d1ad78f   release run on the build of handoff-10, 2 h 4    SIGNOFF PASS,
                           min                                              31 passed
================ ========= ================================================ =========================

The clone of handoff-10 was made at 9205b2d and fast-forwarded to d1ad78f,
which adds only the recorded figures of record-sramslew, before the release
run. ``make signoff`` was not run as one command for release 1.2. Its
steps were run one by one on that clone: the build (31 min), the own checks
(own-sramslew, 21 min), the whole run as the release run release-14, and
``make sram-slew`` with the supply current check on its outputs
(sramslew-release14, 2 min 27 s). Release 1.0's and release 1.1's whole runs
were not made again, and their rebuilt layouts were compared with their
checksums (``make release-checksums``), which matched.

10 Not checked
==============

The specification's starting utilization of 56% cannot hold inside the
7 mm2 outline at the measured cell and macro area, so that item of the
project's own checks stays listed in ``signoff/pending`` with its figure,
and the outline is kept.

Up to release 1.1, 538 of the 833 SRAM data and control inputs saw more
than 0.5 ns of slew (worst 1.314 ns), which release 1.2 repairs.

The models carry no crossing or reset bounds, which the chip constraints
must add. Their padding covers ss setup and ff hold only, at the
constraints' port loads (*mcdi: integration notes*, section 12).

The SRAM supply ring bars carry up to 14.7 mA with the strap-end feed and
are not judged, since the SRAM views give no current limit. The kit's
limits hold at Tj = 90 C while the ss corner is at 100 C.

The DRC deck's density rules were not checked in either release. The clock
gate probes reach inside the design and therefore run outside the sign-off
bench (``make gate-probes``).

11 Release 2.0
==============

Release 2.0 is a 111 MHz grade of the same level, a new layout from the same
RTL with ``core_clk`` at 9.0 ns. Its measurement, fixes and trials are
given in *The 111 MHz grade: measurement, fixes and sign-off*. Its runs of
record are listed below.

================ ========= ================================================ =========================
Run              Commit    Run made                                         Verdict
================ ========= ================================================ =========================
grade-1          4a8141b   ``make grade-sramslew grade-sramslew-views`` in  layout, setup -0.499 ns
                           the working build, 8 threads                     at sign-off
ci-grade-1       19da372   ``make ci`` on a clean clone, 38 min 27 s        passed
grade-2          23d75fd   ``make -j 2 signoff`` on a clean clone, stopped  -0.874 ns at the layout
                           in the slew stage                                tool, change taken back
ci-grade-2       062dbc9   ``make ci`` on a clean clone, 36 min 48 s        passed
grade-3          cd21224   the layout of grade-1 from its third slew round  flow gate passed
                           on, with the committed timing repair
signoff-grade-3  cd21224   whole run of ``signoff/mcdi_111.toml`` with      SIGNOFF FAIL, 23 checks passed, failed power, ir, slack, clocks, electrical and goals
                           ``-D layout=sramslew2 --record``, 1 h 40 min
================ ========= ================================================ =========================

The layout of grade-3 was not rebuilt from its commit. The grade's flow at
cd21224 makes the same floorplan-to-round steps as at 4a8141b, which gave
the same flow gate figures on the clean clone of ci-grade-1 as on grade-1,
and ends the slew stage with the timing repair that grade-3 applied. ``make
signoff``, ``make handoff`` and the release run of the grade were not run on
a clean clone of the last flow.

12 Release 1.3
==============

Release 1.3 is a new layout of the repaired RTL, built by the flow's stages
with the strap and slew stages and the timing repair after them. Its
repairs, builds and sign-off are given in *Release 1.3: RTL, constraint and
flow repairs, laid out once*. Its runs of record are listed below.

=========== ========= ================================================= ==========================
Run         Commit    Run made                                          Verdict
=========== ========= ================================================= ==========================
repairs-6   1f4e777   ``make final views straps straps-views sramslew   layout, setup -0.179 ns in
                      sramslew-views`` on a clean clone, 8 threads      the layout's timer
signoff-13  1f4e777   whole run of ``signoff/mcdi_sramslew.toml`` with  SIGNOFF FAIL, 27 checks
                      ``--record``, 58 min                              passed, failed slack and
                                                                        electrical
own-13      1f4e777   the own checks of ``make signoff``, beside it     passed, low phase after
                                                                        its settings were measured
sramslew-13 1f4e777   ``make sram-slew strap-current-sramslew`` on the  passed
                      run's extraction and currents
handoff-13  460f84c   ``make sramslew-views handoff`` with the low      passed
                      phase measured on repairs-6
ci-13       f685ead   ``make ci`` on a clean clone, 35 min 25 s         passed
=========== ========= ================================================= ==========================

The clean clone was brought forward from 1f4e777 to 460f84c for the views
and the hand-off, whose commits after the layout changed the views'
settings, the open items and documents, and no input of the layout's stages.

13 Release 1.4
==============

Release 1.4 keeps the RTL, placement, clock tree and routing of release 1.3
and builds the slew stage anew, with the timing repair reading sign-off's
parasitics before the constraints and closing rounds on sign-off's
extraction after it. Its causes, rounds and figures are given in *Release
1.4: closing rounds on sign-off's extraction*. Its runs of record are listed
below.

=========== ========= ================================================= ==========================
Run         Commit    Run made                                          Verdict
=========== ========= ================================================= ==========================
closing-4   442e3d0   the build of every stage and its views by         layout, setup +0.061 ns on
                      ``make signoff`` on a clean clone, 8 threads      sign-off's extraction
own-14      442e3d0   the own checks of ``make signoff``                passed
signoff-14  442e3d0   whole run of ``signoff/mcdi_sramslew.toml`` with  SIGNOFF PASS, 29 checks
                      ``--record`` by ``make signoff``, 61 min          passed
sramslew-14 442e3d0   ``make sram-slew strap-current-sramslew`` by      passed
                      ``make signoff`` after the whole run
handoff-14  442e3d0   ``make handoff`` on the same clone                passed
pinfeed-14  442e3d0   ``--only power,ir`` with the pin feed             0.104% / 0.062%
release-15  442e3d0   release run (``--release``) on the build of       SIGNOFF PASS, 30 checks
                      signoff-14, 53 min                                passed
ci-14       442e3d0   ``make ci`` on a clean clone, 47 min 50 s         passed
=========== ========= ================================================= ==========================

``make signoff`` ran as one command (102 minutes) and ended with every own
check and the whole run passed, and the release run, which allows nothing
open, passed on the same build. The commits after 442e3d0 change documents,
records and the README's picture only.
