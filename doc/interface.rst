.. ----------------------------------------------------------------
.. interface.rst  Ports, words and registers of the ICI canceller
.. ----------------------------------------------------------------

==============================
ICI Canceller Interface
==============================

1 Ports
=======

The ports of ``ici_canceller`` are listed below by interface. Every output is
driven by a flop.

=================  =====  =====  ========  ==============================================
Port               Dir    Width  Clock     Function
=================  =====  =====  ========  ==============================================
``clk``            in     1                core clock, 121.905 MHz
``rst_n``          in     1                core reset, asynchronous, active low
``bin_data``       in     64     clk       bin word (section 2.1)
``bin_valid``      in     1      clk       bin word valid
``bin_ready``      out    1      clk       bin word accepted when valid and ready
``sym_data``       out    38     clk       soft-symbol word (section 2.2)
``sym_valid``      out    1      clk       soft-symbol word valid
``sym_ready``      in     1      clk       soft-symbol word taken when valid and ready
``hclk``           in     1                fabric clock, 60 MHz
``ahb_hresetn``    in     1      hclk      fabric reset, active low, released on hclk
``ahb_hsel``       in     1      hclk      AHB-Lite slave select
``ahb_haddr``      in     12     hclk      byte address
``ahb_htrans``     in     2      hclk      transfer type
``ahb_hwrite``     in     1      hclk      write when high
``ahb_hsize``      in     3      hclk      transfer size, only 2 (word) is legal
``ahb_hwdata``     in     32     hclk      write data
``ahb_hready``     in     1      hclk      bus ready, qualifies the address phase
``ahb_hrdata``     out    32     hclk      read data
``ahb_hreadyout``  out    1      hclk      slave ready
``ahb_hresp``      out    1      hclk      ERROR when high
``irq``            out    1      hclk      interrupt, active high level
``scan_en``        in     1      both      scan shift enable
``scan_mode``      in     1                scan test mode, 0 in operation
``scan_in``        in     8      both      scan chain inputs, chain 7 on hclk
``scan_out``       out    8      both      scan chain outputs
=================  =====  =====  ========  ==============================================

``bin_data`` and ``bin_valid`` must hold while ``bin_valid`` is high and
``bin_ready`` is low. Once raised, ``sym_valid`` stays high and ``sym_data``
holds until the word is taken, a core reset excepted. ``sym_ready`` may change
in any cycle.

2 Words
=======

2.1 Bin word
------------

A bin word holds one carrier exactly as it is stored in a symbol buffer.
Carriers arrive in index order, from 0 to 2,808.

========  ===========  ===============================================
Bits      Field        Meaning
========  ===========  ===============================================
11:0      bin re       signed
23:12     bin im       signed
33:24     channel re   signed
43:34     channel im   signed
52:44     slope re     signed
61:53     slope im     signed
63:62     type         0 data, 1 pilot positive, 2 pilot negative, 3 control
========  ===========  ===============================================

2.2 Soft-symbol word
--------------------

Only data carriers are output, in index order.

========  ===========  ===============================================
Bits      Field        Meaning
========  ===========  ===============================================
11:0      symbol re    signed, 7 fraction bits
23:12     symbol im    signed, 7 fraction bits
33:24     weight       channel-state weight, unsigned
35:34     layer        LAYER_MAP field of the carrier's segment
36        first        first data carrier of the symbol
37        last         last data carrier of the symbol
========  ===========  ===============================================

Each symbol part is the soft value of section 3.7 of the specification. In the
base and erasure revisions the value is truncated towards zero, and each part
lies in the range from -2,047 to +2,047.

(final revision) Each symbol part is rounded half to even and lies in the range
from -2,048 to +2,047.

3 Registers
===========

3.1 Map
-------

The registers are 32 bits wide and are reached through the AHB-Lite slave.
Unlisted bits read as zero and ignore writes.

=========  ============  ======  ==========  ================================================
Offset     Register      Access  Reset       Contents
=========  ============  ======  ==========  ================================================
0x00       ID            R       0x1C1C000Q  31:16 identifier 0x1C1C, 7:0 Q
0x04       CTRL          R/W     0x0         0 enable, 1 count restart (write 1, reads 0),
                                             25:16 erasure threshold (erasure revision),
                                             reserved and read as zero in the base
0x08       STATUS        R       0x0         1:0 buffer A state, 3:2 buffer B state,
                                             5:4 current pass (0 no pass), 8 busy
0x0C       IRQ_STATUS    R/W1C   0x0         0 symbol done, 1 input restarted
0x10       IRQ_ENABLE    R/W     0x0         0 symbol done, 1 input restarted
0x14       LAYER_MOD     R/W     0x0         1:0 layer A, 3:2 layer B, 5:4 layer C
0x18       LAYER_MAP     R/W     0x0         2s+1:2s layer of spectral segment s, s = 0..12
0x1C       SYMBOLS       R       0x0         count of symbols output, wraps at 2^32
0x20+4i    KERNEL_i      R/W     0x0         9:0 real part, 25:16 imaginary part, i = 0..2Q-1
=========  ============  ======  ==========  ================================================

A buffer state is 0 free, 1 filling or 2 processing. A buffer reads filling
from the first bin accepted into it until it reads processing, from the edge
after its last bin is accepted, and it reads processing until the last read of
its third pass. The first symbol after a core reset fills buffer A, and the
buffers alternate from then on. A count restart that discards a partial symbol
fills the same buffer again.

Busy is high from the edge after a symbol's last bin is accepted until the
sequencer has read the last entry of the symbol's third pass. The pass field
reads 0 until the first pass starts, a few cycles after busy rises. Soft symbols of
the symbol can still wait at the output after busy falls, and symbol done
(section 3.2) marks the take of the last one.

Kernel register i holds tap m = i - Q for i < Q, and m = i - Q + 1 otherwise. A
modulation field is 0 for QPSK, 1 for 16-QAM, and 2 or 3 for 64-QAM. A layer
field is 0 for A, 1 for B, and 2 or 3 for C.

3.2 Writes and symbols
----------------------

LAYER_MOD, LAYER_MAP and the kernel registers are sampled for a symbol at the
fifth or sixth ``clk`` edge after the edge that accepts its last bin. The
sequencer starts two or three edges after that acceptance, by the phase of its
two-cycle read slot, and the registers are copied three edges later, one edge
after its first read request. A write lands in the core before the slave answers
it with OKAY, so a write answered before the last bin is accepted applies to
that symbol. A write that lands at the sampling edge or later applies from the
next symbol.

(erasure revision) The erasure threshold, CTRL bits 25:16, is sampled in the same
way. A write that changes it while a symbol is in flight reads back at once, but
takes effect from the next symbol, and every carrier of the symbol in flight,
the last ones of its pass 3 included, uses that symbol's threshold. In passes 2
and 3 a data carrier whose channel-state weight is below the threshold feeds
back zero instead of its decision, as section 3.3 of the specification gives,
and threshold 0 keeps the base behaviour. Every CTRL write also writes the
threshold, so software must set bits 25:16 in each write of enable or count
restart.

CTRL enable gates the input. While it is 0, ``bin_ready`` stays low and a
partial symbol is kept, and a symbol already written is still processed and
output. A count restart is a command. It acts on the next bin accepted after the
write lands, which becomes carrier 0, discards a partial symbol and sets the
input-restarted status. A bin accepted in the same cycle as the write lands is
still counted in the old sequence.

A symbol is done when its last soft symbol is taken at the output. Then the
symbol-done status is set and SYMBOLS is incremented. A symbol without data
carriers outputs nothing, so it is never done, sets no symbol-done status and is
not counted in SYMBOLS. When a status event and a write of one to the same bit
meet in one cycle, the event wins and the bit stays set. ``irq`` is high while
any bit of IRQ_STATUS is set together with its enable. It follows a change
within four ``hclk`` cycles.

3.3 AHB-Lite slave
------------------

A transfer starts in an address phase with ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans`` NONSEQ or SEQ. IDLE and BUSY receive a zero-wait OKAY. While
the slave has no data phase of its own, ``ahb_hreadyout`` is high and
``ahb_hresp`` is low. Each transfer is a complete access to its register, and
transfers are carried out in order.

The slave inserts wait states until the core has completed the access. At the
rated clocks a transfer receives its OKAY after 3 to 9 wait states and an ERROR
caused by a core reset after 1 to 10, so a master's time-out must allow at
least 10. Each change of the request is answered at the slave within five
``hclk`` cycles, four ``clk`` cycles in the core (less than two ``hclk`` cycles)
and three ``hclk`` cycles in the slave's synchronizer and response flop. A
transfer that follows another at once first waits for the previous acknowledge
to fall, so its OKAY comes after at most nine wait states, and the synchronizer
of the core reset can delay an ERROR by one more cycle. When no synchronizer
stage resolves late, an OKAY comes after 3 to 7 wait states.

The following transfers receive a two-cycle ERROR response and change nothing:
a size other than word, an address with bits 1:0 not zero, an unmapped offset
(0x20 + 8Q and above), and any transfer while the core is in reset. Writes to
ID, STATUS and SYMBOLS are ignored with OKAY.

4 Resets
========

The outcome of each reset is given below. Section 5 of the specification gives
the minimum lengths, four ``hclk`` cycles for each reset.

============================  ==========================================================
Event                         Outcome
============================  ==========================================================
power-up, before the first    the outputs of that domain are unknown
reset of a domain
``rst_n`` low                 canceller, buffers, FIFO and registers are cleared,
                              ``bin_ready`` and ``sym_valid`` are low; ``irq`` falls
                              within four ``hclk`` cycles
``rst_n`` with ``scan_mode``  as ``rst_n`` low, and the core leaves reset as ``rst_n``
at 1                          rises, with no ``clk`` edge
transfer in flight, core      OKAY if the core acknowledged it before the reset, with
reset                         the value read then; otherwise ERROR
transfer started while the    ERROR, and no register changes
core is in reset
``ahb_hresetn`` low           slave idle, ``ahb_hreadyout`` high, ``ahb_hresp`` low,
                              ``irq`` low; the core keeps running
write in flight, fabric       the register is written whole or not at all
reset
first transfer after either   served normally once the core is out of reset
reset
transfer within five          may end with ERROR and then changes nothing, since the
``hclk`` cycles of the        slave learns of the release through its synchronizer
release of ``rst_n``
============================  ==========================================================

5 Meeting requests
==================

Requests that meet on one resource have the outcomes below.

=========================================  ============================================
Case                                       Outcome
=========================================  ============================================
AHB write landing at a symbol's sampling   the symbol uses the old value
edge
count restart and accepted bin, same       the bin belongs to the old sequence, the
cycle                                      next one is carrier 0
status event and write-one-to-clear        the bit stays set
back-pressure at a pass or symbol          every soft symbol leaves once, in order,
boundary                                   with the same value as without it
two AHB transfers back to back             carried out in order
=========================================  ============================================
