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

In release 1.0 the ``clk_core`` pin was centred on the die edge, so its M5
shape and the abstract's obstructions reached 42 nm below the die. From
release 1.1 it ends on the edge like every other pin.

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

The external delays count from the clock edge at the block's registers, not
at its clock pin. Sign-off takes the mean clock arrival over the registers of
each clock, corner by corner. The hand-off constraints name one register clock
pin of each clock as the reference of every port delay on that clock
(``-reference_pin``), with ``set_propagated_clock``, so any timer reads them
without a helper and gets the same budgets at every corner. One file serves
all three corners of a mode. The pin is the one nearest the mean at every
corner, chosen by the same rule as sign-off's with the hand-off parasitics of
all three corners loaded. For the layout of release 1.1 these are:

======== ============================================================ ===================== =========================
Clock    Reference pin                                                Mean arrival (ps)     Pin against the mean (ps)
                                                                      SS / TT / FF          SS / TT / FF
======== ============================================================ ===================== =========================
clk_core ``u_sketch.u_row2.recheck[86]$_SDFF_PP0_/CLK``               222.3 / 165.7 / 134.1 +0.05 / +0.12 / -0.12
clk_reg  ``u_reg_port.command_wdata[28]$_DFFE_PP_/CLK``               58.6 / 43.4 / 34.6    +0.10 / +0.01 / -0.02
======== ============================================================ ===================== =========================

The figures are midway between the early and late arrival, as sign-off takes
them, and ``views.log`` in the views folder lists them again for each build. A
new layout gets new pins. Sign-off picks its pin at each corner on its own, so
a timer that uses the late arrival at the pin, as OpenSTA does for a maximum
delay, can differ by the spread between the two pins (0.4 ps of setup at TT
below).

For example, ``rpt_data`` must reach the export block 550 ps before the next
edge arrives at the block's registers, which at SS is 226 ps after it arrives
at the block pin. Release 1.0 handed off constraints that counted from the pin.
Timed with them, propagated clocks and the signed-off parasitics at SS,
``rpt_data[31]`` is 110 ps late and ``desc_in_data[40]`` misses hold by
144 ps, although the layout met both budgets at sign-off.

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

The descriptor and report budgets count from the clock at the block's
registers, which lie the block's insertion delay behind its ``clk_core`` pin
(226 ps at SS, 168 ps at TT and 136 ps at FF, as the table above and the timing
model give). The chip's tree must therefore reach the block pin that much
earlier than the registers of the neighbouring stages. In shift mode the
tester drives ``clk_core`` at 100 MHz. ``clk_reg`` runs in both modes. The crossings between the two clocks are inside the block, bounded to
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

``scan_en`` is low in ``func``. The ``shift`` constraints leave it free with
the scan ports' budget of 4.5 ns on ``clk_core``, so its buffer tree to every
scan flop, clock gate and SRAM enable is timed in the block at 100 MHz. The
scan enable check of the 60 ``clk_reg`` flops of chain 8 is left out of that
mode, because a ``clk_core`` budget into them would be a crossing, and
``make scan-enable`` times those pins against ``clk_reg`` with the same
budget. The tree has 358 buffers and inverters in 11 stages, with a worst
slew of 238.9 ps at SS. The chip's test constraints must keep ``scan_en`` within 4.5 ns of the
shift edges of both clocks. The timing models describe ``func`` only, so the
chip has no arc for ``scan_en``.

Hand-off views
==============

``make views`` writes the views from the routed database into ``build/views``,
and ``make check-views`` reads the abstract and the timing models back. Both
run in ``make signoff`` between the layout and the sign-off command.
``make check-handoff-timing`` times the views as the chip would and compares
them with a sign-off report of the same layout, so it runs after the sign-off
command (below). The seven-layer kit and the two acceptance reports come from
scripts of the project. The table says what each view was checked against, and
nothing more was checked.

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
                                        carry shapes on every pin and hold obstructions, and every pin and obstruction
                                        shape must lie inside the die (this part failed on the 1.0 abstract). Pin
                                        positions are not compared with the layout
Liberty        ``cactus_hcd_SS.lib``,   written from the routed database with one corner loaded at a time, the
               ``cactus_hcd_TT.lib``,   hand-off parasitics and the functional constraints less the driving cells.
               ``cactus_hcd_FF.lib``    They describe func only. Read back for clock-to-output: every corner has arcs
                                        for the same outputs, and the first entry of each output's earliest and latest
                                        clock-to-output falls from SS to TT to FF. The arcs of six ports are compared
                                        with flat timing below. The other ports' arcs are not checked
netlist        ``cactus_hcd.v``         written from the routed database without fill, decap and tap cells. The
                                        equivalence proof against the RTL and the scan shift check run on the netlist
                                        that the last layout stage writes from the same database, not on this file
SPEF           ``cactus_hcd_SS.spef``,  extracted from the final DEF by OpenROAD with the platform's extraction rules
               ``cactus_hcd_TT.spef``,  and the kit's via resistances, the extraction that sign-off times. ASAP7 has
               ``cactus_hcd_FF.spef``   one set of rules for every corner, so the three files are the same but for
                                        their date. Apart from its header, each equals the parasitics of sign-off's
                                        run on the same layout, and the plain timing below reads them
SDC            ``cactus_hcd_func.sdc``, the constraints of each mode as the timer holds them once the clock tree counts
               ``cactus_hcd_shift.sdc`` as built, with the hand-off parasitics of all three corners loaded. Each port
                                        budget refers to the reference pin of its clock (section Ports and budgets),
                                        and the clocks are propagated. They need none of the helpers that the source
                                        files use. The source files passed sign-off's ``sdc``, ``constrained`` and
                                        ``exceptions`` checks, and the written files are read back by the plain timing
                                        below, in which no line may draw a warning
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
(``removed-layers.log``, ``strap-share.log``). Both read release 1.1's final
layout.

Release 1.2 hands off the views of the ECO's layout. ``make eco1-views``
writes them into ``build/eco1/views`` with the same scripts from the ECO's
checkpoint (``build/eco1/pnr/7_eco``), ``make eco1-check-views`` reads them
back as above, and ``make eco1-own-checks`` keeps the ECO's acceptance
reports in ``build/eco1/checks``. The block's boundary is release 1.1's:
``make eco1-check-abstract`` compares the two abstracts and finds the same
outline and the same 340 pins with the same shapes. The timing models and the
netlist change, since the ECO adds logic inside the block, and the hand-off
timing check of the ECO compares its views with the ECO's own sign-off run.
For the chip, STATUS bit 2 now also marks a peel that found its bucket empty,
and no key is reported more than three times in one decode (interface
specification, sections Alias and Two reports in one decode).

Plain timing of the views
-------------------------

``make check-handoff-timing`` times the views as a chip team would, in
OpenSTA's ``sta`` with nothing of sign-off's. A session reads the netlist, the
SPEF of one corner, the SDC of one mode, the kit's Liberty of that corner (the
RVT and LVT cells, as sign-off reads them) and the SRAM's model. Each mode and
corner is a session of its own, three at a time at two threads each, and the
six take about two minutes. The worst setup and hold slack of each session are
held to the figures ``setup_slack_MODE_CORNER_ns`` and
``hold_slack_MODE_CORNER_ns`` of the sign-off report that ``HANDOFF_REPORT``
names, by default the release run's (``build/signoff/release/report.json``).
A difference of more than 5 ps fails, as does a session that cannot run, a
missing figure, a line that cannot be read, a warning on an SDC line or a
loaded net without parasitics.

The views carry the signed-off parasitics and the same constraints, and
sign-off times with the same engine, so the only difference that we expect
comes from the reference pins. Sign-off takes the pin nearest the mean at each
corner, while the hand-off takes one pin for all three, which costs at most
0.43 ps on the layout of release 1.1. The 5 ps tolerance leaves room for the pins of another
layout and still catches each fault that release 1.0's views had: budgets
counted from the clock pin (over 100 ps), the layout tool's own extraction as
the hand-off parasitics (8.5 ps of setup at SS), and untimed gated registers
in shift with the kit's clock-gate models (up to 14 ps of hold).

The sessions read a copy of the kit's register Liberty in which the clock arcs
of the ``ICG`` cells have no ``when`` condition. OpenSTA passes no clock edge
through such a gate while its ``ENA`` or ``SE`` is held at 1, as ``scan_en``
is in the shift mode of release 1.0, so the registers behind every clock gate
go untimed there. Sign-off reads a copy with the same change. With the kit's
own register Liberty, shift hold came out 13.7, 6.3 and 5.7 ps above sign-off's at SS, TT
and FF, and func did not change. A chip team that times the block in OpenSTA
needs the same copy, which the make target writes into the views folder.

On the layout of release 1.1 the views passed against the figures of
sign-off's record run on the same layout (commit f66f4b4,
``build/signoff/record/report.json``).

====== ====== ====== ============== ============== ==========
Mode   Corner Check  Sign-off (ps)  Hand-off (ps)  Difference
====== ====== ====== ============== ============== ==========
func   SS     setup  88.10          88.10          0.00
func   SS     hold   27.28          27.28          0.00
func   TT     setup  205.29         205.72         +0.43
func   TT     hold   15.55          15.55          0.00
func   FF     setup  250.18         250.30         +0.12
func   FF     hold   9.03           9.03           0.00
shift  SS     setup  809.94         809.94         0.00
shift  SS     hold   27.28          27.28          0.00
shift  TT     setup  869.64         869.64         0.00
shift  TT     hold   15.55          15.55          0.00
shift  FF     setup  903.10         903.10         0.00
shift  FF     hold   9.03           9.03           0.00
====== ====== ====== ============== ============== ==========

The differences at TT and FF come from the reference pin, whose late arrival
differs a little from that of the pin that sign-off chose at that corner. On the
layout of release 1.0 they were 0.74 and 0.48 ps, and all other figures were
equal. Release 1.0's own views failed the same check in nine of the twelve
figures, by up to 20 ps. Their constraints set no
propagated clocks and counted the budgets from the clock pin, and their
parasitics came from the layout tool's own extraction, which gave about 18%
more capacitance than sign-off's.

Models against flat timing
--------------------------

In the func sessions the check also takes the worst paths from or to two ports
of each interface and sets them against the Liberty model of the same corner.
The model's table is read at the slews that the flat session has at the data
port and the clock port and at the 4 fF load. For an input, setup is how long
the data must reach the port before the clock edge reaches the clock port, and
hold how long it must stay after it. For an output, the value is the time from
the clock edge at the clock port to the data at the output. The flat values
come from the same paths, for example setup as the capture clock's arrival at
its port, less the data's arrival at its port, less the slack. The table below
is written by ``make check-handoff-timing`` (``scripts/check_handoff_timing.py``)
into ``handoff_timing/model_arcs.rst`` of the views folder, here from the run
above on the layout of release 1.1.

================= ========================= ====== ========== ========= ===============
Port              Arc                       Corner Model (ps) Flat (ps) Difference (ps)
================= ========================= ====== ========== ========= ===============
desc_in_data[40]  setup                     SS     -58.9      -28.7     -30.2
desc_in_data[40]  hold                      SS     130.8      138.4     -7.6
desc_out_data[40] clock to output, latest   SS     388.7      407.9     -19.1
desc_out_data[40] clock to output, earliest SS     363.1      345.1     +18.0
rpt_ready         setup                     SS     63.8       93.5      -29.7
rpt_ready         hold                      SS     160.8      168.5     -7.7
rpt_data[31]      clock to output, latest   SS     468.0      490.7     -22.7
rpt_data[31]      clock to output, earliest SS     440.8      419.2     +21.6
reg_wdata[0]      setup                     SS     52.5       83.0      -30.5
reg_wdata[0]      hold                      SS     1.6        8.6       -7.0
reg_rdata[0]      clock to output, latest   SS     199.7      209.2     -9.5
reg_rdata[0]      clock to output, earliest SS     182.9      173.6     +9.3
desc_in_data[40]  setup                     TT     -52.5      -22.2     -30.3
desc_in_data[40]  hold                      TT     102.7      110.3     -7.6
desc_out_data[40] clock to output, latest   TT     279.8      293.5     -13.7
desc_out_data[40] clock to output, earliest TT     265.3      252.0     +13.4
rpt_ready         setup                     TT     37.3       67.0      -29.7
rpt_ready         hold                      TT     120.8      128.5     -7.7
rpt_data[31]      clock to output, latest   TT     340.5      357.0     -16.6
rpt_data[31]      clock to output, earliest TT     322.2      306.2     +16.0
reg_wdata[0]      setup                     TT     32.1       62.6      -30.5
reg_wdata[0]      hold                      TT     3.6        10.7      -7.0
reg_rdata[0]      clock to output, latest   TT     138.9      145.2     -6.3
reg_rdata[0]      clock to output, earliest TT     131.7      124.8     +6.9
desc_in_data[40]  setup                     FF     -43.4      -13.2     -30.2
desc_in_data[40]  hold                      FF     88.0       95.6      -7.6
desc_out_data[40] clock to output, latest   FF     217.6      228.2     -10.6
desc_out_data[40] clock to output, earliest FF     209.2      198.6     +10.5
rpt_ready         setup                     FF     27.1       57.0      -29.9
rpt_ready         hold                      FF     99.3       107.1     -7.8
rpt_data[31]      clock to output, latest   FF     268.4      281.3     -12.9
rpt_data[31]      clock to output, earliest FF     253.9      241.2     +12.7
reg_wdata[0]      setup                     FF     23.8       54.3      -30.6
reg_wdata[0]      hold                      FF     7.5        14.6      -7.1
reg_rdata[0]      clock to output, latest   FF     105.5      110.1     -4.5
reg_rdata[0]      clock to output, earliest FF     100.4      94.9      +5.4
================= ========================= ====== ========== ========= ===============

The setup arcs are 29 to 31 ps below flat timing and the hold arcs 7 to 8 ps,
which is the clock uncertainty (30 and 8 ps) that the model leaves to the
chip's own clocks. The clock-to-output arcs carry no derate: the latest is the
flat value divided by 1.05 and the earliest the flat value divided by 0.95. The
chip must therefore derate the block's delay arcs by 5% late and early, as it
derates its own cells (``set_timing_derate -cell_delay`` on the instance), but
not its check arcs, which already carry the derates.

The chip must use the same seven-layer kit that the layout was made with.

Figures that rest on the typical-only SRAM model are estimates, as the
Cactus-HCD specification, section Timing plan, explains. These are the slack of
paths into and out of the banks, the power of the banks (the model's own
figure with 4 mW added to each) and the static drop that follows from that power. The slack, power and drop of
the signed-off layout are given with the other sign-off results in the README,
section Targets and results.

Low-power build
===============

The low-power build ``cactus_hcd_lp`` (Cactus-HCD specification, section
Low-power build at 1.0 GHz) takes release 1.2's place on the chip. It has the
same outline, pins, pin order and feed points, so the sections above hold for
it unchanged. Sign-off of the build checks this itself, since its ``[frozen]``
table compares the final DEF with release 1.2's and keeps ports, pins, pin
order and outline. ``make lp-check-abstract`` compares the two abstracts as
well. The ports behave as release 1.2's, cycle by cycle, as the Cactus-HCD
interface specification states. The cells, clock tree and wiring are new, so
the netlist, the timing models, the insertion delay and the reference pins of
the port budgets are the build's own. ``make lp-views`` writes its views into
``build/lp/views``.

The build's power figure is sign-off's figure on the workload at TT, as for
release 1.2. It is the timer's figure from Liberty plus the 4 mW that sign-off
adds for each bank, 36 mW of the total. The 4 mW is the specification's
allowance for an SRAM, and it is added to the SRAM model's own figure rather
than replacing it. The drop analysis takes each bank the same way, at its
Liberty figure plus 4 mW, so the static drop that it gives is an upper bound.
The timer counts no internal power on the SRAM's ``wd_in`` and ``addr_in``
bus pins, because the Liberty file puts it on the buses and the timer applies
it to no bit. A reading of every bit adds 195 to 260 uW a bank in release 1.2
(run record Power breakdown of release 1.2, section Banks). A chip estimate
that counts those pins, or that takes each bank at 4 mW alone, will therefore
differ from the block's figure.

Revision A0
===========

Revision A0 ``cactus_hcd_a0`` (Cactus-HCD specification, section Spare-cell
array of revision A0) is the chip's tapeout database and takes the low-power
build's place. It has the low-power build's RTL, constraints, pins, pin order,
outline and feed points, and its abstract is the same. Its cells, tree and
wiring are its own, so the netlist, parasitics and timing models of the
hand-off are A0's. The spare cells stand in the netlist with their inputs tied
low and their outputs open, and the spare flops lie in the scan chains, so a
chain is as much longer as its strip has spare flops (9,118 flops in nine
chains, against 9,050).

Revision A1
===========

Revision A1 ``cactus_hcd_a1`` (Cactus-HCD specification, section Functional
ECO 2: rise-only reports) takes revision A0's place on the chip. It is a metal
fix of A0, so it has the same pins, pin order, outline and feed points, and
its abstract is A0's. Its sign-off keeps A0's base layers, clock tree, ports,
pins and outline against A0's final DEF. The wiring and the spare cells that
it connects are new, so the netlist, parasitics and timing models are A1's
own.

Software must change in one place. Bit 16 of THRESHOLD was ignored until now
and becomes RISE_ONLY, so software that writes ones into the upper bits of
THRESHOLD must clear bit 16 unless it wants rise-only reports. A read of
THRESHOLD then returns bit 16 as written, where earlier builds read 0.

Compact derivative
==================

The compact derivative ``cactus_hcd_compact`` (Cactus-HCD specification,
section Compact derivative) is the block for the next chip, which gives each
instance a slot of at most 270.2 x 193.0 um. Its die is 270.000 um wide (west
to east) and 192.780 um tall. As in the product it uses M1 to M7, and its
abstract blocks every layer over the whole die, so nothing of the chip can be
routed over an instance.

The pins stand on the same sides and layers as A1's, with the same shapes and
in the same order along each edge, but at other places (Cactus-HCD interface
specification, section Pin places of the compact derivative). The chip's top
level must therefore route to the new pin places. The descriptor pins stand
0.144 um apart, three M4 tracks, against 0.192 um in A1. They still keep bit
order, so bit i enters and leaves at the same height and instances in a row
can be joined by straight wires at that pitch. ``make compact-check-abstract``
compares the derivative's abstract with A1's and requires the same pins by
name, direction and layer, on the same edges and in the same order.

``clk_core`` enters on M5 at x 156.540 um of the south edge. It keeps its place
in A1's pin order and is no longer near the centre of the edge, which lies at
135.0 um. The chip's clock tree must reach it there. The netlist, the
parasitics, the timing models, the insertion delay and the reference pins of
the port budgets are the derivative's own. ``make compact-views`` writes the
views into ``build/compact/views``, and ``make compact-check-views`` reads them
back as for the product.

The feed points are the same 40 um lattice in the same phase, and every
instance origin must again lie on the chip's 40 um grid, in the phase that puts
the chip's VDD points at (18, 20) of the block. The smaller die holds 35 VDD
and 28 VSS points, and the block's drop analysis assumes all of them.
Instances are placed unmirrored (R0), for the reason given for the product
above.

Software sees the block as revision A1. The register map, with RISE_ONLY in
bit 16 of THRESHOLD, and the behaviour at every port are A1's, so the note on
THRESHOLD for revision A1 holds for the derivative as well.
