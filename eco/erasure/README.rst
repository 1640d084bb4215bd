.. ----------------------------------------------------------------
.. README.rst  Erasure-gated feedback ECO, RTL, model and testbench
.. ----------------------------------------------------------------

=====================================
Erasure ECO: RTL, Model and Testbench
=====================================

1 Change
========

The erasure revision lets the decision-feedback passes ignore unreliable
decisions. In passes 2 and 3 a data carrier whose channel-state weight is below
a 10-bit threshold feeds back zero instead of its decision. Pilots keep their
known levels, control carriers and pass 1 are unchanged, and the soft symbol is
still the carrier's combined symbol. The threshold is CTRL bits 25:16, read and
write, reset to 0. Threshold 0 gives the base behaviour. The rules are in
sections 2.4, 3.3, 3.6 and 4 of the specification and sections 3.1 and 3.2 of
the interface description, each marked (erasure revision).

The threshold is sampled at the symbol start into a working copy beside the
other working configuration in ``carrier_window``. The compare csw < t is
registered into the existing flag ``ahead_zero`` in the stage ahead of the
decision loop, which already zeroes the loop's decision copies and the level
sent to the combiner, so the loop gains no gate. The next symbol can start while
the last two pass-3 carriers of a symbol are still ahead of that stage, so the
slicer compares against a copy of its own, loaded by the pass-1 carriers. A
second flag zeroes the byte written to the decision memory, in pass 1 as well,
because the next pass reads it back for the higher neighbours.

2 Patches
=========

The patches below apply with ``patch -p1`` from the root of a copy of the base
checkout, in the order listed. The output rounding ECO applies on top of them.

=====================  =============================================================
Patch                  Files
=====================  =============================================================
``rtl.patch``          ``rtl/register_file.sv``, ``rtl/carrier_window.sv``,
                       ``rtl/slicer.sv``, ``rtl/ici_canceller.sv``
``model.patch``        ``model/ici_model.py``, ``model/make_cases.py``,
                       ``model/test_model.py``
``tb.patch``           ``tb/bench_pkg.sv``, ``tb/symbol_sink.sv``,
                       ``tb/ici_canceller_tb.sv``, the bench section of
                       ``design.json``
=====================  =============================================================

3 Registers
===========

The change adds the 32 flops listed below. Like every flop of the block, each
becomes a scan flop in the layout, and each has the reset of its neighbours. The
names are those of the synthesized netlist. Every new flop runs on the
free-running ``clk`` and loads under an explicit enable. The two copies that
belong beside gated registers take their gate's enable instead of the gated
clock, because the leaves below ``u_config_gate`` and ``u_ahead_gate`` already
hold the eight sinks that the cells' fanout limit allows, and an ECO adds no
clock-tree buffer.

========================================  ====  ==============  =====  ======================================
Register                                  Bits  Clock           Reset  Function
========================================  ====  ==============  =====  ======================================
``erasure_threshold``                     10    ``clk``         0      CTRL bits 25:16, in ``register_file``
``u_carrier_window.working_threshold``    10    ``clk``         0      copy taken at the symbol start
                                                                       (enable ``symbol_start``)
``u_slicer.feedback_threshold``           10    ``clk``         0      copy loaded by the pass-1 carriers
                                                                       (enable ``ahead_load``, pass 1)
``u_slicer.ahead_erased``                 1     ``clk``         none   data carrier below the threshold
                                                                       (enable ``ahead_load``)
``u_slicer.decision_erased``              1     ``clk``         0      zeroes the decision memory byte
========================================  ====  ==============  =====  ======================================

The registers whose input logic changes are ``u_slicer.ahead_zero``, which now
also takes the compare, and ``register_data[25:16]``, the CTRL read path. The
write data of the decision memory also changes. No clock gate is added.

4 Tests
=======

The cases are in ``tests/cases/erasure`` and ``tests/cases/erasure_meeting``,
described in the README there. The bench run ``+test=erasure`` checks them in
three parts:

* CTRL writes and reads of the threshold field with 0x3FF, 0x155, 0x2AA, 0x001,
  all ones and zero, on top of the register model that checks every read.
* The four symbols of ``erasure`` back to back, thresholds 60, 1,023, 0 and
  341, each CTRL write landing while the previous symbol is in flight. CTRL is
  read back with the new value while the last symbol is still processed.
* The symbol of ``erasure_meeting`` 13 times, with the CTRL write that toggles
  the threshold between 45 and 90 swept in ``clk`` steps across the symbol
  start. Each symbol must match one of the two expected streams whole. A symbol
  whose last bin was taken four or more cycles before the write's address phase
  must use the old threshold, and one whose bin was taken two cycles after the
  write ended the new one, and both outcomes must occur.

The ``+test=ahb`` run also covers the field, since its walking ones and
patterns now read back bits 25:16.

5 Results
=========

5.1 Sign-off of the patched copy
--------------------------------

``make eco-erasure-synth`` writes the patched copy under the build folder, and
the function checks of the revision were run on it with
``signoff run signoff/ici_canceller_erasure.toml --only
design,bench,coverage,mutants``. The figures below are from the second version
of the patch, in which the new copies run on ``clk`` with an enable.

==========================  ==========================================================
Check                       Result
==========================  ==========================================================
design                      14 of 14 items pass
bench                       12 of 12 runs pass
latency_cycles              16,892 (limit 18,000)
carrier_cycles              2.0 (limit 2.0)
coverage                    lines 100%, branches 99.68%
mutants, default draw       30 of 30 caught, control 18 of 20 (2 survivors in the
                            decision memory enable, base logic)
==========================  ==========================================================

The pin monitors of ``make check-pins`` pass in all 12 runs on this revision
as well. Two more mutant draws were run on each revision with ``--only
mutants --seed N``, and every one passed, as listed below.

==========  ========  ============  =============
Revision    Draw      All modules   Control logic
==========  ========  ============  =============
erasure     seed 2    27 of 30      19 of 20
erasure     seed 3    28 of 30      18 of 20
final       seed 2    27 of 30      19 of 20
final       seed 3    28 of 30      18 of 20
==========  ========  ============  =============

Every survivor of these draws lies in the base logic. Those of seed 2 are the
base's survivors C, D, E and F (verification notes, section 6.2). Seed 3 leaves
three that the base's draws did not, and no test was added for them in this
change:

* ``u_output_formatter.credit_return`` without its reset. The bench starts
  every flop at zero, so the register reads as reset anyway. A random start
  would show it, and the bench does not yet pass from a random start, which
  is a listed weakness.
* ``rst_n`` inverted, and ``scan_mode`` stuck at 0, in the reset bypass of
  ``u_reset_sync`` that feeds the register file's request synchronizer. Both
  act only with ``scan_mode`` at 1, which no functional run drives, and the
  scan check shifts with the reset held inactive.

Gate-level simulation, equivalence, timing and the layout checks
belong to the revision's whole sign-off run, recorded in ``runs/``.

Sections 5.3 and 5.4 were run on the first version of the patch, whose
working and slicer copies ran on the gated clocks of their stages. The second
version changes only how those copies are clocked, and those runs were not
repeated on it.

5.2 Base RTL
------------

The patched testbench and cases were run once on the unpatched RTL. The run
``+test=erasure`` fails at cycle 83 on the CTRL read-back, and ``+test=ahb``
fails on the same field. With the error limit lifted, the run gives the
mismatches below.

==============================  ==========================================
Part                            Result on the base RTL
==============================  ==========================================
CTRL read-back                  6 of 6 reads lack bits 25:16
symbol 0, threshold 60          879 soft symbols differ
symbol 1, threshold 1,023       2,523 soft symbols differ
symbol 2, threshold 0           none differ, as threshold 0 is the base
symbol 3, threshold 341         352 soft symbols differ
meeting sweep                   13 of 13 symbols match neither threshold
==============================  ==========================================

5.3 Faults and mutants in the new logic
---------------------------------------

Sixteen faults of the new logic were written into copies of the patched RTL and
run with ``+test=erasure`` and ``+test=ahb``. The table below gives the first
failure of each.

==========================================================  ==========================================
Fault                                                       First failure
==========================================================  ==========================================
compare csw <= t                                            symbol 0, carrier 97
pilots erased too                                           symbol 0, carrier 13
control carriers erased too                                 symbol 0, carrier 53
compare against the working copy, no copy in the slicer     symbol 0, carrier 2,808
slicer copy never loaded                                    symbol 0, carrier 9
slicer copy loaded in passes 2 and 3 instead of pass 1      symbol 0, carrier 289
decision memory byte not zeroed                             symbol 0, carrier 9
decision memory byte not zeroed in pass 1                   symbol 0, carrier 289
working copy taken in every cycle, not at the symbol start  symbol 0, carrier 1
loop flag without the compare                               symbol 0, carrier 13
erasure in pass 3 only                                      symbol 0, carrier 9
erasure in pass 2 only                                      symbol 0, carrier 13
working copy bit 0 stuck at 1                               symbol 0, carrier 97
CTRL bits 25:16 not read back                               CTRL read-back, in both runs
CTRL bit 25 stuck at 0                                      CTRL read-back, in both runs
slicer copy loaded by every carrier                         none, equivalent
==========================================================  ==========================================

The last fault is equivalent. The compare of a carrier uses the slicer's copy
before that carrier loads it, so only carrier 2,808 of pass 3 would see the next
symbol's threshold, and its fed-back level is used by no later carrier.

The default mutant draw held no mutant of the new logic, so draws 2 to 5 were
run as well, each with ``--only mutants --seed N``. Each gave PASS. Their
mutants in the new logic were caught by ``+test=erasure`` or
``+test=reset_fabric``, except one equivalent survivor, the lost reset of
``u_carrier_window.working_threshold``. The working copy is always loaded at a
symbol start before any carrier uses it, as are the other working registers of
the window. Draws 2 and 5 caught exactly 26 of 30, the bar, with their other
survivors in the base logic.

5.4 Synthesis
-------------

The patched RTL was synthesized with ``flow/synth.tcl``, as the ``1_synth``
rule calls it, and compared with the base netlist of the same script in the
table below.

======================================  =========  =========  ======
Count                                   Base       Erasure    Change
======================================  =========  =========  ======
cells                                   36,063     36,676     +613
flops                                   5,887      5,919      +32
clock gates                             68         68         0
cells in the cones of the changed       226        301        +75
registers and of the decision memory
write data
======================================  =========  =========  ======

The base count equals that of the netlist of run R12. Apart from the 75 cells of
the changed cones, the difference comes from ABC mapping the flattened design
again, and the physical ECO adds only the changed logic.
