===============================================================================
mcdi: port note
===============================================================================

1 Kit layer
===========

``mcdi`` is implemented on sky130 and synthesized on IHP SG13G2 as a reference.
The RTL above the kit layer is the same on both kits. The kit layer maps three
wrappers to kit cells, under the same module names and ports in
``rtl/kit/sky130/`` and ``rtl/kit/ihp/``, as listed below. The synchronizer
wrappers contain only flops and map to no kit cell.

==================== ===================================== ===================================
Wrapper              sky130                                IHP SG13G2
==================== ===================================== ===================================
``mcdi_sram_512x32`` ``sky130_sram_2kbyte_1rw1r_32x512_8`` ``RM_IHPSG13_2P_512x32_c2_bm_bist``
``mcdi_sram_256x32`` ``sky130_sram_1kbyte_1rw1r_32x256_8`` ``RM_IHPSG13_2P_256x32_c2_bm_bist``
``mcdi_clock_gate``  ``sky130_fd_sc_hd__sdlclkp_4``        ``sg13g2_slgcp_1``
==================== ===================================== ===================================

The wrapper pins are tied to the macro and clock-gate pins as listed below.
The IHP delay inputs must be 1, as that kit requires.

=========================== ======================= ======================================
Wrapper pin                 sky130                  IHP SG13G2
=========================== ======================= ======================================
port 0                      port 0 (read and write) port A
port 1                      port 1 (read only)      port B, write enable tied off
write mask                  all four bits tied to 1 all 32 bits tied to 1
other inputs                none                    A_DLY and B_DLY tied to 1, BIST inputs
                                                    inactive
``enable``, ``test_enable`` GATE, SCE               GATE, SCE
=========================== ======================= ======================================

2 What stays identical
======================

The RTL outside the kit layer, ``LANES`` = 2, the bit-exact processing, the
testbench and its cases are identical on both kits. The wrappers behave alike.
Read data comes in the cycle after the address on either port and is
registered at once, both chip selects are off in ``scan_shift``, and every
wrapper asserts that port 1 never reads the word that port 0 writes in the
same cycle. The output frames of the IHP reference netlist
must equal those of the sky130 final netlist bit for bit. The constraints,
floorplan and layout scripts exist for sky130 only.

3 Corners
=========

Each kit is judged at the corners listed below.

========== ================== ============================= ========================= =======
Kit        Use                Setup                         Hold                      Clock
========== ================== ============================= ========================= =======
sky130     sign-off, placed   ss, 1.60 V, 100 C with 5% OCV ss and ff (1.95 V, -40 C) 100 MHz
           and routed
IHP SG13G2 reference netlist, slow, 1.08 V, 125 C           not checked               100 MHz
           never placed
========== ================== ============================= ========================= =======

The sky130 SRAMs have typical views only (1.80 V, 25 C), so every sky130 figure
that involves an SRAM path is an estimate. The IHP SRAMs have slow views.

4 Synthesis results
===================

Both netlists were synthesized from the RTL of commit 9118f8d with
``tools/synth_sky130.tcl`` and ``tools/synth_ihp.tcl`` and the constraints in
``constraints/mcdi_func.sdc``. Their cell counts and worst slack are listed
below. The slack is the synthesis estimate after its own repair, with wires,
clock tree and port buffers estimated. Before repair, with ideal clocks and
fan-out wire loads, the worst slack was -2.47 ns on sky130 and -2.19 ns on IHP.

========== =================== ============== ========= =========== ================ ===========
Kit        Corner              Standard cells Registers SRAM macros Standard-cell    Worst setup
                                                                    area (mm2)       slack (ns)
========== =================== ============== ========= =========== ================ ===========
sky130     ss, 1.60 V, 100 C   87,650         25,939    15          1.006            0.002
IHP SG13G2 slow, 1.08 V, 125 C 124,383        25,939    15          2.172            0.03
========== =================== ============== ========= =========== ================ ===========

5 Frame comparison
==================

The routed sky130 netlist of run route-9 and the synthesized IHP reference
netlist were run through every case of the top-level testbench with
``scripts/netlist_bench.py compare`` (``make netlist-bench``), using each
kit's functional cell and SRAM models. A case passes when every ``check``
command of its script matches the expected data. At the end of each case a
64-bit digest of the whole 4 MB DRAM of the memory model is printed, and the
two netlists must give the same digest with no unknown bits. This covers
every byte that the design wrote, including bytes that no check reads.

The results are listed below. Every check passed on both netlists, and the
digests were equal in every case, so the frames and vectors of the two
netlists are identical. The workload case measured 252.2 Mpixel/s on both.

============== ======= ================ ================ =================
Case           Checks  sky130 time (s)  IHP time (s)     DRAM digests
============== ======= ================ ================ =================
motion         108     16.0             13.3             equal
film32         235     18.0             19.2             equal
film22         145     11.3             11.6             equal
size_change    67      5.7              7.2              equal
axi_error      24      2.6              4.0              equal
core_reset     45      4.9              5.9              equal
fabric_reset   15      3.0              4.6              equal
reset_parity   42      6.0              6.3              equal
temporal       63      11.4             10.0             equal
workload       204     48.4             46.7             equal
registers      18      2.7              3.1              equal
restart        57      6.9              7.3              equal
============== ======= ================ ================ =================

The times are wall-clock times of one case, compilation included, with two
cases run side by side. The routed netlist holds the scan chains, the clock
and buffer trees, the hold buffers, antenna diodes and fill cells of the
layout, and runs with ``scan_en`` low. The synthesized sky130 netlist gave the
same digests in the earlier comparison. Timing was not simulated, since both
runs use zero-delay cell models.

Both synthesized netlists also passed every case in Verilator (``--engine verilator``)
with the same digests, and one Verilator build took about 6 minutes. For
Verilator the cells are built from the kits' Liberty functions, and the clock
gates from a model that the driver writes, because the kits' own flop models
do not run correctly there. The IHP flop models take their inputs from the
delayed nets of the timing checks, which Verilator leaves undriven. With the
sky130 cell models, all eight cases that finished in Verilator failed, most of
them on a write burst at an unaligned address. The cause was not found.

6 Hand-off views
================

``make views`` writes the views that the chip team integrates from the final
database of the sky130 layout, each in a session of its own, so that no
corner's delays leak into another's model. They are listed below.

======================== ======================================================
File                     Contents
======================== ======================================================
``mcdi.lef``             outline of 4550 x 1517 um, the 496 signal pins on met2
                         at the north and south edges, VDD and VSS as the
                         full-width met5 straps, every layer from li1 to met5
                         blocked over the whole die
``mcdi_slow.lib``        timing model at ss, 100 C, 1.60 V, from the extracted
                         parasitics of that corner
``mcdi_fast.lib``        timing model at ff, -40 C, 1.95 V, likewise
``mcdi.v``, ``mcdi.sdc`` routed netlist and the constraints as the layout read
                         them (``build/final``)
``mcdi_slow.spef``,      parasitics of the routed layout at the slow and fast
``mcdi_fast.spef``       corners (``build/final``)
``mcdi.gds``             merged layout (``build/final``)
======================== ======================================================

The timing models are written in the functional mode, without the ports'
driving cells, since the chip drives the ports itself. The scan ports have no
arcs, because that mode holds ``scan_en`` and the scan inputs at 0. The models
hold no clock-crossing bounds and no recovery or removal arcs for the resets,
so the chip's constraints must bound ``core_rst_n`` and ``fabric_rst_n``
themselves. The SRAM arcs come from the macros' typical views at both
corners, so paths through a macro are estimates, and the models carry no
on-chip variation derate.
