===============================================================================
Gate-level runs in Verilator with the sky130 cell models
===============================================================================

1 Symptom
=========

With the sky130 kit's own cell models, every case of the top-level testbench
failed in Verilator on the synthesized sky130 netlist, while the same netlist
passed with cells rebuilt from the Liberty functions and with the kit's models
in the simulator. Run vlt-1 reproduced the failure and found the cause.

The netlist was built with Verilator 5.046 and the options of the project's
Verilator command (``--binary --timing --x-initial unique --x-assign unique``,
``-O1``, four jobs), and run with ``+verilator+rand+reset+2
+verilator+seed+1``. The cells came from the kit's ``sky130_fd_sc_hd.v`` and
``primitives.v`` with ``FUNCTIONAL`` defined and ``UNIT_DELAY`` empty, and the
SRAM macros from the quiet copies that ``scripts/netlist_bench.py`` writes.
These are the usual options for a gate-level Verilator run, and the extra ones
only quieten warnings, lower the C++ optimization and fix the seed. One build
took 4 min 39 s. Two of the failures read as follows::

   BENCH FAIL: write burst at 0x5f3bbdcf is not 16-byte aligned
   BENCH FAIL: read of 0x00c on line 402 gave 00000000, expected 00000010 under mask ffffffff

2 Cause
=======

Verilator turns a sequential UDP into one ``always`` block for each table
entry. In version 5.046 the entries with an edge, such as ``1 (01) : ? : 1``
of ``sky130_fd_sc_hd__udp_dff$P``, update the output with a blocking
assignment. The tree dump after the UDP stage shows ``ASSIGN``, not
``ASSIGNDLY``, under both edge-triggered blocks of that primitive. Two flops on
the same clock edge are then ordered by the scheduler, and a flop can load the
value that its driver took on that same edge. Any register-to-register path
can be hit, and in these cases the corruption showed up first as a bad AXI
write address or a wrong register read.

A three-stage shift register of ``dfxtp_1`` cells, with two ``dfrtp_1`` cells
and a clock gate beside it, shows this on its own. The lines below were
printed on falling clock edges, 5 ns after a rising edge (``d`` is the input
of ``q1``, which drives ``q2`` and ``r1``).

========= ========================================== ==========================================
Time (ns) Verilator 5.046, kit models                Icarus Verilog 13, kit models
========= ========================================== ==========================================
30        ``q1=1 q2=1 q3=0``                         ``q1=1 q2=0 q3=0``
40        ``q1=0 q2=0 q3=1``                         ``q1=0 q2=1 q3=0``
60        ``q1=1 r1=1``                              ``q1=1 r1=0``
========= ========================================== ==========================================

In Verilator ``q2`` and ``r1`` follow ``q1`` on the same edge, while the
stage from ``q2`` to ``q3`` happened to be ordered correctly. Setting
``UNIT_DELAY`` to ``#1`` changed nothing, because Verilator drops the delay of
a UDP instance. A later
version of Verilator's UDP conversion (``V3Udp.cpp``) assigns edge entries
with a nonblocking assignment. No such release is installed, so it was not
tried.

3 Confirmation
==============

The seven sequential primitives that the unpowered models use
(``udp_dff$P``, ``$PR``, ``$PS``, ``$NSR``, ``udp_dlatch$P``, ``$PR`` and
``$lP``) were replaced, in a copy of ``primitives.v`` in the build area, by
modules of the same names and ports that assign with ``<=``. Every other line
of the kit's models, the combinational UDPs included, was left as it was. The
results of all twelve cases on the synthesized netlist are listed below. The
digests are those of the DRAM probe, and they equal the digests of the frame
comparison (port note, section 5) in every case.

============== ================================================= =========== ====================
Case           Kit models                                        Replaced    DRAM digest
============== ================================================= =========== ====================
motion         watchdog, ``wait_done main 1`` on line 523        pass        ``cee3b6e521081274``
film32         write burst at 0x5f3bbdcf not aligned             pass        ``c8ecebdf23b7a770``
film22         write burst at 0x5f3bbdcf not aligned             pass        ``729b94a4da329e60``
size_change    write burst at 0x5f3bbdcf not aligned             pass        ``2a878f3ae874e82c``
axi_error      write burst at 0x5f3bbdcf not aligned             pass        ``647853ca1c9ae5a2``
core_reset     write burst at 0x5f3bbdcf not aligned             pass        ``8936e88a2dadba50``
fabric_reset   write burst at 0x5f3bbdcf not aligned             pass        ``be46fd65e70e8ef4``
reset_parity   watchdog, ``wait_done main 1`` on line 189        pass        ``6295f36ff61263f0``
temporal       watchdog, ``wait_done main 1`` on line 303        pass        ``d81faced330cea3f``
workload       watchdog, ``wait_done main 1`` on line 1142       pass        ``876623a6cbbdd4a2``
registers      read of 0x00c on line 402 gave 0, expected 0x10   pass        ``ae575026b8943bd8``
restart        watchdog, ``wait_beats 8`` on line 519            pass        ``223048d568260640``
============== ================================================= =========== ====================

A third build replaced only the four flop primitives and kept the kit's latch
primitives, which include the latch of the ``sdlclkp`` clock gate. It passed
all twelve cases with the same digests, so the flops alone account for the
failures. The SRAM models were not a suspect, because the passing Liberty
build uses the same macro models as the failing one.

The routed netlist of the final layout fails in the same way with the kit's
models. Of the four cases run on it, ``axi_error``, ``film22`` and
``size_change`` stopped at the write burst at 0x5f3bbdcf, and ``registers``
hit the watchdog on ``wait_done main 1`` on line 426. Its build took
7 min 4 s. With only the flop primitives replaced, the same four cases passed
on the routed netlist, with the digests listed above.

4 Outcome and open points
=========================

``scripts/netlist_bench.py`` already builds the cells from the Liberty
functions for Verilator and never uses the kit's UDPs there. Only its comment
was changed, to name this cause. The replacement primitives were used in
run vlt-1 alone and are not part of the script.

The following was not run or not checked:

* the other eight cases on the routed netlist with the kit's models;
* a Verilator release newer than 5.046;
* the ``udp_dff$NSR`` replacement, which no cell of either netlist uses, and
  which differs from the UDP when the set input is released while the reset
  input is still asserted;
* the IHP cell models in Verilator;
* the Liberty build itself, whose pass in Verilator is taken from the port
  note, section 5.
