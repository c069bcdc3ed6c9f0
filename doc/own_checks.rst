=========================
Cactus-HCD own checks
=========================

The sign-off command measures timing, layout, power, DRC, LVS and the
testbench, but a few targets of the specification lie outside it. Short
scripts of our own cover them, and ``make own-checks`` runs all seven of them
one after the other, writes each one's output to ``build/checks/NAME.log``
and fails when any of them fails.

====================== ================================= ======================= ======================================
Make target            Script                            Reads                   Limit
====================== ================================= ======================= ======================================
``scan-shift``         ``scripts/scan_shift_check.py``   final netlist, chains   every chain shifts at its own length
``reset-x``            ``scripts/reset_x_check.py``      RTL                     no unknown control output after reset
``slvt-share``         ``scripts/slvt_share.py``         final DEF               at most 28% of instances
``utilization``        ``scripts/utilization.py``        floorplan DEF           52%, within one point
``strap-share``        ``scripts/strap_share.py``        final DEF               at most 25% of the M6 and M7 tracks
``removed-layers``     ``scripts/removed_layers.py``     final GDS               no shape on M8, M9, V7, V8 or V9
``scan-enable``        ``scripts/scan_enable.tcl``       final database, SPEF    ``scan_en`` within 4.5 ns of the
                                                         at SS and FF            ``clk_reg`` shift edge at chain 8
====================== ================================= ======================= ======================================

Strap share and removed layers belong to the layout flow and are described with it. Every script
prints one line for each item it judges and ends with a line that says pass or
FAIL. A missing input, a line it cannot parse, a simulation that exits with an
error or runs out of time, or a report that lacks a section is a failure, and
the script then exits with status 1. The command lines of the simulator are
in ``tools/checks.mk``.

Scan shift
==========

The clock-tree stage writes ``scan_chains_cts.txt``, which lists each chain's
clock and its flops in shift order after the chains were reordered by clock
leaf. (The stitch step after placement writes ``scan_chains.txt`` in the same
form, which the floorplan check reads.) The check first traces every chain
through the final netlist, from ``scan_in[i]`` through buffers and inverters
to a scan input (SI), and from that flop's QN output on to the next one, until
it reaches ``scan_out[i]``. The traced path must match the list, flop by flop.
It also checks that every flop and latch of the netlist sits on some chain.

The trace gives the polarity. The ASAP7 scan flop (SDFH) has only a QN
output, so each flop inverts what it shifts, and a chain of L flops with k
inverters on its links delivers its input inverted when L + k is odd. In the
current layout there are no inverters on the links, so chains 2 and 4
(1,111 flops) invert and the others (1,110 and 60 flops) do not.

The simulation then runs the final netlist in the four-state simulator with
zero delays. The cell functions come from the kit's typical Liberty files of
both flavours, which Yosys turns into Verilog (``read_liberty``). Liberty
describes the clock gate only by a state table, so the script writes its own
model of each ICG cell (a latch that is open while CLK is low and holds ENA or
SE). Fill, decap and tap cells become empty modules, and the banks use the
testbench's memory model, whose chip enable the netlist forces off in shift.
Every flop starts unknown. With ``scan_en`` at 1 and both clocks at 100 MHz,
each scan input receives its own random bit sequence (seed 1) for the length
of the longest chain plus 64 cycles. The inputs change and the outputs are
sampled at the falling edge of each chain's clock.

A chain of L flops passes when its output is unknown for the first L - 1
samples and from then on equals the input of L edges before, with the polarity
predicted. A failing chain is reported with the number of edges after which
the pattern did arrive, where it arrived at all.

Reset from an unknown start
===========================

The RTL runs in the four-state simulator with the testbench's memory and
clock-gate models, every register and memory starting unknown. Both reset pins
are held low for 40 ns, the specification's minimum, while ``clk_core`` runs at
1 GHz and ``clk_reg`` at 100 MHz. Three runs place the two resets differently:

============== ========================================================
Run            Resets
============== ========================================================
``together``   both low from 0 to 40 ns
``core_later`` ``rst_reg_n`` low from 0 to 40 ns, ``rst_core_n`` from 25 to 65 ns
``reg_later``  ``rst_core_n`` low from 0 to 40 ns, ``rst_reg_n`` from 25 to 65 ns
============== ========================================================

While either reset is low the data inputs are unknown and the control inputs
are low. After both pins have risen, a descriptor arrives every other cycle
with one of 24 keys, the report consumer stalls for 100 cycles and then takes
reports at random, and a host on the register port repeats a write of
THRESHOLD (0 to 3) and reads of STATUS and STATE. Each run lasts 36,000
``clk_core`` cycles, which covers the first reports at the decode in epoch 2.

``desc_out_valid`` and ``rpt_valid`` are sampled at every falling edge of
``clk_core`` and ``reg_ack`` at every falling edge of ``clk_reg``, from the end
of the resets. A run passes when no sample is unknown or high impedance, each
of the three outputs was high at least once, every register access completed,
and the outputs were unknown at least once before the resets acted, which shows
that the run did start unknown. Each output must also have been sampled over
the whole run, ``reg_ack`` at least once a ``clk_reg`` cycle less ten, and the
script takes the number of core cycles in a ``clk_reg`` cycle from the two
half periods in the harness (10 at 1.0 GHz, 12.005 for the 1.2 GHz grade,
whose copy of the harness differs only in its core half period of 0.4165 ns).

Note that four-state simulation of RTL is optimistic. An ``if`` whose condition
is unknown takes its ``else`` branch, so an unknown can be lost on its way to
an output and the check can pass where the gates would not. The sign-off
command's gate-level runs from random starts cover that side.

SLVT share
==========

The script counts the instances of a DEF's COMPONENTS section, or of a Verilog
netlist, by the flavour suffix of their cell (``_L``, ``_SL``, ``_R``,
``_SRAM``). Fill, decap and tap cells carry no logic and are left out, as are
the banks. A cell of any other name is a failure. The share of SLVT cells
among the rest must not exceed 28%.

Starting utilization
====================

The floorplan checkpoint is stored only as a database, so ``make
utilization`` first writes its DEF with ``scripts/write_def.tcl``. The script
adds the LEF areas of the cells (fill, decap and tap cells aside) and of the
banks, and divides by the core, which is the bounding box of the rows. It
prints the figure with the taps as well, and passes when the figure without
them lies within one point of 52%, the band that the floorplan check also uses.

Results on the current layout
=============================

These are the results on the layout of release 1.1 (sixth full sign-off,
commit f66f4b4), as ``make own-checks`` gave them, with the time of each make
target on the shared machine.

================= ======= ====== ===============================================================
Check             Result  Time   Figures
================= ======= ====== ===============================================================
scan-shift        pass    6 s    9 chains, 8,942 flops, all on a chain, 1,175 shift cycles
reset-x           pass    2 s    3 runs of 36,000 cycles, 0 unknown samples, 600 to 603 accesses
slvt-share        pass    3 s    0 SLVT of 49,467 logic cells (0.00%)
utilization       pass    1 s    51.94% (7,549.7 um2 of cells, 25,137.0 um2 of banks, core 62,925.8 um2)
strap-share       pass    3 s    M6 23.1% of tracks blocked (18.9% under straps), M7 17.0% (13.9%)
removed-layers    pass    10 s   0 shapes on M8, M9, V7, V8 and V9
scan-enable       pass    9 s    358 cells, 11 stages, slew 238.9 ps at SS, chain 8 setup +4,834.9 ps
                                 (SS) and hold +172.1 ps (FF)
================= ======= ====== ===============================================================

Release 1.2 runs the same checks on the ECO's layout with ``make
eco1-own-checks``, which points them at ``build/eco1/pnr/7_eco`` and the ECO's
views. Utilization is a figure of the floorplan, which the ECO keeps, so it
reads release 1.1's. On the ECO's layout in the working build folder they
gave:

================= ======= ====== ===============================================================
Check             Result  Time   Figures
================= ======= ====== ===============================================================
scan-shift        pass    11 s   9 chains, 9,047 flops, all on a chain
reset-x           pass    5 s    3 runs, 0 unknown samples, 600 to 603 accesses
slvt-share        pass    3 s    0 SLVT of 50,492 logic cells (0.00%)
utilization       pass    2 s    51.94%, release 1.1's floorplan
strap-share       pass    5 s    M6 23.1% of tracks blocked, M7 17.0%, as before
removed-layers    pass    14 s   0 shapes on M8, M9, V7, V8 and V9
scan-enable       pass    16 s   358 cells, 11 stages, slew 239.0 ps at SS, setup +4,265.3 ps at
                                 SS, hold +17.8 ps at FF, chain 8 setup +4,834.9 ps (SS) and hold
                                 +172.1 ps (FF)
================= ======= ====== ===============================================================

``make eco1-check-abstract`` holds the ECO's abstract to release 1.1's with
``scripts/compare_abstract.py``: the same outline and the same pins, each with
the same direction, use and shapes. It compared 340 pins with 557 shapes and
found no difference.

The floorplan sizes the core from the synthesized netlist with every flop
counted at the size of its scan twin, so the floorplan holds 51.94%. An
earlier floorplan sized it from the plain flops and held 53.02%, which this
check failed (run record Utilization and the outline).

Scan enable
===========

The ``shift`` constraints time ``scan_en`` on ``clk_core`` and leave out the
scan enable check of the 60 ``clk_reg`` flops of chain 8, because sign-off
would count a ``clk_core`` budget into them as a crossing, which has 1 ns.
The script stands in for that part. It loads the routed database with the
hand-off parasitics of one corner and the ``shift`` constraints, then walks
the buffer tree of ``scan_en`` and prints its cells, stages, loads and worst
slew, and the worst setup and hold slack of the timed part. For chain 8 it
adds the scan budget of 4.5 ns on ``clk_reg`` (``SCAN_ENABLE_BUDGET``
overrides it), restores the 60 checks, leaves out the pairings across the two
clocks and fails when a setup or hold slack into those pins is negative or no
such path is found. ``make scan-enable`` runs it at SS and at FF.

Seen to fail
============

Each check was run once by hand on a bad input.

================= ================================================= ==========================================================
Check             Bad input                                         Result
================= ================================================= ==========================================================
scan-shift        final netlist with the SI pin of the 499th flop   FAIL: the trace finds two flops after the 497th, and chain 3
                  of chain 3 moved to the QN of the 497th, so one   shows its first known output after 1,110 edges, not 1,111,
                  flop leaves the path                              with the pattern true instead of inverted
reset-x           report FIFO without the reset of ``rpt_valid``    FAIL in all three runs: ``rpt_valid`` unknown in 102 samples,
                                                                    from 40 ns (together) and 65 ns (the others)
slvt-share        ``tests/cases/slvt_over_limit.def``, 3 SLVT cells FAIL: 30.00% is over the limit of 28%
                  of 10
utilization       the current floorplan, and the same DEF without   FAIL: 53.02% is not within 1.0% of 52%, and
                  the bank's LEF                                    no LEF gives the size of fakeram7_256x256
scan-enable       the release 1.0 layout with a scan budget of      FAIL: clk_reg setup slack -611.7 ps at
                  9.99 ns (``SCAN_ENABLE_BUDGET=9990``)             ``u_reg_port.command_wdata[7]/SE``
compare-abstract  the ECO's abstract with the first rectangle of    FAIL: ``pin rpt_data[3]: shapes differ``, 1 difference
                  ``rpt_data[3]`` moved by 72 nm
================= ================================================= ==========================================================

The broken netlist was made with::

  awk '/ \\u_sketch\.u_row1\.forecast_word\[59\]\$_DFF_P_ / {hit=1}
       hit && /\.SI\(/ {sub(/_00093_/, "_00062_")} hit && /;/ {hit=0} {print}' \
    build/pnr/6_final.v > build/checks/bad/scan_broken.v
  make scan-shift SCAN_NETLIST=build/checks/bad/scan_broken.v

and the reset mutant with::

  sed "/rpt_valid <= 1'b0;/d" rtl/hcd_report_fifo.sv > build/checks/bad/hcd_report_fifo.sv
  make reset-x RESET_X_FLAGS=--replace=rtl/hcd_report_fifo.sv=build/checks/bad/hcd_report_fifo.sv

The net names in the first command belong to one build of the layout and must
be looked up again after a new one. A missing netlist, chain list, Liberty
file or simulator also ended each simulation check with FAIL.

What is not checked
===================

The scan shift runs without delays, so it proves the connection and order of
the chains but not their timing, which sign-off checks in the shift mode. It
does not apply capture cycles or test patterns. The reset check looks only at
the three control outputs and at the RTL, and it runs one seed.
