===============================================================================
The 111 MHz grade: measurement, fixes and sign-off
===============================================================================

1 Measurement at 9.0 ns
=======================

Run grade-measure took the flow of release 1.0, unchanged but for
``core_clk`` at 9.0 ns and the crossing bounds that follow it, from
synthesis to the routed and filled layout. Synthesis at 9.0 ns gave 88,875
cells, 26,266 of them registers, against 88,224 at 10 ns, and restructured
the paths that the timing plan expected to fail. Ends were read with
``scripts/endpoint_slack.tcl`` and grouped by ``scripts/endpoint_classes.py``
at each stage, the routed layout with sign-off's own SPEF and timer
(``signoff run signoff/mcdi_111.toml --only parasitics,slack``).

The table below gives the setup and recovery ends below 0 ns at ss in
``func`` by class, with the worst slack in ns. Placement and global route
are read by the layout tool with ideal clocks, the routed layout by
sign-off's timer after the flow's own routed repair.

=============================================== ================ ================ ==========================
Class                                           Placement        Global route     Routed, sign-off
=============================================== ================ ================ ==========================
``core_rst_n`` recovery                         5, -0.338        none             73, -0.534
``u_fetch.u_write`` write FIFO and AXI4 data    none             34, -2.538       5, -0.195
AXI4 ports (5.0 ns inside the block)            none             17, -3.236       none below 0 (+0.000 out,
                                                                                  +0.116 in)
SRAM input pins                                 none             21, -2.851       none
Half-cycle SRAM reads                           none             5, -1.618        none (+0.167)
Window bank addresses                           none             1, -1.150        none (+0.062)
Candidate address sum                           none             35, -0.825       none (over +0.3)
Other                                           none             23, up to -1.708 none
=============================================== ================ ================ ==========================

The global route figures come from detours round an overflow of 4,851 tracks
(``-allow_congestion``), which the detailed router and the routed repair
remove, and say little about the classes. The routed layout with sign-off's
extraction is the reading that sized the fixes, as planned. Only two classes
failed there: core reset recovery, by 0.534 ns over 73 of 2,530 ends, and
five ends of the write FIFO inside ``u_fetch.u_write`` by up to 0.195 ns. The
project's script reads the recovery ends 0.09 ns better than sign-off does
(-0.441 ns); the setup figures agree.

2 Fixes
=======

2.1 Reset trees
---------------

The reset and scan enable trees split a group by the node branching of 8
until a part fits one leaf. With 1,831 core reset pins that made four node
levels over 512 leaves of three or four pins (589 cells), and the top nodes
drove eight long wires each at 0.6 to 0.8 ns a stage. The grade's tree gives
each child as many sinks as the levels below it can hold: two children at
the root, then five, then leaves. Leaves are planned at three quarters of
the fanout. With full leaves (run grade-tree-1) no far pin could move to a
nearer leaf, and repair led one core reset pin through nine buffers
(-0.713 ns). At three quarters (grade-tree-2) the core reset tree has 135
cells, and recovery met after the clock tree and after routing.

2.2 SRAM read capture registers
-------------------------------

The plan places every read capture register beside its macro's ``dout``
pins. ``flow/capture_registers.tcl`` finds them by query: registers whose D
input is a ``dout`` pin, directly or through one select gate, with the
buffers that placement put on the way. There are 784 of them at the 15
macros, 64 behind an enable select. Three placements were tried, each routed
and read with the layout tool's extraction.

================= ============================================ ========================================
Run               Placement of the capture registers           Routed result
================= ============================================ ========================================
grade-capture-1   moved to their pins after global placement,  139 ends miss, worst -0.866 ns
                  with 1,291 buffers on the way
grade-capture-2   held at their pins through global placement  24 ends miss, worst -2.0 ns (reset,
                                                               AXI4 output, candidate address)
grade-capture-3   pulled within 100 um of their pins after     57 ends miss, worst -1.573 ns (window
                  global placement, 1,227 buffers removed      bank address, core reset -1.266 ns)
grade-tree-2      left where the placer puts them              no end misses
================= ============================================ ========================================

Every placement beside the pins crowded the macro edges where the address,
data and select wires also end, and the routed layout lost more than the
half-cycle reads gained. Without the move the half-cycle reads met at 9.0 ns
(+0.167 ns at sign-off on grade-measure). Both options stay in the flow,
off, and the specification's section 10.5 now says where the capture
registers stand.

2.3 Candidate address sum and window bank addresses
---------------------------------------------------

Both classes met at 9.0 ns without a change (candidate address sum over
+0.3 ns and window bank addresses +0.062 ns at sign-off on grade-measure),
since synthesis at 9.0 ns built the sum faster than at 10 ns. The RTL was
not changed, so no winner copies were made and the grade's RTL is the RTL of
releases 1.0 to 1.2.

2.4 Supply straps, SRAM input slews and timing repair
-----------------------------------------------------

The strap and slew ECOs of releases 1.1 and 1.2 run as stages of the grade's
flow, the straps at 12 um for seven rows of via4 cuts at the grade's current.
On run grade-1 the slew rounds found 624 inputs over 0.5 ns (worst 1.708 ns)
and brought all 833 within 0.5 ns in three rounds (622, 19 and 1 buffers),
but the repeaters cost setup on SRAM input paths with little slack, and one
of them drove 536 fF. Sign-off's timer then read setup at -0.499 ns over 7
ends and recovery at -0.124 ns over 13 ends. A timing repair of the filled
layout now ends the stage (``flow/timing_eco.tcl``). The trials of that
repair on the layout of grade-1 are listed below, each read by sign-off's
timer (``--only parasitics,slack,electrical,clocks``).

================ ===================================================== =============== ===============
Run              Repair                                                Setup at ss     Recovery at ss
================ ===================================================== =============== ===============
grade-1          none                                                  -0.499 (7)      -0.124 (13)
grade-timing-1   setup, 0.05 ns in hand (layout tool's reading only)   -0.018 layout   not read
grade-timing-2   limits, setup with 0.2 ns in hand: 789 buffers        -0.755 layout   not read
grade-timing-3   limits, setup with 0.05 ns in hand                    -0.085 (1)      -0.130 (29)
grade-timing-4   as grade-timing-3, recovery judged 0.15 ns later      -0.045 (2)      -0.110 (11)
grade-timing-5   as grade-timing-4, with a buffer at 104 inputs (delay -0.081 (1)      -0.056 (3)
                 cells then counted as logic)
grade-timing-6   as grade-timing-5, setup with 0.1 ns in hand          -0.038 (1)      -0.056 (3)
grade-timing-7   as grade-timing-6, supply nets not held during the    -0.904 layout   not read
                 repairs: 2,625 cells changed
================ ===================================================== =============== ===============

The repair could change little on recovery, since the reset trees' nets are
kept from it. The recovery path of grade-1 ran through a leaf that the
flow's repair had taken down to ``buf_2`` (0.72 ns with a 0.47 ns edge)
where the layout's timer saw recovery met. Keeping the tree cells from
resizing from placement on was tried on a clean clone (run grade-2), but
that routed layout ended at -0.874 ns on the AXI4 port registers'
recovery and setup, so the change was taken back. Sign-off also found that
the flow's routed repair had left ``ahb_hwdata[16]`` driving two gates
without its port buffer, so the timing repair first puts a buffer at any
input that meets logic directly, then holds the port buffers and port nets.
The first version also held the supply nets, which left 873,772 supply pins
of the refilled rows unconnected. Releasing them for the repairs changed
2,625 cells in place of 764 and ended worse (grade-timing-7), so they are
held during the repairs and released before the rows are connected.

Run grade-3 is the layout of grade-1 taken on from its third slew round with
the timing repair as committed: 764 cells added or resized, every SRAM input
within 0.5 ns (worst 0.476 ns at ss), flow gate passed with setup +0.054 ns
and hold +0.086 ns at the layout tool, the routed netlist EQUIVALENT to the
RTL in three links, and shift through every chain. Its core skew at ss is
0.607 ns, over the 0.6 ns limit by 7 ps on ``u_fetch.u_axi.axi_araddr[2]``,
against 0.585 ns before the repair (ci-grade-1).

3 Sign-off of run grade-3
=========================

The whole run signoff-grade-3 (``signoff run signoff/mcdi_111.toml -D
layout=sramslew2 --record``, 1 h 40 min) ended SIGNOFF FAIL, 23 checks passed, failed power, ir, slack, clocks, electrical and goals. The items that failed
are listed below, each with its row in ``signoff/pending``.

=============================================== =================================================
Item                                            Figure and cause
=============================================== =================================================
recovery, func, ss                              -0.057 ns over 2 of 2,530 ends, core reset to
                                                ``u_fetch.u_axi.axi_araddr[3]``
setup, func, ss                                 -0.038 ns on one end, window bank address to
                                                ``u_bank0`` ``addr0[7]``
slew, func and scan_shift, ss                   1.643 ns at two pins of one net, over 1.5 ns
port skew of ``core_clk``, func, ss             0.522 ns on ``u_fetch.u_axi.axi_araddr[2]``,
                                                over 0.5 ns, a clock delay of the timing repair
power and IR drop                               not run: the locked bench runs ``fabric_clk`` at
                                                18.03 ns with ``core_clk`` at 9.0 ns, faster than
                                                the 20 ns that sign-off holds the workload to; a
                                                copy with a free fabric period was refused as
                                                the workload (power-grade3)
drop goal of 1.5%                               no figure, since ir did not run
=============================================== =================================================

The other 23 checks passed, among them DRC with 0 markers (density not
checked), LVS, antennas, equivalence, the rtl check (454 of 80,500 points
on random cycles), gatesim, coverage (98.9% of lines, 98.0% of branches),
mutants (26 of 30, 19 of 20 in control) and the throughput goal (280.3
Mpixel/s against 274, measured from field 0 by the former workload case; the
present case reads 262.7 on this RTL, below 274, run latency-2). Hold is +0.419 ns at ss and +0.082 ns at ff. The
record check wrote 13 figures to ``runs/signoff.csv`` under ``mcdi_111``.

The recovery class has had three attempts (the capacity-split trees, the
timing repair with a later recovery budget, and the tree cells held), and
stays open with its best figure. The worst recovery path passes three
buffers that repair put on the port net (0.76 ns), the tree's root stage,
which drives seven long branches (519 fF, 0.76 ns), two repeaters, a node
stage and four repair buffers on a long leaf net (0.84 ns). The window bank
address class missed by 0.038 ns after two margins of the timing repair; the
plan's copies of the winner register by bank were not tried. Without the
grade's power, the 12 um straps were chosen from the plan's estimate (94% of
the via4 limit at 100 MHz, about 104% at 9.0 ns, seven rows of cuts in place
of six) and not checked with ``make strap-current``.

4 Not checked
=============

Only the slow model of the layout of grade-3 was written, which states a
minimum period of 9.103 ns for ``core_clk`` (``flow/views.tcl`` in the
grade's tree); the paths that set it were not traced, and the LEF, the fast
model, the padded models and the hand-off folder were not written. ``make signoff``, ``make handoff`` and the release run were not
run on a clean clone of the last flow, and the IHP frame comparison was not
repeated, since the RTL is unchanged. The DRC deck's density rules were not
checked.
