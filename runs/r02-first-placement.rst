.. ----------------------------------------------------------------
.. r02-first-placement.rst  First placement of the full RTL at Q = 2
.. ----------------------------------------------------------------

=========================================
R02 First Placement of the Full RTL, Q = 2
=========================================

1 Run
=====

``make place`` on the first complete RTL at Q = 2, with the ABC script mapping
for delay and no Booth recoding. The floorplan was the plan's 3,060 x 2,040 um
die with the SRAM pairs on the west and east edges.

2 Result
========

The figures below are from the flow's own reports at the slow corner in
``func``, with ideal clocks, 5% OCV and 0.25 ns uncertainty.

==========================  ===============
Figure                      Value
==========================  ===============
logic cells                 66,114
flops                       7,031
utilization, floorplan      48.7%
utilization, placed         53.2%
setup WNS                   -2.234 ns
setup TNS                   -2,683 ns
==========================  ===============

3 Cause and fix
===============

The worst paths ran through ripple-carry multipliers in the coefficient
generator and through chains of up to 24 buffers in series that
``repair_timing`` had strung on one net. Synthesis then took Booth recoding and
Kogge-Stone carry trees, buffering moves were left out of ``repair_timing``,
and Q was set to 1 (R01).
