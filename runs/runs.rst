.. ----------------------------------------------------------------
.. runs.rst  Table of the implementation runs
.. ----------------------------------------------------------------

==========
Runs
==========

The table lists every run that decided something, with its record. Timing is at
the slow corner in ``func`` with 5% OCV and the specification's uncertainty.
Before the clock tree it uses ideal clocks and placement parasitics, and the
SRAM clock pins carry the planned 1.0 ns lead of their branch. Area is the
standard-cell area after placement. A dash marks a figure that the stage does
not reach.

=====  =========  ==========================  ===========  ============  ==========  ==========  =========  ===========  ==============
Run    Commit     Stage reached               WNS (ns)     TNS (ns)      Hold (ns)   Overflow    DRC        Area (um2)   Record
=====  =========  ==========================  ===========  ============  ==========  ==========  =========  ===========  ==============
R01    c485528    synthesis, Q = 1, 2, 3      -            -             -           -           -          -            r01-trial-synthesis
R02    c485528    detailed placement, Q = 2   -2.234       -2,683        -           -           -          -            r02-first-placement
R03    c485528    detailed placement, Q = 1   -0.759       -83.8         -0.178      -           -          763,180      r03-placement-q1
R04    088ff14    detailed placement, Q = 1   +0.119       0.0           +0.091      -           -          752,423      r04-pipelined-rtl
R05    -          clock tree (trial)          -2.185       -693          -1.185      -           -          -            r05-first-clock-tree
R06    3aedc8a    detailed placement, Q = 1   +0.125       0.0           +0.090      -           -          748,609      r06-kept-adders
R07    3aedc8a    GDS (trial, three trees)    -2.051       -18.3         -0.231      0           -          908,420      r07-first-routing
R08    3a4fed9    GDS, whole sign-off run     -1.343       -5.96         -0.008      0           444,780    866,418      r08-first-full-signoff
R09    a678633    GDS, whole sign-off run     -0.027       -0.094        +0.115      0           0          872,512      r09-second-full-signoff
R10    -          GDS, whole sign-off run     +0.380       0.0           +0.116      0           0          877,796      r10-third-full-signoff
R11    -          repair stage, timing only   +0.339       0.0           +0.112      0           -          -            r10-third-full-signoff
R12    cfbadfa    GDS, SIGNOFF PASS           +0.372       0.0           +0.111      0           0          878,257      r12-committed-flow-signoff
R13    90a10fd    clean make signoff, PASS    +0.372       0.0           +0.111      0           0          878,257      r13-clean-signoff
R14    018afc3    GDS, scan order trial       -            -             -           0           -          860,151      r14-scan-order-trial
R15    46a7708    clean make signoff, FAIL    +0.171       0.0           +0.114      0           0          862,274      r15-scan-restitch-signoff
R16    ee8d8f4    base, SIGNOFF PASS          +0.171       0.0           +0.114      0           0          862,350      r16-release-signoff
R16    ee8d8f4    erasure ECO, SIGNOFF PASS   +0.167       0.0           +0.091      0           0          866,450      r16-erasure-eco
R16    ee8d8f4    final ECO, SIGNOFF PASS     +0.166       0.0           +0.091      0           0          868,914      r16-rounding-eco
R17    d0ac9bc    clean make signoff, base    +0.171       0.0           +0.114      0           0          862,350      r17-clean-release
R17    d0ac9bc    erasure run killed (OOM)    -            -             -           0           -          866,450      r17-clean-release
R17    d0ac9bc    final ECO, SIGNOFF PASS     +0.166       0.0           +0.091      0           0          868,914      r17-clean-release
R18    d47ddaf    base, release PASS          +0.171       0.0           +0.114      0           0          862,350      r18-release-signoff
R18    d47ddaf    erasure, release PASS       +0.167       0.0           +0.091      0           0          866,450      r18-release-signoff
R18    d47ddaf    final, release PASS         +0.166       0.0           +0.091      0           0          868,914      r18-release-signoff
R19    1001101    base, release PASS          +0.171       0.0           +0.114      0           0          862,350      r19-release-make-signoff
R19    1001101    erasure, release PASS       +0.167       0.0           +0.091      0           0          866,450      r19-release-make-signoff
R19    1001101    final, release PASS         +0.166       0.0           +0.091      0           0          868,914      r19-release-make-signoff
R20    72108fc    R19 layouts, kit library    +0.083       0.0           +0.079      0           0          862,350      r20-random-start-and-kit-library
R21    72108fc    base, release PASS          +0.083       0.0           +0.079      0           0          862,350      r21-release-make-signoff
R21    72108fc    erasure, release PASS       +0.020       0.0           +0.057      0           0          866,450      r21-release-make-signoff
R21    72108fc    final, release PASS         +0.020       0.0           +0.057      0           0          868,914      r21-release-make-signoff
R22    -          g16 trial, placement        +0.014       0.0           +0.091      -           -          774,350      r22-grade-trial
R23    d880251    g16 GDS, sign-off FAIL      -0.073       -0.073        +0.065      0           -          899,850      r23-grade-first-routing
R24    9df0236    g16 release, record miss    +0.015       0.0           +0.065      0           0          899,873      r23-grade-first-routing
R25    d83df34    base, sign-off FAIL         -0.030       -0.051        +0.028      0           -          862,865      r25-status-mend-and-routed-clock
R25    c2675f3    base, record run            +0.042       0.0           +0.033      0           -          864,647      r25-status-mend-and-routed-clock
R25    c2675f3    erasure, record run         +0.045       0.0           +0.034      0           -          868,521      r25-status-mend-and-routed-clock
R25    c2675f3    final, record run           +0.045       0.0           +0.033      0           -          870,907      r25-status-mend-and-routed-clock
R25    c2675f3    g16, record run             +0.139       0.0           +0.082      0           -          897,402      r25-status-mend-and-routed-clock
R26    40e440e    base, release PASS          +0.042       0.0           +0.033      0           0          864,647      r26-release-1.1
R26    40e440e    erasure, release PASS       +0.045       0.0           +0.034      0           0          868,521      r26-release-1.1
R26    40e440e    final, release PASS         +0.045       0.0           +0.033      0           0          870,907      r26-release-1.1
R26    40e440e    g16, release PASS           +0.139       0.0           +0.082      0           0          897,402      r26-release-1.1
R27    -          base GDS, trial a           +0.086       0.0           +0.099      0           -          862,223      r27-loop-clock-branch
R27    77482ce    base GDS, trial b           +0.128       0.0           +0.100      0           -          862,221      r27-loop-clock-branch
R28    57c812f    base, release PASS          +0.128       0.0           +0.100      0           0          863,919      r28-loop-branch-signoff
R28    57c812f    erasure, release PASS       +0.040       0.0           +0.010      0           0          867,644      r28-loop-branch-signoff
R28    57c812f    final, release PASS         +0.040       0.0           +0.010      0           0          870,036      r28-loop-branch-signoff
R28    57c812f    g16, sign-off FAIL          -0.038       -0.038        +0.047      0           0          897,422      r28-loop-branch-signoff
R29    12092a3    base, release PASS          +0.128       0.0           +0.100      0           0          863,919      r29-release-1.2
R29    12092a3    erasure, release PASS       +0.040       0.0           +0.010      0           0          867,644      r29-release-1.2
R29    12092a3    final, release PASS         +0.040       0.0           +0.010      0           0          870,036      r29-release-1.2
R29    12092a3    g16, release PASS           +0.039       0.0           +0.019      0           0          897,642      r29-release-1.2
R30    a532911    base GDS, antenna FAIL      +0.128       0.0           +0.100      0           -          863,919      r30-release-1.3
R30    19fabf3    base, release PASS          +0.072       0.0           +0.089      0           0          874,312      r30-release-1.3
R30    19fabf3    erasure, release PASS       +0.007       0.0           +0.014      0           0          877,830      r30-release-1.3
R30    19fabf3    final, release PASS         +0.007       0.0           +0.014      0           0          880,227      r30-release-1.3
R30    19fabf3    g16, release PASS           +0.024       0.0           +0.086      0           0          905,910      r30-release-1.3
=====  =========  ==========================  ===========  ============  ==========  ==========  =========  ===========  ==============

From R07 on, the timing figures are sign-off's, on extracted parasitics with
propagated clocks, and hold is the worst of every mode and corner. The DRC
count of R08 comes from the Metal1 follow pins that crossed the SRAMs. R10
was built from the working tree between two commits, as its record states.
R17's base and final rows are SIGNOFF PASS in one clean ``make signoff``; the
erasure configuration's run in it was killed, and its run alone on the same
build is given in the record. R18 built every revision in one ``make
signoff`` of d47ddaf; its three release sign-off runs (``--release``, the
command of commit 370e53a) were started by hand on that build after the
first ones stopped on a flag that signoff refuses. R19 is the release run of
release 1.0: one ``make signoff`` of 1001101 from a clean checkout, which
built every revision and passed every configuration and own check without
a stop, in 4 h 21 min. R20 judged R19's three databases with the kit's cell
library, release 0.1.4, which sign-off reads from commit 72108fc on; its row
gives the base. R21 is the release run of release 1.0.1: one ``make signoff``
of 72108fc from a clean checkout, on the same layouts as R19, with the listed
reserve miss of the base, in 3 h 36 min. R25 rebuilt every revision after the
STATUS mend: its first row is the flow's own figure of the stopped clean
build, and the others come from ``--record`` runs of the checks that give the
recorded figures, on working builds whose relation to commit c2675f3 the
record gives. DRC was not run on them. R26 is the release run of release 1.1: one ``make
signoff`` of 40e440e from a clean checkout, which reproduced R25's layouts and
passed every configuration and own check but the listed reserve miss of the
base, in 2 h 00 min. R27's two trials rebuilt the base from R26's placement
with the decision loop on one clock branch, without and with the loop lag; their
figures are the flow's last stage, whose extraction gave R26's sign-off slack
to the picosecond. R28 is one ``make signoff`` of 57c812f from a clean
checkout: the release revisions passed and the grade missed setup. R29 is the
release run of release 1.2: one ``make signoff`` of 12092a3 from a clean
checkout, which passed every configuration and own check in 1 h 46 min.
R30's first row rebuilt release 1.2's base from commit a532911, to the same
DEF as R29's, and its GDS failed the new GDS antenna check; its figures are
R29's sign-off. The other rows are the release run of release 1.3: one
``make signoff`` of 19fabf3 from a clean checkout, with diodes at the SRAM
pins, which passed every configuration and every own check but the grade's
utilization, in 2 h 53 min.

R02 ran on a Q = 2 netlist of the RTL before Q was set in the top, and R03 on
the Q = 1 netlist of the same commit. The hold figure before the tree is for
information only, since the SRAM lead and hold repair come with the tree.
