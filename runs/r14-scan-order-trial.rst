.. ----------------------------------------------------------------
.. r14-scan-order-trial.rst  Hold cells of R12 and a scan order trial
.. ----------------------------------------------------------------

====================================================
Hold Cells of R12 and a Scan Order on the Clock Tree
====================================================

1 Hold Cells of R12
===================

The routed base layout of R12 holds 1,496 hold cells, while the plan budgets
up to 1,000 delay cells for SRAM hold (ICI Canceller Specification, section 6,
and ICI Canceller Plan Review, fault 4). ``scripts/hold_cells.tcl`` sorts
every cell by the worst hold path through it in ``constraints/flow.sdc``,
which is the mode the flow repairs in. The stage of each cell was found by
comparing the cell names of ``4_cts.odb``, ``5_1_route.odb`` and
``6_final.odb``. The last column is an estimate of how many cells sit on paths
that would fail sign-off hold without them. It takes each cell's worst path in
``func`` and ``shift`` at both corners with the sign-off parasitics of R12,
and subtracts the delay of the hold cells on that path from its slack. The
classes are given in the table below.

===========  ===================================  ======  ============  =========  =====  ==============
Class        Path                                 Tree    Global route  Extracted  Total  Sign-off needs
===========  ===================================  ======  ============  =========  =====  ==============
sram         register to SRAM input               58      0             7          65     19
scan         flop Q to SCD of the next flop       893     101           99         1,093  34
crossing     between clocks, into synchronizers   0       0             0          0      0
port         input port to register               99      0             1          100    59
functional   register to register at fast         179     34            25         238    4
other        anything else                        0       0             0          0      0
total                                             1,229   135           132        1,496  116
===========  ===================================  ======  ============  =========  =====  ==============

The port class holds 64 cells on ``bin_data``, 26 on ``ahb_hwdata``, 6 on
other AHB inputs and ``sym_ready``, 3 on reset pins and 1 on ``scan_in[7]``. The cell on
the path from ``scan_mode`` to a reset pin is timed only by the flow, which
releases ``scan_mode``. Crossings take none, since hold between clk and hclk
is false in every mode.

2 Cause
=======

The flow repairs hold in one mode, the functional constraints with
``scan_en`` free, ``scan_mode`` released and the removal check of ``rst_n``,
with 50 ps of uncertainty and ``hold_margin`` of 0.1 ns on top. After the tree
the repair runs on placement estimates. The two repairs on the routes started
at a worst hold slack of +0.022 and +0.014 ns and added 267 cells for the
margin alone.

The sign-off ``func`` mode also leaves ``scan_en`` free, so a link from Q to
SCD is timed in ``func`` as in ``shift``. Hold does not depend on the period,
and the tree and the uncertainty are the same in both modes, so each link has
the same need in both. In operation ``scan_en`` is 0 and the link is no real
path in ``func``, but ``shift`` would still need the delay.

The chains are stitched by location at global placement, before the tree
exists. The tree is balanced at the slow corner only. At the slow corner the
gated registers arrive at 2.847 ns on average and the ungated ones at
2.851 ns, but at the fast corner at 1.307 and 1.426 ns (``4_cts.odb``,
placement estimate, midway between early and late). A link from a gated flop
to an ungated one, or between branches that part near the root, therefore
sees up to 0.12 ns of skew and 5% derate on the branches below the common
cell. The links of the placed chains and the cells of ``4_cts.odb`` on them
are counted in the table below.

========================  ======  ===================  ==========
Link                      Links   Links with cells     Hold cells
========================  ======  ===================  ==========
same leaf                 2,000   1                    1
sibling leaves            808     0                    0
same clock gate           30      0                    0
ungated to ungated        96      25                   25
ungated to gated          199     0                    0
gated to ungated          200     177                  214
gated to another gate     2,546   695                  695
========================  ======  ===================  ==========

The SRAM and port classes answer real requirements, the long SRAM hold times
behind the 1.0 ns lead and the zero minimum input delays of the port budgets.
The scan and functional classes come mostly from the flow. The same
fast-corner skew drives the functional class, and the 0.1 ns margin on
placement estimates decides most cells of every class.

3 Fix
=====

After the tree, ``flow/cts.tcl`` stitches each chain again. A chain keeps its
flops, head and tail, so its length and ports do not change. From the head,
each link goes to the nearest flop that it can reach with a risk of at most
0.04 ns, where the risk is the capture clock's lead over the launch clock at
the fast corner plus 10% of the capture branch below the common cell. A risky
link is taken only when no safe flop lies within a further 500 um. Buffers
that placement put on links that moved are removed. The log of the trial
reads:

::

   scan chains before ordering: 1356 links over 0.04 ns, 147376 um of links
   scan chains after ordering:  106 links over 0.04 ns, 187785 um of links, 5 link buffers removed

The trial was built in a folder of its own from the detailed placement of
R12, with the flow at the commit of R12 and 4 threads, through ``6_final``.
The figures before and after are given below. Timing is the flow's own
report of ``5_route`` on its extraction.

================================  ===================  ===================
Figure                            R12                  Trial
================================  ===================  ===================
hold cells after the tree         1,229                423
of which sram, scan, port, func   58, 893, 99, 179     43, 59, 99, 222
hold cells, global route repair   135                  48
hold cells, extracted repair      132                  49
hold cells in ``6_final``         1,496                520
of which sram, scan, port, func   65, 1,093, 100, 238  54, 82, 101, 283
setup WNS at ``5_route``          +0.151 ns            +0.083 ns
hold WNS at ``5_route``           +0.076 ns            +0.079 ns
cells at ``5_route``              53,310               52,339
cell area at ``5_route``          875,666 um2          860,151 um2
utilization at ``5_route``        46.07%               45.82%
scan shift check                  PASS                 PASS
================================  ===================  ===================

The scan check passed with chains of 829 or 830 flops on clk and 79 on hclk,
as before. Lowering ``hold_margin`` to 0.05 ns at the tree alone, as a probe
that is not part of the fix, gave 537 cells after the tree with the placed
chains and 146 with the new order.

4 What Was Not Run
==================

No sign-off run judged the trial layout, so its sign-off slack, equivalence,
DRC, LVS and utilization window are not known. Setup WNS fell from +0.151 to
+0.083 ns in the flow's report, and the longer links (about 40 mm more wire)
have not been judged by sign-off. The sign-off need in section 1 is an
estimate that ignores the load a removed cell takes from its driver. The
margin was probed only at the tree and is not changed.
