===============================================================================
Clock tree of the core clock
===============================================================================

1 First tree
============

The first clock tree stage (run cts-1) built ``core_clk`` from buffers alone
(``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``) on the placement of run
place-6. The tree builder branched in pairs and placed a repeater about every
280 um, so the 25,296 sinks (25,266 registers and 30 SRAM clock pins) sat 21
to 26 levels deep. The lines below are from ``build/cts.log``.

.. code-block:: text

   [INFO CTS-0099]  Sinks 25296
   [INFO CTS-0102]  Path depth 21 - 26
   [INFO CTS-0901]  Latency 6850.5 - 7061.8 ps, skew 211.3 ps
   [WARNING CTS-0928] By the timer the registers of core_clk lie 930.6 ps apart,
   over all ways and edges, derates included.

With 7 ns of latency the 5% derates alone separate the early and late
arrivals of two registers by about 0.7 ns where their branches split near
the root. Every port budget, which counts from the mean arrival, lost that
much, and hold repair at the fast corner added 4,689 buffers.

2 Trials
========

Each trial below rebuilt the tree on the same placement with one change, and
was judged by the tree builder's latency and by setup slack on the placed
wires. Trials a to i ran with 3 or 4 threads, the others with 8, and the
builder's result moves with the thread count (trial b gave 5.1 and 6.4 ns).

===== ============================================ ============ ============ ========
Trial Change                                       Latency (ns) Skew (ps)    Depth
===== ============================================ ============ ============ ========
cts-1 buffers, default clusters                    6.85 - 7.06  211          21 - 26
b     buffers, gate copies, repeaters at 300 um    5.10 - 5.19  86           not read
d     buffers, gate copies, repeaters at 1000 um,  5.46 - 5.67  209          17 - 18
      clusters of 30 within 100 um
f     as d, insertion delays of sinks ignored      5.05 - 9.15  4,094        16 - 27
g     inverters, repeaters at 600 um, clusters of  3.65 - 3.91  257          9 - 18
      40 within 150 um
h     buffers and inverters that the builder picks 4.02 - 4.20  180          15 - 20
i     ``clkbuf_16`` alone, clusters of 64          4.60 - 4.91  307          14 - 16
trunk own trunk of three levels to eight column    4.9 at the   4,389 by the 9 - 17
      taps, gates copied into every column         far taps     timer        below taps
===== ============================================ ============ ============ ========

The trunk trial placed ``clkbuf_16`` cells at the middle of the spine and at
the quarter and eighth points, and let the builder drive each column from its
tap. The trunk alone took about 3 ns, because each level drives 0.6 to 1.1 mm
of wire, and the builder balances neither the taps against each other nor a
gate's branch against the free ones when it is given the nets to build on.
The registers behind the estimator's gate then arrived 4.4 ns apart from
the rest, so the trunk was not kept. Copies of the clock gates in each column
did not shorten the builder's own tree either (7.3 to 7.6 ns in one trial),
and they were dropped too.

3 Result
========

The stage now builds the tree from ``clkinv_4``, ``clkinv_8`` and
``clkinv_16`` with a ``clkbuf_16`` root, leaf clusters of up to 40 sinks
within 150 um, repeaters every 600 um and a skew bound of 0.3 ns
(``flow/settings.tcl``). On the placements of the later runs its latency was
4.4 to 5.2 ns at the slow corner. Each halving of the latency halves what the
derates take from the port budgets and from hold, so a shorter tree remains
the main open item of the clock, ahead of the 0.6 ns skew limit that the
project's check measures (``make clock-skew``).

Not tried: a tree balanced by the project's own script below the trunk, and
clock gates placed by the script at the middle of their registers before the
builder runs.
