.. ----------------------------------------------------------------
.. r05-first-clock-tree.rst  First clock-tree trials, not fit for routing
.. ----------------------------------------------------------------

=================================================
R05 First Clock-Tree Trials, Not Fit for Routing
=================================================

1 Run
=====

``flow/cts.tcl`` on a placed database of the reworked RTL (35,877 logic cells,
44.09% utilization, placed setup WNS +0.106 ns with the flow SDC). The script
builds the ``clk`` tree, splits the leaves in the slicer, register file and
formatter to six sinks, hangs the SRAM clock pins on their own branch, balances
the gated groups and repairs setup and hold at both corners. The scripts of
this trial are not yet committed.

2 Result
========

The figures after post-tree repair are given below for two variants.

==================================  ===============  ===================
Figure                              Stock gates      188 gate clones
==================================  ===============  ===================
register latency at slow            3.0 to 6.2 ns    -
SRAM branch lead at slow            0.93 to 1.21 ns  -
setup WNS                           -2.185 ns        -1.886 ns
setup TNS                           -693 ns          -251 ns
hold WNS                            -1.185 ns        -0.118 ns
hold buffers                        -                4,252
cells                               60,156           -
utilization                         47.85%           47.54%
==================================  ===============  ===================

3 Cause
=======

The tree builder balances the register tree against the clock gates' tree with
a chain of 18 sg13g2_buf_16 (1.7 ns) at the root of the register tree. Some
leaves sit up to 2 ns behind their parent, where buffers planned over the SRAMs
were legalized far away. The 3.2 ns spread of register latency then costs more
than the SRAM lead gains.

4 Next
======

The tree is not fit for routing. The next trial builds the trunk along the
corridor as the plan describes, with the gates' groups balanced below it,
keeps tree buffers off the SRAM rows, and moves the hold repair of the SRAM
write pins into the channels.
