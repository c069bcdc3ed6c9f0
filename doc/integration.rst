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
Cactus-HCD specification, section Floorplan, derives. The block uses M1 to M7,
the whole stack of this product, so nothing of the chip can be routed over an
instance. Chip wiring runs in the channels between instances.

The abstract blocks each of M1 to M7 (and the threshold-voltage implant
layers) with one rectangle over the whole die, so no layer is left free for
the chip. The signal pins sit on M4 on the west and east edges and on M5 on
the north and south edges:

====== ====== ========================================== ============================================
Edge   Layer  Pins                                       Where on the edge
====== ====== ========================================== ============================================
west   M4     ``desc_in_valid``, ``desc_in_data``        in the middle band between the bank tiers
east   M4     ``desc_out_valid``, ``desc_out_data``      the same band, each bit at the height of its
                                                         input
north  M5     ``rpt_valid``, ``rpt_data``, ``rpt_ready`` at the mouth of row 1's bank channel
south  M5     register port, resets, ``clk_reg``, scan   between row 1's lone bank and row 2's pair
south  M5     ``clk_core``                               on the M5 track nearest the centre
====== ====== ========================================== ============================================

VDD and VSS are pins on every M7 strap of the block's grid. The straps run the
full height of the die, and the feed points below land on them.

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
modes. The crossings between the two clocks are inside the block, bounded to
1 ns in both modes (Cactus-HCD specification, section Timing exceptions).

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

The constraints of each mode hold ``scan_en`` constant, so the net from the
pin to the scan enables is not timed in the block. The chip's test
constraints must cover the change between shift and capture.

Hand-off views
==============

``make views`` writes the views from the routed database into ``build/views``,
and ``make check-views`` reads the abstract and the timing models back. Both
run in ``make signoff`` between the layout and the sign-off command. The
seven-layer kit and the two acceptance reports come from scripts of the
project. The table says what each view was checked against, and nothing more
was checked.

============== ======================== ================================================================================
View           Files                    Checked against
============== ======================== ================================================================================
GDS            ``cactus_hcd.gds``       a copy of the merged final layout. Sign-off's DRC and LVS ran on the same
                                        file, and the removed-layers report counts its shapes. The SRAM model ships
                                        without a layout, so the nine banks are empty ``fakeram7_256x256`` cells,
                                        which the chip's merge must fill with the memory's own layout. No check here
                                        saw a bank's own shapes
abstract       ``cactus_hcd.lef``       read back with the kit's technology LEF. It must name none of M8, M9, V7, V8
                                        and Pad, have the die size of the final DEF within 1 nm and the same pin names,
                                        carry shapes on every pin and hold obstructions. Pin positions and the extent
                                        of the obstructions are not compared
Liberty        ``cactus_hcd_SS.lib``,   written from the routed database with one corner loaded at a time, its own
               ``cactus_hcd_TT.lib``,   extraction and the functional constraints less the driving cells. They
               ``cactus_hcd_FF.lib``    describe func only. Read back for clock-to-output: every corner has arcs for
                                        the same outputs, and the first entry of each output's earliest and latest
                                        clock-to-output falls from SS to TT to FF. Setup and hold arcs of the inputs
                                        are not checked, and no arc is compared with sign-off's timing
netlist        ``cactus_hcd.v``         written from the routed database without fill, decap and tap cells. The
                                        equivalence proof against the RTL and the scan shift check run on the netlist
                                        that the last layout stage writes from the same database, not on this file
SPEF           ``cactus_hcd_SS.spef``,  extracted from the routed database with the kit's extraction rules. ASAP7 has
               ``cactus_hcd_TT.spef``,  one set of rules for every corner, and the three files differ only in
               ``cactus_hcd_FF.spef``   rounding. Not compared with sign-off's own extraction
SDC            ``cactus_hcd_func.sdc``, the constraints of each mode as the timer holds them, written before the clock
               ``cactus_hcd_shift.sdc`` tree counts as built. The port budgets therefore refer to the clock itself
                                        rather than to the mean arrival at the registers as in sign-off. They need
                                        none of the helpers that the source files use. The source files passed
                                        sign-off's ``sdc``, ``constrained`` and ``exceptions`` checks, and the written
                                        files are not read back
kit script     ``scripts/make_kit.py``  its own output, read back from disk: the technology LEF names no removed layer
               (``make kit``)           or via and keeps every other layer, via and rule as in the installed kit, with
                                        routing layers M1 to M7 only. The extraction rules hold the installed
                                        sections of M1 to M7 in their order, less the coupling of M7 to the layers
                                        above it, and no other. The resistance and track files keep every installed
                                        line that names no removed layer, and no other.
                                        The KLayout layer map and properties are the installed ones less the removed
                                        layers. OpenROAD then reads the LEFs back and must find routing layers M1 to
                                        M7, cuts V0 to V6 and no via to M8, M9 or Pad. Any fault ends the script
                                        with an error
removed-layers ``make removed-layers``  the final GDS, through the whole hierarchy: the shapes on the GDS layers that
                                        the installed layer map gives M8, M9, V7, V8 and V9 must number zero. A GDS
                                        with no shape on M1 to M7, or with more than one top cell, fails too
strap-share    ``make strap-share``     the final DEF and the kit's technology LEF: along every M6 and M7 track, the
                                        length that lies so close to a power strap that no least-width wire fits at
                                        the spacing the strap's width needs. At most 25% of each layer's track length
                                        may be blocked so. The length under strap metal is printed beside it
============== ======================== ================================================================================

``make own-checks`` keeps both acceptance reports in ``build/checks``
(``removed-layers.log``, ``strap-share.log``). Both read the last layout stage,
also after an ECO, when the views come from the ECO checkpoint instead. After
an ECO they therefore do not describe the delivered GDS.

The chip must use the same seven-layer kit that the layout was made with.

Figures that rest on the typical-only SRAM model are estimates, as the
Cactus-HCD specification, section Timing plan, explains. These are the slack of
paths into and out of the banks, the power of the banks (taken at 4 mW each)
and the static drop that follows from that power. The slack, power and drop of
the signed-off layout are given with the other sign-off results in the README,
section Targets and results.
