===============================================================================
First routed layouts
===============================================================================

1 Runs
======

Three runs took the full-size layout through the clock tree, global and
detailed routing, fill and extraction to GDS, on the RTL of commit 7acc5bb
and the synthesized netlist of 88,224 cells. Each ran the stages of
``flow/`` with 8 threads. Their figures are in ``runs/runs.csv``.

route-1
    Buffer clock tree (section 1 of the clock tree record), reset left to
    repair, ``core_rst_n`` on the south edge, global-route adjustments of
    0.2 on every layer.

route-2
    Inverter clock tree with a skew bound of 0.4 ns (latency 4.91 to 5.20 ns
    at ss), buffer trees for both resets and ``scan_en`` with their trunks
    on met3 and met4 at double spacing, ``core_rst_n`` on the north edge. The
    whole sign-off run signoff-1 read this layout.

route-3
    As route-2, with ``scan_en`` leaves of 64 pins, the nets into the reset
    pins left open to hold repair, a skew bound of 0.3 ns (latency 4.15 to
    4.41 ns), repair on extracted wires after the detailed route, and tree
    cells named apart from their nets. This is the layout of the current
    flow.

2 Routing
=========

Every run routed without a router violation or antenna violation, although
the global route overflowed. The detailed router needed 4 to 59 iterations.
The lines below are from ``build/route.log`` of route-3.

.. code-block:: text

   [INFO GRT-9038] Overflow: 1902 tracks on 1264 gcell edges, 12 edges short of tracks.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The remaining overflow of route-3 lies almost wholly in the row N gap
inside the output pair (x 693 to 764 um) and in the 10 um between the core
edge and ``output_0``. ``scripts/congestion_map.py`` counts 1,956 tracks,
1,286 of them in the output-pair gap. The nets that cross there are the
write-back path: the output buffers' read data leaves their north edge, goes
down to the write FIFO of ``u_fetch.u_write`` in the spine, and comes back up
to the AXI write data registers at the north edge (72 nets of
``u_fetch.u_write`` and 42 of ``u_fetch.u_axi`` in a 70 um gap, with 45 more
of their repeaters).

3 Timing
========

The table gives the worst slack at the end of each run, with parasitics
extracted at both corners (slow: ss, 1.60 V, 100 C, maximum RC; fast: ff,
1.95 V, -40 C, minimum RC).

======= ============ ============ ========== ========== ============ =========
Run     Setup WNS    Setup TNS    Hold WNS   Overflow   Cells over   Hold
        (ns)         (ns)         (ns)       (tracks)   core         buffers
======= ============ ============ ========== ========== ============ =========
route-1 -6.289       -5,676       -0.010     364        72%          4,754
route-2 -7.747       -7,512       -0.038     1,510      73.7%        20,755
route-3 -4.940       -7,567       -0.006     1,902      71.3%        17,741
======= ============ ============ ========== ========== ============ =========

The worst paths of route-3 fall into four groups:

* Recovery of ``core_rst_n`` at the far registers, -4.9 ns. The reset tree
  record gives the cause.
* Write-back data, -4.9 ns. ``u_fetch.u_write.data_luma[8]`` reaches the
  write FIFO through 0.24 to 0.32 pF of wire on each of four repeaters, the
  detour round the crowded output-pair gap.
* AHB read data into ``u_regs.ahb_hrdata``, -3.0 ns. The input buffer of
  ``ahb_haddr[2]`` drives 0.15 pF, and hold repair at the fast corner put a
  1.4 ns delay cell on the same path.
* Crossings held by ``set_max_delay`` into ``u_cdc.u_capture``, -1.7 ns.

Hold repair added 17,000 to 21,000 buffers once scan_en was left free after
the clock tree, about 12,000 of them at the clock tree stage and the rest
after the global route. Most sit on the shift paths between neighbouring
flops, because the 5% derates on a 4 to 5 ns tree leave two flops on
different branches up to 0.4 ns apart at the fast corner. The repair on
estimated wires also reads them slower than sign-off does (section 4).

4 Sign-off timing against the flow's
===================================

The flow times the routed layout with the layout tool's aim at sign-off,
which adds crosstalk on long wires and a margin on late data. The sign-off
run extracts the layout again and reads it with OpenSTA, with 5% derates and
no crosstalk. On route-3 the two differ by far:

==================================== ================ ====================
Figure                               Flow (route-3)   Sign-off (signoff-2)
==================================== ================ ====================
Setup, func, ss, data paths          -4.940 ns        met
Recovery of ``core_rst_n``, ss       -4.92 ns         -1.027 ns
Hold, func, ff                       -0.006 ns        met
==================================== ================ ====================

The flow's figures therefore overstate the misses, and its hold repair added
buffers that sign-off does not need. The flow gate still judges the flow's
own figures.

5 Not done
==========

No run changed the floorplan after route-1, so the overflow of the output-pair
gap stands, and no timing exception was added. Setup and hold in
``scan_shift`` and the fast-corner setup were not read from the flow's own
reports; the sign-off run times them.
