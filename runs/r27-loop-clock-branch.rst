.. ----------------------------------------------------------------
.. r27-loop-clock-branch.rst  Decision loop on one clock branch
.. ----------------------------------------------------------------

================================================
R27 Decision Loop on One Clock Branch, with Lag
================================================

1 Run
=====

Release 1.1 (R26) kept 0.358 ns in cycle A of the base revision's decision
loop, below both the plan's 0.5 ns and the 0.458 ns that release 1.0.1 had
listed. The own check ``check-reserves-listed``, which holds the loop to the
figure of its ``signoff/pending`` row, was run on R26's base layout and
sign-off parasitics with the row back at 0.458 ns:

.. code-block:: text

   listed figure of check-reserves-base: loop keeps 0.458 ns
   loop_cycle_a    46 registers  slack  0.358 ns  listed  0.458 ns  MISSED  u_slicer.copy_level[24]$_DFFE_PN0P_/Q -> result_u[44]$_DFF_P_/D
   loop_cycle_b    44 registers  slack  1.220 ns  listed  0.458 ns  met  u_slicer.g_part[0].negative$_DFF_P_/Q -> u_slicer.copy_level[5]$_DFFE_PN0P_/D
   FAIL reserves-listed: 1 of 2 loop cycles below the 0.458 ns that signoff/pending lists, at slow

The trials below rebuilt the base from R26's placed database (stages up to
detailed placement, whose inputs the change leaves as they were) in a build
folder of their own, with 8 threads. The loop's slack was read with the
functional constraints on the flow's extraction at slow, which gave R26's
sign-off figures to the picosecond (0.358 and 1.220 ns).

2 Cause
=======

On R26's worst path of cycle A the launch clock reached
``u_slicer.copy_level[24]`` at 2.981 ns and the capture clock reached
``result_u[44]``, behind the loop's clock gate, at 2.632 ns, early and late
with 5% OCV. The two clocks parted at ``clk_level_115``, 0.652 ns from the
port, so 2.3 ns of each clock path was its own. The tree is built by
location, and the loop gate's subtree joined a different branch from the
slicer's ungated registers near the root:

============================================  ==========  ==========
Figure, R26 base, slow                        Cycle A     Cycle B
============================================  ==========  ==========
slack, tree stage, placement estimate         0.832 ns    1.200 ns
slack, routed, before the last stage          0.463 ns    1.125 ns
slack, routed, signed off                     0.358 ns    1.220 ns
capture minus launch clock, with CRPR         -0.266 ns   -0.420 ns
common clock path (CRPR credit)               0.083 ns    0.083 ns
============================================  ==========  ==========

Of the 0.266 ns that cycle A's clocks cost, 0.2 ns was OCV on the two
separate 2.3 ns paths. The rest came from the routed balance, which resized
``clk_repeater_78``, ``clk_repeater_79`` and ``clk_level_102`` from
sg13g2_buf_16 to sg13g2_buf_8 to bring early registers in. All three lie on
the launch side of cycle A only, which moved the launch 0.1 ns later
(2.880 to 2.981 ns). The balance guarded the worst setup slack but not the
loop's reserve. In release 1.0.1 the same tree had happened to favour cycle A
(0.973 ns) at cycle B's cost (0.458 ns).

3 Fixes and trials
==================

The tree stage now hangs both ends of the loop from one branch: the loop
gate's clones, and a buffer in place of a gate for the loop's ungated
registers (``u_slicer.copy_level*``, ``decision_re*``, ``decision_im*``). The
routed balance undoes any move that takes the loop below its reserve. With
that alone (trial a) the loop's clocks cost cycle A only 0.034 ns, with a
common path of 2.27 ns, but cycle A's data path came out 0.12 ns slower than
in R26, and cycle A kept 0.454 ns.

The loop's two cycles share their slack: a later clock at the loop gate's
registers gives cycle A what it takes from cycle B. Trial b therefore clocks
the loop gate's registers 0.3 ns after the loop's ungated ones, with delay
cells in front of each of the seven gate clones, timed at the tree stage.
The routed balance counts those registers without the lag, so that it
neither undoes nor widens it.

==============================================  ===========  ===========  ===========
Figure, base, slow                              R26          Trial a      Trial b
==============================================  ===========  ===========  ===========
loop lag at the tree stage, estimate            -            0.020 ns     0.346 ns
delay cells for the lag                         -            0            14
cycle A / B, tree stage, estimate               0.832/1.200  1.011/1.497  1.256/1.185
cycle A / B, routed, flow extraction            0.358/1.220  0.454/1.331  0.784/0.916
capture minus launch clock in cycle A           -0.266 ns    -0.034 ns    +0.244 ns
setup / hold slack, last stage                  +0.042/0.033 +0.086/0.099 +0.128/0.100
hold cells after routing                        447          404          408
routed balance: resized buffers                 8            6            5
``clk`` register spread, lag taken out          0.309 ns     0.298 ns     0.291 ns
==============================================  ===========  ===========  ===========

Trial b keeps both cycles above the plan's 0.5 ns, with 0.28 ns to spare in
cycle A and 0.42 ns in cycle B. The grade takes the shared branch without the
lag, since it holds every register within 0.2 ns of the others and spends
the loop reserve. A trial of the grade's tree stage from R26's placement
gave a ``clk`` spread of 0.155 ns at the estimate, against 0.132 ns in R26.

4 Not checked here
==================

The trials ran no sign-off command and no ECO. The release run R28 rebuilds
every configuration from RTL and signs each off.
