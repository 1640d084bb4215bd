.. ----------------------------------------------------------------
.. r16-rounding-eco.rst  Rounding ECO on the erasure revision, run R16
.. ----------------------------------------------------------------

==========================================
R16 Rounding ECO on the Erasure Revision
==========================================

1 Run
=====

The rounding ECO of run R16 started from the erasure revision's routed
database and netlist, with the rounding patches applied on top of the erasure
patches. The stages and scripts are those of the erasure ECO.

===================  ========
Stage                Time
===================  ========
patch                3.4 min
incremental route    19 min
last limit check     1.1 min
final                0.5 min
===================  ========

2 Change
========

The change replaces the truncation in the formatter's last stage by rounding
half to even with a clamp, in 336 copied cells over 402 changed endpoints. Its
two new flops, ``round_guard`` and ``round_sticky``, sit on leaf
``clk_leaf_891`` at about (1,705 to 1,724, 363 to 367) um and join chains 4 and
3. The final revision's chains hold 834 to 835 flops on ``clk``. The changed
cells are marked in green below, against the erasure revision.

.. image:: r16-rounding-eco.png

The counts are sign-off's, from its ``frozen`` check against the erasure
revision's database. The limit is one percent of the base's 52,733 placed
cells, which is tighter than one percent of the start's 52,995.

=====================  =======  ==========
Count                  ECO      Limit
=====================  =======  ==========
cells added            415      none
cells removed          128      527
cells resized          0        527
cells moved            0        527
nets rerouted          510      none
=====================  =======  ==========

3 Result
========

The whole sign-off run of ``signoff/ici_canceller_rounding.toml`` gave
``SIGNOFF PASS ici_canceller_rounding: 30 passed; not applicable: rebuilt,
levels, faults, record``.

=======================  ===========  ===========  ===========
Figure                   Base (R16)   Erasure      Final
=======================  ===========  ===========  ===========
setup slack              +0.171 ns    +0.167 ns    +0.166 ns
hold slack               +0.114 ns    +0.091 ns    +0.091 ns
cell area                862,350 um2  866,450 um2  868,914 um2
placed cells             52,733       52,995       53,287
flops                    5,887        5,919        5,921
power                    57.29 mW     57.60 mW     57.66 mW
IR drop, VDD             0.37%        0.38%        0.38%
clock skew               0.380 ns     0.379 ns     0.385 ns
DRC markers, LVS         0, clean     0, clean     0, clean
=======================  ===========  ===========  ===========

The flow's own timing after the ECO's extraction stayed at setup +0.020 ns
and hold +0.057 ns, on the same base path as in the erasure revision. The own
checks of the revision, among them the reserve left at the FIFO write, ran
after sign-off and are given in the R16 record.

As for the erasure ECO, the gap to sign-off's +0.166 ns came from the older
cell library that sign-off read until release 1.0.1. Sign-off now reads the
kit's release, as the flow does, and both give +0.020 ns.
