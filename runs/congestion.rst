===============================================================================
Global-route congestion of the placed layout
===============================================================================

1 Cause
=======

The placed layout met setup (WNS +0.133 ns at the slow corner, ideal
clocks) at a placement density of 0.40 and 68% utilization, but the global
route overflowed by 32,333 tracks and its detours took setup to -35.6 ns.
The overflow of ``build/groute/congestion.rpt``, binned by
``scripts/congestion_map.py`` into 250 x 100 um bins, lay in three places:

* the north strip over x 1750 to 2500 um, which held fetch read-engine and
  tile-buffer fill logic (``u_fetch.u_read``, ``u_fetch.u_axi``,
  ``u_core.u_tilebuf``),
* the row N gaps inside the output pair and inside the current-field pair
  (x about 700 and 2200 um),
* the south strip over x 250 to 1250 um and the gap between window banks 0
  and 1.

The placer spreads cells at one target density over every free row, so the
outer strips were filled as densely as the spine. The north strip held
11,926 cells and the south strip 18,785, of which 5,415 belonged to the SAD
units of the estimator (``u_sad_p0``, ``u_sad_p1``) and 2,670 to the fetch
history units. That logic talks to the spine, and each of its nets has to
pass one of the row gaps, which are 54 to 99 um wide and carry the macros'
side pins as well. The soft blockages over the gaps themselves held, with
13 to 95 cells in each gap.

The lines below are from the global route of the starting layout.

.. code-block:: text

   [INFO GRT-9038] Overflow: 32333 tracks on 21291 gcell edges, 5389 edges short of tracks.
   worst slack max -35.616
   tns max -1335.368

2 Fix
=====

Two changes were made. A partial blockage is placed over each outer strip
(``strip_max_density`` in ``flow/settings.tcl``), so that the global placer
fills a strip at half the density of the spine and moves the rest of the
logic towards the spine. The blockages are removed after global placement,
because the placement check takes them for hard blockages over the taps and
a DEF reader refuses a blockage that is both soft and partial. The row N gap
weights were also changed to widen the three gaps that overflowed most
(inside the output pair, inside the current-field pair and east of the above
macro) at the cost of the other three.

The settings file can now be overridden for the Python steps too, by the
file that ``FLOW_VARIANT`` names, as it already was for the Tcl stages. Every
trial below was run with such a file on the same netlist, with 3 threads.

3 Trials
========

The trials are listed below. Strip densities are in percent (100 means no
blockage). Overflow is the last ``GRT-9038`` figure of the global route, and
the post-route figures are setup at the slow corner with wires estimated
from the global route.

===== ============ ============================ ========= ========= ========= ========= ==========
Trial Strips N/S   Row N gap weights            Placed    Placed    Overflow  Routed    Routed
                                                WNS (ns)  TNS (ns)  (tracks)  WNS (ns)  TNS (ns)
===== ============ ============================ ========= ========= ========= ========= ==========
0     100 / 100    1.0 1.3 1.0 1.3 1.0 1.0      +0.133    0.0       32,333    -35.616   -1,335.4
1     50 / 50      1.0 1.3 1.0 1.3 1.0 1.0      +0.117    0.0       25,901    -7.425    -261.2
2     25 / 25      1.0 1.3 1.0 1.3 1.0 1.0      -1.722    -37.7     23,666    -11.116   -306.6
3     100 / 50     1.0 1.3 1.0 1.3 1.0 1.0      +0.063    0.0       67,498    -16.647   -3,333.0
4     75 / 50      1.0 1.3 1.0 1.3 1.0 1.0      -0.359    -5.0      41,264    -7.277    -368.2
5     25 / 50      1.0 1.3 1.0 1.3 1.0 1.0      +0.004    0.0       51,347    -16.695   -1,665.1
6     50 / 50      1.3 0.9 1.3 0.9 0.9 1.3      -0.216    -0.4      8,032     -16.332   -178.5
7     100 / 100    1.3 0.9 1.3 0.9 0.9 1.3      -1.755    -270.8    37,349    -9.527    -663.1
8     40 / 50      1.3 0.9 1.3 0.9 0.9 1.3      +0.141    0.0       14,032    -7.273    -253.7
9     50 / 50      1.5 0.8 1.3 0.8 0.8 1.4      -0.953    -13.0     15,146    -6.032    -192.3
10    50 / 50      1.3 0.9 1.3 0.9 0.9 1.3      -0.216    -0.4      8,032     -16.332   -178.5
===== ============ ============================ ========= ========= ========= ========= ==========

Trial 10 repeated trial 6 with a placement density of 0.45 in place of 0.40.
Trials 1 to 4 kept the blockages, marked soft as well, up to the end of
placement. From trial 5 on they were removed after global placement, as in
the flow now.

Both strips must be limited together. Limiting only the south strip
(trial 3) moved its logic into the spine and into the row S gaps (up to 391
cells in one gap), and limiting the north strip hard (trial 5) packed the
fetch logic into the spine below the vector macros. Neither the gap weights
alone (trial 7) nor the strips alone (trial 1) did much, while the two
together (trial 6) cut the overflow by a factor of four. Trial 10 gave the
same layout as trial 6, because the placer raises the target density to
0.48 once the strips are limited, so densities from 0.40 to 0.48 are the
same setting.

The worst placed path of trials 2, 6, 7 and 9 is the recovery check from
``core_rst_n`` at the south pins to ``u_fetch.u_axi.axi_awvalid`` at the
north edge, which spans the die behind 4 ns of input delay. The worst
routed paths are single nets on long detours, such as a 10.5 ns inverter
output in ``u_intra`` of lane 1 in trial 6, so routed WNS follows a few
nets and TNS is the better guide.

4 Result
========

The flow now uses the settings of trial 6. The run of
``make THREADS=6 route-check image`` with them gave the same layout as trial 6.
Its figures are compared with the starting layout below.

================================== ============ ============
Figure                             Before       After
================================== ============ ============
Placed setup WNS                   +0.133 ns    -0.216 ns
Placed setup TNS                   0.0 ns       -0.4 ns
Global-route overflow              32,333       8,032
Gcell edges short of tracks        5,389        537
Routed setup WNS                   -35.616 ns   -16.332 ns
Routed setup TNS                   -1,335.4 ns  -178.5 ns
Wire length                        12.50 m      11.69 m
Cells in the north strip           11,926       7,389
Cells in the south strip           18,785       11,643
================================== ============ ============

The remaining overflow lies in the vertical edges of the gap inside the
output pair (x 500 to 750 um, y 1000 to 1400 um, about 1,800 tracks) and in
the spine at x 2750 to 3000 um, with a smaller spot in the south strip at
x 1500 to 1750 um. The worst placed path is the ``core_rst_n`` recovery
check named above. The placed layout passed ``make check-floorplan``.

5 Not checked
=============

The spread between trials that differ only a little (trials 6, 8 and 9)
shows that the overflow still depends on where single placements happen to
fall, and the figure of one run is not a margin. No clock tree was built,
and no repair was run on the global-route parasitics, so the routed slacks
are those of the placement. Detailed routing was not run. The AXI read data
gaps beside the current-field pair are now 48.8 um wide instead of 70.8 um,
and were not among the hot spots of trial 6, but no run checked their
detailed routing.

6 Layer adjustments and the output-pair gap
===========================================

Run place-6 was routed again with other capacity cuts (runs gr-stock and
gr-low, global route only, 4 threads). The cuts of 0.45, 0.35, 0.2 and 0.1
on met1 to met4 had left 8,032 tracks of overflow, and most of it came from
met1 and met2 in the row gaps.

========== ========================== ========= ========= =========
Run        Cuts on met1 to met4       Overflow  Routed    Routed
                                      (tracks)  WNS (ns)  TNS (ns)
========== ========================== ========= ========= =========
place-6    0.45 0.35 0.20 0.10        8,032     -16.332   -178.5
gr-low     0.30 0.20 0.15 0.10        501       -4.178    -96.4
gr-stock   0.20 0.20 0.20 0.20        380       -4.800    -132.2
========== ========================== ========= ========= =========

The route stage now cuts every layer by 0.2, and the detailed router cleared
every later run (first routed layouts record) in 4 to 59 iterations. With the
clock tree, the reset trees and about 17,000 hold buffers the overflow rose
to 1,510 and 1,902 tracks (runs route-2 and route-3), nearly all in the gap
inside the output pair and in the 10 um between the core edge and
``output_0``.

Trial gap0 widened the output-pair gap to 110 um, opened a 30 um channel west
of ``output_0`` and took the width from the other row N gaps, the two beside
the above-vector macro falling to 36 um. Its global route overflowed by
17,563 tracks, most of it in and around the narrowed gaps, and its placed
setup fell to -2.569 ns. It was not kept. The crossing of the write-back path
(section 2 of the first routed layouts record) is the cause, and a floorplan
or write-back structure that keeps that path on one side of row N is the
next work.
