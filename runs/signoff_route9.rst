===============================================================================
Whole sign-off on run route-9
===============================================================================

1 Runs
======

Run route-9 is the layout of the repair aimed at sign-off timing (record
``signoff_aim.rst``) with the reset trees of section 5 of the reset tree
record. ``make signoff`` ran the project's own checks on it and then the
whole run signoff-3 of ``signoff run signoff/mcdi.toml --record``, which
took 111 minutes, the DRC deck ending last. The own checks passed: flow gate,
floorplan and scan targets (67.3% utilization after placement), reset
simulation, shift through all eight chains, core-domain skew (0.441 ns at ss
and 0.185 ns at ff) and the frame comparison with the IHP netlist.

signoff-3 ended SIGNOFF FAIL. Every timing check passed, DRC found no
marker, and the two failing checks, slack and drc, failed only because the
open items list still held rows for them:

.. code-block:: text

   FAIL  slack        42 of 43 items passed, 766 s
           fail pending/*: nothing fails under the pending row mcdi:slack: remove the row
   FAIL  drc          3 of 4 items passed, 6661 s
           fail pending/*: nothing fails under the pending row mcdi:drc: remove the row
   SIGNOFF FAIL mcdi (not signed off): 25 passed; failed: drc, slack; open:
   mutants, electrical; not applicable: frozen, rebuilt, levels, faults, record

The rows were removed, and the same command (without the project's own
checks, which had passed on the same layout) was started again as run
signoff-4. It took 122 minutes, the DRC deck again ending last, and ended
SIGNOFF OPEN with the same figures as signoff-3. Slack and DRC now pass, and
only mutants and electrical stay open, as ``signoff/pending`` lists them.
``runs/signoff.csv`` holds its figures.

.. code-block:: text

   SIGNOFF OPEN mcdi (not signed off): 27 passed; open: mutants, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

2 Figures of signoff-3
======================

The table lists the main figures of signoff-3, all at the stated corner with
extracted parasitics and 5% derates.

=================================== ===========================================
Figure                              signoff-3 (route-9)
=================================== ===========================================
Setup at ss, func, recovery         +0.236 ns
included
Setup at tt and ff, func            +2.129 ns and +2.944 ns
Hold at ss, tt and ff               +0.468, +0.195 and +0.091 ns
scan_shift setup at ss              +15.236 ns
Clock latency at ss, port skew      5.26 ns, 0.298 ns
Slew and load                       11 pins over 1.5 ns at ss (worst
                                    rebuffer35/A at 1.622 ns), 1 pin at
                                    355.4 fF against 353.4 fF
DRC, LVS, antennas, router          0, clean, 0, 0
violations
Power, IR drop                      409 mW, 0.12% (2.2 mV)
Coverage                            98.9% of lines, 98.0% of branches
Mutants                             25 of 30 (83%), 19 of 20 in control
Placed cells, cell area             115,474, 1.365 mm2
=================================== ===========================================

Against signoff-2 on route-3, the recovery miss of the core reset (-1.027 ns)
and the scan_shift hold miss (-0.186 ns) are closed, the slew and load misses
fell from 29 to 12, every input and output port that switches has its
buffer, and the three npc.2 markers are gone with and2_0 kept out of repair.

3 What is left
==============

The slew and load misses lie on repair buffers and registers of long nets,
which the layout's own extraction reads within their limits. A margin on the
repair before detailed routing (run route-8) moved the routes and cost
0.6 ns of recovery, so they are left for a scripted repair on the routed
database. The mutant score needs one more caught mutant. Of the five
survivors, four change no output that the interface defines, and one (a
window wait threshold of 36 columns in place of 32) changes only the cycle
at which work is done, which the specification does not bound.
