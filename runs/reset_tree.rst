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
