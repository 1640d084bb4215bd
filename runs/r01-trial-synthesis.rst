.. ----------------------------------------------------------------
.. r01-trial-synthesis.rst  First synthesis and the choice of Q
.. ----------------------------------------------------------------

=====================================
R01 Trial Synthesis and the Choice of Q
=====================================

1 Run
=====

The complete RTL was synthesized with Yosys (``read_slang``, ``synth``, ABC
mapped to the slow Liberty, buffers and ties not counted) at each legal Q, with
the module hierarchy kept so that the units could be counted apart.

2 Result
========

The logic cells at each Q are given below against the planned 32,000.

=====  ============  =========================================
Q      Logic cells   Note
=====  ============  =========================================
1      33,324        chosen, 4% above the plan
2      58,266        planned value, 82% above the plan
3      86,358        above the 54,000 planned for Q = 3
=====  ============  =========================================

At Q = 2 the units were counted as follows.

=========================  ========  =======
Unit                       Cells     Flops
=========================  ========  =======
combiner                   36,786    2,067
carrier_window             5,189     1,619
coefficient_generator      5,081     121
output_formatter           4,764     1,678
slicer                     2,851     377
symbol_buffer              2,350     868
register_file              419       186
bin_writer                 210       96
ahb_slave                  139       79
pass_sequencer             288       66
=========================  ========  =======

3 Cause and decision
====================

The size plan assumed about 485 cells for a 10 x 12 multiplier. The library has
no full or half adder, and a 10 x 17 multiplier of the combiner maps to about
1,030 cells, so the combiner alone is twice its estimate. Booth recoding in
synthesis took a further 7,800 cells off Q = 2, which still leaves it near
55,000.

Q was therefore set to 1, the value nearest the planned size, and the
reference cases were generated again for it. Throughput does not depend on Q.
Not run: a synthesis at Q = 3 with Booth recoding.
