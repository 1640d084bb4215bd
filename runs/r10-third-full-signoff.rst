.. ----------------------------------------------------------------
.. r10-third-full-signoff.rst  Whole sign-off run with the scan-enable tree
.. ----------------------------------------------------------------

=====================================================
R10 Whole Sign-off Run with the Scan-Enable Tree
=====================================================

1 Run
=====

``make final`` rebuilt the layout from the clock tree on, with two changes
over R09. The tree stage builds the ``scan_en`` tree like the register tree,
one tree for each clock's registers and clock gates, fed from a root at the
port. Repair at placement had strung 1,129 buffers on ``scan_en``, up to
twenty deep. The repair stage on extracted routes now buffers every SRAM
input whose slew exceeds 0.45 ns at slow, three quarters of its limit, and
every driver from 0.27 pF of its 0.3 pF limit, since the nets are routed
again afterwards. A copy of the final database was judged by the whole
``signoff run --record``, and the own checks ran on the same copy.

The tree stage of this run is ``flow/cts.tcl`` as committed in cfbadfa. The
repair stage was an earlier state of ``flow/route_repair.tcl``, which was not
kept. Commit cfbadfa holds the later state, whose layout is judged in R12.

The full run read the pending list of R09, so its slack and electrical
checks also failed on R09's rows, under which nothing failed any more. Both
checks were run again on the same database with the new list.

2 Result
========

The whole run passed every check but slack and electrical, and the second
judgement of those two gives the lines quoted below.

::

   OPEN  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
         u_symbol_buffer.g_bank[8].u_sram.u_macro/A_DOUT[23] 66.69 fF (at most 64)
   PASS  slack        42 of 42 items passed
   PASS  lvs          10 of 10 items passed, 748 s
   PASS  drc          3 of 3 items passed, 2729 s

The figures before and after are given below.

==================================  ==============  ==============
Figure                              R09             R10
==================================  ==============  ==============
setup WNS at slow                   -0.027 ns       +0.380 ns
hold WNS, all modes and corners     +0.115 ns       +0.116 ns
slew misses at slow                 5               0
capacitance misses at slow          1               1
port skew at slow                   0.233 ns        0.244 ns
register latency at slow            2.76 ns         2.77 ns
clock slew at typical               54 ps           56 ps
SRAM lead at slow                   0.92 to 1.19 ns 0.95 to 1.14 ns
hold cells                          1,513           1,496
hold cells reaching an SRAM pin     70              65
decision loop slack, cycles A, B    1.21, 0.87 ns   1.16, 0.70 ns
static IR drop, VDD and VSS         0.37%, 0.21%    0.34%, 0.20%
power (workload, typical)           57.3 mW         57.4 mW
cell area                           872,512 um2     877,796 um2
utilization                         46.02%          46.11%
==================================  ==============  ==============

The decision-loop slacks come from an own STA session on the database with
sign-off's slow SPEF and ``constraints/func.sdc``. The loop keeps its 0.5 ns
reserve in both cycles.

3 Own Checks
============

The project's checks passed on the same database, and each rejected its bad
input.

::

   PASS utilization: 46.11% (cells 877796 um2, macros 1951331 um2, core 6135978 um2), window 45.5 to 46.5%
   PASS clocks at slow: 13 SRAM clock leads 0.948 to 1.137 ns on the clk register mean 2.761 ns
   PASS scan shift: 8 chains, 5887 flops, 1724 cycles

4 R11, a Second State of the Repair Stage
==========================================

A second state of the repair stage, which also buffered SRAM outputs from
55 fF, was run on the same routed database before repair, and only slack,
electrical and clocks were judged. Setup was +0.339 ns and hold +0.112 ns,
but two drivers broke the load limit, ``u_symbol_buffer.g_pair[2].pair_write``
at 328.9 fF and ``g_column[0].column_write_data[36]`` at 308.9 fF against
300 fF. That state was not kept either. The committed stage of cfbadfa
followed from it.

5 Cause and Next
================

The remaining SRAM output drives a capture flop that legalization placed
too far from its pin in the channel, where the wire alone nearly reaches
the SRAM's 64 fF. The repair stage of cfbadfa gives such outputs a buffer
beside the pin and keeps the drivers that it touches under their limits with
the margin that the router's detours need.
