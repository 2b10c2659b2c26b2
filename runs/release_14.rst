===============================================================================
Release 1.4: closing rounds on sign-off's extraction
===============================================================================

1 What release 1.3 left open
============================

Release 1.3 ended its whole run (signoff-13) with two items failed: setup
-0.065 ns at ss from the input ``axi_awready`` to the register of
``axi_awvalid``, and 1.574 ns of slew at the input of a buffer that the
router's antenna repair had added behind a ``buf_6`` of the scan enable
tree. Release 1.4 has the RTL, floorplan, placement, clock tree and routing
of release 1.3. Only the slew stage changed: its timing repair reads the
port budgets correctly, closing rounds follow it, and the stage's SPEF files
are sign-off's own extraction.

2 Causes
========

Port budgets. The constraints refer each port delay to the register nearest
the mean clock arrival (``-reference_pin``), which is chosen as the
constraints are read. The timing repair after the slew rounds read the
constraints before sign-off's parasitics, so the register was chosen on the
database's estimated wires. On sign-off's extraction that register
(``u_core.u_feed.aligned_luma[51]``) arrives at 5.138 ns at ss, where
sign-off's own choice (``u_fetch.u_main_history.stage[28]``) arrives at
5.244 ns, so every ``core_clk`` input path read 0.106 ns better in the
repair than at sign-off (run refpin-1). With the parasitics read first, the
layout's timer chooses a register within 1 ps of sign-off's at both corners
and reads the ``axi_awready`` path at -0.067 ns, as sign-off does.

The ``axi_awready`` path. Two hold buffers lie on it, 0.48 ns at ss, with
0.39 ns of hold slack through both at ff. The timing repair keeps hold
buffers, and sizing alone left the path at -0.067 ns.

The slew pin. The timing repair's detailed route cured an antenna by a
repeater (``antbuf45311``) at the end of a scan enable tree wire, after that
step's limit repair had run, so nothing judged the new wire.

Two more misses came to light once the stage's SPEF files became sign-off's
extraction (run signoff-14a below). The layout's own extraction had read
both better, and both were also true of release 1.3.

- ``core_clk`` skew over every register and SRAM clock pin was 0.609 ns at
  ss, over the 0.6 ns limit, where the layout's extraction read 0.472 ns.
  Nine registers on one leaf (``clknet_leaf_495_core_clk``) arrived last,
  behind a ``clkinv_4`` whose input slewed 0.67 ns (run skew13 read the same
  0.609 ns on release 1.3).
- The half-cycle paths from the output buffer's SRAMs to the write unit
  needed 5.060 ns of ``core_clk`` low phase at ss with a 1.5 ns clock
  transition, so a 50/50 clock with such edges would not have served the
  block, and 4.895 ns with a sharp edge, against the 4.755 ns that the models
  of release 1.3 state (run lowphase13 read the same on release 1.3).

3 Closing rounds
================

The slew stage (``flow/sram_slew_stage.sh``) now ends with up to three
closing rounds (``flow/closing_eco.tcl``). Before each, the stage extracts
the layout with sign-off's extraction script and reads it with the clock
skew check (against an aim of 0.58 ns) and the low phase check (against a
50/50 clock). A round repairs only what these readings and its own timer on
the same extraction show:

- hold buffers on paths within 0.05 ns of setup come out, one at a time,
  where the hold slack through them stays 0.05 ns over the flow's hold
  margin after their delay at ff;
- a net over a slew or load limit gets the next size up of its driver, and
  the limit repair only where sizing leaves a limit missed;
- the latest clock leaf of a skew over the aim gets a stronger driver;
- where the half-cycle paths need over 4.97 ns at 1.5 ns, each cell on them
  whose output slews over 0.3 ns grows by one size;
- setup repair by sizing alone, and hold repair only where an end misses
  the hold margin.

Changed cells are legalized with all others held, and only their nets are
routed again. The rounds end with the first that finds nothing to repair.

Two earlier settings failed on the layout of release 1.3, as listed below.

========== ================================================= ==================================================
Run        Setting                                           Result on sign-off's extraction
========== ================================================= ==================================================
closing-1  limit repair with a 10% slew margin and setup     30 nets buffered; one new repeater drove 0.503 pF
           repair with buffers                               of rerouted wire: setup -0.074 ns
                                                             (``data_chroma[6]``), three pins over the slew limit
closing-2  hold buffers taken off late paths, drivers of     setup +0.065 ns, hold +0.084 ns, no slew or load
           nets over a limit sized up, sizing-only repair    miss; 1 buffer removed, 1 driver resized
closing-3  the same with the skew and half-cycle steps, on   skew 0.571 ns, low phase need 4.906 ns at 1.5 ns,
           the layout of signoff-14a                         setup +0.062 ns, hold +0.095 ns; 13 cells changed
========== ================================================= ==================================================

4 Builds and sign-off
=====================

4 Builds and sign-off
=====================

The flow changes were first run on the layout of release 1.3 (runs refpin-1,
closing-1 and closing-2), then as a stage of the flow on a clean clone of
f4f9a64 (signoff-14a). That build passed sign-off (SIGNOFF PASS, 29 checks)
but failed four own checks: the core skew and the low phase need above, and
two checks of the flow's own making. The flow gates of the routed and strap
stages read their layouts' timing before the slew stage's repair (-0.301 and
-0.349 ns), and ``make signoff`` now gates the slew stage alone, as CI does.
The view check's bad case matched the low phase figure of release 1.2, and
now matches any figure. The skew and half-cycle steps were added and tried on
that layout (closing-3), and the models' low phase settings were measured on
it.

Release 1.4 was built by ``make signoff`` as one command on a clean clone of
442e3d0 (102 minutes on 8 threads). The routed and strap stages equal those
of release 1.3. In the slew stage the timing repair changed 1,467 cells
(1,303 in release 1.3), closing round 1 changed 13 cells and routed 22 nets
again, and round 2 found nothing to repair. Its whole run ended as below.

::

   PASS  slack        48 of 48 items passed, 467 s
   PASS  electrical   19 of 19 items passed, 460 s
   PASS  drc          3 of 3 items passed, 3618 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS mcdi_sramslew: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures of both releases are listed below, each on sign-off's
extraction.

================================ ======================= =======================
Figure                           Release 1.3             Release 1.4
================================ ======================= =======================
Setup at ss                      -0.065 ns, one end      +0.062 ns
Recovery at ss                   +0.159 ns               +0.166 ns
Hold at ss / ff                  +0.445 / +0.084 ns      +0.506 / +0.102 ns
Removal at ss / ff               +0.292 / +0.095 ns      +0.292 / +0.095 ns
Worst slew                       1.574 ns, one pin       1.456 ns
Core skew at ss / ff             0.609 / 0.269 ns        0.570 / 0.269 ns
Low phase need at ss, sharp      4.895 ns                4.741 ns
Low phase need at ss, 1.5 ns     5.060 ns                4.906 ns
Slow model minimum period        10.179 ns               9.939 ns
Drop, strap ends, VDD / VSS      0.841% / 0.799%         0.841% / 0.799%
Drop, pins, VDD / VSS            not run                 0.104% / 0.062%
Power                            413.9 mW                413.9 mW
Via4 current, worst              95%                     95%
Mutants                          26 of 30, 18 of 20      26 of 30, 18 of 20
================================ ======================= =======================

Release 1.3's skew and low phase needs were read again on the extraction of
signoff-13 (runs skew13 and lowphase13). Its minimum period is that of its
model, written from the layout tool's own extraction.

``make sram-slew`` and the supply current check passed on the run's
extraction and currents (sramslew-14), the drop with the pin feed was
measured on the same layout (pinfeed-14), and ``make handoff`` wrote the
folder of release 1.4 (handoff-14). The release run on the same build
(``--release``, release-15) ended SIGNOFF PASS with 30 checks passed. CI passed on a clean clone of 442e3d0
(ci-14).

5 Not done
==========

The closing rounds repair a skew on its late side only. The earlier stages'
timing repairs, and the 111 MHz grade's, still choose the port budgets'
reference register on their own wires. The met3 wire that the router reports
0.04 um from the west edge was not checked against the chip's keep-out.
