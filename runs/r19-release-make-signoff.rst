.. ----------------------------------------------------------------
.. r19-release-make-signoff.rst  Release 1.0: one make signoff of 1001101
.. ----------------------------------------------------------------

==============================================================
R19 Release 1.0: One make signoff of the Base, Erasure and Final
==============================================================

1 Run
=====

``make signoff`` ran once, without a stop and without a hand-started step,
in a new clone of commit 1001101 with an empty build folder, on a machine
of 15 cores and 47 GB. It built the base, both ECOs on the routed base and
the views of every revision, ran each configuration's whole sign-off at the
release bars (``signoff run --release``) as soon as that revision's views
were built, beside the next ECO, and then ran the revision's own checks.
Make ended with status 0. Times are the modification times of each stage's
output in the build folder:

==========  ===================================================================
Time        Event
==========  ===================================================================
09:54       start of ``make signoff``, empty build folder
12:00       base GDS; views of the base at three corners by 12:04
12:04       base: release sign-off run starts; erasure ECO goes on beside it
12:36       base: SIGNOFF PASS; own checks and their bad inputs passed by 12:48
12:58       erasure ECO's GDS; views by 13:01; erasure: release sign-off run
            starts; rounding ECO goes on beside it
13:32       erasure: SIGNOFF PASS; own checks passed by 13:42
13:36       rounding ECO's GDS; views by 13:39; rounding: release sign-off run
            starts
14:07       rounding: SIGNOFF PASS
14:15       rounding: own checks passed; make ends with status 0
==========  ===================================================================

The run took 4 h 21 min, within the six hours the release allows. The base
flow took 2 h 06 min to its GDS, the erasure ECO 58 min and the rounding ECO
35 min, each ECO beside the previous revision's sign-off run; the views took
3 to 4 min a revision. Each sign-off run took 28 to 32 min at 7 threads, of
which DRC, with the kit's main rules, took 26 to 31 min.

2 Result
========

.. code-block:: text

   SIGNOFF PASS ici_canceller: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ici_canceller_erasure: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ici_canceller_rounding: 31 passed; not applicable: rebuilt, levels, faults
   == sign-off summary
   base: 11 passed, 0 failed
   erasure: 8 passed, 0 failed
   rounding: 7 passed, 0 failed

Each ``report.json`` is marked as a release (``"release": true``) and lists
nothing under ``not_run``. ``signoff/pending`` is empty, the ``record``
check held every figure to within 2% of ``runs/signoff.csv``, and DRC left
out the kit's extra rules, as at every release of over 10,000 cells (``note:
the kit's extra rules were not run: this is a release of over 10,000
cells``).

Every figure in the three reports equals R18's to the last digit, apart from
the RTL simulation's run time: setup +0.171 / +0.167 / +0.166 ns and hold
+0.114 / +0.091 / +0.091 ns, cell area 862,350 / 866,450 / 868,914 um2,
power 57.29 / 57.60 / 57.66 mW, for base / erasure / final. Sign-off's ECO
counts: erasure 298 cells added, 73 removed, 2 resized, 1 moved; rounding
415 added, 128 removed, 0 resized, 0 moved; each limit 527. The ECO stages'
summaries read 473 and 510 nets rerouted.

The own checks, with their lines equal to R18's:

.. code-block:: text

   PASS scan shift: 8 chains, 5887 flops, 1724 cycles                       (base)
   PASS scan shift: 8 chains, 5919 flops, 1734 cycles                       (erasure)
   PASS scan shift: 8 chains, 5921 flops, 1734 cycles                       (final)
   PASS utilization: 45.86% / 45.92% / 45.96%, window 45.5 to 46.5%
   PASS clocks at slow: 13 SRAM clock leads 0.936 to 1.149 ns on the clk register mean 2.750 ns (base)
   PASS clocks at slow: 13 SRAM clock leads 0.937 to 1.150 ns on the clk register mean 2.752 ns (final)
   PASS reserves: every group keeps its reserve at slow, on each revision's sign-off SPEF
   PASS pin monitors: 11 / 12 / 12 runs with the monitors bound
   PASS eco-leaves at slow: 9 leaves with 32 of the 32 new flops, every register on them within the start's register window
   PASS eco-leaves at slow: 1 leaves with 2 of the 2 new flops, every register on them within the start's register window

The bad inputs of the scan, utilization, clock-lead, reserve and pin checks
were rejected on the base, and the leaf check's bad case on the erasure
revision. The log of every own check and bad input on each revision equals
R18's, line for line, once lines of run time, tool banner and warning are
left out.

The DEF and netlist of each revision equal R18's apart from their date
lines. The GDS files differ from R18's in their header's time stamp; their
geometry was not compared.

3 What this run shows and what it does not
==========================================

One invocation of ``make signoff`` from a clean checkout built every
revision and gave SIGNOFF PASS for every configuration at the release bars,
with every own check passing, in 4 h 21 min. This is the release run of
release 1.0, at commit 1001101.

Not run in R19: the kit's extra DRC rules, which the release bars leave out
(they passed on all three revisions in R16 and on the base and final
revisions in R17), and the own checks' bad inputs on the erasure and final
revisions other than the leaf check's.

4 Hand-off and picture
======================

``make handoff`` ran on this build after the run (14 s) and wrote, for the
base and the final revision, the GDS, LEF, netlist, Liberty and SPEF at the
slow, typical and fast corners, both modes' SDC and the pin order under
``build/handoff/``.

The layout picture drawn by ``scripts/layout_png.py`` from this run's final
database equals the committed ``runs/layout.png`` byte for byte.
