===============================================================================
RTL freeze
===============================================================================

The RTL is frozen at commit 7acc5bb, the last commit that changed ``rtl/``.
Every routed layout (runs route-1 to route-3) and both whole sign-off runs
were made from it. Later changes of the RTL need a reason from a report, a
review or a failing test, and are recorded here.

1 Figures at the freeze
=======================

The figures below are those of run route-3, which the current flow builds
from this RTL. The cell areas are read from the placed and the routed DEF by
``scripts/check_floorplan.py``, with fill and decap cells left out and tap
cells counted.

============================================= ================
Figure                                        Value
============================================= ================
Synthesized cells                             88,224
Standard-cell area after placement, with taps 1.392 mm2
Standard-cell area after routing, with taps   1.594 mm2
Macro area (15 SRAMs)                         3.236 mm2
Core area                                     6.776 mm2
Die                                           4550 x 1517 um, 6.902 mm2
Utilization after placement                   68.3%
Utilization after routing                     71.3%
============================================= ================

2 Outline from the starting utilization
=======================================

At the starting utilization of 56%, 1.392 mm2 of cells and 3.236 mm2 of
macros need a core of 8.26 mm2, and with the 10 um core margin of the flow
a die of about 8.4 mm2 at an aspect ratio of 3:1 (5020 x 1673 um). That is
over the 7 mm2 outline limit of the specification, which the layout keeps.
The two limits cannot both hold, so the utilization target stays an open
item (``utilization`` in ``signoff/pending``) with the measured figure.

3 Coverage
==========

From the freeze on, CI runs the sign-off coverage check with the bench. All
twelve runs reach 98.3% of the RTL's lines and 96.9% of its branches, with no
exclusion (sign-off runs signoff-1 and signoff-2).
