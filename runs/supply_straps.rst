===============================================================================
Supply straps: drop with the strap-end feed and the 10 um ECO
===============================================================================

1 Symptom
=========

The supply pins of release 1.0 are 25 VDD and 25 VSS met5 straps, 3.2 um
wide at a 60 um pitch across the 4550 um width. met5 is obstructed over the
block, so the chip grid can reach the straps only at the east and west
edges. The whole sign-off run signoff-5 fed each strap over its whole length
and read 0.12% of drop on VDD. An estimate in the integration notes put the
drop along the straps, fed from their ends, at about 2.6%. The chip's budget
is 3% per rail, of which the block is given 1.5%.

2 Release 1.0 fed at the strap ends
===================================

``signoff/strap_feeds.toml`` (``make strap-feeds``) places one feed point on
met5 0.8 um inside each end of every strap, 50 points a net. Run endfeed-10
(``signoff/mcdi_endfeed.toml``, which adds those points to release 1.0's
configuration, ``--only power,ir``) gave the figures below on the release
1.0 layout at 408.7 mW.

======= ============ ======= ========================================
Net     Drop         mV      Worst point
======= ============ ======= ========================================
VDD     1.966%       35.4    clock buffer at (2123.4, 753.4)
VSS     1.861%       33.5    clock buffer at (2281.6, 892.2)
======= ============ ======= ========================================

The measured drop is below the estimate, which took the current as spread
evenly along the straps (the difference was not analysed), but it is over
the block's 1.5%. Of the
1.97%, about 0.34% is the grid below met5 and the via4 arrays (figure from
the 8 um run below), so about 1.63% is along the straps and falls with
their width.

3 ECO
=====

``flow/straps.tcl`` (``make straps``) reads the routed release 1.0
database, replaces every met5 strap by one of the new width on the same
centre line, removes the grid's via4 arrays and puts in arrays that fill
each overlap of a new strap with a met4 strap or macro supply pin of its
net (0.8 um cuts at a 1.6 um pitch, met4 enclosure 0.19 um, met5 0.31 um).
The VDD and VSS pin shapes are widened with their straps. Nothing below
via4 is touched, and the stage then extracts, reports and streams as the
final stage does. The width is set in ``flow/straps_settings.tcl``.

Four widths were laid out and read. The layout's own reading (straps-6,
straps-8, straps-10, straps-12), sign-off's partial runs of slack,
electrical and frozen (partial-straps8, partial-straps12), of power and IR
with the end feed (ir-straps8), and the recording run of every check but
DRC, mutants, coverage and gate simulation on the 10 um layout
(record-straps10) gave the figures below. Release 1.0 is signoff-5 and
endfeed-10.

================================= ========= ========= ========= ========= =========
Figure                            3.2 um    6 um      8 um      10 um     12 um
================================= ========= ========= ========= ========= =========
via4 cuts, VDD + VSS              8,266     12,342    20,378    24,498    28,532
Drop with end feed, VDD           1.966%    1.21%*    0.990%    0.811%    0.77%*
Worst via4 array current          291%                102%      94%
(of the kit's DC limit)
Setup at ss (ns)                  +0.260              +0.243    +0.239    +0.232
Hold at ss (ns)                   +0.469              +0.465    +0.463    +0.462
Hold at ff (ns)                   +0.091              +0.090    +0.089    +0.089
Recovery at ss (ns)               +0.914              +0.888    +0.871    +0.853
Worst slew at ss (ns, of 1.5)     1.424               1.425     1.426     1.427
Layout's setup / hold (ns)        +0.207    +0.196    +0.188    +0.177    +0.169
                                  / +0.102  / +0.101  / +0.101  / +0.100  / +0.100
================================= ========= ========= ========= ========= =========

\* Estimated from the measured split: 0.34% below met5 plus 1.63% x 3.2 / W.
At 10 um the same estimate gives 0.86%, against 0.811% measured.

A wider strap adds capacitance to the met4 wires beneath it. The cost is
small because few long met4 signal wires run under the straps: 10 um took
21 ps of setup, 2 ps of hold at ff and 2 ps of slew, and the long reset
trunks on met4 lost 43 ps of recovery. 6 um would leave about a fifth of
the 1.5% as margin against a power figure whose macro share is an estimate
(the SRAM views give typical power only). 8 um was chosen first, leaving a
third of the share. The current density check of section 4 then found one
via4 array of the 8 um layout over the kit's limit, and 10 um is the
narrowest width that puts every block array under it: a via4 array on the
1.74 um wide supply ring bar of an SRAM has one column of cuts and
floor((W + 0.18) / 1.6) rows, five at 8 um and six from 9.42 um on. The
width is 10 um, which also leaves 46% of the 1.5% as margin.

Core skew over the registers and SRAM clock pins of ``core_clk``
(``make clock-skew-straps``) is 0.456 ns at ss and 0.201 ns at ff on the
10 um layout (straps-10), against 0.458 and 0.201 ns for release 1.0.

4 Current density
=================

With the feed at the strap ends, all the current of a strap enters at its
two ends and the via4 arrays next to them carry the current of the macros
and cells below. ``make strap-current`` (``scripts/strap_current.py``)
reads the IR solver's current of every supply segment and via element from
the sign-off run with the strap-end feed, joins each via element to the
nearest via4 array of its net, and judges every strap, rail and array of
the block against the DC average limits of the kit's technology LEF, which
are stated at Tj = 90 C. Segments that it cannot place fail the check.
The SRAM ring bars, which the solver fills with current at the middle of
each macro's pin shapes, are listed and not judged, since the SRAM views
give no current limit. Its bad case puts 6 mA through a two-cut via4 array
and is rejected (``make strap-current-bad``, in CI). The figures below
were read from the sign-off runs named in the header.

========================== =============== =============== ===============
Worst current (limit)      1.0, endfeed-10 8 um,           10 um,
                                           ir-straps8      record-straps10
========================== =============== =============== ===============
via4 array                 14.49 mA        12.72 mA        14.06 mA
                           (4.98, 291%),   (12.45, 102%)   (14.94, 94%)
                           19 over
met5 strap                 16.32 (32.54)   15.45 (81.36)   16.76 (101.7)
met4 strap                 3.13            2.77            2.64 (21.76)
met1 rail                  0.543           0.405           0.35 (1.344)
SRAM ring bar, not judged  16.68 mA        13.5 mA         14.66 mA
========================== =============== =============== ===============

The worst array at 8 and 10 um is the one where the top VSS strap meets
the west ring bar of the SRAM at the north-west corner, at (12.35,
1230.88). At 10 um every other strap, rail and array carries at most 61%
of its limit. The current of release 1.0 was over the limit in 19 arrays,
which the 3.2 um straps drew with two rows of cuts; with the pin feed of
its sign-off runs the currents spread along the straps and were not read.

5 Frozen check
==============

The sign-off configuration of the ECO (``signoff/mcdi_straps.toml``) holds
netlist, placement, base layers, pins, pin order and outline, and every
layer from li1 to met4, against the release 1.0 DEF. Three points were met
on the way.

- The start database written by the layout tool has a newer schema than
  the one that sign-off's OpenROAD reads, so the frozen check could not open
  it. The start is the release 1.0 DEF.
- ``layers`` names the layers that must not change. A first table that
  listed met5 and via4, with VDD and VSS excepted, passed but held nothing
  below met5.
- Sign-off counts a via4 array as a met4 change too, where its lower
  enclosure lies: with li1 to met4 held and no exception, run frozen-straps8
  failed on ``layer/met4`` for VDD and VSS. The two supply nets are
  therefore excepted, and ``make supply-diff`` shows that every supply shape
  below met5 other than a via4 array is unchanged (51,598 on VDD and 53,217
  on VSS). Its bad input moves one VSS rail by 0.1 um and is rejected.

Sign-off compares signal pins only, so the widened VDD and VSS pins need no
entry of their own.

6 Sign-off of the ECO
=====================

The whole sign-off run signoff-6 of ``signoff/mcdi_straps.toml`` on the
8 um layout passed 28 checks and was ended by the out-of-memory killer
during DRC, beside the two whole runs of a clean-checkout ``make signoff``
and the release run of release 1.0. The clean-checkout ``make signoff`` of
commit 79051a0 then ran the whole runs of both releases side by side alone
(signoff-7 and signoff-8). signoff-7, release 1.0 rebuilt, ended SIGNOFF
PASS, and the out-of-memory killer ended signoff-8 about 35 minutes in, so
``make signoff`` now runs them one after the other. The whole run signoff-9
of the 8 um layout was stopped after 7 minutes when the current density
check had found the over-limit array, before any verdict.

On the 10 um layout, the recording run record-straps10 ran every check but
drc, mutants, coverage and gate simulation with ``--record`` and ended
SIGNOFF PARTIAL with 26 checks passed, among them frozen (16 items), ir
with the strap-end feed (0.811% on VDD, 0.767% on VSS), goals (3 passed),
lvs, routing, slack and electrical. Its figures are the ``mcdi_straps``
rows of ``runs/signoff.csv``. The release runs release-11 and release-12 of
that layout were cut off when the machine was shut down, before any verdict.

The release run release-13 (``signoff run --release``) on a clean clone of
commit 07334f0, built from an empty ``build/``, ended SIGNOFF PASS with 31
checks passed in 2 h 15 min. DRC ran the deck's 236 KLayout rules with no
marker, density not checked. LVS was clean, the frozen check passed its 16
items, the goal of 1.5% held at 0.811%, and the record check found every
figure equal to ``runs/signoff.csv``. ``make strap-current`` on its solver
currents passed at 94% (run current-release13).

==================== ========================================================
Check                Result in release-13
==================== ========================================================
frozen               16 of 16 items, netlist and placement 0 changes
ir                   0.81061% on VDD (14.6 mV), 0.76717% on VSS (13.8 mV)
goals                3 of 3, ir_drop_pct 0.81061 (at most 1.5)
lvs                  11 of 11 items, 0 opens
drc                  3 of 3 items, 236 KLayout rules, density not checked
verdict              SIGNOFF PASS, 31 passed
==================== ========================================================

7 Before and after
==================

The figures of release 1.0 and of the 10 um ECO are listed below. The pin
feed holds each strap at the supply over its whole length (signoff-5 and
run pinfeed-straps10).

================================== ================== ==================
Figure                             Release 1.0        10 um ECO
================================== ================== ==================
Drop, strap-end feed, VDD / VSS    1.966% / 1.861%    0.811% / 0.767%
Drop, pin feed, VDD / VSS          0.12% / 0.09%      0.104% / 0.062%
Worst via4 array current, end feed 291% of limit      94% of limit
Worst slew at ss (of 1.5 ns)       1.424 ns           1.426 ns
Worst load at ss (of 27.56 fF)     23.1 fF            23.4 fF
Setup at ss                        +0.260 ns          +0.239 ns
Hold at ss                         +0.469 ns          +0.463 ns
Hold at ff                         +0.091 ns          +0.089 ns
Recovery at ss                     +0.914 ns          +0.871 ns
Core skew at ss / ff               0.458 / 0.201 ns   0.456 / 0.201 ns
DRC markers                        0                  0
LVS                                clean              clean
================================== ================== ==================

The 10 um figures are those of record-straps10, straps-10 (skew) and
release-13 (DRC, LVS) and pinfeed-straps10 (pin feed).

8 Not checked
=============

The difference between the estimate of 2.6% and the measured 1.97% on
release 1.0 was not analysed. The macro power in both figures is the
configuration's estimate, since the SRAM views give typical power only.
The SRAM supply ring bars carry up to 14.66 mA with the strap-end feed and
were not judged, for want of a limit in the SRAM views. The kit's current
limits hold at Tj = 90 C, below the 100 C of the ss corner, and no
derating to 100 C was applied. The chip grid's vias at the strap ends,
which carry up to 16.8 mA on one strap end, are the chip's to size.
