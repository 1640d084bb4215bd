.. ----------------------------------------------------------------
.. r13-clean-signoff.rst  Sign-off of the base from a clean checkout
.. ----------------------------------------------------------------

==============================================
R13 Sign-off of the Base from a Clean Checkout
==============================================

1 Run
=====

``make signoff`` ran in a new clone of commit 90a10fd with an empty build
folder, at 8 threads. It rebuilt every stage, wrote the views, ran the whole
``signoff run`` with ``--record`` and then the own checks of that commit with
their bad inputs. The run took 1 h 49 min of wall time. The stage times are
given below, from the stamps of the build folder.

=====================  ========
Stage                  Time
=====================  ========
synthesis              0.7 min
floorplan to grid      0.1 min
placement              1.8 min
clock tree             0.6 min
routing (5_1_route)    35 min
repair on extraction   20 min
final and views        0.5 min
sign-off, own checks   about 50 min, DRC 2,675 s of it
=====================  ========

Every stage gave the same figures as the build of R12, so the flow is
repeatable at a pinned thread count.

2 Result
========

The verdict was ``SIGNOFF PASS ici_canceller: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record``, and the own checks ended with ``7
passed, 0 failed``. The figures beside R12's are below.

=========================  ===========  ===========
Figure                     R12          R13
=========================  ===========  ===========
setup slack                +0.372 ns    +0.372 ns
hold slack                 +0.111 ns    +0.111 ns
cell area                  878,257 um2  878,257 um2
power                      57.4 mW      57.4 mW
DRC markers, LVS           0, clean     0, clean
utilization (own check)    46.11%       46.11%
scan chains (own check)    8, 5,887     8, 5,887
SRAM clock lead at slow    0.94-1.13    0.940-1.134
=========================  ===========  ===========

``runs/signoff.csv`` holds the figures of this run. The reserve and pin-monitor
checks were added after commit 90a10fd and did not run in R13. The reserve
check was run on the R12 database, which equals R13's, and gave 1.120 ns in
loop cycle A, 0.708 ns in cycle B and 3.317 ns at the FIFO write.
