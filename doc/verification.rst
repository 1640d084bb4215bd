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

1.1 Power-up and random start
-----------------------------

Every run starts from random flop and memory values. Each entry of the run
list in design.json adds ``+verilator+rand+reset+2`` and a seed of its own,
``+verilator+seed+1`` to ``+verilator+seed+11`` in the order of section 3, so
the bench, coverage and mutation checks of sign-off and CI all run from these
starts. The gate-level runs of sign-off, also in Verilator, repeat every run
on the synthesized and the final netlist with three random starts of their
own and one from all ones. Icarus, which runs the four-state check, starts
every flop unknown and cannot start from random values.

The bench powers up as section 5.7 of the specification requires.
``ahb_hresetn`` is asserted 1 ns after time zero. ``rst_n`` starts high and is
asserted after two ``clk`` edges, and both are then held for ten ``hclk``
cycles. The checks of the core ports start at the first assertion of
``rst_n``, and the sink holds ``sym_ready`` low until then.

The two edges are needed because an asynchronous reset in an RTL simulation
acts only on its falling edge. The output of the core reset synchronizer can
start low, and ``rst_n`` falling then gives the core reset no edge. Flops that
``clk`` reaches during the reset are cleared at its first edge, but the
clock-gated registers keep their start values through the whole reset. In
silicon the reset acts on its level. The four-state run of CI, whose resets
fall from unknown, shows that behaviour on the RTL, and the gate-level runs of
sign-off, whose flop models apply the reset level at power-up, show it on both
netlists.

Before this power-up, ``rst_n`` and ``ahb_hresetn`` fell together 1 ns after
time zero, and every run failed from random starts with seeds 1, 2, 3, 4 and 6
(seed 5 passed). The first failures are given below. No failure came from the
RTL, so the bench was changed and the design was not.

=====================================  ==================================================
Run and start                          First failure
=====================================  ==================================================
``reset_core``, ``+verilator+seed+1``  ``bin_ready`` high during core reset, first edge
``reset_core``, ``+verilator+seed+2``  ``sym_valid`` high during core reset, first edge
``ahb``, ``+verilator+seed+1``         LAYER_MOD reads 0x15, LAYER_MAP 0x02E514E1 and
                                       KERNEL_0 0x01390207 after the first reset
=====================================  ==================================================

2 Checks in every run
=====================

The checks below are active in every run, whatever it drives.

* Every soft symbol taken must equal the next expected word, all 38 bits. A
  word taken with no symbol outstanding fails, so a word sent twice or a
  word too many is caught. While ``sym_ready`` is low an offered word must stay
  valid and unchanged.
* From the first core reset on, ``bin_ready`` and ``sym_valid`` must be low at
  every ``clk`` edge during a core reset, and ``bin_ready`` must stay low from a core reset, or from a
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
                                 held by back-pressure. STATUS read in bursts of
                                 three around the acceptance of a held last bin,
                                 with the sequencer idle (quarter-cycle steps) and
                                 behind a third pass (half-cycle steps), so that
                                 the accesses cover every cycle from eight before
                                 to two after it. A step that the planned reads
                                 miss gets up to two more reads. The last bin's
                                 buffer must read filling and then processing,
                                 never free, and a buffer processing must read
                                 busy.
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
                                 Then, with ``scan_mode`` at 1 and ``clk``
                                 stopped across each edge of ``rst_n``, the
                                 outputs must fall at once, a read raised after
                                 the release must be answered within three
                                 ``clk`` edges, and a credit returned at the
                                 last edge before the reset must not survive
                                 it, so exactly 34 soft symbols must leave back
                                 to back after a held output.
``+test=reset_fabric +seed=4``   Fabric resets as above while one symbol streams    8
                                 through the whole run, and six more while it
                                 leaves. The symbol must come out whole.
``+test=reset_both +seed=5``     Both resets together, as for the core reset.       8, 9
``+test=meeting``                A clear of input-restarted swept across its        11
                                 event, LAYER_MAP swept across the symbol start,
                                 and a clear of symbol-done swept across the
                                 symbol's last soft symbol.
===============================  =================================================  ===============

Together the runs simulate about 1,435,000 ``clk`` cycles. Review faults 2, 4,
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
into the RTL. It simulates the RTL as one flattened module, in which only the
SRAM macros and the clock-gate cells remain as instances. The restart fault of
the bin writer, which held the bin after a restarted carrier 0 when the count
stood one short of a full symbol, is caught by the ``bin_ready`` check of
section 2 in the ``restart`` run.

6.1 Results
-----------

Both draws were run with ``signoff run signoff/ici_canceller.toml --only
bench,coverage,mutants -j 4``, once with the default seed and once with
``--seed 2``, on the testbench that design.json lists. Bench and coverage passed
in both runs. The table below gives the faults caught, against bars of 26 of 30
and 14 of 20, and names the survivors as lettered in section 6.2.

==============  ============  =============  ====================
Draw            All modules   Control logic  Survivors
==============  ============  =============  ====================
default seed    30 of 30      18 of 20       A, B
``--seed 2``    27 of 30      18 of 20       C, D, E, F, G
==============  ============  =============  ====================

6.2 Survivors
-------------

No port shows any of the survivors below. Each was analysed against the RTL
and the macro model. A to F break rules of the specification, sections 5.6, 6.1
and 6.2, and G breaks none.

======  =================================  ==============================================================
Fault   Change                             Why no port shows it
======  =================================  ==============================================================
A       Decision-memory capture also       A write leaves A_DOUT unchanged, since the macro drives a new
        loaded after a write (``~write``   word only on a read. The capture took that word at the edge
        of the capture enable stuck at 1)  after the last read, so the extra load copies the word that it
                                           already holds. No user takes a capture before the first read
                                           after power-up. Only the clock enable of the capture flops
                                           changes, which neither a port nor a macro pin shows.
B       Decision-memory enable held high   Every cycle without a write becomes a read of the last
        (the ``feedback_write`` term of    requested word, which changes no stored word. The window takes
        the enable stuck at 1)             a decision word two edges after its capture. The only extra
                                           capture in that time comes from a read at the edge after the
                                           requested one, which finds the word unchanged, because
                                           requests come every second cycle at most and a write at that
                                           edge takes the place of the read.
C       Clock of the combiner's stage-5    The stage-5 flops load at the falling ``clk`` edge in the
        clock gate inverted (pin CLK of    middle of their cycle instead of the rising edge at its end.
        ``u_combiner.g_stage_gate[5]``)    Their inputs change only at rising edges, so they load the
                                           same values. Only stage 6 reads them, at the rising edge after
                                           the one at which they should load, since carriers are issued
                                           at least two cycles apart. A simulation without delays
                                           therefore shows the half cycle at no port.
D       Read-data register of the symbol   The register also loads at the edge after each load, with
        buffer loaded at every edge        zero, since no bank is selected then. Every user of it (the
        (``data_select[8]`` stuck at 1 in  window's entry registers, the slope register and first product
        ``data_valid``)                    stage of the coefficient generator, and the credit release)
                                           takes the word at the fifth edge after the request, one edge
                                           after the load. The zero stays only until the next load, which
                                           comes before the next user's edge because requests are at
                                           least two cycles apart.
E       Bit 1 of the capture of bank 10    The symbol buffer takes a bank's capture only at the edge
        stuck at 0 in its hold path        after it loaded, when its select marks that bank. The stuck
                                           bit changes the capture only at later edges, and the bank is
                                           read and its capture loaded again before the symbol buffer
                                           takes it the next time.
F       Capture of bank 11 also loaded     As for A. The symbol buffer moreover takes a bank's capture
        after a write                      only at the edge after a read of that bank.
G       ``copy_load`` of the slicer        The flag's next value is the combined-symbol valid flag and
        without its reset                  the inverse of the flag itself, and the core reset clears that
                                           valid flag. The reset synchronizer holds the core in reset for
                                           at least two ``clk`` edges after ``rst_n`` rises, so the flag
                                           loads 0 at the first of them. Until then it enables only the
                                           copies of the decision, which the reset holds at 0. Applied by
                                           hand, the fault passes the ``reset_core`` and ``reset_both``
                                           runs for ``+seed=1`` to ``+seed=8``, from zeros and from ones.
                                           With ``scan_mode`` at 1 the core can leave reset with no
                                           ``clk`` edge and a stale flag, which then loads the copies from
                                           the decision registers that the reset cleared, so they stay 0.
======  =================================  ==============================================================

6.3 Pin monitors
----------------

The rules that A to F break are seen only inside the design. The file
``tb/pin_monitors.sv`` holds monitors for them, bound to every SRAM macro, every
SRAM wrapper, the symbol buffer, every clock-gate cell and the top module. The
design check of sign-off does not allow a testbench to reach inside the design
and reports every bind as such, so the file is not among the bench files of
design.json and the sign-off runs do not include it. The monitors run instead
in an own check, ``make check-pins`` (``scripts/pin_bench.sh``), which builds
the bench with them, the kit's macro model and a model of the clock-gate cell,
and repeats every run that design.json lists. CI and ``make signoff`` run it
together with ``make check-pins-case``, in which the decision-memory enable is
held high and the check must report a macro enabled during a core reset. The
monitors fail a run in the cases below.

===================  ==================================  ============================================
Monitor              Bound to                            Fails when
===================  ==================================  ============================================
``macro_monitor``    every SRAM macro                    A_WEN and A_REN are high together, either is
                     (RM_IHPSG13_1P_512x64_c2_bm_bist)   high without A_MEN, or A_MEN without either
``access_judge``     ``ici_canceller``, with the         a macro is enabled during a core reset, a
                     samples of ``macro_monitor`` and    bank is written other than once at the
                     ``buffer_monitor``                  second edge after each accepted bin and with
                                                         its word, banks are read twice at one edge
                                                         or at two consecutive edges, the decision
                                                         memory is read without a bank read or
                                                         written at the edge of a bank read or at two
                                                         consecutive edges, or the read data of the
                                                         symbol buffer change other than to the word
                                                         read two edges before
``capture_monitor``  every ``sram_512x64``               the capture changes other than at the edge
                                                         after a read, or then differs from the word
                                                         read
``gate_monitor``     every sg13g2_slgcp_1                the output rises at a time without a rising
                                                         ``clk`` or ``hclk`` edge
===================  ==================================  ============================================

The flattened module of the mutation check keeps the macros, the clock-gate
cells and the top module, so those monitors act in it. The netlists of the
gate-level runs keep the macros and the top module, and their clock-gate cells
become plain logic. The wrappers and the symbol buffer remain in the RTL runs
only.

The monitors were compiled with the bench in a copy of the project, with the
file added to the bench files, and sign-off was run on it as in section 6.1.
Every run passed on the RTL, and on the synthesized and final netlists of run
R12 from all four starts. The eleven runs took 4.45 s against 4.10 s without
the monitors, run one after another on one machine. The draws gave the results
below. B and C are caught, and so is a write-through fault of bank 4 that the
second control draw had set aside, so G is no longer drawn. D and E are seen
only by monitors that the flattened module has nothing to bind to, and A and F
change no pin.

==============  ============  =============  ====================
Draw            All modules   Control logic  Survivors
==============  ============  =============  ====================
default seed    30 of 30      19 of 20       A
``--seed 2``    28 of 30      19 of 20       D, E, F
==============  ============  =============  ====================

Each check was seen to fail on a fault applied by hand to a copy of the RTL and
run with the monitors. The first failure of the ``workload`` run is given for
each fault below. The capture loaded after a write (A and F) was applied as
well, and every run passed, as section 6.2 explains.

=============================================  ==============================================
Fault                                          First failure
=============================================  ==============================================
decision-memory enable held high               SRAMs enabled during core reset
decision memory read at every edge             decision memory read without a symbol-buffer
                                               read
decision write one edge early                  decision memory written at the edge of a
                                               symbol-buffer read
A_REN high on a write                          A_WEN and A_REN high together
A_MEN tied high                                A_MEN high without A_WEN or A_REN
bank 10 enabled at every edge                  symbol-buffer banks read at two consecutive
                                               edges
extra bank write after a symbol's last bin     a symbol-buffer write with no bin taken two
                                               edges before
bit 0 of the bank write data inverted          symbol buffer written with another word than
                                               the bin taken
bit 1 of every capture stuck at 0 in its hold  capture of bank 0 changed without a read
path
read-data register of the symbol buffer        symbol buffer read data changed without a bank
loaded at every edge                           read
clock of the combiner's stage-5 gate inverted  gate output rose 4.102 ns after the last
                                               ``clk`` edge
=============================================  ==============================================

6.4 Draws from random starts
----------------------------

Since release 1.0.1 every run starts from random values (section 1.1) and
``reset_core`` ends with its scan-mode phase. Three draws were run on each
revision with ``signoff run CONFIG --only design,bench,coverage,mutants``, with
the default seed and with ``--seed 2`` and ``--seed 3``. Bench and coverage
passed in every run. The survivors are lettered as in section 6.2, and H is
F's fault on bank 5.

==========  ==============  ============  =============  ====================
Revision    Draw            All modules   Control logic  Survivors
==========  ==============  ============  =============  ====================
base        default seed    30 of 30      18 of 20       A, B
base        ``--seed 2``    27 of 30      18 of 20       C, D, E, F, G
base        ``--seed 3``    30 of 30      19 of 20       H
erasure     default seed    30 of 30      18 of 20       A, B
erasure     ``--seed 2``    27 of 30      19 of 20       C, D, E, F
erasure     ``--seed 3``    30 of 30      19 of 20       H
final       default seed    30 of 30      18 of 20       A, B
final       ``--seed 2``    27 of 30      19 of 20       C, D, E, F
final       ``--seed 3``    30 of 30      19 of 20       H
==========  ==============  ============  =============  ====================

The third draw also holds the lost reset of ``u_output_formatter.credit_return``
and, in control logic, both faults of the scan-mode bypass of
``u_reset_sync`` (``rst_n`` inverted and ``scan_mode`` stuck at 0). Before
release 1.0.1 all three survived. The scan-mode phase of ``reset_core``
catches each of them (R20 record, section 2). A random start alone does not
catch the lost reset, since in ``func`` the synchronizer holds the core in
reset for two ``clk`` edges, at which the flop loads 0.

7 Revisions
===========

The erasure and final revisions are verified with the testbench of their own
patched copy, which make builds under ``build/eco/``. Each revision's sign-off
configuration runs that bench with its cases, coverage and mutants, and the
own pin monitors run on it as well. The runs that each revision adds or
changes are listed below. The cases and the runs of each change on the
unpatched revision are described in the change's README under ``eco/``.

==========  ===========================  =================================================
Revision    Run                          Drives and checks
==========  ===========================  =================================================
erasure     ``+test=erasure``            CTRL writes and reads of the threshold field, four
                                         symbols with thresholds 60, 1,023, 0 and 341, each
                                         written while the previous symbol is in flight,
                                         and 13 symbols with the threshold write swept in
                                         ``clk`` steps across the symbol start
erasure     ``+test=ahb``                as in the base, with bits 25:16 of CTRL writable
final       ``+test=stress``             the ``rounding`` case of ties, values beside a
                                         half, +2,047.5, -2,048.5 and the clamp, ahead of
                                         the stress symbols
final       every run                    the expected soft symbols rounded half to even
==========  ===========================  =================================================

Every case of each change was also run once on the revision before it, where
each failed as the change's README states.

7.1 Clock leaves of the new flops
---------------------------------

Each change hangs its new flops on existing clock leaves. The own check
``make check-eco-leaves`` (``scripts/check_eco_leaves.tcl``) reads the leaves
from the change's summary, in which the patch stage names each new flop and
its leaf. At the fast corner and then the slow one, with nominal delays and
the sign-off parasitics, it first loads the start revision and writes each
clock's register window (earliest to latest arrival at a register clock pin,
SRAMs left out) and each leaf's mean latency. It then loads the revision and
fails if a register on a leaf that gained flops, old or new, arrives outside
the start's window of its clock, if a leaf carries none of its new flops, or
if a new flop is not on the leaf that the summary gives. It prints each
leaf's old and new registers, their earliest and latest arrival, the spread
on the leaf and the change of its old registers' mean latency. ``make
signoff`` runs it on both changes, and on the erasure revision also
``make check-eco-leaves-case``, in which the first new flop is clocked from
the port ``clk`` ahead of the tree and the check must fail. ``make
checks-revision-erasure`` and ``checks-revision-rounding`` run a revision's
own checks alone, on a build whose sign-off runs have written their
parasitics.
