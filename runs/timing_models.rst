===============================================================================
Timing models bounded by flat timing per pin, runs handoff-3 and handoff-7
===============================================================================

1 Run
=====

Run handoff-3 was made on 2026-12-21 from the release 1.0 layout in
``build/final`` and its raw views in ``build/views``, neither of which was
rebuilt. Three targets were run with ``BUILD=build``, and all three passed.

The time of each target is given below. The last two were run twice.

==================== =============== ========================================
Target               Time            Note
==================== =============== ========================================
``model-timing``     3 min 53 s      mostly the flat timing of both corners
                                     at once (1.6 GB each in a trial), then
                                     four model runs of 3 s and the padding
``model-timing-bad`` 16 s, 24 s      with the flat figures kept
``handoff``          6 min 0 s,      with the flat figures kept, mostly the
                     6 min 29 s      two constraint writes on the routed
                                     layout
==================== =============== ========================================

``make model-timing`` now times every port bit against the clock of the
register behind it, pads each optimistic pin of the raw models by its own
difference into ``build/models``, and times the padded models again. The
flat figures are kept in ``build/model_timing/final``, one folder for each
layout that ``HANDOFF_LAYOUT`` names, and are made again only when the
layout, the script or the constraints change.

2 Reference of the port budgets
===============================

The port budgets of the functional constraints count from the clock pin of
the register nearest the mean clock arrival. OpenSTA takes the late arrival
at that pin for a setup budget and the early arrival for a hold budget.
This was read from the path reports of ``axi_awready`` and ``axi_awlen[3]``
at ss, where the input external delay starts at 5.3996 ns (max) and
4.8854 ns (min), and the output's required time counts from the same two
figures.

The earlier comparison gave the model, which has no register, the midpoint
of its own internal clock latency instead. Its table compared that with the
midpoint of the flat reference register (0.064 ns apart on ``core_clk`` and
0.129 ns on ``fabric_clk`` at ss), but the budgets that the flat timing
applied were further away, as the table below gives in ns.

=========== ====== ============== =========== ============
Clock       Corner Model midpoint Flat budget Model offset
=========== ====== ============== =========== ============
core_clk    ss     5.200          5.400 late  0.200 early
fabric_clk  ss     2.448          2.708 late  0.260 early
core_clk    ff     1.974          1.869 early 0.105 late
fabric_clk  ff     0.921          0.938 early 0.017 early
=========== ====== ============== =========== ============

The offset moved every input of a clock one way and every output the other
way by the same amount, and the group figures compared the worst model pin
with the worst flat pin. An exact input model therefore read 0.20 ns
optimistic at ss, and the interrupt output, 0.174 ns optimistic, read
0.076 ns pessimistic.

Both sides now use the flat timing's reference arrivals of each corner. The
flat run writes them with its figures, and the model run sets each budget
to the constraint's value plus the late arrival for setup or the early one
for hold. The top's drivers take the constraints' derates as they do in the
flat timing, and the model's cell takes none.

3 Raw models
============

Per pin, the inputs agree with the flat timing within 0.006 ns at ss and
0.011 ns at ff, resets included. The outputs read 0.174 to 0.451 ns better
at ss and 0.065 to 0.160 ns better at ff. That is about the 5% derate of the
constraints on the clock-to-output path, which the model's arcs lack. At
ss the model's arrival at ``axi_awlen[3]`` is 9.212 ns against a flat
arrival of 9.663 ns. The pins that read best in the raw models are
listed below.

====== ================ ========== ========== ==========
Corner Pin              Flat slack Difference Check
====== ================ ========== ========== ==========
ss     axi_awlen[3]     +1.437     +0.451     setup
ss     axi_awlen[0]     +1.511     +0.446     setup
ss     axi_awaddr[18]   +1.682     +0.438     setup
ss     ahb_hrdata[5]    +7.050     +0.275     setup
ss     irq              +13.674    +0.174     setup
ff     axi_awaddr[18]   +1.125     +0.160     hold
ff     axi_awaddr[13]   +1.093     +0.159     hold
ff     ahb_hrdata[5]    +0.792     +0.092     hold
ff     irq              +0.291     +0.065     hold
====== ================ ========== ========== ==========

4 Padded models
===============

``scripts/pad_models.py`` moved the arcs of every pin whose difference was
positive by that difference. At ss it raised the setup constraints of 186
inputs and the late clock-to-output delays of 265 outputs. At ff it raised
the hold constraints of 5 inputs and lowered the early clock-to-output
delays of 265 outputs. The comparison of the padded models passed, with no
pin more than 0.000002 ns better than flat timing. The summary of the table
in the hand-off folder is reproduced below.

.. code-block:: text

   Corner Models   Pins  Over  Most optimistic                    Most pessimistic
   ss     raw       456   401  +0.451 axi_awlen[3]                -0.002 ahb_haddr[11]
   ss     padded    456     0  +0.000 ahb_hsize[1]                -0.002 ahb_haddr[11]
   ff     raw       456   265  +0.160 axi_awaddr[18]              -0.011 ahb_htrans[1]
   ff     padded    456     0  +0.000 axi_araddr[4]               -0.011 ahb_htrans[1]

The most optimistic difference of each port group before and after the
padding is given below in ns.

============ ====== ========= ========= ======== =========
Group        Pins   ss raw    ss padded ff raw   ff padded
============ ====== ========= ========= ======== =========
AXI inputs   136    +0.003    +0.000    +0.000   +0.000
AXI outputs  230    +0.451    +0.000    +0.160   +0.000
AHB inputs   49     +0.006    +0.000    -0.000   -0.000
AHB outputs  34     +0.275    +0.000    +0.096   +0.000
strobes      4      +0.002    +0.000    -0.000   -0.000
interrupt    1      +0.174    +0.000    +0.065   +0.000
resets       2      +0.004    +0.000    -0.000   -0.000
============ ====== ========= ========= ======== =========

Against their own clock, the largest pessimism left is 0.002 ns at ss
(``ahb_haddr[11]``) and 0.011 ns at ff (``ahb_htrans[1]``). The resets
against the other clock are far more pessimistic, as section 6 gives.

The padded models were read by OpenSTA without a warning, and the view
check passed every item on the hand-off folder.

5 Faulty models
===============

``make model-timing-bad`` copied the padded models with the setup
constraint of ``axi_rvalid`` lowered by 0.2 ns in the slow model, and both
clock-to-output groups of ``irq`` raised by 0.2 ns in the fast model, since
a hold check takes the earlier of the two. The comparison failed with
exactly these two lines.

.. code-block:: text

   FAIL: axi_rvalid (core_clk) at ss setup: model +2.969, flat +2.769, 0.200 ns optimistic
   FAIL: irq (fabric_clk) at ff hold: model +0.491, flat +0.291, 0.200 ns optimistic

Raising only the early group of ``irq`` made it 0.067 ns optimistic, not
0.2 ns, because the late group then gave the earlier time. The padding
lowers the early group at ff and raises the late group at ss, which keeps
the moved group the one that the check takes.

6 Strap ECO layout
==================

Run handoff-7 was ``make handoff`` on a clean checkout of commit 281b4e3
whose ``build/`` was made empty and then filled by ``make final views
straps straps-views``, so the models are those of the 10 um strap ECO.
The comparison gave the lines below, the same figures as handoff-6 on the
same layout in the previous build.

.. code-block:: text

   Corner Models   Pins  Over  Most optimistic                    Most pessimistic
   ss     raw       456   383  +0.454 axi_awlen[3]                -0.002 ahb_haddr[11]
   ss     padded    456     0  +0.000 ahb_hwdata[23]              -0.002 ahb_haddr[11]
   ff     raw       456   265  +0.161 axi_awaddr[18]              -0.011 ahb_htrans[1]
   ff     padded    456     0  +0.000 ahb_hrdata[12]              -0.011 ahb_htrans[1]

The wider straps moved the raw models by at most 3 ps against release 1.0
(+0.451 and +0.160 ns), and the padded models pass. The view check passed
and the manifest names commit 281b4e3 with no local change.

7 Not checked
=============

The crossing and reset bounds stay out of the models. ``core_rst_n`` against
``fabric_clk`` and ``fabric_rst_n`` against ``core_clk`` read -1.051 ns and
-1.961 ns at ss in the models, where the flat timing under its
``set_max_delay`` bounds has +7.078 ns and +2.443 ns. At ff the models time
a hold check on both that the constraints cut. These pins are listed in the
table and were not padded.

Setup at ff and hold at ss were not compared, and the arcs that they use
were left as written. The padding is a fixed offset per pin, found with the
constraints' port driver and 0.020 pF load, so the part of the missing
derate that grows with a larger load at the chip is not covered. The flat
figures are those of OpenROAD's timer, not of sign-off's, and each corner
took its reference register from its own timing. The scan_shift mode was
not timed.
