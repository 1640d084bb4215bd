.. ----------------------------------------------------------------
.. README.rst  Output rounding ECO, RTL, model and testbench
.. ----------------------------------------------------------------

=============================================
Output Rounding ECO: RTL, Model and Testbench
=============================================

1 Change
========

The final revision rounds the soft symbol half to even instead of truncating
it. The soft value of each part, u * 128 / Gs, is rounded to the nearest
integer, a tie going to the even one, and clamped to -2,048 to +2,047. A value
of +2,047.5 thus gives +2,047, and -2,048.5 gives -2,048. The rule is in section
3.7 of the specification and section 2.2 of the interface description, each
marked (final revision). Nothing else changes, and the erasure revision is its
start.

The truncating design drops the fraction in ``output_formatter``. Its divider
finds the 11 quotient bits of abs(u) * 128 / Gs, and the remainder R left by
the last stage is not registered, so synthesis removes it together with the
divisor of that stage. The slicer passes u whole, so nothing is dropped there.
The change keeps the divider and takes two bits from the last stage, computed
from the remainder that stage already forms.

* The guard bit is 2R >= Gs, from a ``prefix_compare`` like those of the other
  stages.
* The sticky bit is 2R != Gs. It equals the usual sticky bit whenever the guard
  bit is set, which is the only case in which it is used.

The formatter's last stage before the FIFO write then rounds up when the guard
bit is set together with the sticky bit or the last quotient bit, increments
the quotient, and holds a positive result of 2,048 at +2,047. A negative value
that rounds up takes the inverted quotient, since -(q + 1) is ~q, so the stage
has a single carry chain. The clamp of abs(u) >= 16 Gs now gives -2,048 on the
negative side.

2 Patches
=========

The patches below apply with ``patch -p1`` from the root of a copy of the base
checkout, after the three patches of ``eco/erasure`` and in the order listed.

=====================  =============================================================
Patch                  Files
=====================  =============================================================
``rtl.patch``          ``rtl/output_formatter.sv``
``model.patch``        ``model/ici_model.py``, ``model/make_cases.py``,
                       ``model/test_model.py``
``tb.patch``           ``tb/bench_pkg.sv``, ``tb/ici_canceller_tb.sv``
=====================  =============================================================

The bench section of ``design.json`` is not changed, since the erasure
revision already has the twelve runs that the sign-off command allows.

3 Registers
===========

The change adds the two flops listed below. Both sit beside the last divider
stage, on its gated clock, and have no reset, as the divider stages have none.
The names are those of the synthesized netlist.

=====================================  ====  ==================  =====  ===============================
Register                               Bits  Clock               Reset  Function
=====================================  ====  ==================  =====  ===============================
``u_output_formatter.round_guard``     1     ``stage_clk[6]``    none   2R >= Gs of the last stage
``u_output_formatter.round_sticky``    1     ``stage_clk[6]``    none   2R != Gs of the last stage
=====================================  ====  ==================  =====  ===============================

The registers whose input logic changes are ``u_output_formatter.symbol_re``
(12 bits) and bits 23:12 of each of the 32 FIFO entries
(``u_output_formatter.entries``), 396 bits in all, which all take the rounded
value ``symbol_part``. An equivalence run of Yosys on the module, base against
final with a plain model of the clock gate, proves every other register and
output unchanged and leaves only the 12 bits of ``symbol_part`` unproven.

4 Tests
=======

The testbench of the final revision reads all its cases from
``tests/cases/rounding``, described in the README there. The cases of the
earlier revisions are repeated there with rounded soft symbols, so every run
checks the new rule. The case ``rounding`` holds ties that round down and up
to even, values just below and above a half on both sides, +2,047.5, -2,047.5,
-2,048.5, values between 2,047 and 2,048, and clamped values of both signs.
The run ``+test=stress`` plays it ahead of the stress case, in the same run, so
that the number of runs stays at twelve.

5 Results
=========

5.1 Sign-off of the patched copy
--------------------------------

The patches were applied to a copy of the base checkout after those of the
erasure revision, and the checks were run there with a scratch configuration
that includes the locked limits, by
``signoff run CONFIG --only design,bench,coverage,mutants -j 4``. The figures
are given below.

==========================  ==========================================================
Check                       Result
==========================  ==========================================================
bench                       12 of 12 runs pass, 5.2 s of simulation
latency_cycles              16,892 (limit 18,000)
carrier_cycles              2.0 (limit 2.0)
coverage                    lines 100% (875 of 875), branches 99.7% (310 of 311, the
                            one left in ``reset_sync``, as before)
mutants, default draw       30 of 30 caught, control 18 of 20 (the 2 survivors in the
                            decision memory enable, as in the base)
mutants, draws 2 to 4       26, 28 and 27 of 30 caught, control 19, 18 and 19 of 20,
                            PASS in each, with no survivor in the new logic
==========================  ==========================================================

5.2 Erasure RTL
---------------

The testbench and cases of the final revision were run once on the RTL of the
erasure revision. Every one of the twelve runs fails. The run ``+test=stress``
fails in the ``rounding`` case at cycle 14,225, where the third soft symbol
(carrier 3) is (+1,697, -1,489) against the expected (+1,698, -1,490). With the error limit lifted,
1,785 of the 2,522 soft symbols of that case differ, by part as shown below.
Each count equals the model's prediction.

======================  ========  ========
Soft value v            Positive  Negative
======================  ========  ========
above a half            657       656
tie, up to even         279       267
-2,047.5                0         121
2,047 < abs(v) < 2,048  0         99
-2,048.5                0         120
abs(v) >= 2,048         0         144
======================  ========  ========

Integers, values below a half, ties that round down, +2,047.5 and positive
clamps agree with truncation. They stay in the case to show that the rounding
goes no further than it should.

5.3 Faults in the new logic
---------------------------

Twelve faults of the new logic were written into copies of the patched RTL and
run with ``+test=stress``, ``+test=workload`` and ``+test=erasure``. The run
``+test=stress`` caught all twelve. Two of them are caught by no other run.

* ``at_max`` tied low, which lets a positive 2,047.5 and above wrap to -2,048.
* The negative clamp at -2,047, the base value.

The other faults were ties to odd, ties never or always rounded up, the hold at
+2,047 always on, negative values left unrounded, positive values left
unrounded, the sticky bit stuck at 0 and at 1, the guard bit taken from the
previous remainder, and the guard compare without its shift. Of the mutants
drawn by the sign-off command, one lies in the new logic, the inverted
``round_sticky | quotient[0]``, and is caught.

5.4 Synthesis
-------------

The patched RTL was synthesized with ``flow/synth.tcl``, as the ``1_synth``
rule calls it, and compared with the erasure and base netlists of the same
script.

======================================  =======  =======  =======  ============
Count                                   Base     Erasure  Final    Final less
                                                                   erasure
======================================  =======  =======  =======  ============
cells                                   36,063   36,676   36,982   +306
flops                                   5,887    5,919    5,921    +2
clock gates                             68       68       68       0
cells in the cones of the FIFO entries  71       75       116      +41
and ``symbol_re``
cells in the cones of the last divider  57       54       256      +202
stage and the two new flops
======================================  =======  =======  =======  ============

The base count equals that of the netlist of run R12. Apart from the 243 cells
of the changed cones, the difference comes from ABC mapping the flattened
design again. Most of the new cells form the remainder of the last divider
stage, which the truncating design did not need, and the compare of the guard
bit.

5.5 Timing estimate
-------------------

The netlists were timed without wires at the slow corner with the 5% late
derate and ideal clocks. The stage before the FIFO write grows from 2.70 ns to
3.13 ns, which spends 0.43 ns of the 2 ns held for it. The path into the guard bit takes
5.20 ns, while the two-step divider stages take 6.0 to 6.4 ns. In the routed
database of run R12 the stage before the FIFO write has 3.32 ns of slack and
the last divider stage 4.70 ns. These are estimates, and the routed timing of
the ECO is judged by its own sign-off.
