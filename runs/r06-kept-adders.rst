.. ----------------------------------------------------------------
.. r06-kept-adders.rst  Placement with kept fast adders
.. ----------------------------------------------------------------

=====================================
R06 Placement with Kept Fast Adders
=====================================

1 Run
=====

``make ci`` in a clean clone of commit 3aedc8a, then OpenSTA on the placed
database with the flow SDC and with the sign-off SDC of ``func`` alone.

2 Cause and change
==================

The flow's ABC script maps for delay only on its worst path and for area
elsewhere. Its delay estimate far exceeds the 8,203 ps target, so the target
never binds, and unmarked carry trees were folded back into ripple chains. The
loop's adders, the slicer's comparisons and the divider's first quotient bits
now keep their prefix structure through kept nets. Every multiplier of the
combiner has its own select register, and the unused carry-save module is
removed.

3 Result
========

The figures of R04 and R06 are compared below.

==================================  ============  ============
Figure                              R04           R06
==================================  ============  ============
logic cells after synthesis         35,326        35,598
flops                               5,587         5,664
cells after placement               49,333        48,178
utilization                         44.06%        44.00%
setup WNS, flow SDC                 +0.119 ns     +0.125 ns
setup WNS, ``func`` SDC alone       -0.320 ns     -0.850 ns
setup TNS, ``func`` SDC alone       -4.54 ns      -30.8 ns
decision loop, cycle A slack        +1.644 ns     +1.317 ns
combiner, worst                     +0.119 ns     +0.379 ns
output formatter, worst             +0.123 ns     +0.239 ns
coefficient generator, worst        +0.137 ns     +0.149 ns
scan chain lengths on ``clk``       789           797 to 798
==================================  ============  ============

With the sign-off SDC alone every failing endpoint is again an SRAM read-data
capture flop, and their slack moved with the placement of the capture flops
relative to the macros. They depend on the planned 1.0 ns lead of the SRAM
clock branch, which R05 showed the stock tree builder does not yet deliver.
That is the first item of the next pass.

4 Not checked
=============

Clock tree, routing, extracted timing and hold were not run on this commit.
The equivalence and gate-level checks were not run with the kept nets.
