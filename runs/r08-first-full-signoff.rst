.. ----------------------------------------------------------------
.. r08-first-full-signoff.rst  First full pass and whole sign-off run
.. ----------------------------------------------------------------

==================================================
R08 First Full Pass and Whole Sign-off Run
==================================================

1 Run
=====

The RTL of commit 3a4fed9, with the bank inputs registered in their channels,
was taken from synthesis to GDS by ``make final`` with the clock tree of the
flow scripts then in the working tree. Each bank column gets its own trunk
from the south-centre pin, leaves hold at most eight registers (six in the
slicer, register file and formatter), every gated group is padded to its
siblings, and the SRAM branch is delayed to arrive 1.0 ns ahead of the
register mean at the slow corner. A copy of the routed database was then
judged by the whole ``signoff run`` with ``-D build`` pointing at the copy.
This was the first run of the DRC, LVS, power, IR drop, gate simulation,
equivalence and crossing checks on a routed database.

2 Result
========

The stage figures are given below. Timing is at the slow corner in ``func``.

==================================  ==============
Figure                              R08
==================================  ==============
logic cells after synthesis         36,048
flops, clock gates                  5,887, 68
register latency mean at slow       2.79 ns
SRAM lead on the register mean      0.98 to 1.19 ns
port skew at slow                   0.311 ns
clock slew at typical               49 ps
hold cells                          1,291
hold cells reaching an SRAM pin     56
setup WNS (sign-off)                -1.343 ns, 12 endpoints
hold WNS (sign-off), func           +0.032 ns at fast
removal in shift at fast            -0.008 ns
cells placed                        53,414
cell area                           866,418 um2
utilization                         45.92%
wire length                         3.89 m
power (workload, typical)           57.9 mW
static IR drop                      1.80% VDD, 2.65% VSS
==================================  ==============

The sign-off run passed 23 checks and failed 7. The failing lines are quoted
below.

::

   FAIL  structure  fail unread_input: 7 unread inputs not listed under [[allow]]
   FAIL  electrical fail slew/func/slow_1p08V_125C: 81 pins over; worst
                    u_symbol_buffer.g_bank[5].u_sram.u_macro/A_ADDR[4] 0.8984 ns (at most 0.5952)
   FAIL  slack      fail setup/func/slow_1p08V_125C: -1.3435 ns, u_symbol_buffer.data_select[10]
                    to read_data[41]; 12 of 19441 endpoints miss
                    fail removal/shift/fast_1p32V_m40C: -0.0076 ns, rst_n to u_reset_sync.meta
   FAIL  rtl        fail sync/ahb_hresetn: the design's JSON says "sync": true, but ahb_hresetn
                    resets registers only asynchronously
   FAIL  lvs        fail macro/RM_IHPSG13_1P_512x64_c2_bm_bist: 663596 faults at the macro's edge:
                    a wire touches its inner Metal1
   FAIL  drc        fail rule/M1.b: 332672; fail rule/M1.e: 112108
   ERROR record     runs/signoff.csv has no row for ici_canceller

Lock, design, bench, coverage, mutants, gate simulation, size, equivalence,
crossings, placement, macros, grid, antenna, routing, power, IR drop,
parasitics, corners, clocks, constrained, exceptions, sdc and goals passed.
The DRC took 71 minutes of the run.

3 Cause and Fix
===============

Every DRC and LVS marker lies inside an SRAM outline. The rows ran under the
macros, so the Metal1 follow pins of the grid crossed each SRAM's own Metal1.
The rows are now cut at each macro and its halo, and slivers narrower than
20 um beside the columns go too, since no TopMetal1 strap could feed their
rails.

The seven unread inputs are ``ahb_htrans[0]`` and ``ahb_hwdata[31:26]``. A
slave needs only bit 1 of the transfer type, and no register is writable
above bit 25, so they are listed with that reason. ``ahb_hresetn`` clears
the AHB slave's registers asynchronously, as the slave is written, and only
its release is synchronous to ``hclk``, so ``design.json`` now says so.

The setup misses are the symbol buffer's read multiplexer. Each
``data_select`` flop drives 64 gates across the channels, and after routing
the flop and its repair buffers drive 0.27 to 0.30 pF at 1.7 to 1.9 ns
slew. The slew misses are on the pair address registers driving two SRAM
address pins over the channel. Both are repaired on the routed database in
the next pass. The removal miss in ``shift`` is on the reset synchronizer,
which the flow's ``func`` constraints never showed.

4 Own Checks
============

The project's checks were run on the same database. All three passed.

::

   PASS utilization: 45.92% (cells 866418 um2, macros 1951331 um2, core 6135978 um2), window 45.5 to 46.5%
   PASS clocks at slow: 13 SRAM clock leads 0.976 to 1.193 ns on the clk register mean 2.786 ns
   PASS scan shift: 8 chains, 5887 flops, 1724 cycles

5 Outline
=========

The routed cell area of this pass is 866,418 um2, and with the macros'
1,951,331 um2 it fills 45.92% of the core of the 3,060 x 2,040 um die. A 3:2
core at exactly 46% would measure 3,031 x 2,021 um, 0.17% less area, or about
9 um less width and 2 um less height. The die of 3,060 x 2,040 um is
therefore kept and fixed as the outline at RTL freeze.
