.. ----------------------------------------------------------------
.. r28-loop-branch-signoff.rst  make signoff of 57c812f, grade missed
.. ----------------------------------------------------------------

==========================================================
R28 make signoff with the Loop Branch: the Grade Misses
==========================================================

1 Run
=====

``make signoff`` ran in a new clone of commit 57c812f, which holds the
decision loop's clock branch and lag of R27, the listed-figure check and a
``signoff/pending`` without rows. It started at 21:35 with an empty build
folder and ended at 23:16 with status 2:

.. code-block:: text

   SIGNOFF PASS ici_canceller: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ici_canceller_erasure: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ici_canceller_rounding: 31 passed; not applicable: rebuilt, levels, faults
   FAIL  slack        41 of 42 items passed, 169 s
         fail setup/func/slow_1p08V_125C: -0.037916 ns (at least 0),
         u_coefficient_generator.g_unit[0].tap_im[8]$_DFF_P_/Q to
         u_coefficient_generator.g_unit[0].product_ri[0][27]$_DFF_P_/D
   SIGNOFF FAIL ici_canceller_g16 (not signed off): 28 passed; failed: slack, record
   == sign-off summary
   base: 14 passed, 0 failed
   erasure: 9 passed, 0 failed
   rounding: 8 passed, 0 failed
   g16: 7 passed, 1 failed: signoff-run-g16

The base's stages equalled R27's trial b to the last figure (5_route setup
+0.128 ns, hold +0.100 ns), and its own checks gave cycle A 0.784 ns and cycle
B 0.916 ns on the sign-off parasitics. The grade's record check failed only
because its setup slack moved by more than 2% of the period.

2 Cause
=======

The flow's last stage had read the grade's worst path at +0.019 ns, so it
added no setup buffer. On the same path the launch flop's output net carried
11 fF in the flow and 36 fF in sign-off, and the flop's delay was 0.361 ns
against 0.472 ns. The extracted capacitance of that net was the same in both
SPEF files. Reading the flow's SPEF into its own database gave warnings such
as

.. code-block:: text

   [WARNING STA-1652] 5_route_slow.spef line 361245, pin flop_load26342:12 not found.

The grade's flop-load buffers and reset tree named each new net as an
instance: 342 nets ``flop_loadN`` and 152 nets ``reset_tree_L_N`` shared
their names with cells. In the SPEF those nets' nodes read as pins of the
cells, so the nets kept no parasitics in the flow, which ignored the
warnings. The final stage renames such nets, so sign-off saw every wire. The
base and both ECO revisions have no such net. The same fault was present in
R26, whose grade kept +0.139 ns without the repair that it hid.

3 Fix
=====

The reset tree and the flop-load buffers name their nets ``_net``, and the
flow's routed stages and the routed clock balance stop on any STA-165x
warning of a SPEF read. The guard catches R28's grade files and passes the
base's. R29 rebuilds every configuration from the fixed commit.
