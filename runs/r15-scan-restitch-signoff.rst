.. ----------------------------------------------------------------
.. r15-scan-restitch-signoff.rst  Sign-off of the re-stitched base
.. ----------------------------------------------------------------

==================================================
R15 Sign-off of the Base with Re-stitched Chains
==================================================

1 Run
=====

``make signoff`` ran in a new clone of commit 46a7708 with an empty build
folder, at 8 threads. The commit carries the scan chains re-stitched after the
clock tree (flow/cts.tcl, from commit 018afc3). The run rebuilt every stage,
wrote the views, ran the whole ``signoff run`` with ``--record`` and then the
own checks with their bad inputs, in 1 h 34 min of wall time. The stage times
come from the times of the stage logs.

=====================  ========
Stage                  Time
=====================  ========
synthesis              0.8 min
floorplan to grid      0.2 min
placement              2.4 min
clock tree             2.6 min
routing (5_1_route)    23 min
repair on extraction   14 min
final and views        1.6 min
sign-off, own checks   48 min, DRC 2,624 s of it
=====================  ========

Up to the clock tree the database equals that of trial R14, which ran at 4
threads; routing at 8 threads gave the same stage figures (setup +0.083 ns,
hold +0.079 ns, 520 hold cells in the flow's report).

2 Result
========

The verdict was ``SIGNOFF FAIL ici_canceller (not signed off): 28 passed;
failed: electrical``. Every own check passed (``10 passed``; the sign-off run
was the one failed step). The miss, from the report:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst
     u_symbol_buffer.bank_data[364]$_DFFE_PP_/Q 373.8 fF (at most 300),
     u_symbol_buffer.bank_data[673]$_DFFE_PP_/Q 309.8 fF (at most 300)

The third pin is ``u_symbol_buffer.g_bank[1].u_sram.u_macro/A_DOUT[23]`` at
69.0 fF against 64 fF. The same figures appear in the flow's own extraction of
the routed database. The repair stage buffers drivers over 0.27 pF before it
routes the repaired nets again, and those routes then run longer: the net of
``bank_data[364]`` reaches a read-mux gate 533 um away with 0.366 pF of wire.
Nothing checked the limits after that last route.

=========================  ===========  ===========
Figure                     R13          R15
=========================  ===========  ===========
setup slack                +0.372 ns    +0.171 ns
hold slack                 +0.111 ns    +0.114 ns
cell area                  878,257 um2  862,274 um2
placed cells               53,799       52,729
hold cells                 1,496        520 (54 at SRAM pins)
power                      57.4 mW      57.3 mW
IR drop, VDD               0.34%        0.37%
DRC markers, LVS           0, clean     0, clean
utilization (own check)    46.11%       45.85%
SRAM clock lead at slow    0.940-1.134  0.936-1.149
=========================  ===========  ===========

3 Fix
=====

Commit 34761ba adds the stage ``5_3_last`` (flow/route_last.tcl). It reads the
extraction of the routed database, gives each driver still over its Liberty
capacitance or slew limit at the slow corner a buffer beside it, with every
other cell locked, and routes only the nets of the new buffers. The ECO stages
run it too. Run alone on the R15 database it added three buffers and left no
driver over a limit; the flow's timing after extraction stayed at setup +0.083
ns and hold +0.079 ns. R16 is the run that judges it.
