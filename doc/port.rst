===============================================================================
mcdi: port note
===============================================================================

1 Kit layer
===========

``mcdi`` is laid out on sky130 and synthesized on IHP SG13G2 as a reference.
The RTL above the kit layer, ``LANES`` = 2, the testbench and its cases are
the same on both kits, and the constraints and layout exist for sky130 only.
The kit layer maps the wrappers listed below to kit cells, under the same
module names and ports in ``rtl/kit/sky130/`` and ``rtl/kit/ihp/``. The
synchronizers contain only flops and map to no kit cell.

==================== ===================================== ===================================
Wrapper              sky130                                IHP SG13G2
==================== ===================================== ===================================
``mcdi_sram_512x32`` ``sky130_sram_2kbyte_1rw1r_32x512_8`` ``RM_IHPSG13_2P_512x32_c2_bm_bist``
``mcdi_sram_256x32`` ``sky130_sram_1kbyte_1rw1r_32x256_8`` ``RM_IHPSG13_2P_256x32_c2_bm_bist``
``mcdi_clock_gate``  ``sky130_fd_sc_hd__sdlclkp_4``        ``sg13g2_slgcp_1``
==================== ===================================== ===================================

The wrapper pins are tied to the macro and clock-gate pins as listed below.

=========================== ======================= ======================================
Wrapper pin                 sky130                  IHP SG13G2
=========================== ======================= ======================================
port 0                      port 0 (read and write) port A
port 1                      port 1 (read only)      port B, write enable tied off
write mask                  all four bits tied to 1 all 32 bits tied to 1
other inputs                none                    A_DLY and B_DLY tied to 1, as the kit
                                                    requires, BIST inputs inactive
``enable``, ``test_enable`` GATE, SCE               GATE, SCE
=========================== ======================= ======================================

2 Synthesis results
===================

Both netlists were synthesized in run repairs-6 from the RTL of release 1.3
(commit d0f7144) with the functional constraints, and the sky130 netlist is
the one that the layout of that run used. Release 1.4 keeps the RTL and both
netlists. Their figures are listed below. The
estimate is the synthesis figure for the netlist after its own repair, with
wires, clock tree and port buffers estimated. The ideal-clock slack is the
figure of the synthesis report, with ideal clocks and fan-out wire loads,
before any repair.

.. include:: port_table.rst

3 Corners
=========

Each kit is judged at the corners listed below.

============== ======================================= ==============================
Check          sky130 (placed and routed)              IHP SG13G2 (synthesis only)
============== ======================================= ==============================
Setup          ss, 1.60 V, 100 C, max RC, 5% OCV       slow, 1.08 V, 125 C
Hold           ss and ff (1.95 V, -40 C, min RC)       not checked
Power, IR drop tt, 1.80 V, 25 C, nominal RC            not checked
SRAM views     typical (1.80 V, 25 C) at every corner, slow (1.08 V, 125 C)
               with a 10% derate
Clock          100 MHz                                 100 MHz
Low phase      ``core_clk`` at least 4.743 ns at ss    not checked
               (4.908 ns with a 1.5 ns transition)
============== ======================================= ==============================

Every sky130 figure that involves an SRAM path is therefore an estimate. These
figures are listed in section 10 of the integration notes.

4 Frame comparison
==================

The routed sky130 netlist of run closing-4 (its routed and filled stage, before
the buffers and resized cells of the slew stage, which ``make
equiv-sramslew`` proves equal to the RTL) and the synthesized IHP netlist ran
every case of the top-level testbench with the functional models of each kit's
cells and SRAMs, without delays (``make netlist-bench``). The routed netlist
holds the scan chains, trees, hold buffers, antenna diodes and fill of the
layout, and ran with ``scan_en`` low. Every check passed on both netlists. At
the end of each case a 64-bit digest of the whole 4 MB DRAM image is taken,
which covers every byte that the design wrote, including bytes that no check
reads. The digests were equal in all 12 cases, so the two netlists give
identical DRAM images. The workload case measured 272.1 Mpixel/s on both
(run own-14).

In Verilator, with cells built from the kits' Liberty functions, both
synthesized netlists gave the same digests in an earlier comparison, whose run
was not named. With the sky130 kit's own cell models every case failed in
Verilator 5.046, because it turns the edge entries of the kit's flop
primitives into blocking assignments, so that a flop can load what its
driver took on the same clock edge (run vlt-1, ``runs/verilator_gates.rst``).
