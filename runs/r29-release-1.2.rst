.. ----------------------------------------------------------------
.. r29-release-1.2.rst  Release 1.2: one make signoff of 12092a3
.. ----------------------------------------------------------------

=====================================================================
R29 Release 1.2: One make signoff of the Base, Erasure, Final and g16
=====================================================================

1 Run
=====

``make signoff`` ran once, without a stop and without a hand-started step,
in a new clone of commit 12092a3 with an empty build folder, on a machine of
15 cores and 47 GB. The commit holds the decision loop's clock branch and lag
(R27), the grade's net names and the SPEF guard (R28), and
``runs/signoff.csv`` with the figures of R25. Make ended with status 0. Times
are the modification times of each stage's output:

==========  ===================================================================
Time        Event
==========  ===================================================================
23:13       start of ``make signoff``, empty build folder
00:00       base GDS; views by 00:01; base sign-off run starts
00:16       base: SIGNOFF PASS; own checks and their bad inputs done by 00:22
00:21       erasure ECO's GDS and views
00:37       grade's GDS; views by 00:38
00:38       rounding ECO's GDS and views
00:39       erasure: SIGNOFF PASS; own checks done by 00:44
00:54       grade: SIGNOFF PASS
00:55       rounding: SIGNOFF PASS
00:59       own checks of every revision done; make ends with status 0
==========  ===================================================================

The run took 1 h 46 min. ``make handoff`` wrote the views of the base, the
final revision and the grade under ``build/handoff/`` afterwards.

2 Result
========

.. code-block:: text

   SIGNOFF PASS ici_canceller: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ici_canceller_erasure: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ici_canceller_g16: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ici_canceller_rounding: 31 passed; not applicable: rebuilt, levels, faults
   == sign-off summary
   base: 14 passed, 0 failed
   erasure: 9 passed, 0 failed
   rounding: 8 passed, 0 failed
   g16: 8 passed, 0 failed

Each ``report.json`` is marked as a release and lists nothing under
``not_run``. The record check held every figure to within 2% of
``runs/signoff.csv``, which R25 wrote. DRC left out the kit's extra rules, as
the release bars do on a block of over 10,000 cells. ``signoff/pending`` has
no row, and the own checks passed without a listed miss.

The table gives the sign-off figures and the own checks of each
configuration.

============================  ===========  ===========  ===========  ===========
Figure                        Base         Erasure      Final        Grade g16
============================  ===========  ===========  ===========  ===========
setup slack                   +0.128 ns    +0.040 ns    +0.040 ns    +0.039 ns
hold slack                    +0.100 ns    +0.010 ns    +0.010 ns    +0.019 ns
power                         59.03 mW     59.41 mW     59.45 mW     69.24 mW
static IR drop, worst rail    0.37%        0.38%        0.38%        0.59%
port skew                     0.284 ns     0.283 ns     0.283 ns     0.105 ns
``clk`` register spread       0.438 ns     0.433 ns     0.433 ns     0.171 ns
SRAM clock lead at slow       0.955-1.152  0.958-1.160  0.958-1.161  0.892-1.056
utilization                   45.88%       45.94%       45.98%       46.43%
scan flops                    5,887        5,919        5,921        5,958
loop cycles A / B             0.784/0.916  0.748/0.837  0.748/0.837  0.433/2.661
formatter FIFO write          3.198 ns     3.195 ns     1.514 ns     2.652 ns
coverage, lines / branches    99.77/99.67  99.77/99.68  99.77/99.68  99.78/99.68
mutants, all / control        100% / 90%   100% / 90%   100% / 90%   100% / 90%
DRC, LVS                      0, clean     0, clean     0, clean     0, clean
============================  ===========  ===========  ===========  ===========

The release revisions' register spreads include the 0.3 ns by which the loop
gate's registers are clocked late. The grade's spread is within its 0.2 ns.
The ECO revisions' hold slack of 0.010 ns is the smallest of this release.
The check ``check-reserves-listed`` passed on every revision, since no row
lists a missed reserve, and its bad input, a row of 2.0 ns, was rejected:

.. code-block:: text

   FAIL reserves-listed: 2 of 2 loop cycles below the 2.000 ns that signoff/pending lists, at slow

3 Rebuilt layouts
=================

The DEF of each release revision equals R28's byte for byte, and the base's
equals that of R27's trial b. The grade's layout is new, since its nets now
carry parasitics in the flow and its last stage buffered two paths:

===========  ==================  ==================
Revision     DEF, SHA-256 start  netlist, SHA-256
===========  ==================  ==================
base         21edfd1a99091fc0    245b5a52c12a717c
erasure      0637e498bc7f4c4b    -
final        8ae09a6eec503d46    -
g16          61bae70b11b28c58    -
===========  ==================  ==================

The pin cells of integration notes section 2.3 were read from these final
databases. No ECO script became unused: both ECOs ran unchanged on the new
base.

4 What this run shows and what it does not
==========================================

One invocation of ``make signoff`` from a clean checkout built every
configuration and gave SIGNOFF PASS for each at the release bars, with every
own check and bad input passing, in 1 h 46 min. This is the release run of
release 1.2, at commit 12092a3.

Not run in R29: the kit's extra DRC rules, which the release bars leave out,
and the mutant draws with seeds 2 and 3. Both last ran on earlier layouts or
benches, as the README says.
