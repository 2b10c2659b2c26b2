===============================================================================
Low phase of core_clk and scan_en timing, runs lowphase-1 and shift-1
===============================================================================

1 Runs
======

Both runs were made on 2026-12-22 on the layout of release 1.2, rebuilt by
``make sramslew sramslew-views`` with the scan_shift constraints of this
change. The ECO stage reads those constraints, and its rounds gave the same
figures as before. The DEF and netlist matched ``runs/release_checksums.txt``
(``make release-checksums``), so the layout is release 1.2's.

Run lowphase-1 is the views stage with the low phase written in,
``make check-views``, ``make handoff-check-bad``, ``make model-duty`` and
``make handoff``. Run shift-1 is ``signoff run signoff/mcdi_sramslew.toml
--only timing`` on the same layout, which passed all eight timing checks.

2 Low phase of core_clk
=======================

The model writer gave core_clk a pulse-width arc that asked only what its
registers need (1.564 to 1.730 ns low at ss), and a chip timer compares only
the period with the minimum period. A 45/55 chip clock therefore passed
against the model, while the half-cycle read paths from the output buffer
need almost the whole low phase. The views stage now raises the arc's low
pulse width to 5.0 ns less the worst fall-to-rise slack of flat timing, read
without reconvergence credit as the writer finds its minimum period. The
slack was measured with the constraints of the model, without drivers, at
every transition of the models' tables, as listed below.

============ ========== ============== ============== ============
Corner       Transition Slack with     Slack without  Low phase
             (ns)       credit (ns)    credit (ns)    need (ns)
============ ========== ============== ============== ============
ss           0          +0.371         +0.168         4.832
ss           0.630      +0.335         +0.105         4.895
ss           1.499      +0.257         +0.003         4.997
ff           0          +3.026         +2.943         2.057
ff           0.651      +2.864         +2.773         2.227
ff           1.500      +2.652         +2.563         2.437
============ ========== ============== ============== ============

Every path is ``u_core.u_outbuf`` read port to ``u_fetch.u_write`` (luma at
ss, chroma at ff). The need at 1.5 ns agrees within 4 ps with the minimum
period that the models state (9.991 ns at ss, 4.873 ns at ff). The straight
lines of ``flow/views_settings.tcl`` lie on or above the need at every table
point. ``make low-phase-need`` measures the need again at each point and
halfway between them, where the lines lie at most 0.005 ns above it and
within 1 ps of it at 1.065 ns (ss) and 1.075 ns (ff). Its bad case, with
the sharp-edge figure at ss 0.1 ns low, fails at 0 and 0.315 ns. No path
runs from the rising to the falling edge, so the high phase keeps the
writer's arc.

The pulse-width check of the slow model on a chip of one block instance,
before and after, is listed below (``make model-duty``).

==================== ============== ================= =================
Chip clock at ss     Transition     Before            After
==================== ============== ================= =================
50/50                0              +3.436 ns         +0.168 ns
50/50                1.5 ns         +3.270 ns         +0.002 ns
45/55                0              +2.936 ns, passed -0.332 ns, failed
==================== ============== ================= =================

::

    PASS slow_pulse    core_clk low pulse width 4.832 to 4.998 ns over 0.000 to 1.499 ns of transition, none below the need
    PASS fast_pulse    core_clk low pulse width 2.057 to 2.437 ns over 0.000 to 1.500 ns of transition, none below the need
    FAIL slow_pulse    core_clk low pulse width 1 of 7 points short: 4.898 ns at 1.499 ns, 4.998 needed
    FAIL fast_pulse    core_clk has 0 low pulse widths (min_pulse_width fall_constraint), not one

The first two lines are the view check of the hand-off folder and the last
two the bad views. The padded models of the hand-off folder give the same
duty results as the raw ones.

3 scan_en in scan_shift
=======================

The scan_shift constraints held ``scan_en`` at 1 by case analysis, so no path
from it was timed in any mode. Without the case analysis the mode times
51,607 endpoints from ``scan_en``: 26,303 setup, 25,274 hold, 22 recovery
and 8 outputs. Its worst figures at ss are listed below.

================================================ ============
Path from ``scan_en``                            Slack (ns)
================================================ ============
to ``scan_out[0]``                               +9.373
to ``u_fetch.u_read_gate.u_cell/SCE``            +17.114
to ``u_cdc.u_capture.u_request_sync.stage2``     +18.492
(recovery)
to ``u_regs.u_main_input.field_base[18]`` SCE    +19.042
to ``u_core.u_vectors.u_temporal0.u_macro/csb0`` +19.715
================================================ ============

The worst hold from ``scan_en`` at ff is +0.927 ns, to a window SRAM's
``csb1``. The functional paths are now timed in the mode as well, so its
worst hold at ff (+0.089 ns) is the functional mode's path in
``u_core.u_estimator``. The port skew of ``core_clk`` in the mode is
0.386 ns (limit 1.2 ns), with all 25,266 core registers on port paths. The
exceptions check found a reason for all 11 exceptions and a path for each.

4 Left unchecked
================

The figures of section 2 come from the routed layout's own extraction, as
the models do. Sign-off's extraction was not used for them. The grade's
views take the same low-phase figures, which were not measured on its
layout. The whole sign-off was not run, so its record check has not seen
the new scan_shift figures.
