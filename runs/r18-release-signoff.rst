.. ----------------------------------------------------------------
.. r18-release-signoff.rst  Release sign-off of base, erasure and final
.. ----------------------------------------------------------------

============================================================
R18 Release Sign-off of the Base, Erasure and Final Revisions
============================================================

1 Run
=====

``make signoff`` ran in a new clone of commit d47ddaf with an empty build
folder, on a machine of 15 cores and 47 GB. It built the base, both ECOs and
the views of every revision without a stop. That commit asked signoff for
its release bars (``--release``) together with ``--record``, which signoff
refuses: each sign-off run stopped at once with ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``,
and the own checks that read sign-off's parasitics failed for want of them
(make exited with status 2).

Commit 370e53a drops ``--record`` from ``make signoff``; it changes no
input of any build stage. Each revision's step of that ``make signoff``,
``make signoff-revision-R SIGNOFF_FLAGS=--release`` (its sign-off run, then
its own checks), was then run on the same build as soon as the first make
had finished with that revision, the base's while the ECOs were still being
built:

==========  ===================================================================
Time        Event
==========  ===================================================================
05:22       start of ``make signoff`` (d47ddaf), empty build folder
07:14       base GDS; views of the base by 07:17, and its sign-off run stops
            at once
07:36       base: release sign-off run and own checks start
08:02       erasure ECO's GDS; views by 08:05
08:03       base: SIGNOFF PASS; own checks and their bad inputs passed by 08:13
08:11       erasure: release sign-off run and own checks start
08:36       rounding ECO's GDS; views by 08:39
08:39       erasure: SIGNOFF PASS; own checks passed by 08:48
08:45       the first make ends (status 2); rounding: release sign-off run and
            own checks start
09:15       rounding: SIGNOFF PASS; own checks passed by 09:22
==========  ===================================================================

The base flow took 1 h 52 min to its GDS, the erasure ECO 48 min and the
rounding ECO 34 min, and the views 3 min a revision. With the release bars a
sign-off run took 27 to 30 min at 7 cores, beside an ECO stage or another
run; its DRC, without the kit's extra rules, took 25 to 28 min, against
about two hours with them in R17. The own checks took 8 to 10 min a
revision. Run in one invocation, the same steps would take about 4 h: the
base, both ECOs and their views in series (3 h 17 min here), then the
rounding revision's sign-off run and own checks.

2 Result
========

.. code-block:: text

   SIGNOFF PASS ici_canceller: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ici_canceller_erasure: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ici_canceller_rounding: 31 passed; not applicable: rebuilt, levels, faults
   base: 11 passed, 0 failed
   erasure: 8 passed, 0 failed
   rounding: 7 passed, 0 failed

Each report is marked as a release (``"release": true`` in
``report.json``). The release bars:

* nothing may be open; ``signoff/pending`` is empty;
* ``record`` holds each configuration's figures to within 2% of
  ``runs/signoff.csv`` (a slack within 2% of the period); all passed, and
  that file did not change;
* DRC runs the kit's main rules and leaves out its extra rules, as at every
  release of over 10,000 cells (``note: the kit's extra rules were not
  run``): 590 KLayout rules, against 862 in R17. The extra rules last ran in
  R17, on the base and final revisions, and passed there.

Every figure equals R16's and R17's: setup +0.171 / +0.167 / +0.166 ns and
hold +0.114 / +0.091 / +0.091 ns, cell area 862,350 / 866,450 / 868,914 um2,
power 57.29 / 57.60 / 57.66 mW, for base / erasure / final. The own checks'
lines equal R17's: scan shift 5,887 / 5,919 / 5,921 flops in 8 chains,
utilization 45.86 / 45.92 / 45.96%, SRAM clock lead 0.936 to 1.149 ns on the
base, and the reserves and pin monitors passed on every revision. The own
checks' bad inputs on the base, and the leaf check's bad case on the erasure
revision, were rejected. The ECO leaf check passed on both changes at both
corners (section 4).

Sign-off's ECO counts against each start database: erasure 298 cells added,
73 removed, 2 resized, 1 moved; rounding 415 added, 128 removed, 0 resized, 0 moved; each limit 527. The
ECO stages' own summaries read 473 and 510 nets rerouted, and setup
+0.020 ns and hold +0.057 ns in the flow's own extraction, as in R16 and
R17.

3 What this run shows and what it does not
==========================================

The build stages ran once, from an empty folder, without a stop, and every
configuration passed sign-off at the release bars with every own check.
The sign-off steps were started by hand with the flag of commit 370e53a, not
by one invocation of ``make signoff``; one such invocation, at 370e53a or
later, has not been run.

4 Clock leaves of the new flops
===============================

``make check-eco-leaves`` on each change, with the sign-off parasitics of
the revision and of its start. The lines equal R17's. Slow corner:

.. code-block:: text

   erasure: clk register window 2.527 to 2.906 ns at the start, 2.528 to 2.906 ns now
   leaf                     clock  old  new  old min  old max  new min  new max   spread mean chg  result
   clk_leaf_1091_net        clk      2    6    2.765    2.768    2.768    2.769    0.003    0.027  PASS
   clk_leaf_1146_net        clk      1    7    2.662    2.662    2.665    2.668    0.006    0.030  PASS
   clk_leaf_1147_net        clk      1    1    2.673    2.673    2.673    2.673    0.001    0.011  PASS
   clk_leaf_1148_net        clk      2    6    2.694    2.698    2.699    2.700    0.006    0.021  PASS
   clk_leaf_1156_net        clk      2    3    2.652    2.655    2.654    2.654    0.002    0.019  PASS
   clk_leaf_1164_net        clk      2    1    2.636    2.637    2.637    2.637    0.001    0.009  PASS
   clk_leaf_1180_net        clk      1    1    2.622    2.622    2.622    2.622    0.000    0.005  PASS
   clk_leaf_1304_net        clk      2    4    2.756    2.757    2.758    2.758    0.002    0.023  PASS
   clk_leaf_1316_net        clk      1    3    2.682    2.682    2.683    2.684    0.003    0.017  PASS
   PASS eco-leaves at slow: 9 leaves with 32 of the 32 new flops, every register on them within the start's register window

   rounding: clk register window 2.528 to 2.906 ns at the start, 2.528 to 2.912 ns now
   clk_leaf_891_net         clk      6    2    2.856    2.857    2.857    2.858    0.002    0.018  PASS
   PASS eco-leaves at slow: 1 leaves with 2 of the 2 new flops, every register on them within the start's register window

At the fast corner every leaf passed too: the erasure leaves' registers
arrive at 1.125 to 1.199 ns and the rounding leaf's at 1.203 to 1.204 ns,
inside the start windows of 1.084 to 1.222 and 1.084 to 1.223 ns.

5 Hand-off and picture
======================

``make handoff`` ran on this build and wrote, for the base and the final
revision, the GDS, LEF, netlist, Liberty and SPEF at the three corners, both
modes' SDC and the pin order under ``build/handoff/``.

The layout picture drawn from this run's final database by
``scripts/layout_png.py`` equals the committed ``runs/layout.png`` byte for
byte.
