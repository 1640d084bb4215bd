.. ----------------------------------------------------------------
.. verification.rst  Test plan of the ICI canceller testbench
.. ----------------------------------------------------------------

==============================
ICI Canceller Verification
==============================

1 Testbench
===========

The self-checking testbench ``ici_canceller_tb`` drives the top module
``ici_canceller`` through its ports only and checks it against the
specification and the interface description. It instantiates the design once,
with its default parameters, and runs in Verilator with timing from the
project root. Every run prints ``BENCH PASS`` as its last line when all of its
checks passed, and ``BENCH FAIL`` with the first failure otherwise. A watchdog
ends a run that exceeds its cycle budget.

The expected soft symbols come from the case files that the reference model
writes under ``tests/cases``. The bench reads Q from the number of
configuration words a symbol has in those files, so the cases and the design
must be generated for the same Q, and the ID register confirms it.

The clocks are asynchronous. ``clk`` runs at the period given by
``+period_ns`` (8.203 ns by default) and ``hclk`` at 16.666 ns, offset by
5.37 ns so that no edges coincide. Inputs change 0.5 ns after a ``clk`` edge
and 1 ns after an ``hclk`` edge, and outputs are sampled at the edge.

The bench is built from the components below.

==================  ================================================================
Component           Work
==================  ================================================================
``bin_source``      offers bin words in order, with random gaps, and holds an
                    offered word until it is taken
``symbol_sink``     drives ``sym_ready`` (always high, random, toggling, or held) and
                    checks every soft symbol taken against the expected stream
``ahb_master``      runs lists of AHB-Lite transfers back to back, with IDLE and
                    BUSY, and models a second slave that stretches ``ahb_hready``
``ahb_monitor``     checks the slave's responses and its outputs in fabric reset
``bench_pkg``       case data, register map, random numbers and reporting
==================  ================================================================

2 Checks in every run
=====================

The checks below are active in every run, whatever it drives.

* Every soft symbol taken must equal the next expected word, all 38 bits. A
  word taken with no symbol outstanding fails, so a word sent twice or a
  word too many is caught. While ``sym_ready`` is low an offered word must stay
  valid and unchanged.
* ``bin_ready`` and ``sym_valid`` must be low at every ``clk`` edge during a
  core reset, and ``bin_ready`` must stay low from a core reset, or from a
  write that clears CTRL enable, until enable is written again.
* The bench counts the carriers that the core has taken, from the bins
  accepted at the port, the count restarts that have completed and the core
  resets. While CTRL enable is 1 and the count is known, ``bin_ready`` must be
  high ahead of carriers 1 to 2,807. A partial symbol holds the buffer that it
  fills, so only a symbol's first bin may wait for a free buffer and only its
  last bin for the sequencer, as sections 2.1 and 2.2 of the specification
  require. The count is lost when a bin is accepted while a restart write is
  in flight, and is known again after the next core reset, or in the
  ``restart`` run once STATUS shows how the restart landed.
* A register model follows every transfer. A legal transfer must receive OKAY
  and an illegal one (a size other than word, bits 1:0 of the address not
  zero, an offset of 0x20 + 8Q or above) ERROR. A read must return the model's
  value. Read-only registers must ignore writes. IRQ_STATUS follows the
  symbol-done and input-restarted events seen at the ports, and SYMBOLS the
  symbols completed since the last core reset.
* An ERROR response must last two cycles, with ``ahb_hreadyout`` low and then
  high and ``ahb_hresp`` high in both. IDLE and BUSY must receive a zero-wait
  OKAY, and the slave must be ready outside a data phase. A data phase may not
  last more than 64 cycles.
* During a fabric reset ``ahb_hreadyout`` must be high, ``ahb_hresp`` low and
  ``irq`` low from the second ``hclk`` edge on.
* ``irq`` must equal the model's IRQ_STATUS and IRQ_ENABLE within four
  ``hclk`` cycles of any change, and within four cycles after a fabric reset.

Where a transfer and a reset overlap, the outcomes of the interface
description, section 4, are applied. A transfer that starts while ``rst_n`` is
low must end with ERROR and change nothing. A transfer in flight when
``rst_n`` falls may end with ERROR, or with OKAY, in which case a read returns
the value before the reset. A transfer abandoned by a fabric reset leaves its
register at the old or at the new value, and the next read must show one of
the two.

3 Runs
======

The runs are listed below with what they drive and the faults of the design
review that they cover, numbered as the review's rows. A run is selected by
``+test``, and ``+seed`` sets its random streams.

===============================  =================================================  ===============
Run                              Drives and checks                                  Review fault
===============================  =================================================  ===============
``+test=workload``               The three workload symbols back to back at one     1, 3
                                 bin a cycle, ``sym_ready`` high. Prints the
                                 latency and carrier figures of section 4 and
                                 fails above 18,000 cycles or 2.0 cycles a
                                 carrier. No bin but a symbol's last may wait
                                 more than 8 cycles. Gives the activity for
                                 power.
``+test=backpressure +seed=1``   Workload symbols with random input gaps. Random    3, 6
                                 ``sym_ready`` at 60%, 25% and 85%, held low for
                                 48 cycles before each last soft symbol, and held
                                 low across the start of pass 3 until the FIFO
                                 has stopped issue. STATUS must then show pass 3
                                 and busy.
``+test=toggle +seed=2``         Two workload symbols with ``sym_ready`` toggling   6
                                 every cycle and random input gaps.
``+test=ahb``                    Reset values, all-ones, zero, walking ones and     6
                                 two patterns on every writable register, writes
                                 to read-only registers, back-to-back transfers
                                 with 0 to 3 IDLE cycles between, BUSY in a burst,
                                 a second slave's wait states, every ERROR case,
                                 ERROR followed by a transfer and by a cancelled
                                 one. IRQ_STATUS, IRQ_ENABLE and ``irq`` with
                                 both events. One symbol through passes 1 to 3,
                                 with STATUS read in each pass, with the next
                                 symbol filling the other buffer, and with pass 3
                                 held by back-pressure.
``+test=config_change``          Three symbols with different configurations,       none
                                 each written after the previous symbol's last
                                 bin while that symbol is in flight.
``+test=stress``                 Two symbols of extreme values, band-edge carrier   none
                                 types and output clamps, and a third whose
                                 combined symbols lie on and beside every
                                 slicing threshold (section 3.1).
``+test=restart``                A partial symbol with a dropped bin, a count       11
                                 restart, and two full symbols. Input-restarted
                                 must stay clear until the next bin. A partial
                                 symbol kept while CTRL enable is 0. The restart
                                 swept in clk steps across the last bin of a
                                 symbol. While the sequencer is busy, a restart
                                 one bin short of a full count, after which
                                 carriers 0 and 1 must be taken in consecutive
                                 cycles, and a restart that meets a full count,
                                 whose next bin must be taken within 64 cycles.
                                 The old and the next symbol checked whole.
``+test=reset_core +seed=3``     Core resets of minimum length from four random     8, 9
                                 states, in each ``hclk`` cycle of a read and of a
                                 write, during input and during output. Each is
                                 followed by an AHB read in the first ``hclk``
                                 cycle and a bin on offer in the first ``clk``
                                 cycle, which must be taken within 64 cycles of
                                 the enable write. A full symbol at the end.
``+test=reset_fabric +seed=4``   Fabric resets as above while one symbol streams    8
                                 through the whole run, and six more while it
                                 leaves. The symbol must come out whole.
``+test=reset_both +seed=5``     Both resets together, as for the core reset.       8, 9
``+test=meeting``                A clear of input-restarted swept across its        11
                                 event, LAYER_MAP swept across the symbol start,
                                 and a clear of symbol-done swept across the
                                 symbol's last soft symbol.
===============================  =================================================  ===============

Together the runs simulate about 645,000 ``clk`` cycles. Review faults 2, 4,
5, 7 and 10 concern the floorplan, timing and the changes planned after
sign-off, and are covered by sign-off and the change flow rather than by the
bench.

3.1 Threshold symbol
--------------------

The third symbol of the stress case is built so that a slicing error reaches
the output. Its kernel has only the tap below the carrier, and its even
carriers have no slope. The combined symbol of an even carrier then follows
from its own bin and from the previous pass's decision of the odd carrier above
it, which leaks into that bin. The generator places each odd carrier at the
centre of one of its levels, far enough from the thresholds that its decision
is the same in every pass. It solves for the bin of each even carrier so that
one part of its combined symbol lies exactly on a target in passes 2 and 3, and
confirms every target with the reference model. The decision of an even
carrier enters the loop term of the odd carrier above it, so a wrong decision
shows in that carrier's soft symbol.

The targets are the thresholds of the carrier's modulation and the values one
and two steps to either side of each, taken in turn in both parts. The table
below gives their number.

==========  ================================  =======
Carriers    Thresholds                        Targets
==========  ================================  =======
64-QAM      0, ±2Gs, ±4Gs, ±6Gs               793
16-QAM      0, ±4Gs                           297
QPSK        0                                 198
control     0, real part                      117
==========  ================================  =======

Gs ranges from 1 to 12,645 over the 1,288 data carriers on a target and is even
for 653 of them. A fault in bit 1 of 2Gs shows only where Gs is even.

4 Throughput figures
====================

The workload run prints the four figures below. Both are counted in ``clk``
cycles at the handshakes seen at the ports.

=====================  ===================================================================
Figure                 Definition
=====================  ===================================================================
``latency_cycles``     largest, over the symbols, number of cycles from the acceptance of
                       a symbol's last bin to the acceptance of its last soft symbol
``carrier_cycles``     largest, over the symbols, of the cycles between a symbol's first
                       and last soft symbols divided by the difference of their carrier
                       indices
``active_start_ns``    time of the first bin accepted, for the power window
``active_end_ns``      time of the last soft symbol accepted, for the power window
=====================  ===================================================================

A soft-symbol word does not carry its carrier index. The bench takes it from
the bin words of the case, where the n-th soft symbol of a symbol belongs to
its n-th data carrier.

5 Meeting requests
==================

The interface description lists the outcomes of requests that meet. The table
below gives the run that covers each one.

=========================================  ==========================================
Case                                       Run and method
=========================================  ==========================================
AHB write and symbol start, same cycle     ``meeting``: LAYER_MAP written at offsets
                                           around the last bin, bisected over four
                                           symbols
count restart and accepted bin, same       ``restart``: the last bin offered at every
cycle                                      ``clk`` offset across the restart write
status event and write-one-to-clear        ``meeting``: both status bits
back-pressure at a pass or symbol          ``backpressure`` and ``ahb``
boundary
two AHB transfers back to back             ``ahb``
=========================================  ==========================================

The cycle in which a write lands in the core cannot be seen at the ports. For
the first three cases the bench therefore checks that each outcome is one of
the two that the landing allows, that an offset well before the write gives
the old outcome and one after the write has completed gives the new one, and
that the sweep produced both. Only layer C's two codes (2 and 3) are swapped in
LAYER_MAP, because they change nothing but the layer field of the soft symbol,
so the bench can tell which value a symbol used without a second set of
expected words. A symbol must use one value for all its carriers.

6 Mutation check
================

The mutation check of sign-off repeats the runs for each fault that it draws
into the RTL. The restart fault of the bin writer, which held the bin after a
restarted carrier 0 when the count stood one short of a full symbol, is caught
by the ``bin_ready`` check of section 2 in the ``restart`` run.

The two faults below change a memory wrapper but no port. The check keeps
them as survivors because its proof cuts the macro out, while the runs use
the macro's own model.

=====================================  ========================================================
Fault                                  Why no port shows it
=====================================  ========================================================
Read capture of any SRAM also loaded   The macro drives its output only on a read and holds it
after a write (``~write`` of the       through a write. A capture after a write therefore
capture enable stuck at 1)             reloads the word that the capture register already
                                       holds from the last read.
Decision memory enable held high       The extra reads repeat the last requested address. The
(the write term of the enable stuck    carrier window uses a decision word two cycles after its
at 1)                                  capture. The only extra capture in that time comes from
                                       a read in the cycle after the requested one, which finds
                                       the word unchanged, since a write in that cycle takes
                                       the place of the read. Requests come every second cycle
                                       at most, and writes fall in the cycles between the
                                       reads.
=====================================  ========================================================

With the default seed the check catches all 30 faults drawn over all modules
and 18 of the 20 in control logic, whose two survivors are the memory faults
above. A draw with another seed (``--seed 2``) catches 27 of 30 and 18 of 20.
Without the third symbol of the ``stress`` run (section 3.1) this draw leaves
the six survivors below. That symbol catches the first, and the second changes
no port. The other four were not analysed in full.

=====================================  ========================================================
Fault                                  Status
=====================================  ========================================================
``threshold_two[1]`` of the slicer     Caught by ``stress``. The threshold 2Gs moves up by 2
stuck at 1                             where Gs is even, and the third symbol places combined
                                       symbols on 2Gs and one step to either side of it.
``copy_load`` of the slicer without    No port shows it. The flag's next value is the
its reset                              combined-symbol valid flag and the inverse of the flag
                                       itself, and the core reset clears that valid flag. The
                                       reset synchronizer holds the core in reset for at least
                                       two ``clk`` edges after ``rst_n`` rises, so the flag
                                       loads 0 at the first of them. Until then it enables
                                       only the copies of the decision, which the reset holds
                                       at 0. The ``reset_core`` and ``reset_both`` runs pass
                                       with the fault for eight seeds each.
Symbol-buffer capture also loaded      Probably no port effect, as for the read capture above.
after a write
``data_valid`` of the symbol buffer    Probably no port effect, since the read-data register
held high                              then only reloads a selected word.
One stuck bit in the hold path of a    Not analysed.
capture register
Clock of a clock gate inverted         Not analysed.
=====================================  ========================================================
