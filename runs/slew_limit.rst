===============================================================================
Design-wide slew limit
===============================================================================

1 Cause
=======

The SRAM views ask 0.04 ns of slew at their address and mask pins, which no
cell of the library meets at the slow corner, and their run-time copies drop
that limit. The sign-off configuration lists those pins, which are then held
to the limit that the constraints set. The timer takes no limit on a pin, so
the constraints can only set one for the whole design.

2 Trial
=======

The SRAM views' own default of 0.5 ns was set on the whole design and the
flow was run from synthesis to global route. It is compared below with the
library's own limit of 1.5 ns, which the constraints now set. The RTL changed
between the two runs (89,640 and 87,520 synthesized cells), so the figures
compare only roughly.

========================== ================ ================
Figure                     0.5 ns           1.5 ns
========================== ================ ================
Design area                4,814,764 um2    4,588,032 um2
Utilization                71.1%            67.7%
Setup WNS after placement  +0.090 ns        -0.261 ns
Overflow of global route   24,039 tracks    20,018 tracks
========================== ================ ================

After placement the 0.5 ns run still had slew violations of up to 0.34 ns
over the limit. Its utilization failed the 70% bound of the floorplan check,
so the limit is 1.5 ns.

3 Not checked
=============

It was not checked whether the flow's repairs still hold the SRAM pins to
the 0.5 ns default that their Liberty copies keep. The SRAM views are
typical only and their tables end at 0.04 ns, so every SRAM figure is an
estimate.
