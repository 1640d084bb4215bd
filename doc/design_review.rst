.. ----------------------------------------------------------------
.. design_review.rst  Faults found in the plan and their fixes
.. ----------------------------------------------------------------

==========================
ICI Canceller Plan Review
==========================

1 Scope
=======

The plan was reviewed against the requirements by working concrete cases
through it. Each fault below was shown with a failing case, and the plan and
specification were changed as stated. The last column names the test or run
that covers the fault. Rows 12 to 14 come from a second reading of the plan,
made after the specification was written.

2 Faults
========

The faults are listed below with their severity and fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two symbols back to back. The second symbol's last bin is accepted at
       cycle 5,617 but the sequencer is busy with the first until about
       19,663, so it leaves about 30,960 cycles after its last bin.
     - serious
     - The writer accepts a symbol's last bin only when the previous symbol's
       pass 3 has issued its last carrier.
     - bench run ``workload``, ``FIGURE latency_cycles`` below 18,000
   * - 2
     - The core was sized on 0.7 mm2 of synthesized cells, before scan, clock
       tree and repair, so routed utilization would reach 48 to 50%.
     - serious
     - The estimate uses 0.92 mm2 as routed, and the outline is derived from
       the routed cell area of the first full pass.
     - utilization of the routed design, recorded in ``runs/`` (R08 45.92%,
       R10 46.11%)
   * - 3
     - An output FIFO of 8 credits against about 60 cycles from issue to the
       FIFO limits pass 3 to 7.5 cycles a carrier.
     - serious
     - A 32-entry FIFO, with credits taken only by pass-3 data carriers.
     - bench runs ``workload`` (``FIGURE carrier_cycles`` at 2.0) and the
       back-pressure runs
   * - 4
     - SRAM data and bit-mask hold is 1.05 to 1.22 ns at the slow corner, so an
       SRAM clock 0.5 ns early still leaves about 900 pins needing 0.6 to
       0.8 ns of delay.
     - serious
     - The SRAM clock branch arrives about 1.0 ns early, and up to 1,000 delay
       cells are budgeted in the channels.
     - sign-off hold slack at both corners in both modes, hold-cell count in
       ``runs/`` (R10 +0.116 ns, 65 hold cells reaching an SRAM pin)
   * - 5
     - A rounding reserve on the FIFO read stage loses its guard and sticky
       bits in synthesis, and round half to even of 2,047.5 wraps to -2,048.
     - minor
     - Rounding goes in the formatter's last stage before the FIFO write, which
       keeps 2 ns, with a clamp at +2,047. The change adds its own guard and
       sticky logic.
     - the rounding change's bench cases at ties, +2,047.5 and -2,048.5, and
       run R16: the final revision gave SIGNOFF PASS with 1.69 ns left at
       the FIFO write, of the 2.0 ns kept
   * - 6
     - With every input registered at the pin, a read's address phase reaches
       the slave one cycle late and the master takes stale data. A toggling
       ``sym_ready`` would send a soft symbol twice.
     - serious
     - Every output is driven by a flop, and inputs reach their first flops
       through the decode that their budget allows. ``sym_ready`` enables the
       output register directly.
     - bench runs ``ahb`` (back-to-back and IDLE) and ``toggle``
   * - 7
     - With ``scan_en`` constant in every mode, no mode times the scan-enable
       tree.
     - serious
     - ``func`` holds only ``scan_mode`` at 0 and times ``scan_en`` with its
       port budget. ``shift`` holds both at 1.
     - ``signoff run --early`` and the full run in both modes
   * - 8
     - A one-cycle fabric reset during a handshake clears the acknowledge
       synchronizer while the core's acknowledge is still high, and the next
       read returns the previous transfer's data.
     - serious
     - ``ahb_hresetn`` lasts at least four ``hclk`` cycles, and the
       acknowledge synchronizer resets to its busy value.
     - bench run ``fabric_reset``
   * - 9
     - ``rst_n`` falls after the acknowledge was synchronized. The read data
       clears at once and the slave completes the read with OKAY and 0x0.
     - serious
     - The core's read-data register is not reset, so an acknowledged read
       returns the value read before the reset. Any other transfer ends with
       ERROR (see row 12).
     - bench run ``core_reset``
   * - 10
     - A 64-QAM decision uses all 64 codes of 6 bits, so an erased decision has
       no code, and the leaves at the loop were full.
     - serious
     - Decisions carry a zero code used in the base design, the channel-state
       weight reaches the stage ahead of the loop, and the leaves there drive
       at most six sinks.
     - run R16: the erasure revision gave SIGNOFF PASS with its frozen
       check, and the loop kept 1.22 ns in cycle A and 0.65 ns in cycle B.
       The new copies went on ``clk`` leaves with enables, since the gated
       leaves at the loop were full
   * - 11
     - After a lost bin, a restart that waits for the next symbol start finds
       the count already at 0, and every later symbol stays shifted.
     - serious
     - Restart is a command that acts on the next accepted bin.
     - bench run ``restart``
   * - 12
     - A read waits when ``rst_n`` falls just before an ``hclk`` edge. Flops
       that the reset clears asynchronously and flops that sample it as data
       disagree, and the master sees a one-cycle ERROR.
     - serious
     - The slave sees the core reset only through a two-stage ``hclk``
       synchronizer that ``rst_n`` does not reset, and masks the acknowledge
       synchronously.
     - bench run ``core_reset`` (reset in each cycle of a transfer) and the
       crossing check
   * - 13
     - ``ahb_hresetn`` falls after the core has seen a write request. Address,
       data and direction clear while the core still acts on the request, and
       the register captures a mixture of old and cleared bits.
     - serious
     - The address, data and direction flops are not reset and load only when
       a new request may be raised.
     - bench run ``fabric_reset`` (reset in each cycle of a write)
   * - 14
     - Symbols back to back, with a new kernel and modulation written during
       the first. The second symbol starts while about 30 carriers of the
       first are still in the pipeline, and they are sliced with the new
       configuration.
     - serious
     - The configuration is applied per carrier at the window entry, and the
       layer and modulation travel with the carrier, so carriers in flight
       keep their own symbol's configuration at no cost in throughput.
     - bench run ``config``

3 Speed grade review
====================

The plan of the speed grade g16 was reviewed in the same way, by a reader who
had no part in it and was given only the requirements and the plan. Its faults
are listed below, after those found in the plan before it was issued (G1 to
G6). A case that the review raised on Q, taking the outline's 46% as a
sign of Q = 2, is answered by the specification's section 1, where Q = 1
was fixed after the first synthesis, and is not listed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - At Q = 2, decision k-3 of the current pass reaches carrier k through
       the rebuild of bin k-2 and the combiner's products. A stage there
       gives carrier k a stale decision, or slows issue above 2.0 cycles a
       carrier.
     - serious
     - Stages only where no current-pass decision enters. At Q = 1 that is
       the leakage and weight-by-bin products and the coupling coefficients.
     - bench runs ``workload`` (``FIGURE carrier_cycles`` at 2.0) and every
       pass-2 and pass-3 comparison with the model, on the grade
   * - G2
     - 1,000 to 2,000 added scan flops in the fixed outline give 47 to 48% as
       routed, outside 46% +/- 0.5.
     - serious
     - Stages only on paths that a report shows failing, counted at
       synthesis (the weight-by-bin split, 33,143 um2, was left out), and
       fewer delay cells in the clock tree.
     - ``make check-utilization`` on the routed grade
   * - G3
     - Naming the level ``ici_canceller_g16`` renames module, macro, cell and
       top cell, so the chip cannot swap the views and the locked bench does
       not elaborate.
     - serious
     - Only the configuration, its limits and its build folder carry the
       grade's name.
     - the locked bench in the grade's sign-off, and ``make check-views``
   * - G4
     - The final revision's worst path, +0.020 ns at 8.203 ns, misses by
       0.49 ns at 7.690 ns and is not in the plan.
     - minor
     - The twenty worst paths are named at the first placement.
     - run record R22
   * - G5
     - Three added cycles hold 1.5 more carriers, which needs two more FIFO
       entries, not one.
     - minor
     - 32 + ceil(n / 2) entries for n added cycles. The grade adds none.
     - bench runs ``workload`` and ``backpressure``
   * - G6
     - The scan budget was given in nanoseconds and as 25% of the period,
       2.051 or 1.923 ns.
     - minor
     - Scan ports at 25% of the period, 1.923 ns in ``func``.
     - sign-off's port timing in ``func`` and ``shift``
   * - G7
     - The decision memory is read on the cycle of a bank read and written at
       an odd distance from it. An odd number of added cycles makes the
       distance even, and every eighth carrier's read meets a write.
     - serious
     - The grade adds no cycle between request and decision write.
     - ``make check-pins`` on the grade (decision memory written at the edge
       of a bank read)
   * - G8
     - One stage on the four real products of each of 8 complex products,
       the registered select and two more FIFO entries come to about 850
       flops, 0.056 mm2, against the 0.033 mm2 left in the window.
     - serious
     - As G2. The grade adds 37 flops at synthesis.
     - ``make check-utilization`` on the routed grade
   * - G9
     - Paths with R21 slack below +0.513 ns fail at 7.690 ns. A placed WNS of
       -0.38 ns passes the routing gate, and routing does not recover it.
     - serious
     - The R21 endpoints below +0.513 ns at 7.690 ns are listed, and the grade
       is routed only with positive placed slack.
     - run record R22
   * - G10
     - One select copy for a column of three pairs spans about 1,000 um and
       drives about 118 fF.
     - minor
     - One select flop for each macro, beside its capture flops, whose load
       is the macro's 64 select gates.
     - the flow's flop-load report, run record R22
   * - G11
     - The SRAM read budget reads 1.4 ns where 7.690 + 1.0 - 6.77 - 0.25 gives
       1.67 ns, and delay above the register trunk's branch point is not
       common to the SRAM paths, so its derate is not credited there.
     - minor
     - The read budget is derived with the derate of the branch (about
       1.45 ns), and the fast-corner write hold is judged by sign-off.
     - sign-off's timing at the slow and fast corners
   * - G12
     - Scan chain 7 runs on ``hclk``, where 25% of the period is 4.167 ns, not
       1.923 ns.
     - minor
     - Chain 7 keeps 25% of the ``hclk`` period.
     - sign-off's port timing in ``func``
   * - G13
     - 63 mW scales 59.1 mW by the clock alone and leaves out the added
       flops. If release 1.0.1's drop exceeds 2.81%, the grade exceeds 3%.
     - minor
     - The integration notes give the grade's power and drop from its
       sign-off run.
     - sign-off's power and IR checks
