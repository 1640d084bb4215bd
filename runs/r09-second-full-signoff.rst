.. ----------------------------------------------------------------
.. r09-second-full-signoff.rst  Whole sign-off run after the row cut
.. ----------------------------------------------------------------

=================================================
R09 Whole Sign-off Run After the Row Cut
=================================================

1 Run
=====

``make final`` at commit a678633 rebuilt the layout from synthesis, with the
rows cut under the SRAMs, ``ahb_hresetn`` described as an asynchronous reset,
the unread AHB inputs listed, and the new repair stage on extracted routes
(``flow/route_repair.tcl``). That stage buffers SRAM inputs in the channels
they reach, splits drivers near their load limit, repairs setup and hold on
the extracted corners and routes the touched nets again. A copy of the final
database was judged by the whole ``signoff run --record``, which wrote
``runs/signoff.csv``, and the own checks ran on the same copy.

2 Result
========

The sign-off run passed 27 checks and failed two, slack and electrical. Its
failing lines are quoted below.

::

   FAIL  electrical  fail slew/func/slow_1p08V_125C: 5 pins over; worst
                     u_symbol_buffer.g_bank[6].u_sram.u_macro/A_DIN[17] 0.6086 ns (at most 0.5952)
                     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
                     u_symbol_buffer.g_column[0].column_write_data[38]$_DFF_P_/Q 302.8 fF (at most 300)
   FAIL  slack       fail setup/func/slow_1p08V_125C: -0.026771 ns (at least 0), scan_en to
                     u_bin_writer.u_data_gate.u_cell_clone_1/SCE; 4 of 19442 endpoints miss, by 0.09427 ns in all
   PASS  drc         3 of 3 items passed, 2898 s
   PASS  lvs         10 of 10 items passed, 708 s

The figures before and after the row cut and the repair stage are given
below.

==================================  ==============  ==============
Figure                              R08             R09
==================================  ==============  ==============
setup WNS at slow                   -1.343 ns       -0.027 ns
failing setup endpoints             12              4
hold WNS, all modes and corners     -0.008 ns       +0.115 ns
slew misses at slow                 81              5
capacitance misses at slow          16              1
port skew at slow                   0.311 ns        0.233 ns
register latency at slow            2.79 ns         2.76 ns
clock slew at typical               49 ps           54 ps
SRAM lead at slow                   0.98 to 1.19 ns 0.92 to 1.19 ns
hold cells reaching an SRAM pin     56              70
DRC markers                         444,780         0
LVS faults                          663,596         0
static IR drop, VDD and VSS         1.80%, 2.65%    0.37%, 0.21%
power (workload, typical)           57.9 mW         57.3 mW
cell area                           866,418 um2     872,512 um2
utilization                         45.92%          46.02%
cells placed                        53,414          53,777
==================================  ==============  ==============

Lock, design, bench, coverage, mutants, gate simulation, size, structure,
equivalence, rtl, crossings, placement, macros, grid, antenna, routing,
power, IR drop, parasitics, corners, clocks, constrained, exceptions, sdc,
DRC, LVS and goals passed. The equivalence with the RTL rests on 20,000
random cycles for 476 of 21,873 compare points in the coefficient
generator's multipliers, as the check notes. DRC ran without the density
rules, which the configuration does not ask for.

3 Own Checks
============

The project's checks passed on the same database, and each rejected its bad
input.

::

   PASS utilization: 46.02% (cells 872512 um2, macros 1951331 um2, core 6135978 um2), window 45.5 to 46.5%
   PASS clocks at slow: 13 SRAM clock leads 0.924 to 1.186 ns on the clk register mean 2.758 ns
   PASS scan shift: 8 chains, 5887 flops, 1724 cycles

4 Cause and Next
================

Every setup miss is ``scan_en`` to the SCE pin of a cloned clock gate. The
enable tree was built by repair as a plain buffer tree, and its far branches
reach some gates 0.1 ns late for the 25% budget of the port. The slew and
capacitance misses are on the column write data of buffer A, whose repair
buffers were placed on estimates that miss the detours of the channels. The
next pass builds the ``scan_en`` tree like the register tree, one for each
clock, and repairs the write-data nets with the margin that the extracted
routes need.
