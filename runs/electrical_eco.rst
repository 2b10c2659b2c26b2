===============================================================================
Slew and load limits: the layout's reading against sign-off's
===============================================================================

1 Symptom
=========

The whole sign-off run signoff-4 on run route-9 found 11 pins over the 1.5 ns
slew limit at ss (worst ``rebuffer35/A`` at 1.622 ns) and one pin over its
load limit (``load_slew27843/X`` at 355.4 fF against 353.4 fF). The layout's
final stage reported no pin over either limit on the same layout. Two
separate causes were found by reading the same layout with both tools.

2 Extraction
============

The layout's extraction took the cut resistances from the platform's wire
values, which give 0.38 ohm for via3 and 6 mohm for via4. Sign-off sets the
kit's contact resistances (mcon 9.3, via 4.5, via2 and via3 3.41, via4
0.38 ohm, as in the extraction section of the kit's Magic technology file).
Both extract with the kit's maximum rules at ss. The nets of the worst pins
compare as follows (ss, total resistance of the net and total capacitance,
couplings counted).

============= ============= ============= ============= ============= ===========
Net           R, layout     R, kit cuts   R, sign-off   C, layout     C, sign-off
============= ============= ============= ============= ============= ===========
``net27844``  510 ohm       559 ohm       586 ohm       310 fF        351 fF
``net29024``  1513 ohm      1660 ohm      1690 ohm      429 fF        446 fF
``net38090``  630 ohm       752 ohm       761 ohm       439 fF        476 fF
``net48``     3093 ohm      3149 ohm      3211 ohm      499 fF        487 fF
============= ============= ============= ============= ============= ===========

With the kit's cut resistances the layout's extraction comes within 5% of
sign-off's resistance. Its capacitance stays up to 13% lower on some nets,
mostly coupling, which is a difference of the two extraction engines and was
not pursued further.

3 Timer
=======

On the same SPEF the layout's timer read ``rebuffer35/A`` at 1.114 ns, and
OpenSTA, which sign-off runs, at 1.627 ns. The pin is the far end of
``net48``, a 1.25 mm net behind an ``inv_12``, whose Elmore delay to that
pin is 0.50 ns. The layout's timer combines the driver's slew and the wire's
as a root sum of squares, and OpenSTA adds them, so the two readings part
most on a long wire behind a strong driver, by up to a factor of 1.41 where
the two parts are equal. On every other pin over 1.2 ns the ratio of the two
readings was at most 1.15 (median 1.03) once the kit's cut resistances were
in. The counts of input pins over a given slew, with the layout's
extraction (kit cuts) read by its own timer and sign-off's extraction read by
OpenSTA, are listed below.

============ ================= ====================
Slew over    Layout's reading  Sign-off's reading
============ ================= ====================
1.2 ns       103               113
1.4 ns       14                25
1.5 ns       0                 9
============ ================= ====================

4 Fixes
=======

The flow takes the kit's cut resistances for the extractions of the routed
layout (``cut_resistance`` in the settings). Run route-10 gave them to every
stage. The global router then chose other layers, and 133 pins were over
their slew limit after detailed routing (118 after the routed repair), with
setup at -0.283 ns. The placement and routing stages therefore keep the
platform's values, and the ECO and final stages use the kit's.

A new ECO stage runs on the routed database, after the route stage and
before fill and extraction, in three steps. The first extracts the routed
layout with the kit's cut resistances. The second reads that extraction in
OpenSTA, the timer that sign-off runs, and lists every load over the slew
limit less 15% and every driver over its load limit less 15%. The margin
covers the extraction difference of section 2. The third step makes the
driver of each listed net as strong as its family allows, up to a drive of
12, and puts a buffer halfway between the driver and the listed loads,
unless the driver has less than 0.5 ns of setup slack. Only the new and
resized cells are placed, and only their nets are routed again.

The table gives the trials on the routed database of run route-9 and the
runs of the whole flow that decided the stage. Slack is the layout's own
reading at ss (setup) and ff (hold); the last column gives the pins over
their limit in the reading named.

=============== ======================================= ========= ======== ==================
Run             ECO                                     Setup     Hold     Pins over
=============== ======================================= ========= ======== ==================
route-9         none                                    +0.172    +0.102   12 (signoff-4)
eco-1           repair_design with a slew margin of     -0.685    +0.102   5 (layout)
                30%, one round
eco-3           the same, two rounds                    -0.578    +0.102   1 (layout)
eco-4           slew margin 20%, two rounds, 108 cells  +0.213    +0.102   0 (layout)
route-11        as eco-4, whole flow                    +0.172    +0.102   3 (partial-11)
route-12        as route-11, and repeaters where        +0.175    +0.102   0 (partial-12)
                OpenSTA reads over 1.35 ns
route-13        repeaters alone, margin 15%, 38         -0.060    +0.102   3 (partial-13)
route-14        stronger drivers and repeaters, 35      +0.227    +0.102   0 (partial-14,
                drivers, 37 repeaters                                      worst 1.424 ns)
=============== ======================================= ========= ======== ==================

Trial eco-2 gave the margins to the routed repair step of the layout tool
instead. That step judges the limits without a margin and changed no cell.

Run route-11 left three pins over the limit in sign-off's reading
(``slack,electrical,clocks`` in partial run partial-11), all on ``net48``,
which the layout's timer read at 1.13 ns. The margin repair of route-11 and
route-12 also cost setup: it buffered the path from
``u_core.u_estimator.winner_index[2]`` to the address of window bank 3,
whose slack fell from +0.236 ns (signoff-4) to +0.035 ns in sign-off's
reading (partial-12). Run route-13 left out that repair. A repeater on the
write data path from the output buffer SRAM then cost 0.23 ns in the
layout's reading, and three repeaters' inputs stayed up to 1.562 ns, because
a ``buf_4`` was left to drive half of each wire (partial-13). Run route-14
makes the drivers stronger and gives no repeater to a driver with little
setup slack. Sign-off (partial-14) then read every pin within its slew and
load limits, the worst at 1.424 ns, with setup at ss +0.260 ns and hold at ff
+0.091 ns, the same as signoff-4 on route-9 within 0.03 ns.

5 SRAM address and mask pins
============================

The views of the SRAMs ask 0.04 ns of slew on their address and mask pins,
which no cell of the library meets at ss. Sign-off holds these pins to the
constraints' 1.5 ns instead (``[[timing.macro_pin]]``). The run-time copies
of the views that the flow and sign-off read drop that limit and leave the
views' default of 0.5 ns, which was read on run route-14 with OpenSTA on
sign-off's extraction at ss (``slew_max`` of every ``addr0``, ``addr1`` and
``wmask0`` pin of the 15 macros, func mode). Of the 308 pins, 190 are over
0.5 ns, and the worst is ``u_core.u_vectors.u_temporal0.u_macro/addr0[3]`` at
1.311 ns. Their setup and hold are therefore read from the views' tables
beyond the slews that the default allows. This stays a weakness of the
typical-only SRAM views and was not repaired.

6 Not checked
=============

The capacitance difference of the two extraction engines was measured on
four nets only. The ECO's second step reads the slow corner in func mode
alone, and scan_shift has the same limits on the same wires.
