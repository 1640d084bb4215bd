.. ----------------------------------------------------------------
.. specification.rst  ICI canceller specification and plan
.. ----------------------------------------------------------------

====================================
ICI Canceller Specification
====================================

1 Design
========

The block cancels inter-carrier interference (ICI) in ISDB-T mode 2 symbols
received on a high-speed train. Doppler spread leaks each of the 2,809 carriers
into its neighbours. For every carrier the block forms leakage coefficients from
the carrier's channel slope and a programmable kernel. It then combines the
carrier's own bin with the Q leaked bins on each side by maximum-ratio
combining, slices the result with the modulation of the carrier's hierarchical
layer, and runs two decision-feedback passes. In each feedback pass the
interference rebuilt from the current decisions is subtracted before the bins
are combined again. Pilots take their known values in every pass. The third
pass delivers the soft symbols.

Q is a parameter of the top module ``ici_canceller``, legal from 1 to 3. It was
planned at 2 and set to 1 after the first synthesis, which gave 58,266 logic
cells at Q = 2, 33,324 at Q = 1 and 86,358 at Q = 3 against the planned 32,000.
Throughput does not depend on Q. The block runs on the core
clock ``clk`` (121.905 MHz) and has an AHB-Lite slave on the fabric clock
``hclk`` (60 MHz). Ports, word formats and registers are given in the interface
description. This document fixes the arithmetic exactly, so that the reference
model and the RTL agree bit for bit.

1.1 Revisions
-------------

The block is delivered in the revisions below. Each later revision is the one
before it with the change named, made as an ECO on the routed database. A rule
that a revision adds or changes names that revision, for example with the
marker (erasure revision), and holds in every later revision.

==========  =====================================  ==========================================
Revision    Content                                Sections changed
==========  =====================================  ==========================================
base        the design at RTL freeze               none
erasure     base, with erasure-gated feedback      2.4, 3.3, 3.6 and 4, and sections 3.1 and
                                                   3.2 of the interface description
final       erasure, with the soft symbol rounded  3.7, and section 2.2 of the interface
            half to even                           description
==========  =====================================  ==========================================

The reference model states its revision, and its rules are those of the revision
it states.

2 Data flow
===========

2.1 Units
---------

The units are listed below in data-flow order.

================================  ======================================  ==========================================================
Unit                              Modules                                 Work
================================  ======================================  ==========================================================
Bin writer                        ``bin_writer``                          accepts up to one bin a cycle into the free symbol buffer
Symbol buffers                    ``symbol_buffer``, ``sram_512x64``      twelve SRAMs in two ping-pong buffers
Sliding window and coefficients   ``carrier_window``,                     holds carriers k-2Q to k+2Q, forms each carrier's
                                  ``coefficient_generator``               leakage coefficients
Combiner                          ``combiner``                            removes rebuilt interference and combines 2Q+1 bins
Slicer and interference rebuild   ``slicer``                              slices per layer, forces pilots, closes the decision
                                                                          loop, keeps decisions in the thirteenth SRAM
Output formatter                  ``output_formatter``                    normalizes by the combined gain, packs the soft symbol
                                                                          into a 32-entry FIFO
Pass sequencer and registers      ``pass_sequencer``, ``register_file``,  issues carriers, swaps buffers, holds the registers,
                                  ``ahb_slave``                           raises the interrupt
================================  ======================================  ==========================================================

SRAMs, clock gates and synchronizers are reached only through the wrappers
``sram_512x64``, ``clock_gate`` (sg13g2_slgcp_1) and ``sync_cell``, and the
core reset through ``reset_sync``.

2.2 Symbol buffers
------------------

Each of the two buffers holds one symbol in six 512 x 64 SRAMs. Carrier k is
stored in bank k / 512 at word k mod 512, exactly as it arrived. The writer
fills one buffer while the sequencer reads the other. A buffer is released after
the last read of its third pass.

A symbol's last bin is accepted only when the sequencer can start that symbol at
once, that is, when the previous symbol's third pass has issued its last
carrier. Pass 1 then starts as soon as the last bin is written. The bound of
section 2.5 therefore holds for any spacing of the input.

2.3 Passes
----------

The sequencer reads one window entry every two cycles. Each pass reads carriers
0 to 2,808 and then 2Q empty entries, which flush the window, so a pass takes
2(2,809 + 2Q) cycles (5,622 at Q = 1 and 5,630 at Q = 3). The passes of a symbol
follow each other without a gap. The read stream runs 2Q entries ahead of issue,
so that the window holds carriers k-2Q to k+2Q when carrier k is issued.
Carriers outside 0 to 2,808 are absent.

With continuous input, the next symbol's pass 1 starts 8 cycles after the last
entry of pass 3 is read at Q = 1, and 4 cycles after it at Q = 2 and 3. A symbol
then starts every 6(2,809 + 2Q) + 8 cycles at Q = 1 (16,874) and every
6(2,809 + 2Q) + 4 cycles at Q = 2 and 3 (16,882 and 16,894).

Pass 1 rebuilds interference from pilots alone. Passes 2 and 3 use this pass's
decisions for lower carriers and the previous pass's decisions for higher ones.
Pass 3 sends its combined symbols to the output.

2.4 Configuration sampling
--------------------------

LAYER_MOD, LAYER_MAP and the kernel taps are copied into working registers when
the read stream of a symbol starts. Every later use is made per carrier at the
window entry, and the layer and modulation travel with the carrier, so carriers
still in flight finish with their own symbol's configuration. The read stream
of a symbol starts at least 8 cycles after the last read of the previous one.

(erasure revision) The erasure threshold, CTRL bits 25:16, is copied into a
working register together with the rest of the configuration. It is used late,
in the stage ahead of the decision loop, and the next symbol's read stream can
start while the last pass-3 carriers of a symbol (two at Q = 1) are still ahead
of that stage. The slicer therefore keeps its own copy, loaded from the working
register by the symbol's pass-1 carriers, and compares every carrier with its
own symbol's threshold.

2.5 Throughput and latency
--------------------------

Absent output back-pressure, a symbol's last soft symbol leaves within 18,000
cycles of its last bin. Pass 1 starts two or three cycles after the last bin is
accepted, by the phase of the two-cycle read slot, and the three passes read
their last entry 6(2,809 + 2Q) cycles later. Carrier 2,808 is issued 7 cycles
after that read, and its soft symbol leaves 19 cycles after the issue, through
the combiner, the decision loop, the divider and the FIFO. Carrier 2,808's soft
symbol therefore leaves 6(2,809 + 2Q) + 28 or 29 cycles after the last bin, that
is 16,894 or 16,895 cycles at Q = 1 and at most 16,919 cycles at Q = 3, which
leaves a margin of 1,081 cycles. When the last data carrier is k, the last soft
symbol leaves 2(2,808 - k) cycles earlier. With the pilot that mode 2 places at
carrier 2,808 this is carrier 2,807's, 16,892 or 16,893 cycles after the last
bin at Q = 1. In pass 3 the output carries one soft symbol every two cycles at
most, and at that rate when ``sym_ready`` is held high.

The output FIFO holds 32 entries. A present pass-3 carrier is read only with a
credit, one credit a FIFO entry. A data carrier returns its credit when its word
moves from the FIFO into the output register, and a pilot or control carrier
returns it five cycles after its read. A data carrier reaches the FIFO 4Q + 23
cycles after its read (27 at Q = 1), well within the 64 cycles that 32 credits
cover at one read every two cycles. Back-pressure therefore stops the reads and
never stalls the decision loop, and no soft symbol is lost, doubled or
reordered.

After a stall, the words held in the block leave on consecutive cycles once
``sym_ready`` is high. The block that takes the output must accept such a burst.
Since a carrier is read 2Q entries ahead of its issue, a stall within pass 3
ends with the FIFO holding 32 words less the data carriers that wait in the
window, which are one to 2Q, and the output register one more. At Q = 1 up to
four words of carriers issued after ``sym_ready`` rises reach the FIFO in time to
join the burst. A stall over the end of a symbol leaves no carrier waiting, so
the FIFO can hold 32 words. The bursts are given in the table below. Within
pass 3 the values apply to stalls of 300 cycles or more with the carrier layout
of ISDB-T mode 2, and vary with the stall's phase against the read slot and with
the types of the waiting carriers.

=====  ===================  =============
Q      Burst within pass 3  Largest burst
=====  ===================  =============
1      33 to 35             35
2      30 to 32             33
3      27 to 29             33
=====  ===================  =============

The largest burst at Q = 2 and 3 follows a stall over the end of a symbol whose
last carriers are data carriers. With the pilot that ISDB-T mode 2 places at
carrier 2,808 it is 32.

3 Arithmetic
============

All quantities are two's complement integers. A shift right (>>) is
arithmetic and rounds towards minus infinity. sat\ :sub:`n`\ (v) clamps v to
[-2\ :sup:`n-1`, 2\ :sup:`n-1`-1]. A complex value is a pair (re, im) and every
rule applies to both parts. Apart from the steps named below, every operation
is exact, and the widths of section 3.8 hold every value without overflow.

3.1 Carrier data
----------------

Carrier k (0 to 2,808) carries its bin y\ :sub:`k` (2 x 12 bits), channel
estimate h\ :sub:`k` (2 x 10), slope s\ :sub:`k` (2 x 9) and type. The types are
data, pilot positive, pilot negative and control (TMCC and AC carriers).

The bins must be scaled so that a carrier with coefficient a and level x
contributes a x / 2 to a bin, with the levels of section 3.5.

3.2 Leakage coefficients
------------------------

The kernel has 2Q taps g\ :sub:`m`, for m = -Q to -1 and 1 to Q, each of
2 x 10 bits. The coefficient of carrier k into bin k+m is

.. code-block:: text

   a(k,0) = h(k)
   a(k,m) = sat10((s(k) * g(m)) >> 8)        m != 0, per part after the complex product

   s*g = (s.re*g.re - s.im*g.im, s.re*g.im + s.im*g.re)

A coefficient into a bin outside 0 to 2,808, and every coefficient of an absent
carrier, is 0. Leakage into a bin that the block does not receive is ignored.

3.3 Feedback levels
-------------------

While carrier k is processed in pass p, each carrier j of the window feeds back
a level x(j), a complex pair of integers. The first row of the table below that
matches carrier j applies.

=====================================  ==========================================
Carrier j                              x(j)
=====================================  ==========================================
absent (outside 0 to 2,808)            (0, 0)
pilot positive                         (+9, 0)
pilot negative                         (-9, 0)
data or control, pass 1                (0, 0)
data, pass 2 or 3, erased              (0, 0) (erasure revision)
data or control, pass 2 or 3, j < k    its decision in this pass
data or control, pass 2 or 3, j > k    its decision in the previous pass
=====================================  ==========================================

A decision of a control carrier is (+9, 0) or (-9, 0).

(erasure revision) A data carrier is erased when its channel-state weight csw
(section 3.7) is below the threshold t of CTRL bits 25:16, that is when
csw < t, with the threshold of the carrier's own symbol. Threshold 0 erases no
carrier and gives the base behaviour. Threshold 1,023 erases every data carrier
whose weight is below 1,023. Pilots and control carriers are never erased. An
erased carrier is still sliced, and its soft symbol is formed as before.

3.4 Combining
-------------

For carrier k, the interference rebuilt in bin n leaves out the carrier itself
and its two lower neighbours, whose share is removed inside the decision loop.

.. code-block:: text

   I(n)  = sum over j in [n-Q, n+Q], j not in {k, k-1, k-2} of a(j, n-j) * x(j)
   r(n)  = 2*y(n) - I(n)                          y(n) = 0 outside 0..2808
   Z(k)  = sum over m in [-Q, Q] of conj(a(k,m)) * r(k+m)
   C1(k) = sum over m of conj(a(k,m)) * a(k-1, m+1)     terms with |m+1| <= Q
   C2(k) = sum over m of conj(a(k,m)) * a(k-2, m+2)     terms with |m+2| <= Q
   G(k)  = sum over m in [-Q, Q] of |a(k,m)|^2

   a*x       = (a.re*x.re - a.im*x.im, a.re*x.im + a.im*x.re)
   conj(a)*r = (a.re*r.re + a.im*r.im, a.re*r.im - a.im*r.re)

The loop values are scaled down once, by a floor shift of each part.

.. code-block:: text

   Zs = Z >> 4      C1s = C1 >> 4      C2s = C2 >> 4      Gs = G >> 4

   W(k) = Zs(k) - C2s(k) * x(k-2)
   u(k) = W(k)  - C1s(k) * x(k-1)

u(k) is the combined symbol. It approximates Gs(k) times the carrier's level.
W(k) does not depend on the newest decision and is formed ahead of the loop.

3.5 Slicing
-----------

The decision of carrier k is taken from u(k), each part alone, with thresholds
that are multiples of Gs(k). A value on a threshold belongs to the level above.

==========  ==========================================================  ==============
Carrier     Level of each part                                          Levels
==========  ==========================================================  ==============
64-QAM      +1 for 0 <= v < 2Gs, +3 for 2Gs <= v < 4Gs,                  ±1 ±3 ±5 ±7
            +5 for 4Gs <= v < 6Gs, +7 for v >= 6Gs, and the
            negative levels alike for v < 0 (-1 for -2Gs <= v < 0,
            down to -7 for v < -6Gs)
16-QAM      +2 for 0 <= v < 4Gs, +6 for v >= 4Gs, -2 for                ±2 ±6
            -4Gs <= v < 0, -6 for v < -4Gs
QPSK        +5 for v >= 0, -5 for v < 0                                  ±5
control     re: +9 for v >= 0, -9 for v < 0; im: 0                       ±9
pilot       forced to its known level, (+9, 0) or (-9, 0)
==========  ==========================================================  ==============

The levels place the three modulations and the pilots on one grid whose unit is
the 64-QAM half step. 16-QAM is within 3% of its ideal levels, QPSK within 10%
and the boosted pilots within 5%. The residual that this leaves in the rebuilt
interference is far below the interference itself.

The modulation of a data carrier comes from its layer. Carrier k lies in
spectral segment min(k / 216, 12). LAYER_MAP gives the segment's layer (0 for A,
1 for B, 2 or 3 for C), and LAYER_MOD that layer's modulation (0 QPSK, 1 16-QAM,
2 or 3 64-QAM).

3.6 Decisions and their memory
------------------------------

A decision is stored as one byte, bits 3:0 the real level and bits 7:4 the
imaginary level, each a signed 4-bit value. Level 0 on both parts is the zero
decision. A data carrier stores its level pair, a control carrier (+1, 0) or
(-1, 0) for the sign of its BPSK decision, and a pilot stores 0. On reading, a
control carrier's byte becomes (+9, 0) or (-9, 0) by the sign of its real part
(0 stays 0), and a pilot's byte is replaced by its known level.

The decision memory is the thirteenth SRAM. It holds eight carriers to a 64-bit
word, carrier j in word j / 8 at byte j mod 8, in 352 words. Decisions are
written in every pass through the bit mask, one byte at a time, and read ahead
for the higher neighbours of the next pass.

(erasure revision) An erased data carrier writes the zero decision instead of
its level pair, in pass 1 as well, so that the next pass reads (0, 0) for it.
Carrier 0 is never read back as a higher neighbour, so its pass-1 byte may be
written under the previous symbol's threshold.

3.7 Soft symbol and channel-state weight
----------------------------------------

Pass 3 delivers, for each data carrier, the soft symbol and its channel-state
weight. The soft value of each part is v = u * 128 / Gs, taken exactly, and it
is brought to a 12-bit integer. This step is the only one that differs between
the revisions. The final revision rounds v half to even and clamps the result,
while the base and erasure revisions truncate v towards zero.

.. code-block:: text

   final revision
   sym.re = min(max(rne(u.re * 128 / Gs), -2048), 2047)           0 if Gs = 0
   sym.im = min(max(rne(u.im * 128 / Gs), -2048), 2047)

   base and erasure revisions
   sym.re = sign(u.re) * min(floor(|u.re| * 128 / Gs), 2047)      0 if Gs = 0
   sym.im = sign(u.im) * min(floor(|u.im| * 128 / Gs), 2047)

   every revision
   csw    = min(G >> 10, 1023)

rne(v) is the integer nearest v, or the even one of the two when v lies exactly
halfway between them, so it is symmetric about zero. In the final revision a
soft value of +2,047.5 rounds to +2,048 and is clamped to +2,047. A soft value
of -2,048.5 rounds to -2,048 and is output unchanged. The base and erasure
revisions never output -2,048. The values in the table below show the rule.

==============  ==============  ==========================
v               Final           Base and erasure
==============  ==============  ==========================
0.5             0               0
1.5             2               1
-2.5            -2              -2
-3.5            -4              -3
100.4           100             100
100.6           101             100
-100.6          -101            -100
2,047.5         2,047           2,047
-2,047.5        -2,048          -2,047
-2,048.5        -2,048          -2,047
3,000           2,047           2,047
-3,000          -2,048          -2,047
==============  ==============  ==========================

A 64-QAM corner point is near ±896. The output word also carries the carrier's
layer (as LAYER_MAP gives it) and marks the first and last data carrier of the
symbol.

(final revision) The last stage of the divider, which forms the last quotient
bit q0 and leaves the remainder R, also registers a guard bit (2R >= Gs) and a
sticky bit (2R != Gs). The formatter's last stage before the FIFO write rounds
up when the guard bit is set together with the sticky bit or q0, then
increments the 11-bit quotient and clamps, within the 2 ns held for it in
section 8. A negative value that rounds up takes the inverted quotient, so the
stage holds one carry chain. The rounding adds two flops, ``round_guard`` and
``round_sticky`` in ``output_formatter``, which have no reset, as the divider
stages beside them have none.

3.8 Widths
----------

The bounds below follow from the input widths at Q = 2, the largest planned
value. The RTL sizes each value
from Q, and holds at least these ranges.

================  ====================================  ==============
Value             Bound of each part                    Signed width
================  ====================================  ==============
a                 [-512, 511]                           10
I                 36,864                                17
r                 40,960                                17
Z                 209,715,200                           29
C1, C2            2,097,152                             23
Zs                13,107,200                            25
C1s, C2s          131,072                               19
u, W              17,825,792                            26
G                 2,621,440 (unsigned)                  22 unsigned
Gs                163,840 (unsigned)                    18 unsigned
================  ====================================  ==============

4 Decision loop
===============

The loop carries the decision of carrier k-1 to that of carrier k in two cycles.
Everything that does not depend on the two newest decisions is computed ahead of
it. The loop holds only the product C1s(k) x(k-1), the subtraction from W(k) and
the slicer, with one register between the subtraction and the slicer. The
product is a select among precomputed multiples of C1s (1, 2, 3, 5, 6, 7 and 9
times), negated by the sign of the level. The thresholds 2Gs, 4Gs and 6Gs are
formed ahead of the loop, so no division lies in it.

A flag formed in the stage ahead of the loop marks the carriers that feed back
zero (pass 1 data and control carriers). The slicer applies it to the four
registered copies of the decision that drive the loop's selects, and a
registered copy of the flag beside the decision register zeroes the level sent
to the combiner. The carrier's channel-state weight is formed in the same stage
ahead of the loop. The loop keeps 0.5 ns of slack
at the slow corner for a further gate on the fed-back decision. The leaves of the
clock tree at the slicer and decision loop drive at most six sinks, so that flops
added later can join them.

Both ends of the loop hang from one branch of the clock tree, so that their
clocks share all but the last few stages. The registers behind the loop's clock
gate, where cycle A ends and cycle B starts, are clocked 0.3 ns after the loop's
other registers. This moves slack from cycle B, which has about 0.9 ns more at
equal clocks, to cycle A.

The decisions of the current pass for carriers below k-2 reach the combiner by
carrier index, not by position, so a gap in issue changes no result.

(erasure revision) The compare csw < t is made in the stage ahead of the loop
and registered into the flag, which then also marks the erased data carriers of
passes 2 and 3. The loop itself gains no gate, and its 0.5 ns reserve is not
used. A second flag, registered beside the first for erased data carriers in
every pass, zeroes the byte written to the decision memory. The erasure adds 32
flops: the CTRL field in ``register_file``, its working copy in
``carrier_window``, and in ``slicer`` the symbol's copy and the two flags.

5 Clocks and resets
===================

5.1 Clocks
----------

The two clocks are asynchronous to each other.

==========  ========================  ==============  ==========  ==========
Clock       Functional period         Shift period    Setup unc.  Hold unc.
==========  ========================  ==============  ==========  ==========
``clk``     8.203 ns (121.905 MHz)    40 ns           0.25 ns     0.05 ns
``hclk``    16.666 ns (60 MHz)        40 ns           0.4 ns      0.05 ns
==========  ========================  ==============  ==========  ==========

The core clock is 15 times the 512/63 MHz sample rate.

Either clock may run at any lower frequency, as long as four ``hclk`` periods
last at least three ``clk`` periods (``clk`` at 45 MHz or more with ``hclk`` at
60 MHz). The minimum length of the fabric reset in section 5.4 assumes this
ratio. Figures that the interface description gives in ``hclk`` cycles, such as
the AHB wait states, hold at the rated clocks.

``hclk`` may stop while no AHB transfer is in flight, that is after the last
cycle of a data phase and before the next address phase. While it is stopped,
``irq`` keeps its level, and it follows the core again within four ``hclk``
cycles after the clock restarts. A core reset must still last four running
``hclk`` cycles if a transfer can start before the reset ends.

5.2 Crossings
-------------

The register file is on ``clk``. The AHB slave on ``hclk`` passes each transfer
to ``clk`` through a four-phase request and acknowledge handshake. Address, write
data and direction are held stable while the request is high, so the crossing is
qualified by the synchronized request. The read data and the response are held
while the acknowledge is high and are qualified by the synchronized
acknowledge. Each synchronizer has two stages.

The interrupt is a level on ``clk``, synchronized into ``hclk`` and registered
before the port.

5.3 Core reset
--------------

``rst_n`` is asynchronous and is synchronized inside the block; it asserts at
once and deasserts after two ``clk`` edges. A reset of the core domain alone
clears the canceller and the registers and holds ``bin_ready`` and
``sym_valid`` low. The AHB slave learns of it through a two-stage synchronizer on
``hclk`` that ``rst_n`` itself does not reset, and uses only that output. From
then until the core has left reset, every transfer ends with an ERROR response
and the slave withdraws its request. A transfer that the core has already
acknowledged completes with OKAY, and a read then returns the value read before
the reset, since the read-data register is not reset.

``rst_n`` must stay low for at least four ``hclk`` cycles (66.7 ns), so that the
request has fallen before the core leaves reset.

5.4 Fabric reset
----------------

``ahb_hresetn`` is deasserted synchronously with ``hclk`` by the fabric, as AMBA
requires, and resets the AHB slave directly. A reset of the fabric domain alone
clears the slave and the interrupt flop. The address, write data and direction
registers are not reset and are loaded only when a new request may be raised, so
a write that the core has already seen completes whole. The slave's acknowledge
synchronizer resets to its busy value, so no new request is raised until the
core's acknowledge has been seen low.

``ahb_hresetn`` must stay low for at least four ``hclk`` cycles, which covers
the core's three ``clk`` cycles to drop its acknowledge.

5.5 Modes
---------

Two modes are timed. In ``func``, ``scan_mode`` is held at 0 and ``scan_en`` is
left free with its port budget, so that the scan-enable tree to every scan flop
and clock gate is timed in one mode. In ``shift``, both are held at 1 and both
clocks run at 25 MHz. ``scan_mode`` bypasses the core reset synchronizer and
``scan_en`` opens every clock gate. With ``scan_mode`` at 1 the core reset
follows ``rst_n`` in both directions without a ``clk`` edge, so the core
enters reset as ``rst_n`` falls and leaves it as ``rst_n`` rises. There are eight scan chains. Chains 0 to 6
are on ``clk`` and balanced by length, and chain 7 is on ``hclk``.

5.6 Clock gates
---------------

Every clock gate is an sg13g2_slgcp_1 behind ``clock_gate``, whose enable is
latched while its clock is low. The two gates of the AHB slave run on ``hclk``
and all others on ``clk``. A gate's output rises only at a rising edge of its
own clock, when the enable was high before that edge or ``scan_en`` is high, and
falls with that clock.

5.7 Power-up
------------

Every flop holds an unknown value at power-up. Each reset must be asserted
once after power-up, for at least its minimum length and with both clocks
running, before its domain is used. Until a domain's reset is first asserted,
the outputs of that domain are unknown and the neighbouring blocks must ignore
them. From the assertion on they show the reset values of section 4 of the
interface description. A reset acts on its level, so a reset that is already
low when the supply comes up clears its domain as soon as the supply is up.

6 Memories
==========

All thirteen macros are RM_IHPSG13_1P_512x64_c2_bm_bist (784.48 x 191.34 um).
A_DLY is tied high, the BIST pins low, and the symbol buffers' bit mask high.

At the slow corner the clock-to-output time is 6.45 ns, or 6.77 ns with the 5%
derate, against an 8.203 ns period. Every read bit is therefore captured in a
flop next to its pin. Hold times are long, 0.85 ns on the address and 1.05 to
1.22 ns on data and bit mask at the slow corner. The SRAM clock pins are driven
from a branch of the tree that arrives about 1.0 ns ahead of the register leaves
at the slow corner. This pays most of the hold and leaves the write path over
6.5 ns, since the SRAM's setup times are negative. The remaining hold is
repaired with delay cells in the channels, budgeted at up to 1,000 cells.

6.1 Access cycles
-----------------

A macro is enabled only in a cycle in which it is read or written, since every
enabled cycle costs the power of an access. In such a cycle exactly one of A_WEN
and A_REN is high, so a write never reads the word back. No macro is enabled
while the core is in reset. The accesses are listed below with the ``clk`` edge
at which the macro pins take each one.

==================  ==========================  ========================================  ================================
Macro               Access                      Edge                                      Spacing
==================  ==========================  ========================================  ================================
symbol-buffer bank  write of the bin word of    second edge after the bin is accepted     one for each accepted bin
                    carrier k, word k mod 512
symbol-buffer bank  read of carrier k, word     second edge after the sequencer's         one bank at a time, at most
                    k mod 512                   request, in each pass                     every second edge
decision memory     read of word k / 8          edge of the bank read of carrier k, in    only with a bank read
                                                passes 2 and 3
decision memory     write of byte k mod 8       once for each carrier and pass            at most every second edge, never
                                                                                          at the edge of a bank read
==================  ==========================  ========================================  ================================

The sequencer issues requests on even cycles only, and the decision writes
follow them at an odd distance, so a write never meets a read.

6.2 Read capture
----------------

The wrapper of every macro captures A_DOUT at the ``clk`` edge after a read, and
the capture holds its word at every other edge, the edge after a write
included. A symbol buffer loads the captured word of the bank that it read into
its read-data register at the next edge, the second after the read, and holds
it until the next read returns. The window takes both words at the fifth edge
after the request, the bin word one edge after the read-data register has
loaded it and the decision word two edges after its capture.

7 Floorplan
===========

The die is a 3:2 rectangle at 46% utilization, counting standard cells and
macros over the core. The macros take 1.951 mm2. The cells were estimated at
0.92 mm2 as routed, which gave a first die of 3,060 x 2,040 um.

The outline was derived again from the first full pass (run R08), whose
routed cells take 0.866 mm2. With the macros they fill 45.92% of the first
die's core, and a 3:2 core at exactly 46% would be only 0.17% smaller, so the
first die is fixed as the outline at RTL freeze. The outline is given in the
table below.

==============  =================================  ==============
Item            Size                               Area
==============  =================================  ==============
die             3,060 x 2,040 um                   6.242 mm2
core            3,039.84 x 2,018.52 um             6.136 mm2
core margins    10.08 um east and west,
                11.34 um south and 10.14 um north
==============  =================================  ==============

Buffer A stands along the west edge and buffer B along the east edge, each as
three pairs of macros stacked from the north edge. In each pair the upper macro
is R0 and the lower MX, so both face a shared horizontal channel of 120 um that
holds the capture flops and write registers. The central corridor holds the
window, combiner and slicer, with the bin writer in its south-west and the
formatter in its south-east. The decision SRAM stands at the north end of the
corridor in R0, with its pins facing the slicer. The AHB slave, register file
and scan control sit in the south-west corner, next to their pins.

Signals route on Metal1 to Metal5. The grid has Metal1 follow pins, Metal5
straps east-west and TopMetal1 straps north-south, which are the block's supply
pins. TopMetal2 belongs to the chip. Static IR drop is held to 3% on each rail,
computed with feed points where the chip's TopMetal2 straps cross the block's
TopMetal1 straps, assumed every 200 um.

8 Timing budgets
================

Port budgets count from the mean clock arrival at the registers.

====================  ==============  ========  ========  ============  ======
Ports                 Mode            Input     Output    Driver        Load
====================  ==============  ========  ========  ============  ======
``bin_*``             func            4.1 ns    4.1 ns    sg13g2_buf_4  50 fF
``sym_*``             func            3.3 ns    3.3 ns    sg13g2_buf_4  20 fF
``ahb_*``, ``irq``    func            8.3 ns    7.5 ns    sg13g2_buf_4  30 fF
``scan_*``            func, shift     25%       25%       sg13g2_buf_4  30 fF
other ports           shift           10 ns     10 ns     sg13g2_buf_4  30 fF
====================  ==============  ========  ========  ============  ======

Every output is driven by a flop. Inputs reach their first flops through no more
logic than their budget allows. The AHB address phase decides ``ahb_hreadyout``
and ``ahb_hresp`` for the next cycle, and ``sym_ready`` enables the output
register directly.

Two reserves are held for later changes. The channel-state weight reaches the
stage ahead of the loop, and the loop keeps 0.5 ns of slack. The formatter's
last stage before the FIFO write keeps 2 ns.

9 Speed grade g16
=================

The speed grade g16 is the final revision's function at a ``clk`` period of
7.690 ns (130.032 MHz, 16 times the 512/63 MHz sample rate). It is a new
implementation from RTL, not an ECO, and replaces the final revision in the
chip without change to the chip's floorplan. Module, LEF macro, Liberty cell
and GDS top cell keep the name ``ici_canceller``. Ports, registers, fields,
outline, pins, pin order, macros and supply straps are the final revision's,
and ``hclk``, uncertainties, modes and the port budgets of section 8 are
unchanged. The scan ports keep 25% of the core period, 1.923 ns in ``func``.

9.1 Pipeline
------------

The grade adds no cycle. Latency, throughput and every access cycle of
section 6.1 are the final revision's, so the decision writes keep their odd
distance from the reads, the output FIFO keeps its 32 entries and credits,
and the bursts of section 2.5 are unchanged, at most 35 soft symbols. The RTL
changes are listed below. Each moves a register inside one cycle's logic and
keeps its result in the same cycle as before.

======================  ===========================================  ======================================
Unit                    Change                                       Reason
======================  ===========================================  ======================================
coefficient generator   each real product of a slope part and a      the final revision's worst path, a
                        tap part is registered as two partial        tap register to a product register
                        products, of the tap's signed upper and      through 27 cells
                        unsigned lower five bits, and the complex
                        sums of the next cycle add the four terms
symbol buffer           the gate enable of the read-data register    the select flops were drawn towards
                        has its own flop, so the select flop of      the core by the enable, and a size-1
                        each macro sits beside its capture flops     select flop drove 236 fF
                        and selects within its column
slicer                  the loop register holds each part of u as    cycle B kept 0.46 ns at 8.203 ns and
                        its sign and one's complement magnitude      cycle A 0.97 ns
======================  ===========================================  ======================================

The same split of the weight-by-bin products in the combiner was built and
left out. It added 33,143 um2 at synthesis, 0.54 points of utilization, and
the trial placement met those paths without it.

No decision of the current pass enters a product that takes a partial-product
register. At Q = 1 the current pass's decisions reach carrier k only from
carriers k-1 and k-2, through the coupling coefficients C1s and C2s as a
select and an add in cycle A and cycle 5. The leakage coefficients take only
the slope and the kernel. The bit-exact result of every product is
unchanged, because a product p = a (32 h + l) is formed as 32 a h + a l with h
signed and l from 0 to 31.

9.2 Decision loop
-----------------

The loop keeps its two cycles. Cycle A selects the multiples of C1s by the
copies of the previous decision, subtracts them from W and registers each part
of u as its sign and its one's complement magnitude m, which is u for u >= 0
and -u - 1 below. Cycle B compares m with the thresholds 2Gs, 4Gs and 6Gs and
loads the decision and its four copies. The combined symbol that the formatter
takes is formed again from sign and magnitude after the register. A monitor in
the testbench runs of the project's pin check compares, in each cycle A, the
copies with the decision sliced in the cycle before. The grade's loop shares
one branch of the clock tree as the base's does, without the lag, since the
grade holds every register within 0.2 ns of the others.
