.. ----------------------------------------------------------------
.. r07-first-routing.rst  First routed databases and sign-off timing
.. ----------------------------------------------------------------

=====================================================
R07 First Routed Databases and Sign-off Timing
=====================================================

1 Run
=====

The placed database of R06 (RTL of commit 3aedc8a) was taken through the clock
tree, global route, antenna repair, detailed route, fill and GDS with the flow
scripts of the working tree, which were not committed at the time. Three
variants of the tree were routed. The routed databases were then read by
``signoff run --only timing,placement,macros,grid,antenna,routing``, and the
DRC, LVS, power and crossing checks were not run.

2 Result
========

Each database reached GDS in about 16 minutes from the tree on eight threads,
with no global-route overflow, no detailed-route violation and no antenna
violation after at most two repair rounds. The sign-off figures are given
below. Setup and hold are at the slow corner in ``func`` unless a corner is
named.

==================================  ===========  ===========  ===========
Figure                              Tree A       Tree A,      Tree B,
                                                 repair on    load limits
                                                 global route
==================================  ===========  ===========  ===========
register latency mean at slow       4.4 ns       4.4 ns       4.34 ns
setup WNS                           -2.318 ns    -1.932 ns    -2.051 ns
failing setup endpoints             158          59           55
setup TNS                           -            -15.8 ns     -18.3 ns
hold WNS, slow                      -0.613 ns    -0.241 ns    -0.231 ns
hold WNS, fast                      -0.283 ns    -0.192 ns    -0.145 ns
port skew at slow                   1.085 ns     1.074 ns     1.127 ns
slew misses at slow                 278          200          222
capacitance misses at slow          86           74           77
cells                               -            54,539       54,371
utilization                         -            46.56%       46.45%
==================================  ===========  ===========  ===========

The global route needed layer adjustments of 0.25 on Metal2 and Metal3 and
0.05 on Metal4 and Metal5. With 0.65, 0.5, 0.15 and 0.15 it left 1,862
overflows over buffer A and its channels, and with 0.3, 0.3, 0.15 and 0.15
it left 72.

3 Cause
=======

Every setup miss of tree B is a memory enable of a far bank. The worst path
runs from ``u_pass_sequencer`` through the bank decode of ``u_symbol_buffer``,
placed near x 500 um, to ``A_MEN`` of ``g_bank[11]`` at the east edge. The
sign-off lines of tree B are quoted below.

::

   fail setup/func/slow_1p08V_125C: -2.0514 ns (at least 0), entry_index[10]$_DFFE_PP_/Q
        to u_symbol_buffer.g_bank[11].u_sram.u_macro/A_MEN; 55 of 18309 endpoints miss, by 18.3 ns in all
   fail slew/func/slow_1p08V_125C: 222 pins over; worst place13467/A 4.279 ns (at most 2.507)
   fail port_skew/func/slow_1p08V_125C/clk: 1.1266 ns (at most 0.5),
        u_carrier_window.request_pass[0]$_DFFE_PP_/CLK at 5.11, mean 3.984; 29 of 5504 port registers over
   fail slew/func/typ_1p20V_25C: 340.65 ps (at most 150), u_symbol_buffer.bank_data[520]$_DFFE_PP_/CLK; 10 of 5583 pins over

The decode fans out once to all twelve banks, so 2.5 mm of wire, the decode
and the SRAM setup share one cycle. The same nets carry most of the slew and
capacitance misses. Buffering cannot remove the distance, so the RTL takes a
register stage for each pair of banks in its channel, and the wire crossing
the die gets a whole cycle.

Port skew fails because ``scan_en`` is a timed input in ``func`` and reaches
every scan flop, so every register is on a port path and must lie within
0.5 ns of the mean arrival. The register latency of 4.3 ns at slow leaves
29 registers outside that window (worst ``u_carrier_window.request_pass[0]``
at 5.11 ns against a mean of 3.98 ns). The hold misses are at
``u_carrier_window`` record registers and at the scan inputs of SRAM capture
flops.

4 Next
======

The bank inputs are registered in their channels (RTL change). The clock tree
is rebuilt for a shorter insertion delay and a spread within 0.45 ns of the
mean at both corners, and the full sign-off run follows on the new netlist.
