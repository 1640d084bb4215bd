.. ----------------------------------------------------------------
.. integration.rst  Integration notes for the ICI canceller block
.. ----------------------------------------------------------------

===============================
ICI Canceller Integration Notes
===============================

1 Block
=======

``ici_canceller`` is a hard block of the demodulator in IHP SG13G2. It is
implemented flat, with 13 RM_IHPSG13_1P_512x64_c2_bm_bist macros inside, and
its top cell in the GDS has the same name. Two revisions are handed over. The
base revision is the design at netlist freeze. The final revision carries two
functional ECOs made on the base's routed database, erasure-gated feedback and
then output rounding, and is the one that the chip is expected to use. The
intermediate erasure revision is built and signed off too, but not handed
over. The speed grade g16 of section 9 is the final revision built again for
a faster clock. Outline, pins, pin order, supply pins and macros are the same
in every revision and in the grade, so the chip's floorplan takes any of them
without change.

``make handoff`` builds the views of both revisions and of the grade into
``build/handoff/base``, ``build/handoff/final`` and ``build/handoff/g16``.
The views are listed below.

==================  ===============================================  ==================
View                Contents                                         Built by
==================  ===============================================  ==================
GDS                 layout with the kit's cell and SRAM layouts      ``final``, ``eco``
netlist             Verilog of the routed design, scan inserted      ``final``, ``eco``
LEF                 abstract with pins and obstructions              ``views``
Liberty             timing model at the slow, typical, fast corners  ``views``
SPEF                parasitics at the slow, typical, fast corners    ``views``
SDC                 ``constraints/func.sdc``, ``shift.sdc``          committed
pin order           ``flow/pins/south.order``, ``west.order``        committed
==================  ===============================================  ==================

Each Liberty model is written in a session that loads only its own corner, so
the fast model carries the fast clock-to-output delays. The corners are slow
(1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C), and each
SPEF has the capacitance of its corner, scaled from the kit's nominal
extraction rules by 1.12, 1.0 and 0.88. The models are written from a copy
of ``func.sdc`` without its ``set_driving_cell`` line, which the view stage
writes beside them (``func_model_<corner>.sdc``), because OpenROAD's model
writer counts an input driver into each arc from the clock pin and would make
hold at the block's inputs read better than it is. The chip applies its own
drivers to the models' tables, which are indexed by input slew. On the base of
run R17 at the fast corner, a model written with the driver had every
clock-to-output arc 21 to 36 ps longer than the model without it.

2 Outline and Pins
==================

2.1 Outline
-----------

The outline is fixed at RTL freeze as a die of 3,060 x 2,040 um with the core
at (10.08, 11.34) to (3,049.92, 2,029.86) um. The standard cells of the routed
design and the macros fill about 46% of the core. The derivation is given in
section 7 of the specification. Every pin lies on the die edge, and the
block has no obstruction outside the die.

2.2 Pin Order
-------------

The pin order is frozen in two committed files, one for each edge, which the
flow reads by name. Every port is listed exactly once. No pin is placed on the
north or east edge. The edges are summarized in the table below.

=======  ==========  ==============  ======================  ==========================================
Edge     Layer       Pitch           Direction of the file   Ports
=======  ==========  ==============  ======================  ==========================================
south    Metal2      10.08 um        west to east            ``bin_*``, ``clk``, ``rst_n``, ``sym_*``
west     Metal3      3.36 um         south to north          ``scan_*``, ``irq``, ``ahb_*``, ``hclk``
=======  ==========  ==============  ======================  ==========================================

The south edge follows the demodulator spine. The bin input comes from the
west, with ``bin_data[63]`` westmost, then ``bin_valid`` and ``bin_ready``.
``clk`` stands at the centre of the edge, followed by ``rst_n``. The soft-symbol
output leaves towards the east, with ``sym_ready`` and ``sym_valid`` first and
then ``sym_data[0]`` to ``sym_data[37]``. Pin positions are counted from
``clk`` at the edge's centre, so the order and pitch fix every position once
the outline is fixed.

The west edge starts 30.24 um from the south-west corner with the scan
ports, then ``irq``, the AHB read data and responses, ``hclk``, ``ahb_hresetn``
and the address-phase inputs, and ends with the write data.

2.3 Antenna Data
----------------

The abstract carries no antenna gate or diffusion area on any pin, so the
chip's antenna check and repair cannot see the gates behind the block's inputs.
The chip must add the areas below to its own check of the wires that it lays to
the pins. They are the Metal1 areas of the kit's cells that connect to each pin.
Every output is driven by a port buffer. Every input that a cell reads, apart
from the clocks, enters one cell: its port buffer, which the flow inserts as an
sg13g2_buf_4 and timing repair can resize, or a delay cell that hold repair
puts in its place. The netlist of each revision names the cell at each pin, and
another build of the block can change it. Of the cells that the flow places
there, the delay cells sg13g2_dlygate4sd1_1 to sg13g2_dlygate4sd3_1 have the
smallest gate area at A, 0.1092 um2, so the chip may assume no less at any
input that a cell reads. Of the kit's buffers, sg13g2_buf_2 has the smallest
diffusion area at X (0.7068 um2).

The netlists of the base, erasure and final revisions of release 1.3 (run R30)
have the same cells at every pin. In them the 99 inputs ``bin_data[63:0]``,
``ahb_hwdata[25:0]``, ``ahb_haddr[5:2]``, ``ahb_hwrite``, ``ahb_hresetn``,
``scan_mode``, ``scan_in[7]`` and ``sym_ready`` enter a delay cell, and the 21 inputs
``ahb_haddr[1:0]``, ``ahb_haddr[11:6]``, ``ahb_hready``, ``ahb_hsel``,
``ahb_hsize[2:0]``, ``ahb_htrans[1]`` and ``scan_in[6:0]`` enter an
sg13g2_buf_4. The grade's netlist has the same cells at its pins, but
``ahb_haddr[5:3]``, ``ahb_hwrite`` and ``scan_mode`` enter an sg13g2_buf_4 in it,
which leaves 94 inputs at a delay cell and 26 at a buffer. The table below gives
the areas of each group.

==========================  =========================================  ===========  ==============
Pins                        Cell pins on the net                       Gate area    Diffusion area
==========================  =========================================  ===========  ==============
inputs at a delay cell      A of one sg13g2_dlygate4sd3_1              0.1092 um2   none
inputs at a buffer          A of one sg13g2_buf_4                      0.3146 um2   none
``rst_n``                   A of one sg13g2_dlygate4sd3_1 and of one   0.1092 um2   2.0154 um2
                            sg13g2_antennanp
``bin_valid``, ``scan_en``  A of one sg13g2_buf_8                      0.7254 um2   none
``clk``                     A of two sg13g2_buf_16, the roots of the   2.9016 um2   none
                            register tree and of the SRAM branch
``hclk``                    A of one sg13g2_buf_16, the tree root      1.4508 um2   none
``ahb_htrans[0]``,          none, since no cell reads them             none         none
``ahb_hwdata[31:26]``
every output                X of one sg13g2_buf_4                      none         1.4136 um2
==========================  =========================================  ===========  ==============

Inside the block, every SRAM input that logic drives and every cell input
that an SRAM output drives has an sg13g2_antennanp of its own beside the pin,
on the same net. An SRAM input held by a tie cell has the tie cell's junction
beside it instead. The block's GDS is checked with the kit's KLayout antenna
deck, changed so that a diode or driver counts only from the metal layer that
joins it to the gate, and with the metal and gates inside the SRAMs included.
No net of the block may exceed a cumulative ratio of 220 there, and ratios
between 200 and 220 are reported (``make check-antenna-gds``).

3 Power
=======

The block has one supply, VDD, and one ground, VSS. Its supply pins are the
TopMetal1 straps, 3.2 um wide, running north to south at a pitch of 100.8 um
from 25.2 um, alternating VDD and VSS. Below them the grid has Metal5 straps
east to west and Metal1 follow pins. TopMetal2 carries nothing of the block and
is free for the chip.

The block's static IR drop is computed with feed points where the chip's
TopMetal2 straps cross the block's TopMetal1 straps, assumed every 200 um, with
VDD at y = 100 + 200k um and VSS at y = 200 + 200k um. The chip must provide
those straps, or a denser set, with vias to every TopMetal1 strap that they
cross. The block holds its own drop to 3% of the supply on each rail. The drop
of the chip's grid up to those points adds to the block's, so the chip must
budget its share from the rest of its own limit.

The GDS holds no metal fill. The chip's fill run must cover the block, and the
chip's density checks must include it, because the block's sign-off DRC does
not judge density.

4 Clocks and Resets
===================

``clk`` enters at the centre of the south edge and ``hclk`` on the west edge
near the south-west corner. The two clocks are asynchronous. The clock tree
is inside the block, and the timing model gives the insertion delay from each
clock pin to the registers. The SRAM clock pins are driven by a branch of
their own that arrives about 1.0 ns ahead of the registers at the slow corner.
This branch is internal and needs nothing from the chip.

``rst_n`` is asynchronous and is synchronized inside the block. It must stay
low for at least four ``hclk`` cycles (66.7 ns). ``ahb_hresetn`` must be
deasserted synchronously with ``hclk``, as AMBA requires, and must stay low
for at least four ``hclk`` cycles.

Both resets must be asserted once after power-up, with both clocks running,
before the block is used. The outputs of each domain are unknown until its
reset is first asserted. A reset that is low from power-up acts as soon as the
supply is up. RTL simulations of the chip that start from random values must
hold ``rst_n`` high for two ``clk`` cycles before the first assertion. In such
a simulation an asynchronous reset acts only on its falling edge, and the
block's synchronized core reset may start low.

5 Timing at the Ports
=====================

The block meets the budgets below at the slow corner with 5% OCV. Each budget
counts from the mean clock arrival at the block's registers, which the timing
model carries, and assumes the driver and load shown.

====================  ==============  ========  ========  ============  ======
Ports                 Mode            Input     Output    Driver        Load
====================  ==============  ========  ========  ============  ======
``bin_*``             func            4.1 ns    4.1 ns    sg13g2_buf_4  50 fF
``sym_*``             func            3.3 ns    3.3 ns    sg13g2_buf_4  20 fF
``ahb_*``, ``irq``    func            8.3 ns    7.5 ns    sg13g2_buf_4  30 fF
``scan_*``            func, shift     25%       25%       sg13g2_buf_4  30 fF
other ports           shift           10 ns     10 ns     sg13g2_buf_4  30 fF
====================  ==============  ========  ========  ============  ======

Every output is driven by a flop within 100 um of its pin. ``sym_ready``
enables the output register directly, and the AHB address phase decides
``ahb_hreadyout`` and ``ahb_hresp`` for the next cycle.

6 Scan
======

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains
0 to 6 are on ``clk`` and balanced by length, and chain 7 is on ``hclk``, so no
chain crosses a clock. In test, ``scan_mode`` is held at 1, which bypasses the
core reset synchronizer, and ``scan_en`` at 1 opens every clock gate and shifts
the chains. Both clocks then run at 25 MHz. With ``scan_mode`` at 1 the core
enters and leaves reset with ``rst_n`` itself, without ``clk`` edges. In
operation ``scan_mode`` must be held at 0.

Each ECO links its new flops into the chains on their clock, on the shortest
chains first, so the chain lengths differ by revision as listed below. The
test patterns of one revision do not fit another.

==========  ============================  =========  ============
Revision    Chains 0 to 6 (``clk``)       Chain 7    Scan flops
==========  ============================  =========  ============
base        829 to 830                    79         5,887
erasure     834 to 835                    79         5,919
final       834 to 835                    79         5,921
==========  ============================  =========  ============

7 Frozen Items
==============

The RTL, the outline and the pin order are frozen. The RTL is frozen as it
stands after the bank inputs were registered in their channels, which was the
last change that a sign-off report called for. From then on, a change to the
RTL needs a reason from a report, a review or a failing test, and its commit
names that reason. A functional change after netlist freeze is made as an ECO
on the routed database, and leaves the macros, pins, grid and clock tree as
they are.

The frozen items are listed below.

==============  ============================================  ==============================
Item            Frozen as                                     Changed only by
==============  ============================================  ==============================
RTL             ``rtl/``, with Q = 1                          a change with a named reason
outline         die 3,060 x 2,040 um, core as in section 2.1  none
south pins      ``flow/pins/south.order``, 10.08 um pitch     none
west pins       ``flow/pins/west.order``, 3.36 um pitch       none
==============  ============================================  ==============================

8 Revisions
===========

The revisions differ only in the functions below. Software that writes CTRL
must keep bits 25:16 in the erasure and final revisions, where they hold the
erasure threshold. In the base revision those bits read as zero and a write
to them has no effect. A threshold of 0, the reset value, gives exactly the
base revision's decisions, so software written for the base revision works
unchanged as long as it writes zeros there.

==========  ==================================================  ===========================
Revision    Change against the one before                       Register change
==========  ==================================================  ===========================
base        none                                                none
erasure     a data carrier whose channel-state weight is below  CTRL bits 25:16, read and
            the threshold feeds back zero in passes 2 and 3     write, reset 0
final       the combined symbol is rounded half to even to 12   none
            bits, with a clamp at +2,047 and -2,048, instead
            of truncated
==========  ==================================================  ===========================

The rules of both changes are in the specification, sections 2.4, 3.3, 3.6,
3.7 and 4, and in the interface description, sections 2.2, 3.1 and 3.2, each
marked by revision. The timing models of the revisions differ slightly, so
the chip must time each revision with that revision's own Liberty and SPEF.

9 Speed Grade g16
=================

The speed grade g16 is the final revision's function built again from RTL for
a ``clk`` period of 7.690 ns (130.032 MHz). It replaces the final revision in
the chip with no change to the floorplan, the pins or the supply straps, and
its views keep the cell name ``ici_canceller``. ``make handoff`` writes them
into ``build/handoff/g16``. Its ``func`` constraints are ``period.sdc``,
which sets the period and the scan budget, read ahead of ``func.sdc``.

The chip sees the differences below. Latency and throughput are the same in
cycles, so they are 6.3% shorter in time. The latency is that of specification
section 2.5 at Q = 1, from the last bin to the soft symbol of carrier 2,807,
which is the last data carrier with mode 2's pilot at carrier 2,808.

==================  ==================================  ===============================
Item                Final revision                      Speed grade g16
==================  ==================================  ===============================
``clk`` period      8.203 ns                            7.690 ns
scan budget         2.051 ns                            1.923 ns
latency, Q = 1      16,892 or 16,893 cycles             16,892 or 16,893 cycles
output FIFO         32 entries, bursts of up to 35      32 entries, bursts of up to 35
==================  ==================================  ===============================

The timing models, the scan chain lengths, the clock insertion and the power
of the grade are its own, so the chip must time and test it with its own
views and patterns.

