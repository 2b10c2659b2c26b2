===============================================================================
Hand-off views and timing models, run handoff-1
===============================================================================

1 Run
=====

Run handoff-1 was made on 2026-12-20 from the layout of run route-9. It read
the routed outputs in ``build/final`` and the views in ``build/views`` as
``make final`` and ``make views`` had written them, and the IHP reference
netlist of ``make synth-ihp``. None of them was rebuilt. Three targets were
run: ``make handoff``, ``make handoff-check-bad`` and ``make model-timing``.
All three passed. The tree held uncommitted changes, so the manifest gives
the commit as ``80cd127...-dirty``.

``make handoff`` copies the merged GDS, the LEF abstract, both timing models,
the routed netlist, the SPEF of both corners, the constraints and the IHP
netlist into ``build/handoff``, runs the view check on the copies, and then
writes ``MANIFEST`` with the size, SHA-256 checksum, writing target and
commit of each file. The constraints are handed off as sign-off reads them,
``mcdi_func.sdc`` for func and ``mcdi_scan_shift.sdc`` for scan_shift, each
with ``mcdi_common.sdc``. The layout's written SDC was not used. It covers func
only and adds the layout's own fanout limit, and its port budgets name
``u_regs.params[90]`` as the reference register of ``fabric_clk``, where the
reading of the same constraints by OpenROAD's timer in this run took
``u_cdc.u_capture.fabric_hold[254]``. The port budgets of the constraints
call ``at_mean_arrival`` from the sign-off tool's SDC procedures, which the
chip team would have had to provide.

After this run the target was extended. It now also writes
``mcdi_func.sdc`` and ``mcdi_scan_shift.sdc`` at the top of the folder, each
read by OpenSTA on the routed layout and written back with
``write_sdc`` (``scripts/handoff_sdc.tcl``). In these files every port budget
names the clock pin of its reference register (``-reference_pin``), so the
chip team needs only the routed netlist to read them. The sources stay in
``constraints/`` of the folder.

2 View check
============

``scripts/check_views.py`` read the LEF abstract, both models, the routed
netlist and the die from the routed DEF, and passed every item. The lines
below are taken from ``build/handoff/check_views.txt``.

.. code-block:: text

   PASS lef_pins      496 pin bits equal the netlist's in name, direction and bus width
   PASS size          LEF SIZE 4550 BY 1517 um, DEF die 4550 x 1517 um
   PASS north_edge    384 AXI pins on the north edge
   PASS south_edge    91 AHB-Lite, strobe and interrupt pins on the south edge within 400 um of its centre
   PASS other_edges   21 clock, reset and scan pins where the floorplan places them; ...
   PASS signal_layers 496 signal pins on met2
   PASS supply_pins   VDD and VSS on met5 only, 150 shapes
   PASS slow_arcs     456 functional pin bits timed against their clock; resets by core_rst_n
                      hold_rising and setup_rising; fabric_rst_n hold_rising and setup_rising

The 40 pin bits without arcs are the clocks, the scan ports, the constant
ID outputs and the unread inputs that the sign-off configuration also allows.
The check lists each with its reason. ``make handoff-check-bad`` gave it the
LEF and slow model without ``axi_bready``, with ``axi_awaddr[7]`` on the south
edge and without the setup arc of ``fs_main``. The check failed four items,
naming the missing pin in the LEF and in the slow model, the pin on the wrong
edge and the missing arc, and passed every item of the fast model.

3 Models against flat timing
============================

Each model was read under a small top that wires every port of ``mcdi`` to a
top port, with the clocks, uncertainties, drivers, loads and port budgets of
the functional constraints and no derates. The budgets count from the mean
clock arrival at the block's registers, but a model's arcs start at its clock
pin. Each input budget was therefore moved later and each output budget
earlier by the midpoint of the model's internal clock latency, 5.200 ns for
``core_clk`` and 2.448 ns for ``fabric_clk`` at ss. The flat figures come
from OpenROAD's timer on ``6_final.def`` with the SPEF and kit views of one
corner per session and the functional constraints, recovery and removal
included. The reference registers of its port budgets arrive at 5.136 ns and
2.577 ns at ss.

The worst slack of each port group is listed below in ns. The difference is
model minus flat, so a positive difference is a model that is too optimistic.

=============== ======== ======== ========== ======== ======== ==========
Group           ss setup ss setup difference ff hold  ff hold  difference
                model    flat                model    flat
=============== ======== ======== ========== ======== ======== ==========
AXI inputs      +0.876   +0.677   +0.199     +0.227   +0.116   +0.111
AXI outputs     +1.701   +1.441   +0.260     +0.329   +0.322   +0.007
AHB inputs      +3.337   +3.066   +0.271     +0.159   +0.172   -0.013
AHB outputs     +7.073   +7.048   +0.025     +0.419   +0.333   +0.086
Strobes         +2.149   +1.952   +0.197     +0.319   +0.208   +0.111
Interrupt       +13.598  +13.674  -0.076     +0.374   +0.291   +0.083
Resets          +1.301   +1.103   +0.198     +0.620   +0.508   +0.112
Reset crossings -1.698   +2.451   -4.149     +0.045   no path
Scan            no path  no path             no path  no path
=============== ======== ======== ========== ======== ======== ==========

The models are up to 0.27 ns too optimistic at ss setup and up to 0.11 ns at
ff hold. Their arcs carry none of the 5% derates that the flat timing puts on
the data path and, against it, on the capture clock, whose latency is about
5 ns. The reference adds to this. The model's midpoint for ``fabric_clk``
lies 0.129 ns before the flat reference at ss, which makes the AHB inputs
look 0.129 ns better and the AHB outputs and interrupt 0.129 ns worse, and
the midpoint for ``core_clk`` lies 0.064 ns after it. A trial
with the constraints' derates put on the model at the top turned the outputs
0.20 to 0.26 ns pessimistic and left the inputs about 0.2 ns optimistic,
because a derate scales a clock-to-output arc but not a setup or hold check.
That trial is not part of the target. The chip team should therefore keep
0.3 ns of setup and 0.12 ns of hold margin at the block's ports, or time the
block flat from the handed-off netlist and SPEF.

The scan ports have no path in either, because the functional mode holds
``scan_en`` and the scan inputs at 0.

4 What the models leave out
===========================

The models hold no clock-crossing or reset bounds. The constraints bound
every path between the clocks by the destination period with
``-ignore_clock_latency``, bound ``fabric_rst_n`` into ``core_clk`` by 19 ns,
and cut hold between the clocks. The layout tool leaves such exceptions out
of the model and warns that the model may be too tight. At the top,
``fabric_rst_n`` then meets a ``core_clk`` setup arc at the core period and
misses by 1.698 ns at ss, where the flat timing under the 19 ns bound has
+2.451 ns. At ff the top also times a hold check across the clocks that the
constraints cut.

Both resets get plain setup and hold arcs against their own clock, and a
second pair against the other clock, where the flat timing checks recovery
and removal. The chip team must bound both resets, and every path between
the clocks, in its own constraints.

The SRAM arcs come from the macros' typical views (1.80 V, 25 C) at both
corners, so every port path through a macro is an estimate. The models carry
no on-chip variation derate, as the integration notes state in section 12, and the
input differences of section 3 agree with that. Whether the SRAMs' 10% derate
is missing as well was not checked separately.

5 Release views, run handoff-2
==============================

Run handoff-2 repeated ``make handoff`` and ``make model-timing`` on the
layout of run route-14, in the clean clone of commit bdc5093 that built the
release. The view check passed every item, and the manifest names that
commit without local changes. The comparison of the models with flat timing
is listed below, in ns, model minus flat.

=============== ========== ========== ========== ========== ========== ==========
Group           ss model   ss flat    ss diff    ff model   ff flat    ff diff
=============== ========== ========== ========== ========== ========== ==========
AXI inputs      +0.850     +0.660     +0.190     +0.232     +0.115     +0.117
AXI outputs     +1.705     +1.437     +0.268     +0.325     +0.323     +0.002
AHB inputs      +3.329     +3.059     +0.270     +0.159     +0.173     -0.014
AHB outputs     +7.076     +7.050     +0.026     +0.419     +0.333     +0.086
strobes         +2.140     +1.951     +0.189     +0.325     +0.208     +0.117
interrupts      +13.599    +13.674    -0.075     +0.375     +0.291     +0.084
resets          +1.274     +1.083     +0.191     +0.618     +0.500     +0.118
=============== ========== ========== ========== ========== ========== ==========

The differences are those of handoff-1 within 0.01 ns, so the margins of
section 3 hold for the release views.

6 Not checked
=============

The flat figures are those of OpenROAD's timer, not of sign-off's own.
Each session loaded one corner, so its reference registers were chosen from
that corner alone. Setup at ff and hold at ss were not compared, and the
models were not timed in scan_shift, for which no model was written. The GDS,
SPEF, constraints and IHP netlist were copied and checksummed, and their
contents were not checked against the views.
