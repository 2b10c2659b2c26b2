===============================================================================
Placed setup timing in func at the slow corner
===============================================================================

1 Cause
=======

The first placements of the complete netlist missed setup at ss in ``func`` by
up to 2.3 ns with ideal clocks. The paths fell into five groups, read from the
placed database with ``report_checks -group_path_count 400 -format end``:

=================================== ======== =========================================
Group                               Worst    Cause
=================================== ======== =========================================
Window bank addresses               -1.15 ns slot decode, address mux and adder in the
                                             spine, then 1.5 mm of wire to the macro
Reset recovery at the AXI port      -0.48 ns ``core_rst_n`` drove about 4,000 reset
                                             pins, data registers included
Estimator SAD and temporal vectors  -1.00 ns adder trees and the temporal read in one
                                             cycle
Lane usable flags and filter        -0.75 ns ``x`` against ``W`` compare, ripple byte
                                             adders in the filter
Field history address arithmetic    -0.80 ns buffer address sums in one cycle
=================================== ======== =========================================

Synthesis built 8-bit additions as ripple chains, which placed at about 1.15 ns
a bit at ss, and its own layout estimate reported all of them as met.

2 Fix
=====

The RTL was changed in rounds, each judged by a placement run. Window bank
addresses are registered beside each macro one cycle ahead, with the port-0
owner of the three-cycle loop decoded from registered next-cycle flags at the
bank. Resets were taken off data and address registers that a reset valid bit
qualifies, which brought the asynchronously reset flops from 4,006 to 2,527.
The SAD pair sums, intra means and half-pel samples use split byte adders, the
last level of the SAD tree moved into the accumulators, the temporal vectors
are read a slot earlier, and the lane's usable flags come registered from the
feed. A later placement found a seven-adder chain through the lane's chroma
pair sum, which synthesis had shared between the filter and the intra unit.
The filter now forms its products in carry-save form over two stages and the
lane's latency went from 4 to 5 cycles.

3 Results
=========

The rounds are listed below. The placement report is the figure printed by
``make place``, and the reload is the same database read again with
``estimate_parasitics -placement``.

======= ==================== ================ ================= =========
Round   Placement WNS / TNS  Reload WNS / TNS Failing (reload)  Mpixel/s
======= ==================== ================ ================= =========
start   -2.328 / -904.0      -1.15 / -217     over 600          252.2
r3      -0.269 / -3.12       -0.34 / -6.43    63                252.2
r5      +0.072 / 0           -0.39 / -0.66    8                 252.2
r7      +0.166 / 0           -0.04 / -0.06    2                 252.2
place-4 -1.258 / -95.8       not run          not run           252.2
place-5 +0.133 / 0           not run          not run           252.2
======= ==================== ================ ================= =========

Run place-5 (commit 7acc5bb) meets setup after placement with ideal clocks,
and hold shows +0.039 ns. Every testbench run passed after each round, and the
four-state reset check passed.

4 Not checked
=============

Placement moves the worst path by 0.3 to 0.6 ns between runs of nearly equal
netlists, so the margin is thin. No clock tree, extracted parasitics or fast
corner were involved. After the global route the setup figures are dominated
by detours around the overflowing edges (run place-5: 32,333 tracks,
-35.6 ns), which is the open congestion item.
