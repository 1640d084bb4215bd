.. ----------------------------------------------------------------
.. r16-erasure-eco.rst  Erasure ECO on the routed base, run R16
.. ----------------------------------------------------------------

=====================================
R16 Erasure ECO on the Routed Base
=====================================

1 Run
=====

The ECO stages of ``make signoff`` in run R16 (section 1 of the R16 record)
applied the erasure patches to a copy of the sources, synthesized it with the
base script, patched the cones of the 143 changed endpoints into the routed
base, routed them incrementally and wrote the final database. The stage times
come from the stage logs.

===================  ========
Stage                Time
===================  ========
patch                3.3 min
incremental route    30 min
last limit check     1.3 min
final                0.4 min
===================  ========

2 Change
========

The 32 new flops all sit on existing leaves of ``clk`` and join the chains on
``clk``, which now hold 834 to 835 flops. The 10 copies of the slicer's
threshold sit at (1,426 to 1,583, 692 to 824) um, beside their compare, and
the working copies between them and the register file. The changed cells are
marked in green below, against the base.

.. image:: r16-erasure-eco.png

The counts are sign-off's, from its ``frozen`` check against the base
database, and the limit is one percent of the base's 52,733 placed cells.

=====================  =======  ==========
Count                  ECO      Limit
=====================  =======  ==========
cells added            298      none
cells removed          73       527
cells resized          2        527
cells moved            1        527
nets rerouted          473      none
=====================  =======  ==========

3 Result
========

The whole sign-off run of ``signoff/ici_canceller_erasure.toml`` gave
``SIGNOFF PASS ici_canceller_erasure: 30 passed; not applicable: rebuilt,
levels, faults, record``, with ``equiv`` against the resynthesized patched RTL,
``rtl`` against the patched RTL and ``frozen`` against the base.

=======================  ===========  ===========
Figure                   Base (R16)   Erasure
=======================  ===========  ===========
setup slack              +0.171 ns    +0.167 ns
hold slack               +0.114 ns    +0.091 ns
cell area                862,350 um2  866,450 um2
placed cells             52,733       52,995
flops                    5,887        5,919
power                    57.29 mW     57.60 mW
IR drop, VDD             0.37%        0.38%
clock skew               0.380 ns     0.379 ns
DRC markers, LVS         0, clean     0, clean
=======================  ===========  ===========

The flow's own timing after the ECO's extraction was setup +0.020 ns, on a
base path of the coefficient generator whose first flop's output net gained
a scan link to a new flop, and hold +0.057 ns. The own checks of the revision
ran after sign-off and are given in the R16 record.

The gap to sign-off's +0.167 ns came from the cell library, not from the
scan link. The flow reads the kit's library, release 0.1.4, and sign-off read
the platform's copy of release 0.1.3 until release 1.0.1. The parasitics of
both were equal. The same path in each report (flow: the ECO's timing report;
sign-off: ``timing/func/slow_1p08V_125C/setup.rpt``):

.. code-block:: text

   flow      tap_re[4]$_DFF_P_/CLK  2.9400   clock to D  7.3330   slack  0.0465
   sign-off  tap_re[4]$_DFF_P_/CLK  2.9084   clock to D  7.1447   slack  0.2778

Since release 1.0.1 sign-off reads the kit's library too, and reads +0.020 ns
on this revision, as the flow does (``runs/r20-random-start-and-kit-library.rst``).

4 Faults found on the way
=========================

Three trials of the ECO stages on a trial base, and the first attempts of
R16, found four faults of the stages, each fixed before the ECO of R16 ran:

* Nets that the patch made in its own session got no route guide from the
  incremental router when only one pin was taken off and back on, and the
  detailed router left 197 of them open. They are now made again once the
  router listens, and every signal net must end with a wire or a guide.
* With each flop beside its fan-in, the slicer's threshold copy sat 1.5 mm
  from its compare, which then missed setup by 1.15 ns. Each new flop now
  sits beside its loads.
* A scan-enable leaf 480 um away across SRAM bank 5, and three scan links
  split across the same bank, left 12 and then 41 Metal5 shorts over it. A
  leaf or link is now taken only where no macro lies between its ends.
* Closing Metal2 and Metal4 over the SRAMs to the global router did not stop
  those shorts, and was taken out again.
