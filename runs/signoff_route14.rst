===============================================================================
Whole sign-off on run route-14
===============================================================================

1 Runs
======

Run route-14 is the layout of route-9 with the limit ECO stage of
``runs/electrical_eco.rst``, the kit's cut resistances in the routed
extractions and the pin shapes drawn as metal in the GDS. The placement,
clock tree and route stages gave the same results as route-9. ``make
signoff`` was started on a clean clone of commit bdc5093 with an empty
``build/``. It built the layout from synthesis on, ran the project's own
checks and then the whole run signoff-5 of ``signoff run signoff/mcdi.toml
--record``. The whole target took 152 minutes from synthesis on, of
which the sign-off run took 129, the DRC deck ending last.

The own checks passed: flow gate (setup +0.207 ns and hold +0.102 ns in the
layout's reading), floorplan and scan targets, reset simulation, shift
through all eight chains, core-domain skew (0.458 ns at ss and 0.201 ns at
ff), the frame comparison of the routed sky130 and the IHP netlists (equal
DRAM images in all 12 cases), the view check and the clock gate and block
start probes.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 936 s
   PASS  slack        42 of 42 items passed, 991 s
   PASS  electrical   19 of 19 items passed, 924 s
   PASS  clocks       16 of 16 items passed, 1490 s
   PASS  lvs          11 of 11 items passed, 3412 s
   PASS  drc          3 of 3 items passed, 7732 s
   SIGNOFF PASS mcdi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2 Figures
=========

The table lists the main figures of signoff-5, all at the stated corner with
extracted parasitics and 5% derates, next to those of signoff-4 on route-9.

=================================== ====================== ======================
Figure                              signoff-4 (route-9)    signoff-5 (route-14)
=================================== ====================== ======================
Setup at ss, func, recovery         +0.236 ns              +0.260 ns
included
Setup at tt and ff, func            +2.129 and +2.944 ns   +2.218 and +2.976 ns
Hold at ss, tt and ff               +0.468, +0.195 and     +0.469, +0.193 and
                                    +0.091 ns              +0.091 ns
scan_shift setup at ss              +15.236 ns             +15.476 ns
Worst recovery at ss                +0.915 ns              +0.914 ns
Slew and load                       11 pins over 1.5 ns,   none over; worst slew
                                    1 over its load limit  1.424 ns
Clock latency at ss, port skew      5.26 ns, 0.298 ns      5.26 ns, 0.292 ns
DRC, LVS                            0, clean               0, clean
IR drop, power at tt                0.12%, 409 mW          0.12%, 409 mW
Mutants                             25 of 30, 19 of 20     26 of 30, 19 of 20
=================================== ====================== ======================

3 Worst paths
=============

The five worst setup paths at ss and the five worst hold paths at ff of mode
func are listed below, each with what limits it (reports
``timing/func/ss_100C_1v60/setup.rpt`` and
``timing/func/ff_n40C_1v95/hold.rpt`` of the run).

====== ========================================== ==============================================
Slack  Path                                       Limited by
====== ========================================== ==============================================
+0.260 ``u_core.u_estimator.next_cand[2]`` to     23 stages of the candidate address sum, two
       ``win_p1_addr[31]``                        full-adder carries of 1.06 ns among them; the
                                                  launch clock comes 0.47 ns later than the
                                                  capture clock through the estimator's gate
+0.306 the same start to ``win_p1_addr[30]``      the same
+0.475 ``u_core.u_outbuf.u_luma.u_macro`` read    half a cycle from the falling-edge read to the
       port to ``u_fetch.u_write.data_luma[0]``   write data register; 368 fF of wire behind an
                                                  ``inv_6`` on the way to the north edge, and an
                                                  SRAM read delay from the typical view
+0.487 the same macro to ``data_luma[8]``         the same
+0.504 ``next_cand[2]`` to ``win_p1_addr[6]``     as the first path
====== ========================================== ==============================================

====== ========================================== ==============================================
Slack  Path                                       Limited by
====== ========================================== ==============================================
+0.091 ``g_cand[5].u_candidate.geometry_vy[5]``   one flop to the next with 0.21 ns of data, and
       to ``vy[5]``                               the capture clock 0.26 ns later than the launch
+0.098 ``u_fetch.u_sequencer.next_addr[9]`` to    the same pattern in the fetch sequencer
       ``next_addr[10]``
+0.098 ``g_cand[5].u_candidate.geometry_vy[4]``   as the first
       to ``vy[4]``
+0.100 ``g_cand[1].u_candidate.geometry_vy[5]``   as the first
       to ``vy[5]``
+0.103 ``u_core.u_outbuf.low_missing_luma[10]``   the same pattern in the output buffer
       to ``first_luma[10]``
====== ========================================== ==============================================

Setup margin would come next from the estimator's clock branch, whose
registers are clocked 0.47 ns after the window address registers that they
feed, and from a stronger or shorter route of the output buffer's read data
to the write data registers at the north edge. The hold margin at ff is set
by short flop-to-flop paths between leaves of the tree 0.26 ns apart, which
the hold repair pads to its 0.04 ns margin plus what the tree leaves.

4 Not checked
=============

The timing figures of paths that touch the SRAMs rest on their typical-only
views with a 10% derate, and 190 of their 308 address and mask pins see more
than the 0.5 ns slew that those views default to (``runs/electrical_eco.rst``,
section 5).
