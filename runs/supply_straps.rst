===============================================================================
Supply straps: drop with the strap-end feed and the 8 um ECO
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

Three widths were laid out and read. The layout's own reading (straps-6,
straps-8, straps-12) and sign-off's partial runs of slack, electrical and
frozen (partial-straps8, partial-straps12) and of power and IR with the
end feed (ir-straps8) gave the figures below. Release 1.0 is signoff-5
and endfeed-10.

================================= ========= ========= ========= =========
Figure                            3.2 um    6 um      8 um      12 um
================================= ========= ========= ========= =========
via4 cuts, VDD + VSS              8,266     12,342    20,378    28,532
Drop with end feed, VDD           1.966%    1.21%*    0.990%    0.77%*
Setup at ss (ns)                  +0.260              +0.243    +0.232
Hold at ss (ns)                   +0.469              +0.465    +0.462
Hold at ff (ns)                   +0.091              +0.090    +0.089
Recovery at ss (ns)               +0.914              +0.888    +0.853
Worst slew at ss (ns, of 1.5)     1.424               1.425     1.427
Layout's setup / hold (ns)        +0.207    +0.196    +0.188    +0.169
                                  / +0.102  / +0.101  / +0.101  / +0.100
================================= ========= ========= ========= =========

\* Estimated from the measured split: 0.34% below met5 plus 1.63% x 3.2 / W.

A wider strap adds capacitance to the met4 wires beneath it. The cost is
small because few long met4 signal wires run under the straps: 8 um took
17 ps of setup, 1 ps of hold at ff and 1 ps of slew, and the long reset
trunks on met4 lost 26 ps of recovery. 12 um cost about twice that. 6 um
would leave about a fifth of the 1.5% as margin against a power figure
whose macro share is an estimate (the SRAM views give typical power only),
while 8 um leaves a third at a cost that the margins of release 1.0 carry.
The width is 8 um.

Core skew over the registers and SRAM clock pins of ``core_clk``
(``make clock-skew-straps``) is 0.457 ns at ss and 0.201 ns at ff, against
0.458 and 0.201 ns for release 1.0.

4 Frozen check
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

5 Sign-off of the ECO
=====================

The whole sign-off run signoff-6 of ``signoff/mcdi_straps.toml`` on the
8 um layout (``build/straps`` of the development build) passed 28 checks,
among them frozen (16 items, with ``frozen.except`` allowing the changes of
VDD and VSS on met4), ir with the strap-end feed (the figures of
ir-straps8), lvs, routing, slack and electrical. During its DRC check the
operating system's out-of-memory killer ended it, when the two whole runs
of a clean-checkout ``make signoff`` had started beside it and the release
run of release 1.0 was still running. Its drc, goals and record checks
therefore did not run. Each sign-off process held 11 to 15 GB, and four
whole runs and their DRC sessions do not fit in the machine's 47 GB. The
clean-checkout ``make signoff`` of commit 79051a0 then ran the whole runs
of both releases side by side alone (signoff-7 and signoff-8). signoff-7,
release 1.0 rebuilt, ended SIGNOFF PASS, and the out-of-memory killer ended
signoff-8 about 35 minutes in, so ``make signoff`` now runs them one after
the other. The DRC of the ECO has not run
to its end.

6 Before and after
==================

The figures of release 1.0 and of the 8 um ECO are listed below. The pin
feed holds each strap at the supply over its whole length (signoff-5 and
run pinfeed-straps8).

================================== ================== ==================
Figure                             Release 1.0        8 um ECO
================================== ================== ==================
Drop, strap-end feed, VDD / VSS    1.966% / 1.861%    0.990% / 0.940%
Drop, pin feed, VDD / VSS          0.12% / 0.09%      0.109% / 0.075%
Worst slew at ss (of 1.5 ns)       1.424 ns           1.425 ns
Worst load at ss (of 27.56 fF)     23.1 fF            23.4 fF
Setup at ss                        +0.260 ns          +0.243 ns
Hold at ss                         +0.469 ns          +0.465 ns
Hold at ff                         +0.091 ns          +0.090 ns
Recovery at ss                     +0.914 ns          +0.888 ns
Core skew at ss / ff               0.458 / 0.201 ns   0.457 / 0.201 ns
DRC markers                        0                  not run to its end
LVS                                clean              clean
================================== ================== ==================

7 Not checked
=============

The current density of the straps and vias was not judged (sign-off writes
each segment's current, and no check of it was written). The difference
between the estimate of 2.6% and the measured 1.97% on release 1.0 was not
analysed. The macro power in both figures is the configuration's estimate,
since the SRAM views give typical power only.
