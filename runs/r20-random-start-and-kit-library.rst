.. ----------------------------------------------------------------
.. r20-random-start-and-kit-library.rst  Random starts, scan reset, cell library
.. ----------------------------------------------------------------

==============================================================
R20 Random Starts, Scan-Mode Reset and the Kit's Cell Library
==============================================================

1 Random start states
=====================

The bench was built as sign-off builds it (Verilator, ``--x-initial unique``)
and every run of design.json was repeated with ``+verilator+rand+reset+2`` and
seeds 1 to 6. Every run failed with seeds 1, 2, 3, 4 and 6, and passed with
seed 5. The first lines were these:

.. code-block:: text

   ERROR reset_core cycle 0: bin_ready high during core reset
   ERROR reset_core cycle 0: sym_valid high during core reset
   ERROR ahb cycle 148:  read LAYER_MOD size 2: LAYER_MOD reads 00000015, expected 00000000
   ERROR ahb cycle 196:  read offset 0x020 size 2: offset 0x020 reads 01390207, expected 00000000

The bench dropped ``rst_n`` 1 ns after time zero. Where the core reset
synchronizer started with its output low, that fall gave the core reset no
edge, and an asynchronous reset in an RTL simulation acts only on its edge.
Flops on ``clk`` were then cleared only at the first ``clk`` edge, after the
bench had sampled them, and the clock-gated registers, whose clocks stop in
reset, kept their start values through the whole reset. In silicon the reset
acts on its level. The gate-level runs of sign-off, whose flop models apply
the reset level at power-up, had passed from three random starts in R19, and
the four-state run, whose resets fall from unknown, passed as well. The RTL
was therefore right and the bench wrong.

The specification gained a power-up section (5.7) and the bench drives it:
``ahb_hresetn`` falls 1 ns after time zero, ``rst_n`` starts high and falls
after two ``clk`` edges, and the core ports are judged from that fall. Each
run of design.json now carries a random start and a seed of its own, so the
bench, coverage and mutation checks of sign-off and CI run from random
values. The own pin monitors take the same list.

=======================================  ====================  ====================
Runs from random starts (RTL)            Before                After
=======================================  ====================  ====================
base, 11 runs, seeds 1 to 6              11 of 66 pass         66 of 66 pass
base, 11 runs, seeds 1 to 40             -                     440 of 440 pass
erasure, 12 runs, seeds 1 to 16          -                     192 of 192 pass
final, 12 runs, seeds 1 to 16            -                     192 of 192 pass
every revision, from all ones            base passes           pass
=======================================  ====================  ====================

No run failed for a cause in the RTL, so no revision needed a change.

2 Reset bypass in scan mode
===========================

The ``reset_core`` run ends with a phase at ``scan_mode`` 1. ``clk`` is
stopped across each edge of ``rst_n``. The outputs must fall at once, and a
read raised after the release must be answered within the three ``clk``
edges of the register handshake, where the synchronizer would hold the core
in reset for two of them. The stop follows an edge at which a soft symbol
left the FIFO, and the next symbol is held at the output in pass 3, after
which exactly 34 soft symbols must leave back to back. A credit kept through
the reset gives 35.

Each fault was applied by hand to a copy of the RTL and run with
``+test=reset_core +seed=3`` from a random start:

==========================================  ===============================================================
Fault                                       First failure
==========================================  ===============================================================
``rst_n`` inverted in the bypass            AHB transfer to LAYER_MOD hung for 64 wait states
``scan_mode`` stuck at 0 in the bypass      a read raised after the release was not answered within three
                                            clk edges
``credit_return`` without its reset         35 soft symbols left back to back after a held output,
                                            expected 34
==========================================  ===============================================================

A random start alone does not show the lost reset of ``credit_return``. In
``func`` the synchronizer holds the core in reset for at least two ``clk``
edges, and at each the flop loads the FIFO's pop, which the reset holds at 0.

3 Cell library of the flow and of sign-off
==========================================

After each ECO the flow's own timing read +0.020 ns where sign-off read
+0.167 ns. The flow reads the kit's cell library, release 0.1.4. Sign-off read
the copy of release 0.1.3 that the platform of the flow scripts carries,
because the configuration named no corner library. The parasitics (the flow's
``5_route_slow.spef`` and sign-off's equal each other apart from the date),
derates, clocks, uncertainty and constraints were the same. The same path of
the erasure revision in both views:

=======================================  =========================  =========================
``tap_re[4]`` to ``product_ir[17]``      flow, release 0.1.4        sign-off, release 0.1.3
=======================================  =========================  =========================
launch clock at CLK                      2.940 ns                   2.908 ns
clock to D, 27 stages                    7.333 ns                   7.145 ns
capture clock                            10.783 ns                  10.821 ns
slack                                    +0.047 ns                  +0.278 ns
=======================================  =========================  =========================

The flow's figure was not wrong, only read with the newer library. The
sign-off configuration now names the kit's library for each corner, so the
flow, sign-off and the reserve check all read release 0.1.4. Read with the
same library, the flow's timing equals sign-off's to 0.1 ps on all three
revisions of R19.

===========  ============================  ============================
Revision     Setup / hold, release 0.1.3   Setup / hold, release 0.1.4
===========  ============================  ============================
base         +0.171 / +0.114 ns            +0.083 / +0.079 ns
erasure      +0.167 / +0.091 ns            +0.020 / +0.057 ns
final        +0.166 / +0.091 ns            +0.020 / +0.057 ns
===========  ============================  ============================

The own reserve check read release 0.1.3 to match sign-off, and now reads the
kit's release with the flow and sign-off. Its figures on R19's revisions:

===========  =============  ==================  ==================
Revision     Group          Release 0.1.3       Release 0.1.4
===========  =============  ==================  ==================
base         loop, cycle A  1.223 ns            0.973 ns
base         loop, cycle B  0.646 ns            0.458 ns (missed)
base         FIFO write     3.220 ns            3.052 ns
erasure      loop, cycle B  0.645 ns            0.457 ns
final        FIFO write     1.686 ns            1.514 ns
===========  =============  ==================  ==================

With the kit's library the base keeps 0.458 ns in cycle B of the decision
loop, 42 ps under the plan's 0.5 ns reserve for the erasure gate. The base is
frozen and released, and the erasure ECO that the reserve was kept for took
1 ps of it, because its compare is registered ahead of the loop. The miss
stands in ``signoff/pending``, and ``make signoff`` reports it as a listed
miss.

4 What was run
==============

The random-start runs used the bench as sign-off builds it, with the kit's
SRAM model, outside sign-off. Sign-off's bench, coverage and mutation checks
ran on each revision as in section 6 of the verification notes. The timing,
power, IR drop and record checks, and then whole release runs, were run on
R19's databases with the kit's library before the release run, and each of
the three configurations gave SIGNOFF PASS at the release bars there, with
setup +0.083 / +0.020 / +0.020 ns and hold +0.079 / +0.057 / +0.057 ns. The
own checks of the base ran on R19's base with the listed reserve miss. The
full ECO route stage was not run again with the older library, since the
flow keeps the kit's.
