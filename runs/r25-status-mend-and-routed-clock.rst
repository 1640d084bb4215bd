.. ----------------------------------------------------------------
.. r25-status-mend-and-routed-clock.rst  STATUS mend, routed clock balance
.. ----------------------------------------------------------------

===========================================================
R25 STATUS Mend, Routed Clock Balance and Last-Stage Repair
===========================================================

1 Run
=====

The bin writer now keeps a buffer filling until the sequencer marks it
busy, so STATUS never reads a complete symbol's buffer as free. The change
touches the base RTL, so every revision and the speed grade were built
again from RTL. The first build, a ``make signoff-release`` of commit
d83df34 in a new clone, was stopped once its first results came in:

.. code-block:: text

   FAIL  slack  41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.029658 ns (at least 0),
         u_combiner.g_gain_unit[0].select_im$_DFF_PN0_/Q to
         u_combiner.g_gain_unit[0].g_second.second_im[17]$_DFF_P_/D

   g16  5_route  setup wns -0.126  tns -0.163  hold wns 0.099

The base path was launched at 3.030 ns and captured at 2.457 ns, early and
late clocks with 5% OCV, against a mean register arrival near 2.7 ns. The
grade's worst path, from ``tap_im[6]`` to ``product_ri[0][27]`` in the
coefficient generator, had 0.33 ns between its launch and capture clocks,
and the grade's setup buffer of R23 had added a stage to it without
shortening it.

2 Routed clock spread
=====================

Every register's clock arrival was compared between the tree stage's
placement estimate and the flow's extraction of the routed grade. The two
agree on the mean but not on the order of the registers:

============================================  ==================
Figure                                        Grade, routed
============================================  ==================
``clk`` register spread, placement estimate   0.135 ns
``clk`` register spread, global routes        0.210 ns
``clk`` register spread, extracted            0.364 ns
correlation of the two arrivals               0.22
mismatch per tree stage, standard deviation   8.5 ps
largest mismatch of one stage                 +73 / -49 ps
tree depth, insertion at slow                 18 stages, 2.8 ns
============================================  ==================

No single net or buffer size accounts for the spread. It grows with the
depth of the tree from the detours and layer choices of each routed clock
net, which no estimate before routing can see. The tree is therefore
balanced once more on the extracted wires.

3 Fixes
=======

``flow/clock_balance.tcl`` times the routed build at the slow corner with
its extraction, and sizes tree buffers one step at a time: up on the paths
of the latest registers, down on those of the earliest, keeping the move
that most reduces the registers' squared excess over a band of the goal's
width. A move that costs the worst setup slack is undone. The resized
buffers are legalized with every other cell locked, and only their nets are
routed again. ECOs keep the tree. The goal is 0.30 ns for the release, the
spread that its tree stage estimates, and 0.14 ns for the grade, whose
window is 0.2 ns.

The last stage now repairs setup on every build. Each short path gets a
buffer on its net with the slowest transition. Where some loads of that net
keep 0.1 ns of slack, the buffer takes those, so the short path loses load
without a stage; otherwise the weak driver drives the buffer alone. In the
grade it buffered the AOI of ``_37122_`` (0.556 ns slew on 40 fF).

The erasure ECO's route crashed in the antenna repair:

.. code-block:: text

   [INFO GRT-0012] Found 20 antenna violations.
   Signal 11 received
    2# odb::dbInst::getBBox()
    3# grt::RepairAntennas::setDiodeLoc(...)

The repair names its diodes ``ANTENNA_<n>`` from a count of the diodes in
the database. The patch had removed two of the base's 347 diodes, so the
first new name was one still in use and the tool's cell creation failed.
The ECO route now moves the highest diode numbers into the gaps before its
first detailed route.

In the same run, the ``ahb`` run's STATUS sweep left 21 quarter-cycle steps
unread on the unmutated RTL under ``--seed 2`` of the mutants, whose start
state differs. The sweep now aims up to 32 more points at the middle of the
steps still unread, and judges coverage as before.

4 Results
=========

The table gives the flow's own figures of the routed builds, at the slow
corner with 5% OCV.

=========================  ===================  ===================
Figure                     Base                 Grade g16
=========================  ===================  ===================
spread before balance      0.404 ns             0.363 ns
spread after, extracted    0.309 ns             0.160 ns
buffers resized            8                    91
setup buffers              0                    1
setup WNS                  +0.042 ns            +0.145 ns
hold WNS                   +0.033 ns            +0.082 ns
=========================  ===================  ===================

The sign-off command's figures of the same builds, from ``--record`` runs of
the checks that give the recorded figures (those of ``make signoff-record``,
each configuration in a run of its own on four cores), are
below. They renew every row of ``runs/signoff.csv`` and add the grade's.
Each run passed its 13 checks.

=================  ==========  ==========  ==========  ==========
Figure             Base        Erasure     Final       Grade g16
=================  ==========  ==========  ==========  ==========
setup slack        +0.042 ns   +0.045 ns   +0.045 ns   +0.139 ns
hold slack         +0.033 ns   +0.034 ns   +0.033 ns   +0.082 ns
power              59.13 mW    59.47 mW    59.52 mW    69.11 mW
utilization        45.89%      45.96%      45.99%      46.43%
cell area (um2)    864,647     868,521     870,907     897,402
=================  ==========  ==========  ==========  ==========

With the sign-off command's parasitics, the grade's own clock check gave a
``clk`` register spread of 0.160 ns at slow and 0.147 ns at fast, against its
0.2 ns window, and SRAM clock leads of 0.950 to 1.079 ns. The base's reserve
check gave 0.358 ns in cycle A of the decision loop and 1.220 ns in cycle B,
so the listed miss of the reserve moved from cycle B to cycle A.

The builds were made in a working folder while the scripts changed. The
base's tree, repair and routing stages ran with the scripts of commit
c2675f3 but for two parts that they do not reach: its last stage found no
short path, so the setup repair's choice of net did not run, and its
database had no gap in the diode numbers. Both ECOs and the grade's last
stage ran with the scripts of that commit.

A run of the grade's configuration without ``--release``, with ``--only
drc``, judged the kit's extra rules on the same build of the grade:

.. code-block:: text

   PASS  drc  3 of 3 items passed, 2706 s
   deck: ran 862 KLayout rules

The mutant draws of the grade with ``--seed 2`` and ``--seed 3`` ran on the
sources of commit c2675f3 and caught 28 of 30 and 19 of 20 in control logic,
and 30 of 30 and 19 of 20. The survivors lie in ``clock_gate`` and
``sram_512x64``.

5 Not run
=========

LVS, gate-level simulation, coverage and the own checks other than the two
above were not run on these builds, nor DRC on the release revisions. They
run in the release run that follows.
