===============================================================================
First placement and global route at full size
===============================================================================

1 Run
=====

The complete netlist (84,962 cells and 15 macros) was taken through
``make route-check image``: floorplan with pins, taps and the scan flop swap,
power grid, global placement, scan chain stitching, port buffers, design
repair, setup repair, detailed placement and a global route on met1 to met4.
Timing is at the slow corner with ideal clocks and estimated wires, in the
``func`` mode. The stage times below were measured on 8 threads.

============= ========
Stage         Time (s)
============= ========
synthesis     19
floorplan     3
power grid    2
placement     103
global route  33
picture       7
============= ========

2 Results
=========

The placed design meets the floorplan and scan targets of
``scripts/check_floorplan.py``: every macro sits in its slot with its
orientation, no cell lies in a keep-out, AXI pins are on the north edge and
the rest at the south centre, and the 25,452 flops form 8 chains (seven of
3,493 or 3,494 flops on ``core_clk`` and one of 1,000 on ``fabric_clk``).
The early sign-off run passed its constraint checks on the placed DEF, and
the crossing and structure checks passed on the netlist of the global route
with the entries of ``signoff/mcdi.toml``.

The figures are listed below.

======================== =================== =================
Figure                   After placement     After global route
======================== =================== =================
Setup WNS, func, ss      -0.158 ns           -4.680 ns
Setup TNS                -1.3 ns             -765.5 ns
Hold WNS (ideal clocks)  -0.029 ns           -0.029 ns
Overflow                                     35,550 tracks
Utilization              67.4%
======================== =================== =================

After placement the worst paths end at the reference-sample registers of the
core feed and at the chip select of window bank 2, a tenth of a
nanosecond short. After the global route the worst paths are long detours
around overflowing edges, such as a 6.8 ns net in the write engine of the
fetch unit, so the routed timing is not yet meaningful.

3 Congestion
============

The first placement used a target density of 0.55. It packed the spine and
overflowed the global route by 99,218 tracks, mostly in horizontal edges of
the spine and vertical edges of the row gaps. Trials on one netlist gave the
overflows below. Below 0.40 the placer keeps the same layout, because the
cells then fill the free rows evenly anyway.

===================================== ============= =================
Trial                                 Overflow      Routed setup WNS
===================================== ============= =================
density 0.55                          99,218        -19.2 ns
density 0.45                          53,892        -27.3 ns
density 0.40                          15,508        -25.5 ns
density 0.40, row N gaps reweighted   37,026        -6.1 ns
===================================== ============= =================

Density 0.40 is now the setting. Narrowing the gaps beside the vector macros
to give the output and current-field gaps more room only moved the overflow
east, so the gap weights stay as planned. Placement varies a great deal from
run to run on this netlist: two more trials at 0.40 (south pins spread over
1,600 um, and a die of 4600 x 1521 um) gave 27,392 and 31,808 tracks.

On the latest netlist the overflow lies in the vertical edges of the row N
gaps (x 500 to 1500 um, 2000 to 2500 um and 4000 to 4500 um) and in the
horizontal edges of the south strip between x 1000 and 2500 um. About 560
nets run between the north strip and the spine through the six row N gaps,
which also carry the macros' side pins. The south strip carries the window
banks' port-1 read data to its capture registers and back up through the row
S gaps. With four signal layers these channels are the limit of the
floorplan, and the next trials are wider row N gaps at the output and
current-field macros at the cost of the outer strips, and capture of the
port-1 read data nearer each bank.

4 Not checked
=============

No clock tree was built, so hold, skew and latencies are not known. Only the
slow corner was timed. Detailed routing, antenna repair, DRC, LVS, power and
IR drop were not run. The global route reads the power grid as blockages but
no check of the grid beyond its connectivity was made.
