.. ----------------------------------------------------------------
.. r12-committed-flow-signoff.rst  Whole sign-off run of the committed flow
.. ----------------------------------------------------------------

==================================================
R12 Whole Sign-off Run of the Committed Flow
==================================================

1 Run
=====

The layout of this run was built by ``make final`` with the flow scripts of
commit cfbadfa. Every stage stamp of the build holds the hashes of exactly
those scripts, settings and constraints, and of the RTL of commit 3a4fed9.
The repair stage on the extracted routes buffers SRAM inputs from 0.45 ns of
slew in the channels that they reach, and SRAM outputs and weak drivers from
55 fF and 0.27 pF beside the driver, and routes the touched nets again. A copy
of the final database was judged by the whole ``signoff run`` with an empty
pending list, and the own checks ran on the same copy. The run compared its
figures with those that R10 recorded in ``runs/signoff.csv``.

2 Result
========

The whole run gave SIGNOFF PASS. Every one of its 30 checks passed, and
frozen, rebuilt, levels and faults had nothing to judge. Some of its lines
are quoted below.

::

   PASS  electrical   19 of 19 items passed, 95 s
   PASS  slack        42 of 42 items passed, 98 s
   PASS  clocks       16 of 16 items passed, 167 s
   PASS  lvs          10 of 10 items passed, 631 s
   PASS  drc          3 of 3 items passed, 2411 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ici_canceller: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures before and after are given below.

==================================  ==============  ==============
Figure                              R10             R12
==================================  ==============  ==============
setup WNS at slow                   +0.380 ns       +0.372 ns
hold WNS, all modes and corners     +0.116 ns       +0.111 ns
slew misses at slow                 0               0
capacitance misses at slow          1               0
port skew at slow                   0.244 ns        0.244 ns
register latency at slow            2.77 ns         2.77 ns
SRAM lead at slow                   0.95 to 1.14 ns 0.94 to 1.13 ns
hold cells                          1,496           1,496
hold cells reaching an SRAM pin     65              65
decision loop slack, cycles A, B    1.16, 0.70 ns   1.12, 0.71 ns
static IR drop, VDD and VSS         0.34%, 0.20%    0.34%, 0.20%
power (workload, typical)           57.4 mW         57.4 mW
cell area                           877,796 um2     878,257 um2
utilization                         46.11%          46.11%
==================================  ==============  ==============

The decision-loop slacks come from an own STA session on the database with
sign-off's slow SPEF and ``constraints/func.sdc``.

3 Own Checks
============

The project's checks passed on the same database, and each rejected its bad
input.

::

   PASS utilization: 46.11% (cells 878257 um2, macros 1951331 um2, core 6135978 um2), window 45.5 to 46.5%
   PASS clocks at slow: 13 SRAM clock leads 0.940 to 1.134 ns on the clk register mean 2.761 ns
   PASS scan shift: 8 chains, 5887 flops, 1724 cycles

``make views`` wrote the abstract and the slow and fast Liberty models and
SPEF of this database.

4 What Was Not Run
==================

This run judged a copy of a layout built in the working build folder, not a
``make signoff`` from a clean checkout, which rebuilds every stage and takes
about two and a half hours. The design counts as signed off only after such
a run gives SIGNOFF PASS and the own checks pass. DRC ran without the
density rules, which the configuration does not ask for.
