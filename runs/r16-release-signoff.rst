.. ----------------------------------------------------------------
.. r16-release-signoff.rst  Sign-off of base, erasure and final revisions
.. ----------------------------------------------------------------

=====================================================
R16 Sign-off of the Base, Erasure and Final Revisions
=====================================================

1 Run
=====

``make signoff`` ran in a new clone of commit b0ef4ad with an empty build
folder, at 8 threads for the base flow, 4 for the ECO stages and 5 cores for
each of the three sign-off runs, which ran side by side. The base was built
from that commit. Trials of the ECO stages on a trial base, running at the
same time, found faults in those stages, so the make was stopped twice
before or during the erasure route, the clone was moved forward to the commit
with the fix, and ``make signoff`` was started again in the same folder. The
base stages, and the erasure ECO's source and synthesis stages, were kept by
their stamps, since no file that they read changed. The patch and route
stages of the erasure ECO ran again at the last commit.

==========  ==========  ====================================================
Time        Commit      Event
==========  ==========  ====================================================
17:15       b0ef4ad     start, empty build folder
18:01       926b86a     moved forward during the base's last stage
18:36       31388bf     make stopped in the erasure route and started again
18:55       ee8d8f4     make stopped in the erasure route and started again
19:58       ee8d8f4     both ECOs and all views built, sign-off runs start
21:01       ee8d8f4     last own check done, make exit status 0
==========  ==========  ====================================================

Every ECO stage and every sign-off run therefore ran at commit ee8d8f4, and
the base's database is the one that this commit builds. A run of
``make signoff`` from a clean clone of that commit without a stop has not
been made. At the measured stage times it would take about 3 h.

2 Result
========

Every configuration gave SIGNOFF PASS, with ``--record``:

.. code-block:: text

   SIGNOFF PASS ici_canceller: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ici_canceller_erasure: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ici_canceller_rounding: 30 passed; not applicable: rebuilt, levels, faults, record

The own checks that followed each sign-off run passed, the bad inputs on the
base included. The lines below are from the checks.

==================  ============================  ============================  ============================
Check               Base                          Erasure                       Final
==================  ============================  ============================  ============================
scan shift          8 chains, 5,887 flops         8 chains, 5,919 flops         8 chains, 5,921 flops
utilization         45.86%                        45.92%                        45.96%
SRAM clock lead     0.936 to 1.149 ns             0.937 to 1.149 ns             0.937 to 1.150 ns
loop cycle A        1.223 ns, reserve 0.5 ns      1.223 ns, reserve 0           1.223 ns, reserve 0
loop cycle B        0.646 ns, reserve 0.5 ns      0.645 ns, reserve 0           0.645 ns, reserve 0
FIFO write          3.220 ns, reserve 2.0 ns      3.219 ns, reserve 2.0 ns      1.686 ns, reserve 0
pin monitors        11 runs                       12 runs                       12 runs
==================  ============================  ============================  ============================

The base's stage ``5_3_last`` added three buffers at the drivers that had
missed ``electrical`` in R15, and left none over a limit. The ECO records give
each change's counts and figures.

3 Not checked
=============

The skew and latency of each clock leaf that gained flops were not reported
leaf by leaf. Sign-off's clock check passed in every revision, and its skew
figure moved from 0.380 to 0.385 ns.
