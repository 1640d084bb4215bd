.. ----------------------------------------------------------------
.. r17-clean-release.rst  Clean make signoff of base, erasure and final
.. ----------------------------------------------------------------

===========================================================
R17 Clean Sign-off of the Base, Erasure and Final Revisions
===========================================================

1 Run
=====

``make signoff`` ran in a new clone of commit d0ac9bc with an empty build
folder, without a stop, on a machine of 15 cores and 47 GB: the base flow at 8
threads, the ECO stages at 4, then the views of every revision, then the three
sign-off runs side by side at 5 cores each.

==========  ===================================================================
Time        Event
==========  ===================================================================
21:39       start, empty build folder
23:27       base GDS (``6_final``); views of the base by 23:30
00:45       erasure ECO's GDS
01:32       rounding ECO's GDS; views of both ECO revisions by 01:37
01:39       the three sign-off runs start side by side
02:48       the erasure sign-off run is killed by the kernel's out-of-memory
            killer (its Python process held 6.5 GB) while the DRC decks of all
            three runs were open; the erasure revision's own checks then ran
            and passed by 02:55
03:14       the erasure configuration started again alone on the same build,
            with its own output folder (section 2)
==========  ===================================================================

The stages took longer than in R16 on this machine: 1 h 48 min from the
start to the base's GDS, 1 h 15 min for the erasure ECO and 47 min for the
rounding ECO, most of each ECO in detailed routing at 4 threads.

2 Result
========

The base and rounding configurations gave SIGNOFF PASS, with ``--record``;
the erasure run ended without a verdict, and ``make signoff`` exited with
status 2:

.. code-block:: text

   SIGNOFF PASS ici_canceller: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ici_canceller_rounding: 30 passed; not applicable: rebuilt, levels, faults, record
   make[2]: *** [Makefile:330: signoff-run-erasure] Killed
   == sign-off summary
   base: 11 passed, 0 failed
   erasure: 5 passed, 1 failed: signoff-run-erasure
   rounding: 6 passed, 0 failed

Every figure that the two passing runs wrote to ``runs/signoff.csv`` equals
R16's, so that file did not change, and so do the own checks' lines: scan
shift 5,887 / 5,919 / 5,921 flops in 8 chains, utilization 45.86 / 45.92 /
45.96%, SRAM clock lead 0.936 to 1.149 ns (base), loop cycles A and B
1.223 / 0.646 ns (base) and 1.223 / 0.645 ns (erasure, final), FIFO write
3.220 / 3.219 / 1.686 ns, for base / erasure / final. The own checks' bad
inputs on the base were all rejected. Sign-off's counts of the rounding ECO
against the erasure revision were those of R16: 415 cells added, 128
removed, 0 resized, 0 moved. The ECO stages' own summaries read, for erasure
and rounding, 473 and 510 nets rerouted, as in R16, and setup +0.020 ns and
hold +0.057 ns in the flow's own extraction.

The erasure configuration was started again at 03:14, alone on the same
build with its own output folder and ``--record``. At this record's commit
(04:30) that run was in its DRC decks, with 28 checks passed and none
failed.

3 Cause and fix of the lost run
===============================

Three sign-off runs side by side hold their DRC decks open at the same time,
each run with its own main process of about 6.5 GB and two or three KLayout
decks of 2 to 3 GB each; together they passed the machine's 47 GB. ``make
signoff`` now starts each revision's sign-off run as soon as its GDS and
views are built (commit of this record): the base's runs while the ECOs are
made, the erasure revision's while the rounding ECO is made, so that at most
two runs overlap and the second is then early in its checks. Each run takes
7 cores and an ECO stage 8 threads. This order has not yet been run.

4 Clock leaves of the new flops
===============================

The own check ``make check-eco-leaves`` (commit 33101de, after the run's
commit) was run on this run's build, with the sign-off parasitics of each
revision and its start. Every leaf passed at both corners. Slow corner:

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

At the fast corner the erasure leaves' old registers moved by 2 to 12 ps and
the rounding leaf's by 6 ps, all inside the start's window of 1.084 to
1.222 ns. The check's bad case (a new flop clocked from the port) was
rejected. The rounding revision's latest ``clk`` register arrives 6 ps later
at slow than the erasure revision's (2.912 against 2.906 ns); that register
is on no leaf that gained a flop, and the check does not judge it.

5 Input driver of the timing models
===================================

The views of this run are the first written without the SDC's input driver
(commit d0ac9bc). A model of the base at the fast corner was also written in
a scratch folder by the same stage with ``func.sdc`` unchanged, and the two
were compared with ``scripts/liberty_diff.py``. With the driver, every
clock-to-output arc was 20.9 to 35.8 ps longer, so that the chip would have
read hold downstream of the block's outputs that much better than it is; the
setup and hold constraints of the inputs moved by -39 to +44 ps.
