.. ----------------------------------------------------------------
.. r21-release-make-signoff.rst  Release 1.0.1: one make signoff of 72108fc
.. ----------------------------------------------------------------

================================================================
R21 Release 1.0.1: One make signoff of the Base, Erasure and Final
================================================================

1 Run
=====

``make signoff`` ran once, without a stop and without a hand-started step,
in a new clone of commit 72108fc with an empty build folder, on a machine of
15 cores and 47 GB. The commit holds the bench that starts every run from
random values, with its scan-mode phase, and the sign-off configuration that
times with the kit's cell library (R20). Make ended with status 0. Times are
the modification times of each stage's output in the build folder:

==========  ===================================================================
Time        Event
==========  ===================================================================
18:33       start of ``make signoff``, empty build folder
20:21       base GDS; views of the base at three corners by 20:23
20:23       base: release sign-off run starts; erasure ECO goes on beside it
20:49       base: SIGNOFF PASS; own checks and their bad inputs done by 20:58
21:06       erasure ECO's GDS; views by 21:09; erasure: release sign-off run
            starts; rounding ECO goes on beside it
21:32       erasure: SIGNOFF PASS; own checks passed by 21:39
21:35       rounding ECO's GDS; views by 21:38; rounding: release sign-off run
            starts
22:02       rounding: SIGNOFF PASS
22:09       rounding: own checks passed; make ends with status 0
==========  ===================================================================

The run took 3 h 36 min. The base flow took 1 h 48 min to its GDS against
2 h 06 min in R19, on the same machine with less beside it. Every stage
figure of the flow equals R19's.

2 Result
========

.. code-block:: text

   SIGNOFF PASS ici_canceller: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ici_canceller_erasure: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ici_canceller_rounding: 31 passed; not applicable: rebuilt, levels, faults
   == sign-off summary
   base: 10 passed, 0 failed, missed as listed in signoff/pending: check-reserves
   erasure: 8 passed, 0 failed
   rounding: 7 passed, 0 failed

Each ``report.json`` is marked as a release and lists nothing under
``not_run``. The ``record`` check held every figure to within 2% of
``runs/signoff.csv``, which still holds release 1.0's figures, read with the
older cell library. DRC left out the kit's extra rules, as at every release
of over 10,000 cells. The gate-level runs passed every bench run on both
netlists of each revision, from three random starts and from all ones.

The figures below set R21 beside R19. Only those that depend on the cell
library moved, because sign-off now reads the kit's release 0.1.4 in place
of the platform's 0.1.3 (R20, section 3).

=======================  ==============================  ==============================
Figure                   R19, base / erasure / final     R21, base / erasure / final
=======================  ==============================  ==============================
setup slack              +0.171 / +0.167 / +0.166 ns     +0.083 / +0.020 / +0.020 ns
hold slack               +0.114 / +0.091 / +0.091 ns     +0.079 / +0.057 / +0.057 ns
power                    57.29 / 57.60 / 57.66 mW        58.16 / 58.47 / 58.54 mW
IR drop, worst rail      0.37 / 0.38 / 0.38%             0.38 / 0.38 / 0.38%
port skew                0.223 / 0.223 / 0.224 ns        0.223 / 0.223 / 0.224 ns
cell area                862,350 / 866,450 / 868,914     862,350 / 866,450 / 868,914
ECO counts               298/73/2/1, 415/128/0/0         298/73/2/1, 415/128/0/0
=======================  ==============================  ==============================

The flow's own routed timing now reads what sign-off reads: +0.083 ns on the
base and +0.020 ns after each ECO.

The own checks printed the lines of R19 but for these:

.. code-block:: text

   FAIL reserves: 1 of 3 groups below their reserve at slow                 (base)
   loop_cycle_b    44 registers  slack  0.458 ns  reserve 0.50 ns  MISSED
   PASS pin monitors: 11 / 12 / 12 runs with the monitors bound, each from a random start

The reserve miss on the base stands in ``signoff/pending``, and make reports
it as a listed miss. The bad inputs of the scan, utilization, clock-lead,
reserve and pin checks were rejected on the base, and the leaf check's bad
case on the erasure revision.

The DEF and netlist of each revision equal R19's apart from their date
lines. The GDS geometry was not compared.

3 What this run shows and what it does not
==========================================

One invocation of ``make signoff`` from a clean checkout built every
revision and gave SIGNOFF PASS for every configuration at the release bars,
with every own check and bad input passing but the listed reserve miss, in
3 h 36 min. This is the release run of release 1.0.1, at commit 72108fc. The
layout is release 1.0's.

Not run in R21: the kit's extra DRC rules, which the release bars leave out,
the own checks' bad inputs on the erasure and final revisions other than the
leaf check's, and a record run that would write the new figures to
``runs/signoff.csv``.

4 Hand-off and picture
======================

``make handoff`` ran on this build after the run (10 s) and wrote the views
of the base and the final revision under ``build/handoff/``. The layout
picture drawn by ``scripts/layout_png.py`` from this run's final database
equals the committed ``runs/layout.png`` byte for byte.
