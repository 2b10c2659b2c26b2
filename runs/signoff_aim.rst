===============================================================================
Repair aimed at sign-off timing
===============================================================================

1 Cause
=======

On run route-3 the layout's own timing read the worst setup slack at ss as
-4.94 ns, where the whole sign-off run signoff-2 read -1.03 ns on the same
layout. Hold repair had added 17,741 buffers, 12,088 of them at the clock
tree stage, and sign-off still found hold met by 64 ps or more at every
corner. The layout tool's default aim adds 15% to late data in a design with
clock gates and reads coupling from neighbouring wires. Sign-off reads the
cell tables with the constraints' 5% derates on extracted wires and no
crosstalk, so the repairs chased misses that sign-off does not see.

2 Fix
=====

Run route-5 aims every stage at table-based timing without crosstalk, with
port delays as fixed times (tool notes, section 3). Hold is repaired with a
40 ps margin. The same run also times the scan inputs in the layout, so that
hold repair pads the way into each chain's first flop, puts a buffer on every
input port that still reached logic directly, and keeps and2_0 out of
repair, since three of them broke npc.2 of the DRC deck on run route-3.

3 Results
=========

Sign-off ran on run route-5 with the slack, electrical and clocks checks
only. The table compares it with the whole run signoff-2 on route-3.

=================================== ================ ================
Figure                              route-3          route-5
=================================== ================ ================
Hold buffers, clock tree stage      12,088           960
Hold buffers, all stages            17,741           3,623
Cell area after routing (um2)       4,830,340        4,652,586
Layout's worst setup at ss (ns)     -4.940           -0.254
Sign-off recovery at ss (ns)        -1.027           -0.210
Sign-off setup at ss, data (ns)     met              -0.015 (1 end)
Sign-off hold at ff (ns)            +0.064           +0.047
Sign-off scan_shift hold (ns)       -0.186           met
Global route overflow, repaired     1,902            1,136
Router violations                   0                0
Slew and load misses at ss          25 and 4         9 and 1
Ports without a buffer              10 inputs        7 scan outputs
Core skew at ss and ff (ns)         0.800, 0.341     0.694, 0.229
Port skew at ss (ns, at most 0.5)   0.39             0.58
=================================== ================ ================

The layout's final reading and sign-off's now differ by about 0.25 ns on
the reset recovery paths and agree on hold within 10 ps. The whole flow from
synthesis to GDS took about 10 minutes at 8 threads.

4 What is left
==============

The core reset tree misses recovery at its far pins, which the tree with
eight children per node addresses (reset tree record, section 4). Port skew
fails the clocks check: the AXI port registers in the north strip are clocked
0.58 ns after the mean arrival once the wires are routed, where the clock
tree stage estimated a spread of 0.22 ns over all core registers. The same
registers set the core skew of the project's own check. The scan outputs are
driven by their gates, because the port buffering of the place stage takes
them for constants while scan_en is held at 0. The slew misses are on long
nets that the repair on extracted wires left after two of its three rounds
were taken back. The next run (route-6) evens out the clock tree on the
extracted wires, buffers the scan outputs after the clock tree, and gives the
repair on extracted wires its extra rounds.
