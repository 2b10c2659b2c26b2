===============================================================================
mcdi: integration notes
===============================================================================

1 Block
=======

``mcdi`` is a flat sky130hd hard block with 15 SRAM macros. Its core clock
runs at 100 MHz and its fabric clock at 50 MHz, and the two are asynchronous.
The views below are those of release 1.4, which keeps the RTL, floorplan,
placement, clock tree and routing of release 1.3 and differs from it only in
the slew stage. The flow routes the block, widens the met5 supply straps in
the strap stage, and in the slew stage adds 645 buffers and upsizes 41 drivers
on the SRAM inputs and then repairs timing on sign-off's extraction, changing
1,467 cells. Closing rounds follow, which take hold buffers off late paths and
strengthen the drivers of nets over a limit, the latest clock leaf of
``core_clk`` and the cells of the half-cycle paths, until a round finds
nothing to mend. In run closing-4 the first round changed 13 cells and routed
22 nets again, and the second found nothing. The layout of the slew stage is
handed off. Figures come from run closing-4 for the layout, from run own-14
for the project's own checks on it, and from run handoff-14 for the hand-off
views and the comparison of the timing models. Figures that only a whole
sign-off run gives come from run signoff-14, the sign-off of release 1.4 on
that layout, and the SRAM input slews and supply currents read on its
extraction and solver come from run sramslew-14. Run signoff-14 passed every
check. Ports and registers are specified in the interface specification.

2 Outline and pins
==================

The outline is 4550 x 1517 um (6.902 mm2) with its origin at the lower left.
Every signal pin is a met2 rectangle 0.28 um wide, reaching 1.0 um into the
outline from the north or south edge. The east and west edges carry no signal
pin. The 496 pins are grouped as listed below, with the x positions of the pin
centres (LEF of run closing-4).

=================================== ===== ===== ================== ==========
Ports                               Edge  Pins  Centres, x (um)    Pitch (um)
=================================== ===== ===== ================== ==========
``axi_aw*``, ``axi_w*``, ``axi_b*`` north 201   31.51 to 1319.51   6.44
``axi_rdata[63:0]``                 north 64    1398.63 to 1543.53 2.30
``core_rst_n``                      north 1     2213.75
``axi_rdata[127:64]``               north 64    2883.97 to 3028.87 2.30
other ``axi_ar*`` and ``axi_r*``    north 55    3105.23 to 4521.11 26.22
``ahb_*``                           south 86    1895.43 to 2481.93 6.90
``core_clk``, ``fabric_clk``,       south 3     2488.83 to 2502.63 6.90
``fabric_rst_n``
``fs_*``, ``irq``, ``scan_*``       south 22    2509.53 to 2654.43 6.90
=================================== ===== ===== ================== ==========

In the GDS each pin is drawn on the met2 pin datatype (69/16) and on drawn
met2 (69/20) over the same shape, so that a chip wire that ends on the pin
meets the block's metal. The drawn met2 covers all 496 pin shapes in the GDS
of run closing-4.

3 Layers and keep-outs
======================

The LEF abstract obstructs li1 to met5, and both wells, over the whole
outline. The chip can therefore route nothing over the block, and no
feedthrough is provided. Inside the block signals use met1 to met4, with the
clock nets and the reset and ``scan_en`` trunks set to met3 and met4. met5
carries only the supply straps (no signal wire on met5 in the layout of run
closing-4). The standard cells and macros of run closing-4 stay at least
10 um inside the outline, and only the pins and the met5 straps reach the
edge. The views set no halo, so the spacing rules of the chip apply at the
boundary.

4 Power
=======

4.1 Supply straps
-----------------

The supply pins are horizontal met5 straps across the full width, listed below
as laid out by the strap stage (run closing-4). The power grid stage sets
them 3.2 um wide, at a pitch of 60 um and an offset of 20 um from the lower
edge of the core, which lies at y = 10.88 um. The strap stage widens each to
10 um on the same centre line and fills every overlap with a met4 strap or
macro supply pin of the same net with via4 (24,498 cuts in all). Beneath them
lie met4 straps 3.2 um wide at the same pitch over the standard cells, and
met1 rails along the cell rows. The met4 supply pins of the macros join met5
through the same via4 arrays.

===== ===== ============ ============================= ==========
Net   Layer Width (um)   Centres, y (um)               Straps
===== ===== ============ ============================= ==========
VSS   met5  10.0         30.88 + 60 k, k = 0 to 24     25
VDD   met5  10.0         60.88 + 60 k, k = 0 to 24     25
===== ===== ============ ============================= ==========

met5 is the top routing layer and is obstructed over the block, so the chip
grid can join the straps only at the east and west edges. Each strap is a pin
over its whole length and reaches both edges. The chip must continue every
strap at both ends with met5 of the same width at the same height.

4.2 Power and IR drop
---------------------

The block draws 414 mW on the workload case at tt, 190 mW of it in the macros
(run signoff-14), whose figure comes from their typical Liberty and the
sign-off configuration's 12 mW for each 512x32 and 7 mW for each 256x32 macro.
The static IR drop limit of the requirements is 3% per rail (54 mV at 1.80 V),
shared between the block and the chip grid because their drops add. The block
keeps 1.5% of it, measured with each supply net fed only at the east and west
ends of its straps, as the chip grid feeds them.

The drops measured by sign-off are listed below, at 409 mW for releases 1.0 to
1.2 and at 414 mW for releases 1.3 and 1.4. The pin feed holds each strap at
the supply over its whole length, as release 1.0 was signed off.

=============================== ========== ========== ===========
Layout                          Feed       VDD        VSS
=============================== ========== ========== ===========
release 1.0, 3.2 um straps      pins       0.12%      0.09%
release 1.0, 3.2 um straps      strap ends 1.97%      1.86%
release 1.1, 10 um straps       pins       0.10%      0.06%
release 1.1, 10 um straps       strap ends 0.81%      0.77%
release 1.2                     pins       0.10%      0.06%
release 1.2                     strap ends 0.81%      0.77%
release 1.3                     strap ends 0.84%      0.80%
release 1.4                     pins       0.10%      0.06%
release 1.4                     strap ends 0.84%      0.80%
=============================== ========== ========== ===========

Releases 1.3 and 1.4 have the straps of releases 1.1 and 1.2. Their sign-off
feeds the straps at their ends only. The drop of release 1.3 with the pin feed
was not measured. With 0.84% taken by the block fed at its strap ends (15.1 mV
on VDD, worst near the middle of the die, and 14.4 mV on VSS), about 2.2% (39
mV) of the 3% is left for the chip grid up to the strap ends. The figures of
release 1.0 come from runs signoff-5 and endfeed-10, those of release 1.1 from
runs record-straps10 and pinfeed-straps10, those of release 1.2 from runs
record-sramslew and pinfeed-sramslew, those of release 1.3 from run
signoff-13, and those of release 1.4 from runs signoff-14 and pinfeed-14.

With the strap-end feed, the largest current in the block's supply wiring is
14.2 mA through the via4 array (six cuts) where the top VSS strap meets the
west ring bar of the SRAM at the north-west corner, 95% of the kit's DC
average limit of 14.9 mA at Tj = 90 C (``make strap-current``). Every other
strap, rail and array carries at most 61% of its limit. The SRAM ring bars
carry up to 14.8 mA in the IR solver, which draws each macro's current at the
middle of its pin shapes, and the SRAM views give no current limit for them.
The chip grid's own vias at the strap ends must carry the same currents, up
to 16.9 mA on one strap end (VSS at y = 1230.88 um, west). The currents are
those of the IR solver of run signoff-14, as run sramslew-14 reads them.

5 Clocks
========

5.1 Latency
-----------

The mean clock arrival at the registers of the block and the port skew (the
largest distance of a register on a port path from that mean) are listed
below (run signoff-14).

=========== ======== ============ ============ ============ ==============
Clock       Figure   ss (ns)      tt (ns)      ff (ns)      Limit (ns)
=========== ======== ============ ============ ============ ==============
core_clk    latency  4.99         2.79         1.85
core_clk    skew     0.237        0.154        0.108        0.5
fabric_clk  latency  4.03         2.28         1.52
fabric_clk  skew     0.108        0.078        0.060        0.6
=========== ======== ============ ============ ============ ==============

The timing models give the latency on each clock pin as minimum and maximum
clock tree path arcs. For ``core_clk`` these span 4.59 to 5.81 ns at ss and
1.69 to 2.34 ns at ff over the range of input slew (models of run
handoff-14). Over every register and SRAM clock pin of ``core_clk`` the skew
is 0.570 ns at ss and 0.269 ns at ff on sign-off's extraction, within the
0.6 ns of ``make clock-skew-sramslew`` (run own-14). The 0.472 ns of release
1.3 at ss was read on the layout's own extraction, and sign-off's extraction
of that layout gives 0.609 ns (run skew13).

5.2 Rule for the chip clock tree
--------------------------------

Every input and output delay of the constraints counts from the mean clock
arrival at the registers of the block, not from the clock pin. The chip clock
tree must therefore reach each clock pin of the block earlier than the chip
registers on that interface, by the block latency at every corner, so that
both sides of each port see the same edge. Where the mean arrival in the block
is later than at the chip registers by a time s, the chip paths into the block
gain s of setup time and need s more hold margin, and the paths out of the
block lose s of setup time. An earlier block clock does the opposite. The port
budgets themselves are given in section 10.3 of the specification.

6 Resets
========

Both resets are active low. Each is asserted asynchronously and must be
released synchronously to its own clock by the reset controller of the chip,
as AMBA requires of ARESETn and HRESETn. The block has no synchronizer on a
reset in its own domain, so the release must meet the window listed below,
counted after the clock edge at the registers (their mean arrival).

================ ============== =================== ===================
Reset            Clock          Latest release (ns) Earliest release (ns)
================ ============== =================== ===================
``core_rst_n``   ``core_clk``   4.0                 0.0
``fabric_rst_n`` ``fabric_clk`` 9.0                 0.0
================ ============== =================== ===================

Inside the block these windows are checked as recovery and removal. The worst
recovery slack is +0.166 ns at ss, from ``core_rst_n`` to
``u_fetch.u_axi.axi_awvalid``, and the worst removal slack is +0.095 ns at ff,
on the output of a reset synchronizer (run signoff-14). The timing models have
no recovery or removal arcs. Each reset pin carries setup and hold arcs
against both clocks instead, and those against the other clock come from the
paths into that domain's reset synchronizers (section 7).

``core_rst_n`` is also the ARESETn of the AXI interconnect port, which must be
reset with it. Either reset may be asserted alone and in any order, with the
effects given in section 3.4 of the interface specification. Both resets must
be held high while the scan chains shift.

7 Clock-domain crossings
========================

Every crossing between the two clocks lies inside the block, and the
constraints bound it as listed below. The timing models leave these bounds
out, because their writer drops exceptions given with ``-to``.

==================================== ============ ========================
Path                                 Bound (ns)   Hold
==================================== ============ ========================
``fabric_clk`` to ``core_clk``       10.0         not checked
``core_clk`` to ``fabric_clk``       20.0         not checked
``fabric_rst_n`` to ``core_clk``     19.0         not checked
registers
==================================== ============ ========================

Each bound is a maximum delay with clock latency ignored, and the 19.0 ns of
the fabric reset include its 9.0 ns input delay. The only port paths that
cross are the two resets into the other domain's reset synchronizers, which
take a reset at any phase. A reset released within its window of section 6
also meets its crossing bound, since sign-off timed the bound with that input
delay. The chip constraints should therefore treat the arcs of the reset pins
against the other clock as false paths, and must not relate the two clocks
synchronously.

8 Test
======

8.1 Scan chains
---------------

Every flop of the block is in one of the eight chains listed below, which were
stitched by location after the first global placement of run closing-4. No
chain mixes clocks, so there is no lock-up latch. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``, and each ``scan_out`` is the chain's last
flop gated by ``scan_en``, so it stays 0 in functional operation. The SRAMs
are not in the chains, and their chip selects are held off while ``scan_en``
is high.

===== ============== ===== =============== ================
Chain Clock          Flops ``scan_in``     ``scan_out``
===== ============== ===== =============== ================
0     ``core_clk``   3,659 ``scan_in[0]``  ``scan_out[0]``
1     ``core_clk``   3,659 ``scan_in[1]``  ``scan_out[1]``
2     ``core_clk``   3,659 ``scan_in[2]``  ``scan_out[2]``
3     ``core_clk``   3,658 ``scan_in[3]``  ``scan_out[3]``
4     ``core_clk``   3,659 ``scan_in[4]``  ``scan_out[4]``
5     ``core_clk``   3,659 ``scan_in[5]``  ``scan_out[5]``
6     ``core_clk``   3,659 ``scan_in[6]``  ``scan_out[6]``
7     ``fabric_clk`` 1,001 ``scan_in[7]``  ``scan_out[7]``
===== ============== ===== =============== ================

A shift through every chain of the routed netlist passed (``make
scan-sim-sramslew``, run own-14).

8.2 Shift timing
----------------

Both clock ports carry the 25 MHz shift clock, with both resets held high.
Every port has a budget of 10.0 ns against the shift clock, ``scan_en``
included, which is timed to every scan enable, clock gate and SRAM chip
select.
The shift mode is timed from the netlist and parasitics only, because the
timing models describe the functional mode and have no arcs on the scan ports.
Its slack is listed below (run signoff-14).

============================== ====== ==================
Check                          Corner Slack (ns)
============================== ====== ==================
setup                          ss     +15.511
output setup, ``scan_en`` to   ss     +8.265
``scan_out[6]``
recovery from ``scan_en``      ss     +17.495
hold                           ss     +0.506
hold                           ff     +0.102
port skew, ``core_clk``        ss     0.333 (limit 1.2)
============================== ====== ==================

The worst setup path between registers starts at an SRAM read port (to
``u_fetch.u_write.data_luma[15]``), and the worst path of the mode runs from
``scan_en`` to ``scan_out[6]``. The layout does not time ``scan_en``, since
it reads the functional constraints only, and leaves it 8.3 ns of the shift
budget. The worst removal of the mode is that of section 6.

9 Throughput
============

With a 100 MHz core clock the RTL sustains 272.1 Mpixel/s on the workload
case, against the goal of 249 Mpixel/s. The case processes main and PiP fields
of 384 x 64 in turn with one field always pending, and measures from the done
event of PiP field 1 to that of PiP field 5. The figure therefore covers main
and PiP fields 2 to 5, eight video fields with temporal vectors, which is what
every field after the first of a 1080i60 input is. It was measured by the
sign-off bench of run quick-repairs. The figures of the routed sky130 netlist
and the IHP netlist are given in section 4 of the port note. The figure rests
on the testbench's memory model, which returns read data 20 core cycles after
the address at one beat per cycle, accepts every address and write beat at
once, and answers a write 4 cycles after its last beat.

Releases 1.0 to 1.2 and the 111 MHz grade were laid out from an earlier RTL,
which gives 236.5 Mpixel/s at 10 ns and 262.7 Mpixel/s at 9.0 ns on the same
case (run latency-2), below the goals of the two grades (249 and
274 Mpixel/s).

The read latency of the chip's memory fabric sets how long the block keeps
its rate. The workload case was run on the present RTL with the memory
model's read latency changed in a copy of the testbench (``make
latency-curve``, run latency-3), at both core periods. The figures below are in Mpixel/s, with a write
response of 4 cycles unless stated.

========================== ======= ======= ======= ======= ======= ======= ======= ================
Read latency (core cycles) 10      20      24      28      32      40      60      20, write
                                                                                   response 40
========================== ======= ======= ======= ======= ======= ======= ======= ================
``core_clk`` at 10 ns      274.3   272.1   271.3   269.4   269.0   268.4   235.1   271.6
``core_clk`` at 9.0 ns     304.8   302.3   301.4   299.3   298.9   298.3   261.3   301.8
========================== ======= ======= ======= ======= ======= ======= ======= ================

The rate falls by about 2% from 10 to 40 cycles of read latency and by 12%
from 40 to 60 cycles. At 100 MHz the block carries both 1080i60 inputs
(249 Mpixel/s) while the fabric returns read data within 51.7 cycles, or
517 ns, found by linear interpolation between 40 and 60 cycles. At 9.0 ns it
carries them at every point run, up to 60 cycles, or 540 ns. The write
response hardly matters. From 40 cycles on, the testbench's block start
check reports groups that start one 16-cycle slot early, while the frames
stay correct. The verification plan lists them.

10 SRAM views
=============

The sky130 SRAMs have typical Liberty views only (1.80 V, 25 C), which are
used at every corner with a 10% derate. The figures listed below rest on
them and are therefore estimates.

================================= ============================================
Figure                            Why it depends on the SRAM views
================================= ============================================
Setup slack at ss, tt and ff      at ss the worst path ends at an SRAM
(+0.062, +2.264 and +2.996 ns,    address pin, and at tt and ff it starts
run signoff-14), and the minimum  at an SRAM read port
period of ``core_clk`` in the
slow model (section 12)
Shift setup slack (section 8.2)   the worst path starts at an SRAM read port
Minimum period and pulse width of checks on the SRAM clock pins
the macros (+8.044 and +3.958 ns
at ss, run signoff-14)
Power and IR drop (section 4.2)   the macro power comes from the typical
                                  views and the configured figures
================================= ============================================

The views' setup and hold tables for the SRAM inputs are flat over an input
slew index that ends at 0.04 ns, and the views give the address and mask pins
a 0.04 ns limit that no cell meets. The SRAM library's default limit of 0.5 ns
applies to output pins only, so the views themselves hold no data or control
input to it. Release 1.4 keeps every data and control input of the 15 macros
(833 pins, the clocks excluded) within 0.5 ns at ss and ff in both modes, as
the slew stage reads it with sign-off's timer on sign-off's extraction after
its closing rounds (worst 0.398 ns at ss and 0.170 ns at ff, run closing-4).
Before the stage's two rounds of repeaters, 627 of them were over (worst
1.393 ns). ``make sram-slew`` reads the inputs again on the extraction of the
whole sign-off run and finds all 833 within 0.5 ns (worst 0.398 ns at ss and
0.170 ns at ff, run sramslew-14). Sign-off itself holds the address and mask
pins to the constraints' 1.5 ns and lists them under its macro pin cases. A
chip timer that reads the views as shipped must drop the 0.04 ns in the same
way, and can hold the inputs to 0.5 ns.

The worst hold, recovery, removal and output paths start and end at no SRAM
pin in any mode or corner (run signoff-14). Every AXI, AHB, strobe and
interrupt port is registered at the boundary, so no input or output arc of
the timing models passes through a macro.

11 Hand-off
===========

The files that the chip team integrates are listed below. ``make handoff``
writes those of release 1.4, from the layout of the slew stage, into
``build/handoff`` with a manifest that names the release and gives the size,
SHA-256 checksum, writing target and project commit of each file. It pads and
compares the timing models (section 12) and runs the view check on the
folder. The LEF gives each supply pin as its 25 straps 10 um wide. Releases
1.0 to 1.2 were laid out from an earlier RTL, so the present tree no longer
writes their folders.

======================================== ======================================
View                                     File in ``build/handoff``
======================================== ======================================
GDS                                      ``mcdi.gds``
LEF abstract                             ``mcdi.lef``
Liberty at ss (100 C, 1.60 V) and ff     ``mcdi_slow.lib``, ``mcdi_fast.lib``
(-40 C, 1.95 V), padded per pin          and ``model_timing.txt``
Routed netlist                           ``mcdi.v``
SPEF at ss and ff, sign-off's            ``mcdi_slow.spef``, ``mcdi_fast.spef``
extraction
SDC of ``func`` and ``scan_shift``       ``mcdi_func.sdc``,
                                         ``mcdi_scan_shift.sdc``, and their
                                         sources in ``constraints/``
IHP SG13G2 reference netlist             ``mcdi_ihp.v``
======================================== ======================================

The constraint sources call a procedure of the sign-off installation to find
the register nearest the mean clock arrival, which the port budgets refer to.
The two SDC files at the top of the folder were written by OpenSTA after it
read the routed layout with the slow SPEF, and name that register's clock pin
in every budget (``-reference_pin``), so they need only the routed netlist.

12 What the timing models leave out
===================================

Each model is written from the SPEF of its corner in a session of its own,
so that no corner's delays leak into another's model. The slew stage's SPEF
files, which the hand-off folder carries, are sign-off's own extraction of
the layout. The models describe the functional mode without the ports'
driving cells, since the chip drives the ports itself. They leave out the
items listed below.

=========================================== ===================================
Item                                        Note
=========================================== ===================================
arcs on the 17 scan ports                   ``func`` holds ``scan_en`` and
                                            ``scan_in`` at 0 (shift timing in
                                            section 8.2)
arcs on 13 unread inputs and 8 constant     listed with their reasons in the
outputs (``axi_rid``, ``axi_bid``,          sign-off configuration
``axi_rresp[0]``, ``axi_bresp[0]``,
``ahb_haddr[1:0]``, ``ahb_htrans[0]``,
``axi_arid``, ``axi_awid``)
recovery and removal arcs of the resets     section 6
clock-crossing bounds                       section 7
on-chip variation                           5% in the constraints, 10% on the
                                            SRAMs. The written arcs carry
                                            neither, and the padding below
                                            stands in at the ports.
=========================================== ===================================

Each model pin's arcs are padded by that pin's own difference from flat timing
of the routed block on the same SPEF, measured under the functional port
budgets with the same clock reference on both sides: at ss the input setup
constraints and the late clock-to-output delays, at ff the input hold
constraints and the early clock-to-output delays. No pin of the hand-off
models then reads better than flat timing at ss setup or ff hold (``make
model-timing``, whose table is ``model_timing.txt`` in the hand-off folder).
The raw models were up to 0.490 ns optimistic at ss setup and 0.172 ns at ff
hold, both on ``axi_arlen[0]``, almost all of it on outputs, whose
clock-to-output arcs lack the constraints' 5% derate, and at most 0.010 ns on
inputs (run handoff-14). The block's cell must therefore be timed with no
on-chip variation derate of its own, since the padding already carries the
block's share.

The padding is a fixed offset per pin, found with the constraints' port
driver and a 20 fF load, and it does not cover setup at ff, hold at ss, or
larger output loads, where the missing share of the derate grows with the
delay. The chip constraints must bound ``core_rst_n`` into ``fabric_clk`` and
``fabric_rst_n`` into ``core_clk`` as the block's constraints do, and cut hold
between the clocks on these two pins, or the models' single-cycle arcs on
them read -0.090 ns and -2.754 ns at ss (run handoff-14).

The slow models state a minimum period for each clock, the period at which
the worst path between that clock's registers inside the block would just
meet setup. The model writer finds it with the clock pin at its largest slew
in the model (1.5 ns). The crossing bounds, which it drops, play no part in
it, and it keeps the derates and the setup uncertainty. The slow model of
release 1.4 states the figures listed below (run handoff-14). The paths are
the worst between the clock's registers in flat timing of the routed block
on the slow SPEF, whose slack agrees with the model's figure within 2 ps with
a sharp edge and at 1.5 ns.

============== ============ ====================================== ==========
Clock          Minimum      Path                                   Slack (ns)
               period (ns)
============== ============ ====================================== ==========
``core_clk``   9.939        from ``winner_index[0]`` of            +0.062 of
                            ``u_core.u_estimator`` to ``addr0[0]`` 10.0
                            of ``u_core.u_window.u_bank0``
``fabric_clk`` 11.107       from ``u_regs.write_word[9]`` to       +8.894 of
                            ``u_regs.u_pip_input.field_base[7]``   20.0
============== ============ ====================================== ==========

Both figures lie below the clock periods, so a chip timer that compares the
period with the minimum period passes the slow model at 100 MHz and 50 MHz.
The ``core_clk`` path ends at an address pin of a window SRAM, and sign-off
reads it as the worst setup path of the block at ss, at +0.062 ns (run
signoff-14). ``fabric_clk`` leaves 8.9 ns of its 20 ns period.

The SRAMs give read data after the falling edge (section 10.5 of the
specification), so the read paths from the output buffer to
``u_fetch.u_write`` are half-cycle paths, which depend on the duty cycle of
``core_clk``. A chip timer compares only the period with the minimum period,
so the duty cycle is given by the minimum low pulse width of ``core_clk`` in
both models. The views stage raises it to the figures listed below, and the
models take straight lines between them.

=========== ================= ================= =================
Corner      Sharp edge (ns)   0.63 to 0.65 ns   1.5 ns transition
=========== ================= ================= =================
ss          4.743             4.806             4.908
ff          2.093             2.262             2.472
=========== ================= ================= =================

The figures are 5.0 ns less the worst slack of the half-cycle paths, timed
flat without clock reconvergence credit between the two edges. Measured so on
the layout of run closing-4 (``make low-phase-need``, run own-14), the worst
path ends at ``u_fetch.u_write.data_luma[15]`` at ss and at
``u_fetch.u_write.data_luma[7]`` at ff, and needs the low phase listed below,
at each point and halfway between points, against the models' straight lines.

====== ================ ========== ===========
Corner Transition (ns)  Need (ns)  Model (ns)
====== ================ ========== ===========
ss     0                4.741      4.743
ss     0.315            4.768      4.774
ss     0.630            4.804      4.806
ss     1.065            4.855      4.857
ss     1.500            4.906      4.908
ff     0                2.091      2.093
ff     0.325            2.172      2.178
ff     0.650            2.260      2.262
ff     1.075            2.365      2.367
ff     1.500            2.470      2.472
====== ================ ========== ===========

Both models cover the need, with 0.002 to 0.006 ns to spare at each corner.
A chip clock of 45/55 duty (4.5 ns low) fails the pulse-width check of the
slow model by 0.243 ns, and one of 50/50 passes at every transition up to
1.5 ns, by 0.257 ns with a sharp edge and 0.092 ns at 1.5 ns (``make
model-duty`` on the views of release 1.4, run own-14). A 50/50 clock leaves
more than 2.5 ns over the ff need. Sign-off reads the worst half-cycle path
at ss with a sharp edge at +0.511 ns (to ``u_fetch.u_write.data_luma[15]``),
a need of 4.49 ns (run signoff-14), with the constraints' clock driver and
reconvergence credit.

The 111 MHz grade is not signed off. The slow model written from its layout
of run grade-3, which sign-off read at -0.038 ns of setup and -0.057 ns of
recovery at 9.0 ns, states 9.103 ns for ``core_clk`` and 11.297 ns for
``fabric_clk`` (9.526 ns and 11.287 ns on the layout of grade-1, at
-0.499 ns). The paths that set these figures were not traced, and no
hand-off folder of the grade was written, so no model of the grade may yet
be used at 9.0 ns.
