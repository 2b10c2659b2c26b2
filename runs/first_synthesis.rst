===============================================================================
First full synthesis
===============================================================================

1 Run
=====

The first synthesis of the complete RTL ran with ``make synth`` at the slow
corner (ss, 1.60 V, 100 C) against ``constraints/mcdi_func.sdc``. Registers
keep their RTL names, so nothing constant or duplicated was removed. The
synthesis estimate met the 10 ns core clock with 0.03 ns to spare. The IHP
reference (``make synth-ihp``, slow 1.08 V 125 C) met it with 0.27 ns to
spare by the same kind of estimate.

2 Cells by unit
===============

The counts below are from ``scripts/unit_cells.py`` on the flat sky130
netlist, against the planned estimate of each unit. Clock tree, scan and
repair buffers come later and are not included.

=================== ========= ========= =========================================
Unit                Planned   Measured  Note
=================== ========= ========= =========================================
Fetch engine        10,000    31,818    AXI port, history, cadence, read and
                                        write engines with their buffers
Processing core     3,000     29,619    planned as memory access alone; holds
                                        the core feed and sequencing too
Motion estimator    10,000    19,539
Interpolation lanes 60,000    4,883     two lanes with intra and fallback
Register block      2,000     3,916     registers and crossings
Top level           0         237       port buffers and ties
Total               85,000    90,012    15 macros apart
=================== ========= ========= =========================================

The total is 6% above the planned 85,000 cells and far below the locked
ceiling of 170,000, so ``LANES`` stays at 2. The split differs from the plan.
The lanes are an eighth of their estimate and the fetch engine and core feed
are three to ten times theirs. The IHP reference has 127,498 cells for the
same RTL, most likely because that library has no adder cells, no enable
flops and fewer complex gates than sky130.

3 Not checked
=============

Equivalence of the netlist to the RTL was not run. The RTL changed several
times during the session, so later builds differ by about 1% in cell count.
