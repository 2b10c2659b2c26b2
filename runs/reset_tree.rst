===============================================================================
Reset trees
===============================================================================

1 Cause
=======

``core_rst_n`` is timed at its port with an input delay of 4.0 ns from the
mean clock arrival, so its tree has about 5.4 ns to reach all 1,843
asynchronous reset pins of the core domain. Those pins lie in every unit,
from the AXI port registers at the north edge to the far ends of the spine,
up to 3 mm from the port along the rows. Repair by slew and wire length
alone, in runs place-6 and cts-1, made a chain of 23 buffers from the port
through the spine and back to the AXI port registers. Recovery at
``u_fetch.u_axi.axi_awvalid`` then failed by 2.7 ns after the clock tree.

2 Fix
=====

``flow/buffer_tree.tcl`` now builds a tree for each reset and for
``scan_en`` after global placement. It removes the buffers and inverters that
earlier steps put on the net, splits the sinks into four groups along the
longer side of their spread until a group fits one leaf, stands each buffer
on the member nearest to the middle of its group, and puts repeaters on
longer wires. The trunk nets are held as they are, and route on met3 and
met4 at twice the spacing. ``core_rst_n``, the ARESETn of the AXI port, moved
to the north edge beside the AXI port registers.

===================== =========== =========== ============================
Trial                 Placed WNS  After tree  Note
                      (ns)        WNS (ns)
===================== =========== =========== ============================
repair alone (cts-1)  -0.216      -2.66       23 buffers in series
tree, repeaters       -1.23                   17 stages; repair stopped at
400 um                                        the out-of-reach end
tree, repeaters       -0.085      -3.13       7 stages of 0.65 to 0.94 ns
1000 um
as above, trunk on    -0.031      -3.46       per-stage delay unchanged in
met3 and met4,                                the estimates
double spacing
===================== =========== =========== ============================

3 What is left
==============

Every stage of the tree drives up to four wires of 0.3 to 0.6 mm each, about
0.4 pF, and takes 0.9 to 1.5 ns at the slow corner once the wires are
extracted. The far registers are six stages from the port, so recovery still
fails after routing (section 4 of the run record of the first route). The
removal repair at the fast corner also put hold buffers ahead of the trunk,
which is now left open to repair only in the nets into the sinks. A tree of
fewer and lighter stages, or a reset port budget that allows for the die's
width, is the next work. The specification asks that a strobe in the first
cycle after the release be served, so the reset cannot be retimed inside the
block.

4 Nodes of eight
================

With repairs aimed at sign-off's own reading of timing (run route-5, record
``signoff_aim.rst``), the four-way tree missed recovery at sign-off by
0.21 ns on 6 of 2,530 reset pins. Its worst path passed seven tree stages
of 0.5 to 0.85 ns each at ss, most of them a buf_16 driving 0.3 to 0.5 pF of
wire and pins. The split was then made to cut each group in two across the longer
side of its spread, in proportion, until there are as many parts as a node
drives. The trials below ran placement and the clock tree in a build folder
of their own, from the same synthesized netlist, and are compared by the
worst recovery slack of ``core_rst_n`` after the clock tree.

The table gives each trial's tree and its worst recovery path.

======================= ======= ========== ========================================
Trial                   Cells   Recovery   Worst path
                                (ns)
======================= ======= ========== ========================================
4 children (route-5)    343     +0.247     seven tree stages of 0.41 to 0.80 ns
8 children              588     +0.665     six tree stages of 0.36 to 0.72 ns;
                                           leaves of about 4 pins
10 children, leaves     94      +0.137     leaves of up to 24 pins spread 570 um,
full                                       which repair split with five buffers
10 children, leaves     261     +0.181     spread-out leaves cut in two again and
within 200 um                              again, eleven stages in all
======================= ======= ========== ========================================

Eight children per node, with leaves as small as the halving leaves them, is
kept. Its small leaves reach their pins with short wires, so repair adds
nothing behind most of them, and its worst path has one stage less than the
four-way tree's.

5 Far pins of a leaf
====================

The tree with eight children per node still missed recovery at sign-off by
0.22 ns on 3 pins (run route-6, slack, electrical and clocks checks only).
Each failing pin hung on a leaf whose other members lay across the northern
macro row, so repair reached it through four slew buffers in series. The
runs below tried three cures. Runs route-7 to route-9 are whole layouts in
the main build folder, and trial reach-200 ran in a folder of its own from
the same netlist. Slack is the layout's own reading after the repair on
extracted wires, at ss.

===================== ========= ========= ==========================================
Run                   Setup     Hold      Tree
                      (ns)      (ns)
===================== ========= ========= ==========================================
route-6               +0.061    +0.041    eight children per node
route-7               -1.172              top node's children kept to one band
                                          each; stopped after the clock tree, a
                                          north strip leaf took eight slew buffers
route-7b              -0.485    +0.062    bands, and leaves cut into pieces of
                                          200 um; 99 pins over slew or load limits
route-8               -0.575    +0.088    route-6 with a 10% slew margin in the
                                          repair on global route wires
reach-200             +0.006    +0.016    leaves cut into pieces of 200 um
route-9               +0.145    +0.103    route-6, and pins further than 200 um
                                          from their leaf moved to the nearest
                                          leaf with room (14 of 1,843)
===================== ========= ========= ==========================================

Route-9 is kept. Its worst recovery path reads +1.05 ns in the layout's own
timing, and the core reset no longer sets the worst slack.
