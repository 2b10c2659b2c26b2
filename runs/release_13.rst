===============================================================================
Release 1.3: RTL, constraint and flow repairs, laid out once
===============================================================================

1 Faults and repairs
====================

Release 1.2 failed the requirements in seven places. The RTL repairs below
were made together, with one case each that fails on the RTL of release 1.2
and passes after the repair. The twelve cases of the sign-off bench are
locked and fill its twelve runs, so the repair cases run as a second bench
of the same top (``[[extra_bench]]``), which sign-off's coverage and mutant
checks run, and by ``make repair-cases``. ``make repair-cases-bad`` puts each
fault back into a copy of the present RTL by a patch and requires its case to
fail with the message listed below.

============ ================================== ================================== ==================================
Case         Fault                              Repair                             Failure with the fault put back
============ ================================== ================================== ==================================
axi_order    a burst's first write beat waited  ``aw_credit`` counts a burst when  watchdog: ``wait_done main 4``
             for AWREADY, so a slave that       its address enters the AW output   waited more than 200,000 core
             raises AWREADY only after WVALID   stage                              cycles
             deadlocked the block
axi_order    the outstanding write count        8-bit count, and no write address  read burst at 0x00023530 reads
             wrapped at 32, so the done event   while 255 are open                 0x00023530 before the response to
             and the next field's vector reads                                     its write
             came before the last write
             response
command_pair a COMMAND write right behind       the fabric side remembers that the watchdog: ``write_pair 014 1 014
             another held HREADYOUT low for     request fell during the close      0`` waited more than 200,000 core
             ever                               state                              cycles
size_ranges  sizes outside the register ranges  a WIDTH or HEIGHT outside the      write of 00 to 0x00047130 lies
             hung the block or wrote outside    ranges marks the entry invalid,    outside every region
             the lines                          and the field is dropped with
                                                FIELD_DROPPED
============ ================================== ================================== ==================================

The outstanding counts of the read side were read for the same limit and
found bounded: the AXI port's read count stops at its maximum, the read
engine's descriptor count stops at the queue depth, and the window's pending
strip count stops at 2. The write credit count stays below 8 by the write
unit's own order, which an assertion in ``mcdi_axi`` holds.

The constraint and view repairs need no case. ``scan_en`` is timed in
``scan_shift`` against its 10 ns budget, and both timing models carry the low
phase that ``core_clk`` needs as a pulse-width arc, held by the view check and
by ``make model-duty`` (runs shift-1 and lowphase-1, ``runs/low_phase.rst``).

2 Sustained rate
================

The workload case now measures from PiP field 1's done event, so its figure
covers eight video fields with temporal vectors. On the RTL of release 1.2 it
gave 236.5 Mpixel/s at 10 ns, against 249 (run latency-2; 262.7 at 9.0 ns
against the grade's 274). Counting the 16-cycle slots of ``mcdi_core`` over
the eight fields showed that the block ran short of data, not of slots. The
tile buffer takes a beat only in free port-0 cycles, read data leaves the
port through one register in order, and tile lines were read as single
14-beat bursts, so window beats waited behind tile beats. The output
register was stalled on a tile beat in 27% of cycles and the read channel was
busy only 63.5% of the time.

The attempts below were measured on the RTL with the sign-off bench's
workload case at 20 cycles of read latency.

=================================================== ===========
Change                                              Mpixel/s
=================================================== ===========
RTL of release 1.2                                  236.5
spare fill beat in the tile buffer                  239.5
tile lines in 2-beat bursts between window bursts   250.7
the same, window served alone within 72 columns     277.4
16 read bursts outstanding in place of 8            280.9
window strips started only within 128 columns       272.1
=================================================== ===========

The last change gives up 8.8 Mpixel/s so that the window still sets the
start of some pairs. Without it the bench's port-level block start check
timed no group in any case, and the mutant that waits for ``x + 36`` window
columns survived. The slot counts before and after are listed below.

=========================== ========== ==========
Eight video fields          Before     After
=========================== ========== ==========
Core cycles                 166,192    144,415
Slots                       10,385     9,024
Block starts                6,144      6,144
Waiting for the tile        2,180      1,648
Waiting for the window      2,061      1,232
Read channel busy           63.5%      73.1%
=========================== ========== ==========

The curve of run latency-3 (``make latency-curve``) holds 249 Mpixel/s up to
51.7 cycles of read latency at 10 ns and at every point up to 60 cycles at
9.0 ns. Synthesis grew from 88,224 to 89,132 cells.

3 Layout
========

The repaired RTL synthesized to 89,132 cells, 26,613 of them registers,
against 88,224 for release 1.2, and met 10 ns by 0.05 ns in synthesis's
estimate. The layout was built by the flow's stages on clean clones, which
took 7 minutes to the routed and filled layout and about 11 more for the
strap and slew stages with their views. Five builds were needed before the
flow ran through, and each stop led to a change of the flow, as listed below.

========== =============================================== ==================================================
Run        Stop or reading                                 Change
========== =============================================== ==================================================
repairs-1  the wire repeater stage stopped on a scan       tree nets left out of that stage, as the grade's
           enable tree net under dont_touch (RSZ-3006)     flow did
repairs-2  final setup -0.107 ns: core reset recovery      the grade's tree split by capacity and its timing
           through chains of eight tree buffers, and the   repair after the slew rounds taken into the flow
           write data path 0.078 ns short
repairs-3  the wire repeater stage stopped on scan_out[1], an output port's wire gets a stronger driver only
           an output port among its long wires
repairs-4  recovery -0.19 ns on two core reset pins behind reset pins that miss recovery move to the nearest
           twelve limit repeaters; three scan enable tree  tree leaf of their polarity, and tree wires get a
           inputs at 1.75 ns of slew                       repeater that joins the tree
slack4     sign-off read setup -0.352 ns on the window     the timing repair reads sign-off's extraction;
           bank address paths, which the layout's          the scan enable tree's node nets are open to the
           extraction read 0.33 ns better, a repeater at   limit repair
           1.856 ns of slew and one output at 117.9 fF
repairs-5  the repair removed a net that a moved reset pin nets looked up by name before routing
           had used, and the routing step stopped
========== =============================================== ==================================================

On run repairs-6, the layout of release 1.3, placement gave 67.5% of the
core (41.0% of the area that macros and keep-outs leave). The slew stage
found 627 of the 833 SRAM data and control inputs over 0.5 ns and repaired
them in two rounds with 645 buffers and 41 stronger drivers, so that all 833
lie within 0.5 ns on sign-off's extraction (worst 0.396 ns). The timing
repair after it, on sign-off's extraction, moved four core reset pins of the
AXI4 port registers to tree leaves 832 to 960 um away, which removed 27
repeaters, and added or resized 1,303 cells. The layout's own timer reads
setup -0.179 ns at the end (the write data register ``axi_wdata[78]``),
which sign-off's reading below settles.

4 Sign-off
==========

The steps of ``make signoff`` were run one by one on the clean clone of
repairs-6, so that the whole run started as soon as the layout was built.
The whole run signoff-13 (``signoff run signoff/mcdi_sramslew.toml -j 8
--record``, 58 minutes) ended as below.

::

   FAIL  electrical   17 of 19 items passed, 565 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst antbuf45311/A 1.574 ns (at most 1.5)
   FAIL  slack        47 of 48 items passed, 572 s
           fail setup/func/ss_100C_1v60: -0.065125 ns (at least 0), axi_awready to
           u_fetch.u_axi.axi_awvalid$_DFFE_PN0P_/D; 1 of 53751 endpoints miss, by 0.06513 ns in all
   PASS  goals        3 of 3 items passed
   SIGNOFF FAIL mcdi_sramslew (not signed off): 27 passed; failed: slack, electrical

Every other check passed, among them DRC (0 markers of 236 rules, density
not checked), LVS, antennas, routing, crossings, equivalence and the rtl
check, gatesim from four starts on both netlists, coverage (98.3% of lines
and 97.7% of branches), mutants (26 of 30, 18 of 20 in control), power
(413.9 mW) and the drop with the strap-end feed (0.841% on VDD, 0.799% on
VSS). The goals passed: 272.1 Mpixel/s against 249, 6.902 mm2 against 7, and
0.841% against the block's 1.5%. The figures before and after the repairs
are listed below.

============================== ======================= =======================
Figure                         Release 1.2             Release 1.3
============================== ======================= =======================
Throughput, present case       236.5 Mpixel/s          272.1 Mpixel/s
Synthesized cells              88,209                  89,117
Setup at ss                    +0.161 ns               -0.065 ns, one end
Recovery at ss                 +0.864 ns               +0.159 ns
Hold at ff                     +0.089 ns               +0.084 ns
Worst slew                     1.427 ns                1.574 ns, one pin
Core skew at ss                0.455 ns                0.472 ns
Drop, strap-end feed           0.812% (409.8 mW)       0.841% (413.9 mW)
Via4 current, worst            94%                     95%
Mutants                        26 of 30, 19 of 20      26 of 30, 18 of 20
============================== ======================= =======================

The setup end is the input path from ``axi_awready`` to the register of
``axi_awvalid``. The timing repair holds port buffers and the registers
that drive ports while it runs, so it could not mend that path, which the
layout's own timer read at 0.00 ns. That timer read three other ends short
(-0.18 ns on ``axi_wdata[78]``), which sign-off reads as met. The slew pin is the input of a buffer
that the router's antenna repair added in the timing repair stage, after
its limit repair had run. Both stay open in ``signoff/pending``; a scripted
repair of them on the routed database was not reached. ``make sram-slew``
and the supply current check passed on the run's extraction and currents
(sramslew-13), and ``make handoff`` wrote the folder of release 1.3
(handoff-13). Not run: the drop with the pin feed, and ``make signoff`` as
one command.
