.. ----------------------------------------------------------------
.. r03-placement-q1.rst  Placement at Q = 1 with Booth multipliers
.. ----------------------------------------------------------------

===========================================
R03 Placement at Q = 1 with Booth Multipliers
===========================================

1 Run
=====

``make place`` at Q = 1 with Booth recoding and Kogge-Stone carry trees, eight
scan chains stitched after global placement, then
``signoff run signoff/ici_canceller.toml --early`` on the placed database.

2 Result
========

The figures below are at the slow corner in ``func`` with ideal clocks.

==========================  ===============
Figure                      Value
==========================  ===============
logic cells                 34,936
flops                       5,277
clock gates                 63
cells after placement       51,628
utilization, placed         44.24%
setup WNS                   -0.759 ns
setup TNS                   -83.8 ns
failing endpoints           313
hold WNS, before the tree   -0.178 ns
scan chains                 7 x 742/743 on clk, 79 on hclk
==========================  ===============

The early sign-off run passed lock, sdc, constrained and exceptions
(SIGNOFF PARTIAL). The floorplan check passed all its items.

3 Paths
=======

The failing paths fall into three families.

* -0.76 ns, 40 endpoints. The time-sharing select of the coefficient
  generator leaves a flop through 1.3 ns of fanout buffers and enters a
  complex multiply with saturation, about 7 ns of logic in one cycle.
* -0.57 ns and better, about 300 endpoints. SRAM read data to the capture
  flops. With ideal clocks the SRAM clock is not yet early, and the
  clock-to-output time of 6.77 ns with derate leaves too little. The planned
  early SRAM branch of the clock tree gives this path about 1 ns.
* -0.31 ns, 4 endpoints, the decision loop. The feed-back-zero flag reaches the
  multiple selects through three sg13g2_buf_1 in series (1.5 ns), and the
  26-bit final add of the loop was mapped as a near-ripple chain (4.8 ns).

4 Fix
=====

The RTL pipelines the coefficient multiply, replicates the select registers
and builds the loop's final add as an explicit parallel-prefix adder. The flow
models the early SRAM clock before the tree is built.
