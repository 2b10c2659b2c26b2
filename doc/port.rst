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

4 Results
=========

The synthesized cell counts and worst slack of both kits are listed below.

========== =================== =================== =========== ===================
Kit        Corner              Standard cells      SRAM macros Worst setup slack
========== =================== =================== =========== ===================
sky130     ss, 1.60 V, 100 C   not yet synthesized 15          not yet synthesized
IHP SG13G2 slow, 1.08 V, 125 C not yet synthesized 15          not yet synthesized
========== =================== =================== =========== ===================
