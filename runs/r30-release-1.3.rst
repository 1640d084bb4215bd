.. ----------------------------------------------------------------
.. r30-release-1.3.rst  Release 1.3: SRAM diodes, one make signoff
.. ----------------------------------------------------------------

==================================================================
R30 Release 1.3: Diodes at the SRAM Pins and the GDS Antenna Check
==================================================================

1 Cause
=======

``check_antennas`` judges a net into an SRAM by the antenna areas of the
SRAM's LEF alone, and the kit's KLayout antenna deck counts a diode or driver
on every layer once any metal joins it to the gate. Read on the GDS, with
the metal and gates inside the SRAMs, and with a diode or driver counted only
from the metal layer that joins it, one net of release 1.2's base broke the
cumulative ratio limit of 200. The base was rebuilt from commit a532911 in a
clone of its own; its DEF equals R29's (SHA-256 21edfd1a99091fc0), and
``make check-antenna-gds`` on its GDS gave:

.. code-block:: text

   FAULT  Ant.b_Metal2      223.400547672  (1511.925, 1868.930) (1512.055, 1869.915) um
   FAULT  Ant.b_Metal2      223.400547672  (1511.925, 1867.330) (1512.055, 1867.890) um
   FAIL antenna-gds: 12 of 12 markers above 220 (largest 223.400547672 on Metal2)

The two markers are gates inside ``u_slicer.u_decision_memory.u_macro``,
2 um beside its pin ``A_ADDR[6]`` and 40 um in from its edge, and the same
net gives the same figure at every layer above Metal2. The run took 16 min on
one core and 2.9 GB.

2 Fix
=====

Before global routing, ``flow/routing.tcl`` places an sg13g2_antennanp beside
each SRAM input that logic drives and beside each cell input that an SRAM
output drives, on the pin's net, and records the pin in the diode's property
``guards``. Inputs held by a tie cell (2,627 of them, mostly the BIST, byte-mask
and delay pins) have the tie cell's junction beside them and get none. After each
repair and in each ECO the diodes follow their pins to new nets, new pins get
their own, and the stage's legalization and incremental routing take them
in. The routed stages and the final stage stop if a guarded pin lacks its
diode. On release 1.2's database that stop reports all 1,897 pins.

The pins are counted in the table below.

=============================  ======
Pins guarded in the base       Count
=============================  ======
SRAM inputs driven by logic    1,065
cell inputs on SRAM outputs    832
=============================  ======

In the development build of the base, the diodes lay a median of 9.7 um from
their pins (Manhattan, centre to centre), 90% within 17.4 um and all within
39.1 um, since the SRAM halo is 5.04 um. The router's own antenna repair
added 255 more diodes to the base over its rounds.

``make check-antenna-gds`` (``scripts/check_antenna_gds.sh``) derives the
stricter deck from the kit's antenna deck at run time, runs it with four
threads on a revision's GDS and lists every marker with its ratio. It fails
on a metal ratio above 220 and on any marker of the deck's other rules, and
prints ratios from 200 to 220 as notes. Its bad input, a gate at the end of
320 um of Metal2 with no diode (``tests/cases/antenna_long_wire.py``), runs in
``make ci`` and with the base's own checks:

.. code-block:: text

   FAIL antenna-gds: 6 of 12 markers above 220 (largest 320.4 on Metal2)

3 Run
=====

``make signoff`` ran once in a new clone of commit 19fabf3 with an empty
build folder, and ``make handoff`` after it.

Times are the modification times of each stage's output:

==========  ===================================================================
Time        Event
==========  ===================================================================
18:52       start of ``make signoff``, empty build folder
20:24       base GDS; views by 20:25; base sign-off run starts
20:28       grade's GDS; views by 20:29
20:43       base: SIGNOFF PASS; own checks and bad inputs done by 21:05
20:50       erasure ECO's GDS and views
21:06       rounding ECO's GDS and views
21:09       erasure: SIGNOFF PASS; own checks done by 21:30
21:23       rounding: SIGNOFF PASS
21:25       grade: SIGNOFF PASS
21:45       own checks of every revision done; make ends with status 2
==========  ===================================================================

The base's GDS came 1 h 32 min after the start, against 47 min in R29. The
machine also ran a CI run and two GDS antenna checks in the first hour, and
the rest of the difference was not traced. The grade's sign-off run waited
for a free slot of make's three until the base's own checks ended. Each GDS
antenna check took 16 to 17 min on one core. ``make handoff`` then wrote the
views of the base, the final revision and the grade, with status 0.

4 Result
========

.. code-block:: text

   SIGNOFF PASS ici_canceller: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ici_canceller_erasure: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ici_canceller_rounding: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ici_canceller_g16: 30 passed; not applicable: frozen, rebuilt, levels, faults
   == sign-off summary
   base: 16 passed, 0 failed
   erasure: 10 passed, 0 failed
   rounding: 9 passed, 0 failed
   g16: 8 passed, 1 failed: check-utilization

The run took 2 h 53 min. Make's status of 2 comes from the grade's
utilization check alone, which ``signoff/pending`` did not yet list.

Each ``report.json`` is marked as a release and lists nothing under
``not_run``. The record check held every figure to within 2% of
``runs/signoff.csv``, which R29's figures fill. DRC left out the kit's extra
rules, as the release bars do on a block of over 10,000 cells.

The table gives the sign-off figures and the own checks of each
configuration.

============================  ===========  ===========  ===========  ===========
Figure                        Base         Erasure      Final        Grade g16
============================  ===========  ===========  ===========  ===========
setup slack                   +0.072 ns    +0.007 ns    +0.007 ns    +0.024 ns
hold slack                    +0.089 ns    +0.014 ns    +0.014 ns    +0.086 ns
GDS antenna, largest ratio    200.55       200.55       200.55       no marker
power                         59.07 mW     59.40 mW     59.46 mW     68.89 mW
static IR drop, worst rail    0.44%        0.45%        0.45%        0.90%
port skew                     0.270 ns     0.271 ns     0.270 ns     0.096 ns
``clk`` register spread       0.423 ns     0.420 ns     0.420 ns     0.181 ns
SRAM clock lead at slow       0.934-1.141  0.939-1.141  0.940-1.142  0.980-1.125
utilization                   46.05%       46.11%       46.15%       46.57%
placed cells                  54,662       54,861       55,145       57,841
cell area (um2)               874,312      877,830      880,227      905,910
scan flops                    5,887        5,919        5,921        5,958
loop cycles A / B             0.833/0.974  0.836/0.863  0.836/0.863  0.405/2.628
formatter FIFO write          3.284 ns     3.280 ns     1.696 ns     2.755 ns
coverage, lines / branches    99.77/99.67  99.77/99.68  99.77/99.68  99.78/99.68
mutants, all / control        100% / 90%   100% / 90%   100% / 90%   100% / 90%
DRC, LVS                      0, clean     0, clean     0, clean     0, clean
============================  ===========  ===========  ===========  ===========

Against R29, the diodes cost the base 0.056 ns of setup slack and 0.011 ns
of hold slack, and the ECO revisions 0.033 ns of setup slack, and added
10,393 um2 of cell area to the base. The release revisions' power moved by
less than 0.1%, and the grade's fell by 0.5%.

The grade's utilization check failed:

.. code-block:: text

   FAIL utilization: 46.57% (cells 905910 um2, macros 1951331 um2, core 6135978 um2), window 45.5 to 46.5%

The grade stood at 46.43% in R29, and its 1,897 diodes at the SRAM pins
take 10,326 um2, 0.17% of the core. The miss stands in ``signoff/pending``
under ``check-utilization-g16``.

The ratio of 200.55 in the three release revisions is one net away from the
SRAMs, at the same place in each, an input of the NAND gate ``_52036_`` of the
base, at Metal3 and every layer above it. The flow's ``check_antennas`` passes it. It lies within the
220 that may stand, and the check prints it as a note.

The DEF of each revision, for a later rebuild to compare:

===========  ==================
Revision     DEF, SHA-256 start
===========  ==================
base         39e9b57a0577a176
erasure      299538bbcace69d3
final        d9f061bfa6c8536b
g16          2ecda56aa8deda3a
===========  ==================

The base's DEF equals that of the development build made from the same
scripts before the commit.

5 What this run shows and what it does not
==========================================

One ``make signoff`` from a clean checkout built every configuration with
the diodes, gave SIGNOFF PASS for each at the release bars, and passed every
own check and bad input but the grade's utilization, which is listed. The
GDS antenna check passed on all four layouts and failed on release 1.2's
base. This is the release run of release 1.3, at commit 19fabf3.

Not run in R30: the kit's extra DRC rules, which the release bars leave out,
and the mutant draws with seeds 2 and 3. ``make signoff-record`` was not run,
so ``runs/signoff.csv`` keeps R29's figures. The GDS antenna check sets the
ratio of a net with a diode to zero, so such nets are not held to the deck's
limits with a diode, and it counts a driver of under 0.16 um2 of diffusion as
no protection.
