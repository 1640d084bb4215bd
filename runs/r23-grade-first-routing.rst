.. ----------------------------------------------------------------
.. r23-grade-first-routing.rst  Speed grade g16: first routing and sign-off
.. ----------------------------------------------------------------

=====================================================
R23 Speed Grade g16: First Routing and Sign-off Run
=====================================================

1 Run
=====

``make g16`` built the grade from RTL to GDS at 7.690 ns with the kept RTL
changes of R22 and the grade's flow settings: a data slew limit of 1.0 ns,
a buffer on every size-1 flop that drives more than 60 fF, a clustered
reset tree, and the grade's clock tree, whose branches are balanced by
buffer size before delay cells. A whole sign-off run of
``signoff/ici_canceller_g16.toml``, without ``--release`` so that the kit's
extra DRC rules are judged, read a copy of that build.

2 Stages
========

The stage figures are listed below, at the slow corner with 5% OCV.

==================  ===========  ===========  ======  ===========  ===========
Stage               Setup WNS    TNS          Hold    Cells        Utilization
==================  ===========  ===========  ======  ===========  ===========
synthesis           -            -            -       37,221       -
detailed placement  +0.101       0.0          +0.072  51,442       44.83%
clock tree          +0.050       0.0          +0.100  55,400       46.22%
global route        -0.933       -172.9       +0.064  55,400       46.22%
repair              -0.489       -10.5        +0.100  55,624       46.36%
extracted           -0.171       -0.49        +0.027  55,624       46.36%
routed              -0.073       -0.07        +0.065  55,927       46.47%
==================  ===========  ===========  ======  ===========  ===========

At placement, 405 size-1 flops over 60 fF got a buffer, and the reset tree
has 153 buffers, 1,043 sinks, depth 5 and a largest fanout of 8. The tree
stage gave the figures below. The registers arrive more than 1.0 ns after
the SRAM branch without delay on the register root, so the lead is trimmed
by 30 delay cells at SRAM pins. No delay cell stands at a register leaf.

========================  =======================  =======================
Item                      Slow                     Fast
========================  =======================  =======================
``clk`` insertion         2.949 ns                 1.364 ns
``clk`` register spread   0.158 ns                 0.187 ns
``hclk`` insertion        0.837 ns                 0.369 ns
``hclk`` register spread  0.030 ns                 0.008 ns
delay cells               285 in branches, 30 at SRAM pins, none at leaves
hold cells after routing  339, of which 19 reach an SRAM pin
========================  =======================  =======================

The grade's netlist has 633 more cells than the final revision's at
synthesis (7,033 um2), and its placement takes 24,902 um2 more than the
trial of R22, from the partial products, the repair of the shorter period,
the flop-load buffers and the reset tree. The tree stage added 85,484 um2,
against 84,257 um2 in the base of R21. The routed cells take 899,850 um2,
against 868,914 um2 in R21's final revision. Utilization as routed is 46.47%,
inside the window of 45.5 to 46.5%, with 0.03 points to spare.

3 Sign-off
==========

The run failed on two causes.

* Nets named as instances. The flop-load buffers and the reset tree's
  buffers were named by insert_buffer and by the tree builder so that some
  nets carry the name of an instance. The netlist then does not read
  (``Cannot add cell `\flop_load26039'``), which stopped rtl, structure,
  crossings, equiv, power, ir and the gate-level runs, and sign-off's
  extraction lost 548 of those nets (parasitics). The final stage now
  renames such a net with the suffix ``_net`` before the netlist is
  written.
* One setup miss of 0.073 ns, from SRAM ``g_bank[4]`` to its capture flop
  ``bank_data[478]``. The path's NAND2 drives 97 fF at 0.59 ns slew. The kit
  has no larger size of that NAND2 or of the O21AI behind it, so a repair
  by sizing alone changed nothing. The last stage of the grade now repairs
  setup on the extracted wires with sizing and buffers, and reroutes only
  the touched nets.

Every other group passed: lock, design, size, bench (16 items), placement,
antenna, grid, coverage, electrical, corners, macros, exceptions,
constrained, clocks (16 items), sdc, routing, mutants and LVS. Hold passed
at every corner in both modes. DRC is reported in section 4.

4 Second sign-off run (R24)
===========================

Commit 9df0236 reran only the last two stages of the build, since only
their scripts changed. The last stage buffered one net, the NAND2 output of
the SRAM capture path, and routed it again, and the final stage renamed 548
nets. The routed figures and the sign-off run with ``--release`` on a copy of
that build are listed below.

==========================  ==========================================
Item                        R24
==========================  ==========================================
setup WNS, slow, ``func``   +0.015 ns
hold WNS                    +0.065 ns (fast corner)
utilization                 46.49% (``make check-utilization``)
scan                        8 chains, 5,958 flops (``make check-scan``)
loop cycles A and B         +0.422 / +2.614 ns (``make check-reserves``)
formatter FIFO write        +2.415 ns
views                       same cell, size, 217 pins and shapes as the
                            final revision of R21 (``make check-views``)
SRAM clock lead             0.944 to 1.108 ns
``clk`` spread as routed    0.497 ns slow, 0.217 ns fast, against 0.2 ns
pin monitors                12 runs passed, loop monitor included
==========================  ==========================================

The tree stage's spread of 0.158 ns at slow rose to 0.497 ns once the
clock nets were routed and extracted, so the own clock check fails for the
grade. The release's tree went from 0.31 to 0.42 ns in the same step. The
cause on the routed clock nets was not traced in this run.

The sign-off run ended as below. Every group passed but the record
check, which has no row of the grade in ``runs/signoff.csv`` to hold its
figures to. DRC left out the kit's extra rules, as the release bars do on a
block of over 10,000 cells.

.. code-block:: text

   SIGNOFF FAIL ici_canceller_g16 (not signed off): 29 passed; failed: record;
   not applicable: frozen, rebuilt, levels, faults
   record: runs/signoff.csv has no row for ici_canceller_g16: run once with
   --record, and commit it

==========================  ==========================================
Figure                      R24
==========================  ==========================================
power                       69.77 mW, 27.51 mW in the clock tree
static IR drop              0.72% (8.6 mV)
port skew                   0.272 ns
DRC                         0 violations
mutants                     100% of all, 90% of control
==========================  ==========================================

The run without ``--release`` on R23's copy, which judges the kit's extra
DRC rules, had not ended when this record was written.
