===============================================================================
First top-level testbench runs and the throughput goal
===============================================================================

1 Failures
==========

The first runs of the ten cases on the complete RTL passed seven. Three hung
on the watchdog:

============ =========================================== =====================================
Case         Symptom                                     Cause
============ =========================================== =====================================
motion       ``wait_done pip 1`` never completes         an intra field started a window fill
workload     stops in field 0 with nothing outstanding   that the core never freed, so the
                                                         next tile row waited for ever
core_reset   no AXI request after the reset              a strobe in the first cycle after
                                                         the reset met the enable still
                                                         synchronizing and was dropped
============ =========================================== =====================================

Intra fields now fill no window (the contract says so), and the history holds
a strobe that arrives before the synchronized enable is known.

2 Throughput
============

With the hangs fixed the workload case gave 231.9 Mpixel/s against the goal of
249. A per-slot count over 15,900 block slots showed 9,216 slots with a block,
3,868 waiting on the window fill, 1,827 on a busy output group and 904 on tile
commands. Two changes followed: window lines take the read channel ahead of
tile lines while the window leads the core by fewer than 96 columns, and the
output buffer holds four groups of 128 words in place of two halves.

========================= ========
Build                     Mpixel/s
========================= ========
hangs fixed               231.9
window priority           241.4
four groups and priority  252.2
========================= ========

All ten cases then passed. The sign-off bench check, run with
``--only lock,design,bench``, gives ``bench_mpixels_per_s = 252.2``. The
margin over the goal is small, and the tile-buffer fill, which takes one beat
per two free port-0 cycles, is the next limit.

3 Scan shift
============

The first shift through the placed netlist passed chains 0 to 5 and failed 6
and 7. The reset synchronizers of the crossings are scan flops, and their
outputs clear 22 crossing flops, so shifted zeros reset part of the chain.
Each reset synchronizer now holds its output inactive while ``scan_en`` is
high. With the reset pins rewired that way in a copy of the netlist, all
eight chains passed.
