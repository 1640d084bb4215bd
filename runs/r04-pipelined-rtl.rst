.. ----------------------------------------------------------------
.. r04-pipelined-rtl.rst  Placement after the RTL timing repair
.. ----------------------------------------------------------------

=======================================
R04 Placement after the RTL Timing Repair
=======================================

1 Run
=====

``make ci`` in a clean clone of commit 088ff14, which runs the flow through
detailed placement, ``signoff run --early`` and the floorplan check. The paths
below were then read from the placed database with OpenSTA, once with the flow
SDC and once with the sign-off SDC of ``func`` alone.

2 Changes since R03
===================

The coefficient generator registers its four complete products before the
sums and saturation. The time-sharing selects have registered copies next to
their consumers. The loop's final add is a parallel-prefix adder in its own
module, and the feed-back-zero flag is applied before the decision register
copies that drive the multiple selects.

3 Result
========

The figures before and after the change are given below.

==================================  ============  ============
Figure                              R03           R04
==================================  ============  ============
logic cells after synthesis         34,936        35,326
flops                               5,277         5,587
cells after placement               51,628        49,333
utilization                         44.24%        44.06%
setup WNS, flow SDC                 -0.759 ns     +0.119 ns
setup TNS, flow SDC                 -83.8 ns      0.0 ns
setup WNS, ``func`` SDC alone       -           -0.320 ns
decision loop, cycle A slack        -0.308 ns     +1.644 ns
scan chain lengths on ``clk``       742 to 743    789
==================================  ============  ============

With the sign-off SDC alone every failing endpoint is an SRAM read-data capture
flop (TNS -4.54 ns), since the SRAM clock is not yet early. The tightest other
groups end in the combiner (+0.119 ns), the output formatter's divider
(+0.123 ns) and the coefficient generator (+0.137 ns).

The early sign-off run passed lock, sdc, constrained and exceptions, and the
floorplan check passed all seven items.

4 Not checked
=============

Clock tree, routing and extracted timing were not run on this commit. The
formatter's last stage before the FIFO write was not checked against its 2 ns
reserve.
