.. ----------------------------------------------------------------
.. r22-grade-trial.rst  Speed grade g16: trial netlist and first placement
.. ----------------------------------------------------------------

=====================================================
R22 Speed Grade g16: Trial Netlist and First Placement
=====================================================

1 Run
=====

The final revision's RTL, unchanged, was synthesized and placed at 7.690 ns
with the base flow (``make g16-place`` with an empty grade patch), with scan
flops, clock gates, 5% OCV and the specification's uncertainty. Before the
tree the clocks are ideal and the SRAM clock pins carry the planned 1.0 ns
lead. The same timing was read on R21's routed final revision with the
grade's period and its own parasitics, to see what the release layout leaves
at 7.690 ns.

2 Result
========

The trial netlist and its placement are counted below.

====================  ===========  =================================
Item                  Trial        Final revision, R21
====================  ===========  =================================
cells at synthesis    36,588       36,588 (same netlist at 8.203 ns)
flops                 5,921        5,921
clock gates           68           68
cells placed          49,642       48,821 (base, R21)
cell area placed      774,350 um2  764,231 um2 (base, R21)
utilization placed    44.42%       44.26% (base, R21)
setup WNS placed      +0.014 ns    +0.084 ns at 8.203 ns (base, R21)
====================  ===========  =================================

Placement repair met every path at 7.690 ns. The twenty worst endpoints of
the register paths are listed below. The input ``scan_en`` reaches every
scan flop at +0.09 to +0.13 ns, within its 1.923 ns budget, and is left out
of the list.

.. code-block:: text

   +0.014  g_bank[10] A_DOUT[61]            -> u_symbol_buffer.bank_data[125]
   +0.115  g_bank[10] A_DOUT[50]            -> u_symbol_buffer.bank_data[114]
   +0.119  g_bank[10] A_DOUT[52]            -> u_symbol_buffer.bank_data[116]
   +0.133  u_combiner.g_early[2].operand_b  -> u_combiner.early_second[25]
   +0.133  g_bank[10] A_DOUT[34]            -> u_symbol_buffer.bank_data[98]
   +0.134  u_combiner.g_early[2].operand_b  -> u_combiner.early_first[25]
   +0.139  g_bank[10] A_DOUT[60]            -> u_symbol_buffer.bank_data[124]
   +0.144  g_bank[10] A_DOUT[54]            -> u_symbol_buffer.bank_data[118]
   +0.148  coefficient tap_im[5]            -> product_ri[16]
   +0.148  g_bank[10] A_DOUT[28]            -> u_symbol_buffer.bank_data[92]
   +0.151  g_bank[10] A_DOUT[36]            -> u_symbol_buffer.bank_data[100]
   +0.157  u_combiner.g_early[2].operand_b  -> u_combiner.early_first[23]
   +0.157  u_combiner.g_early[2].operand_b  -> u_combiner.early_second[23]
   +0.164  u_combiner.g_early[0].operand_a  -> u_combiner.early_second[155]
   +0.165  u_combiner.g_early[0].operand_a  -> u_combiner.early_first[155]
   +0.166  u_combiner.g_early[1] weight     -> u_combiner.early_first[77]
   +0.166  u_combiner.g_early[1] weight     -> u_combiner.early_second[77]
   +0.179  g_bank[10] A_DOUT[38]            -> u_symbol_buffer.bank_data[102]
   +0.193  g_bank[10] A_DOUT[62]            -> u_symbol_buffer.bank_data[126]
   +0.195  u_combiner.g_early[1] weight     -> u_combiner.early_first[76]

The final revision's worst path at 8.203 ns, ``tap_re[4]`` to
``product_ir[17]`` of the coefficient generator at +0.020 ns, placed at
+0.372 ns here. Repair works to a margin of 0.1 ns at placement, so these
figures show what repair reached, not what routing will leave. R21's routed
final revision read with the grade's period shows that: 100 register
endpoints fail, and the worst are listed below.

==============================================  ==========  ============================
Endpoints                                       Worst (ns)  Cause on the path
==============================================  ==========  ============================
coefficient generator products (16)             -0.49       a size-1 tap flop drives 144 fF
                                                            at 0.91 ns slew into 27 cells
symbol buffer read data (13)                    -0.43       a size-1 select flop drives
                                                            236 fF at 1.49 ns slew
combiner ``early_first``, ``early_second`` (49)  -0.28       weight-by-bin products
symbol buffer capture flops (4)                 -0.26       capture flop 0.9 ns of wire
                                                            from its macro
output register ``sym_data`` (5)                -0.24       three hold cells on the path
coupling products, slicer, window (8)           -0.15       products and the loop
==============================================  ==========  ============================

3 Changes
=========

Each RTL change was judged at synthesis and in the testbench before the next
placement. Every change passed the twelve bench runs of the final revision's
design description from random starts, and a copy of each with one sign
inverted failed all twelve.

======================================  ==============  ============  =========================
Change                                  Area at         Flops         Kept
                                        synthesis
======================================  ==============  ============  =========================
coefficient products as partial         +7,033 um2      +37           yes
products, symbol-buffer enable flop,    (with the two
slicer loop register                    changes below)
weight-by-bin products as partial       +33,143 um2     +192          no, 0.54 points of
products                                                              utilization
======================================  ==============  ============  =========================

With the kept changes, placement gave 50,188 cells, 779,593 um2 (44.51%) and
+0.105 ns (R23).

4 Not checked
=============

The trial was not routed. The flop loads and slews of the trial placement were
not listed, since the flow gained its own limits for both (R23).
