.. ----------------------------------------------------------------
.. r26-release-1.1.rst  Release 1.1: one make signoff of 40e440e
.. ----------------------------------------------------------------

=====================================================================
R26 Release 1.1: One make signoff of the Base, Erasure, Final and g16
=====================================================================

1 Run
=====

``make signoff`` ran once, without a stop and without a hand-started step,
in a new clone of commit 40e440e with an empty build folder, on a machine of
15 cores and 47 GB. The commit holds the STATUS mend, the routed clock balance
and last-stage setup repair, the ECO route's diode renumbering and the grade,
and ``runs/signoff.csv`` with the figures of R25. Make ended with status 0.
Times are the modification times of each stage's output:

==========  ===================================================================
Time        Event
==========  ===================================================================
15:21       start of ``make signoff``, empty build folder
16:20       base GDS; views by 16:21; base sign-off run starts
16:38       base: SIGNOFF PASS; own checks and their bad inputs done by 16:44
16:41       grade's GDS; views by 16:42; grade's sign-off run starts
16:51       erasure ECO's GDS; views by 16:52
17:00       rounding ECO's GDS; views by 17:01
17:11       erasure: SIGNOFF PASS
17:18       rounding and grade: SIGNOFF PASS
17:21       own checks of every revision done; make ends with status 0
==========  ===================================================================

The run took 2 h 00 min. ``make handoff`` wrote the views of the base, the
final revision and the grade under ``build/handoff/`` in 5 s afterwards.

2 Result
========

.. code-block:: text

   SIGNOFF PASS ici_canceller: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ici_canceller_erasure: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ici_canceller_rounding: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ici_canceller_g16: 30 passed; not applicable: frozen, rebuilt, levels, faults
   == sign-off summary
   base: 11 passed, 0 failed, missed as listed in signoff/pending: check-reserves
   erasure: 8 passed, 0 failed
   rounding: 7 passed, 0 failed
   g16: 7 passed, 0 failed

Each ``report.json`` is marked as a release and lists nothing under
``not_run``. The record check held every figure to within 2% of
``runs/signoff.csv``, which R25 wrote. DRC left out the kit's extra rules, as
the release bars do on a block of over 10,000 cells. The gate-level runs
passed every bench run on both netlists of each configuration, from three
random starts and from all ones.

The table gives the sign-off figures and the own checks of each
configuration.

============================  ===========  ===========  ===========  ===========
Figure                        Base         Erasure      Final        Grade g16
============================  ===========  ===========  ===========  ===========
setup slack                   +0.042 ns    +0.045 ns    +0.045 ns    +0.139 ns
hold slack                    +0.033 ns    +0.034 ns    +0.033 ns    +0.082 ns
power                         59.13 mW     59.47 mW     59.52 mW     69.11 mW
static IR drop, worst rail    0.39%        0.39%        0.39%        1.36%
port skew                     0.162 ns     0.164 ns     0.163 ns     0.089 ns
``clk`` register spread       0.309 ns     0.311 ns     0.311 ns     0.160 ns
SRAM clock lead at slow       0.991-1.168  0.996-1.169  0.997-1.169  0.950-1.079
utilization                   45.89%       45.96%       45.99%       46.43%
scan flops                    5,887        5,919        5,921        5,958
loop cycles A / B             0.358/1.220  0.360/1.141  0.360/1.141  0.445/2.693
formatter FIFO write          3.232 ns     3.229 ns     1.562 ns     2.600 ns
coverage, lines / branches    99.77/99.67  99.77/99.68  99.77/99.68  99.78/99.68
mutants, all / control        100% / 90%   100% / 90%   100% / 90%   100% / 90%
DRC, LVS                      0, clean     0, clean     0, clean     0, clean
============================  ===========  ===========  ===========  ===========

The register spreads are the sign-off command's ``clock_skew_ns``, which
agrees with the clock check's figure to 1 ps. Only the base misses a reserve, 0.358 ns in
cycle A of the decision loop against 0.5 ns, and that miss stands in
``signoff/pending``. The erasure ECO left cycle A at 0.360 ns.

3 Rebuilt layouts
=================

The DEF of each configuration equals the DEF of R25's working build of the
same configuration byte for byte, so the figures that R25 recorded are
those of these layouts:

===========  ==================  ==================
Revision     DEF, SHA-256 start  netlist, SHA-256
===========  ==================  ==================
base         d5795b6e9be467df    951a7f3a687528c6
erasure      1bfe3d16374d9124    -
final        cfee16c50e33a019    -
g16          76835bcb186d7638    -
===========  ==================  ==================

The erasure, final and grade netlists were not compared. R21's build of
release 1.0.1 was not compared, since its build folder went with the machine
it ran on and the STATUS mend changes every layout.

4 What this run shows and what it does not
==========================================

One invocation of ``make signoff`` from a clean checkout built every
configuration and gave SIGNOFF PASS for each at the release bars, with every
own check and bad input passing but the listed reserve miss, in 2 h 00 min.
This is the release run of release 1.1, at commit 40e440e.

Not run in R26: the kit's extra DRC rules, which the release bars leave out.
They ran on R25's build of the grade, whose DEF this run reproduced, and
passed with 862 rules (``runs/r25-status-mend-and-routed-clock.rst``), and
were not run on the three release revisions of this layout. The mutant draws
with seeds 2 and 3 ran on the grade only.
