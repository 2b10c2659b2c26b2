===============================================================================
First whole sign-off runs
===============================================================================

1 Runs
======

Two whole runs of ``signoff run signoff/mcdi.toml`` read the routed layouts of
the first routed layouts record. signoff-1 read route-2 and took 83 minutes.
signoff-2 is the run of ``make signoff`` on route-3, after the project's own
checks, and took 76 minutes, the DRC deck ending last. Both ran one at a
time, with 47 GB of memory on the machine.

======================= ============================= =============================
Check                   signoff-1 (route-2)           signoff-2 (route-3)
======================= ============================= =============================
lock, design, bench,    pass                          pass
size, coverage
rtl, equiv, structure,  the final netlist could not   pass
crossings, gatesim      be read: a reset tree cell
                        and its net had one name
power, ir               not run, same cause           pass: 409 mW, IR drop 0.12%
                                                      (2.2 mV)
parasitics              5,900 tree nets without       pass
                        parasitics, same cause
placement, macros,      pass                          pass
grid, antenna, routing,
lvs, corners, clocks,
sdc, constrained,
exceptions, goals
drc                     14 npc.2 markers              3 npc.2 markers
slack                   func setup at ss -0.896 ns;   recovery of core_rst_n at ss
                        scan_shift hold -2.68 ns      -1.027 ns; scan_shift hold
                                                      -0.186 ns
electrical              179 slew and 54 load misses   25 slew and 4 load misses at
                        at ss                         ss; 10 inputs without buffer
mutants                 23 of 30 (77%)                23 of 30 (77%)
record                  no runs/signoff.csv           no runs/signoff.csv
verdict                 SIGNOFF FAIL                  SIGNOFF OPEN, 25 checks passed
======================= ============================= =============================

The last line of signoff-2:

.. code-block:: text

   SIGNOFF OPEN mcdi (not signed off): 25 passed; open: mutants, drc, slack,
   electrical, record; not applicable: frozen, rebuilt, levels, faults

2 Diagnosis and fixes between the runs
======================================

signoff-1 stopped at the final netlist because ``flow/buffer_tree.tcl`` gave
each buffer and its output net the same name, which Yosys refuses. The cells
now end in ``_cell``. The hold misses of signoff-1 in ``scan_shift`` were the
functional crossings between ``core_clk`` and ``fabric_clk``, whose trees
differ by about 2 ns. No chain mixes the clocks and every flop takes its scan
input while shifting, so those paths capture nothing, and hold between the
clocks is no longer checked in that mode (specification, section 10.7).

3 Figures of signoff-2
======================

The table lists the timing figures that signoff-2 recorded in its
``report.json``.

=================================== ==============
Figure                              Value
=================================== ==============
Setup, func, ss (recovery worst)    -1.027 ns
Setup, func, tt                     +1.894 ns
Setup, func, ff                     +3.141 ns
Hold, func, ss / tt / ff            +0.365 / +0.176 / +0.064 ns
Setup, scan_shift, ss               +15.748 ns
Hold, scan_shift, ss / tt / ff      -0.167 / -0.186 / -0.149 ns
Clock latency, core_clk, ss         4.547 ns
Clock skew (sign-off's figure)      0.959 ns
Port skew                           0.394 ns
Clock slew at typical               105 ps
Cell area (no fill, decap or tap)   1.540 mm2
Placed cells                        135,017
Utilization (cells, taps, macros)   71.3%
Wire length                         10.05 m
Line and branch coverage            98.9% and 98.0%
=================================== ==============

The remaining setup miss is the recovery of ``core_rst_n``, at 429 of its
2,530 timed reset pins, from the port to registers up to 3 mm away through
six stages of the reset tree. Every functional data path meets setup and hold
at every corner. The hold miss of ``scan_shift`` is at the first flop of
chain 4, fed from ``scan_in[4]`` with no input delay, a path that the layout
stages do not time because the functional mode holds the scan inputs.

4 Trial route-4
===============

One further layout (route-4, not kept) added to the flow: timing of the scan
inputs with zero input delay in the layout stages, a site of padding on each
side of ``and2_0``, repair allowed on the reset trunks, and five rounds of
repair on extracted wires. ``signoff run --only slack,electrical,clocks`` on
it met hold in ``scan_shift`` at every corner, but recovery of ``core_rst_n``
fell to -2.913 ns on 244 pins, since repair had rebuilt the trunk, and func
setup at ss to -1.162 ns (``axi_wready`` to the write data registers). Its DRC
was not run. The scan input timing and the padding are the parts to keep; the
reset trunk stays held.

5 Not done
==========

No run has been recorded with ``--record``, so the record check stays open.
Density rules were not checked (the configuration does not ask for them).
The SRAM timing rests on their typical views with a 10% derate, so every path
through a macro is an estimate.
