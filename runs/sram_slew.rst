===============================================================================
SRAM input slew: measurement and the release 1.2 ECO
===============================================================================

1 Symptom
=========

The SRAM views give ``addr0``, ``addr1`` and ``wmask0`` a maximum slew of
0.04 ns, which no cell meets, and the SRAM library a default of 0.5 ns that
the timer applies to output pins only. Release 1.1 held the three buses to
the constraints' 1.5 ns and left ``din0``, ``csb0``, ``csb1`` and ``web0``
without a limit of their own. The views' setup and hold tables are flat over
an input slew index that ends at 0.04 ns, so the block's SRAM input timing
rested on edges far outside the characterized range. Release 1.2 holds all
833 data and control inputs of the 15 macros (308 address and mask pins,
525 data and control pins) to 0.5 ns at ss and ff in ``func`` and
``scan_shift`` (*mcdi: specification*, section 10.5).

2 Measurement of release 1.1
============================

``scripts/sram_slew.tcl`` reads the layout as sign-off's timing sessions
do: the corner's cell Liberty and the SRAMs' run-time views, the routed
DEF, the SPEF of that corner and the mode's constraints with propagated
clocks and on-chip variation. It writes every input's worst slew, driver,
distance, the net's other loads and the setup and hold slack at the pin.
``scripts/sram_slew.py check`` judges the four tables. On release 1.1 it
read sign-off's own SPEF from run sramslew-measure (``signoff run
signoff/mcdi_straps.toml --only parasitics,electrical``). ``scripts/extract.tcl``
repeats sign-off's extraction commands and values, and its SPEF of the
release 1.1 layout equalled sign-off's but for the date line (``diff`` on
the ss SPEF), so the ECO rounds and ``make sram-slew-bad`` read that
extraction.

=================== ======= ======= ========= ===============================================
Mode and corner     Inputs  Over    Worst     Worst pin
=================== ======= ======= ========= ===============================================
func, ss            833     538     1.314 ns  ``u_core.u_vectors.u_temporal0.u_macro/addr0[3]``
func, ff            833     22      0.590 ns  ``u_core.u_window.u_bank0.u_macro/din0[14]``
scan_shift, ss      833     538     1.314 ns  as func
scan_shift, ff      833     22      0.590 ns  as func
=================== ======= ======= ========= ===============================================

The two modes read alike. The 538
pins are 100 ``addr0``, 90 ``addr1``, 314 ``din0``, 11 ``csb0``, 12
``csb1`` and 11 ``web0`` bits. No ``wmask0`` pin is over, since all 60 are
tied off. 190 of the 308 address and mask pins are over, as in route-14, and
348 of the 525 other inputs, which had never been read against 0.5 ns. By
face, 320 pins lie on the north faces (the spine side of the window banks
and the temporal macros), 59 on south faces, 50 on east and 109 on west
faces. The orientation of section 9.3 of the specification therefore
accounts for a minority. Most are long runs along the spine to the window
banks and across to the output and tile buffers.

Each net over 0.4 ns was classified by ``scripts/sram_slew.py plan`` from
the tables and the routed DEF. The classes of the 517 nets (538 pins) over
0.5 ns are listed below, with the distance from driver to pins, the routed
path between them, and the least setup slack at ss and hold slack at ff at
those pins. ``runs/sram_slew_nets.tsv`` lists every net.

=============================== ==== =========== =========== ======= ======= ========
Class                           Pins Distance    Path        Worst   Setup   Hold
                                     (median)    (median)    slew    (least) (least)
=============================== ==== =========== =========== ======= ======= ========
long run, over 750 um           149  995 um      1121 um     1.244   0.572   0.306
short run with a detour         170  496 um      599 um      1.291   0.702   0.177
long run round a macro          20   734 um      932 um      1.147   0.856   0.350
within one repeater's reach     127  268 um      277 um      1.314   1.658   0.147
near, weak driver               44   97 um       98 um       1.256   1.723   0.155
near, far loads                 10   90 um       91 um       0.853   6.914   0.222
near, shares a long run         18   26 um       26 um       0.976   4.339   0.306
=============================== ==== =========== =========== ======= ======= ========

A "long run round a macro" ends on a face that the die edge walls in (the
west faces of the chroma output buffer and of window bank 0, and the east
face of temporal 1),
which the route reaches round the macro. A "short run with a detour" is at
most 750 um from its driver but routed longer. The worst pin of the
finding, ``addr0[3]`` of temporal 0, is driven by an ``inv_1`` 324 um away.
Every class had at least 0.57 ns of setup and 0.15 ns of hold at the pin.

3 Repair
========

``make sramslew`` (``flow/sram_slew_stage.sh``) starts from the routed
release 1.1 database and runs up to three rounds. Each round extracts the
layout before it at ss and ff, measures all 833 inputs in both modes,
plans the repair of every net over 0.40 ns, and repairs it in a layout
session (``flow/sram_slew.tcl``). Settings are in
``flow/sram_slew_settings.tcl``.

- Long runs get their last repeater (``buf_8``) 375 um short of the pins and
  one more for every 900 um before that. Over 750 um they go on the straight
  bend from driver to pins, and shorter or walled-in runs on the old route.
- Pins within one repeater's reach, and near pins whose net also runs far,
  get a ``buf_8`` beside the driver that drives only the SRAM pins of that
  macro (``insert_buffer -load_pins``).
- A weak driver whose whole net is local is made the strongest cell of its
  family up to a drive of 8, where the wider cell covers only fill and decap.
  Otherwise it is split as above.
- A pin already within 0.5 ns on a path with less than 0.35 ns of setup is
  left alone.

No buffer goes at the far end of a slow wire, where it would still see the
slow edge. Each new cell is put on the nearest run of fill and decap cells,
one site clear of any tie cell, and only the fill and decap under it are
removed. Every start cell is LOCKED while the legalizer runs. The touched
nets' wires are destroyed, and an incremental global route, a detailed
route with antenna repair and new fill follow, with ``global_connect``.
Nothing is drawn on met5 or via4.

The rounds of the ECO as built (run sramslew-5) are listed below.

===== ================================== ========= ========= ===============
Round Repair                             Buffers   Resized   Inputs over
                                                             0.5 ns after
===== ================================== ========= ========= ===============
1     597 groups on 576 nets: 346        552       56        2 (worst
      chains, 174 splits, 77 drivers                         0.545 ns)
      to upsize
2     11 nets                            9         2         0 (worst
                                                             0.400 ns)
===== ================================== ========= ========= ===============

Of the 77 drivers planned for upsizing, 21 had a logic cell where the wider
cell would go and were split instead. The 346 chains took 357 repeaters
(336 runs with one, 9 with two, one with three). The router's antenna
repair added 12 diodes and 21 ``buf_1`` antenna loads, whose outputs stay
open. Round 3 found no net over 0.40 ns and was not run. Each repeater cost about
0.24 ns of setup at the SRAM pin at ss (median of 322 single repeaters in
run sramslew-1).

Four earlier settings were tried, each from the release 1.1 database. They
are listed in ``runs/runs.csv``.

============ ================================================ ================================
Run          Settings                                         Result after round 1
============ ================================================ ================================
sramslew-1   a repeater every 350 um on the bend              2 pins over 0.5 ns; three window
                                                              address paths up to 0.24 ns
                                                              short of setup
sramslew-2   last repeater 375 um short, then one every       38 over; one west-face pin of the
             900 um, on the bend                              chroma output buffer at 4.96 ns,
                                                              routed round the macro
sramslew-3   as sramslew-2, every repeater on the old route   19 over; window address
                                                              ``bank2/addr0[0]`` -0.008 ns on
                                                              its 2177 um detour
sramslew-4   the bend over 750 um, walled faces on the old    11 over, setup +0.159 ns; round 2
             route, ``buf_8`` splits                          would have buffered a 0.159 ns
                                                              path, stopped
============ ================================================ ================================

4 Result
========

The figures of release 1.1 and release 1.2 are compared below. Release
1.1's come from runs sramslew-measure, record-straps10, straps-10,
pinfeed-straps10, current-release13 and release-13, and release 1.2's from
record-sramslew (every check but drc, mutants, coverage and gatesim,
SIGNOFF PARTIAL with 26 passed), sramslew-check (``make sram-slew``'s
reading on record-sramslew's extraction), sramslew-5 (skew),
pinfeed-sramslew, current-sramslew and release-14 (DRC).

=================================== ======================== ========================
Figure                              Release 1.1              Release 1.2
=================================== ======================== ========================
SRAM inputs over 0.5 ns, ss, both   538, worst 1.314 ns      0, worst 0.400 ns
modes
SRAM inputs over 0.5 ns, ff, both   22, worst 0.590 ns       0, worst 0.173 ns
modes
Setup at ss                         +0.239 ns                +0.161 ns
Hold at ss and ff                   +0.463 ns, +0.089 ns     +0.464 ns, +0.089 ns
Recovery at ss                      +0.871 ns                +0.864 ns
Worst slew elsewhere at ss          1.426 ns                 1.427 ns
(limit 1.5 ns)
Worst load (limit 27.56 fF)         23.4 fF                  23.4 fF
Core skew at ss and ff              0.456 ns, 0.201 ns       0.455 ns, 0.200 ns
Cells added and resized             none                     582 added (561
                                                             buffers, 21 antenna
                                                             loads), 58 resized
Power, sustained workload           408.9 mW                 409.8 mW
Drop, strap-end feed, VDD / VSS     0.811% / 0.767%          0.812% / 0.769%
Drop, pin feed, VDD / VSS           0.104% / 0.062%          0.104% / 0.062%
Worst via4 array, strap-end feed    14.06 of 14.94 mA (94%)  14.07 of 14.94 mA (94%)
DRC and LVS                         0 markers, clean         0 markers, clean
=================================== ======================== ========================

The new worst setup path at ss runs from ``u_core.u_estimator.winner_index[2]``
to ``u_core.u_window.u_bank1.u_macro/addr0[0]``, the window address path
that had +0.572 ns in release 1.1, through the repeater that its 1184 um run
now has. The next are the window addresses ``bank2/addr0[0]`` (+0.217 ns),
``bank1/addr0[5]`` (+0.285 ns) and ``bank1/addr0[4]`` (+0.333 ns), and every
other SRAM input keeps at least 0.46 ns at ss. The least hold at an SRAM
input is +0.153 ns at ff (``u_core.u_outbuf.u_luma.u_macro/din0[21]``).
The frozen check of record-sramslew found no change to logic, placement,
clock tree, pins, pin order, outline, met5 or via4, with 582 cells added,
none removed or moved, 58 resized and 2265 nets rerouted. The own check on
sign-off's extraction read the same worst slews as the stage's last round
on its own extraction.

The lines of the reports are given below. The first is from record-sramslew
and the rest from ``make sram-slew``'s reading.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 1270 s
   setup/func/ss_100C_1v60 pass 0.16099 ns (at least 0), u_core.u_estimator.winner_index[2]$_DFFE_PN0P_/Q to u_core.u_window.u_bank1.u_macro/addr0[0]
   func:slow               833      0    0.400  u_core.u_window.u_bank6.u_macro/din0[6]
   func:fast               833      0    0.173  u_core.u_window.u_bank6.u_macro/din0[18]
   PASS: 833 inputs within 0.500 ns in every mode and corner

The release run release-14 (``signoff run signoff/mcdi_sramslew.toml
--release`` on the clone of handoff-10) ended SIGNOFF PASS with 31 checks
passed in 2 h 4 min, among them frozen (8 of 8), goals (3 of 3, drop
0.812% against 1.5%), DRC (0 markers of 236 KLayout rules, density not
checked), LVS and record (16 of 16 against the figures of record-sramslew).
``make sram-slew`` on its own extraction read the same slews as above, and
``make strap-current-sramslew`` on its solver currents passed with the
via4 array at 94% (run sramslew-release14).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7442 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mcdi_sramslew: 31 passed; not applicable: rebuilt, levels, faults

5 Not done or not checked
=========================

``make signoff`` was not run as one command for release 1.2. Its steps
were run one by one on the clone of handoff-10: the build, every own check
that the target runs (run own-sramslew), the whole run as the release run
release-14, then ``make sram-slew`` and ``make strap-current-sramslew`` on
that run's extraction and currents. The earlier releases' whole runs were
not made again, and their layouts were compared by checksum only.

The SRAM views still have flat setup and hold tables over an index that
ends at 0.04 ns, so the SRAM input timing at 0.1 to 0.4 ns edges remains an
estimate, as the rest of the SRAM timing is. No far-end buffer was used, so
that repair class was not measured. The router's antenna repair added 21
``buf_1`` antenna loads whose outputs stay open, and they were not looked
into beyond sign-off's structure, equivalence and LVS checks, which pass.
``make netlist-bench`` compares release 1.0's routed netlist with the IHP
netlist and was not run on release 1.2's. Sign-off's rtl check rests on
random cycles for 454 of its 80,500 compare points, as its note says. The
items left open by release 1.1 (SRAM ring bar current, the kit's current
limits at 90 C, DRC density rules, utilization) are unchanged.
