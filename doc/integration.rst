=============================
Cactus-HCD integration notes
=============================

``cactus_hcd`` is hardened once and placed four times on the chip, one instance
for each pair of 100GbE ports. Each instance sits on the descriptor pipeline
between two neighbouring stages, sends its reports north to the export block,
and takes its settings from the chip's register network on the south side.
These notes give what the chip must provide and what it gets back. The
cycle-level behaviour of the ports is in the Cactus-HCD interface
specification.

Placement
=========

The die is 301.968 um wide (west to east) and 215.730 um tall, as the
Cactus-HCD specification, section Floorplan, derives. The block uses M1 to M7, the whole stack of this product, so nothing of the chip
can be routed over an instance. Chip wiring runs in the channels between
instances.

The chip's redistribution feeds VDD and VSS on M7 at points on a 40 um lattice.
The block's M7 straps are laid out for a lattice with the following phase in
the block's own coordinates (origin at the lower left corner of the die):

======= ==============================
Net     Feed points (um)
======= ==============================
VDD     (18 + 40i, 20 + 40j)
VSS     (14 + 40i, 35 + 40j)
======= ==============================

Every instance must therefore be placed with its origin on the chip's 40 um
grid, in the phase that puts the chip's VDD points at (18, 20) of the block.
At this outline the die holds 40 VDD and 40 VSS points, and the block's drop
analysis assumes all of them. The outline is not a multiple of 40 um, so
instances placed side by side are stepped by the next multiple of 40 um above
the die size, and the gap is a routing channel. The die of 301.968 um is
stepped by 320 um west to east, which leaves an 18.032 um channel, and its
215.730 um height by 240 um, which leaves 24.270 um.

Instances are placed unmirrored (R0). The M7 straps repeat every 8 um, and a
mirror about the north-south axis puts them off the feed columns unless the
die width is 4 um more than a multiple of 8 um, which 301.968 um is not. A
mirror about the east-west axis keeps the straps under the points but puts
the points at other places than the drop analysis assumed.

The static drop limit of 3% of the supply applies inside the block, from the
feed points to the cells. Any drop in the redistribution above the feed points
is the chip's and adds to it.

Ports and budgets
=================

The interfaces are placed on fixed edges, and each has an external delay that
the chip must meet on its side. The block is timed with every port driven by
``BUFx2_ASAP7_75t_L`` and loaded with 4 fF.

================= ======== ====================================== ==========================
Interface         Edge     Chip side                              External delay
================= ======== ====================================== ==========================
descriptors in    west     previous pipeline stage                400 ps of ``clk_core``
descriptors out   east     next pipeline stage or next instance   400 ps of ``clk_core``
reports           north    export block across the die            550 ps of ``clk_core``
register port     south    chip register network                  4.5 ns of ``clk_reg``
scan              south    tester                                 4.5 ns of the 10 ns shift
                                                                  clock
================= ======== ====================================== ==========================

The descriptor pins of both edges keep bit order, so bit i enters and leaves at
the same height and instances in a row can be joined by straight wires. The
block forwards every descriptor in exactly three cycles, so the neighbour
downstream is latency matched by three stages. While the block is in core
reset it forwards nothing, and descriptors sent then are lost.

Reports leave from flops and ``rpt_ready`` enters only next-state logic, so
the export block may drive ``rpt_ready`` from its own flops or through logic,
within the budget. The export block may stall reports for as long as it needs,
but a long stall during a decode can stop the decode at its budget and lose
reports of that epoch (see the Cactus-HCD interface specification, section
Where requests meet).

Clocks
======

============ =============== ==================================================
Clock        Period          Notes
============ =============== ==================================================
clk_core     1.0 ns (func)   enters at the centre of the south edge, shared
             10 ns (shift)   with the descriptor neighbours and the export block
clk_reg      10 ns           asynchronous to clk_core
============ =============== ==================================================

The descriptor and report budgets assume that the chip's ``clk_core`` reaches
the block pin and the neighbouring stages with the insertion delay that the
block's timing model gives, so the chip's tree must balance to that pin. In
shift mode the tester drives ``clk_core`` at 100 MHz. ``clk_reg`` runs in both
modes. The crossings between the two clocks are inside the block.

Resets
======

Each reset is asynchronous at its pin and active low. The chip must hold a
reset low for at least 40 ns with both clocks running, and may assert either
reset alone.

* ``rst_core_n`` resets the sketch, the pass-through stages, the report FIFO and
  the registers. After it is released the block zeroes its banks for 256 cycles
  and then starts epoch 0. The first reports come two epochs later.
* ``rst_reg_n`` resets the clk_reg side of the register port only. The sketch
  and the registers keep running.

After a core reset the register master must write THRESHOLD and EPOCH_LEN
again, because a write cut by the reset may have been undone. After a register
reset it must repeat any access that was not acknowledged.

Scan
====

The block has nine scan chains. Chains 0 to 7 are on ``clk_core`` and chain 8 is
on ``clk_reg``, so the tester must shift both clocks. ``scan_en`` must be low in
func. The ASAP7 scan flop has only an inverting output, so a chain can invert
its data between flops. The tester takes the order and polarity of each chain
from the delivered netlist.

Hand-off views
==============

The Makefile builds the views from a clean checkout. Figures that rest on the
typical-only SRAM model are estimates, as the Cactus-HCD specification, section
Timing plan, explains.

=============== ===========================================================
View            Contents
=============== ===========================================================
GDS             the final layout merged with the cell and SRAM layouts,
                with no shape on M8, M9, V7 or V8
LEF             the abstract: outline, pins on their edges, obstructions
                on M1 to M7
Liberty         timing models of the block at the sign-off corners
netlist         the final Verilog netlist with scan chains stitched
SPEF            parasitics of the final layout
SDC             the constraints of each mode, func and shift
=============== ===========================================================

The seven-layer kit that the layout was made with is built from the installed
ASAP7 kit by a script of the project, and the chip must use the same kit.
