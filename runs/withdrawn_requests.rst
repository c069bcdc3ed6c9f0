=======================================
Withdrawn register requests (ECO 3)
=======================================

Revision A1 and the compact derivative carry functional ECO 3, the register
port's mend for withdrawn requests (specification, section Functional ECO 3:
withdrawn register requests). This record gives the failure, the change, A1's
metal fix, the derivative's new layout and their sign-off.

Failure
=======

The ``clk_reg`` side of the port raised ``reg_ack`` at the finish of every
access while ``reg_req`` was high. A host that withdrew a request and raised a
new one before the withdrawn access had finished in the core got the
withdrawn access's acknowledge, and the new access was never carried out. The
testbench's register reset run, with the withdrawn-request cases added, on
A1's RTL without the mend (``make a1-withdraw-bad``)::

   BENCH FAIL cycle 61434 (61434000): reg_ack for the write of THRESHOLD rose 3 edges after the start of the write of THRESHOLD withdrawn after 1 edge: the withdrawn access was acknowledged
   BENCH FAIL cycle 61494 (61494000): THRESHOLD written after a withdrawn write reads 3e6e, expected 12249
   BENCH FAIL cycle 61694 (61694000): reg_ack for the write of THRESHOLD rose 2 edges after the core reset ended, after a write of THRESHOLD withdrawn after 1 edge in a core reset: the withdrawn access was acknowledged

The bench stops at ten errors, five cases in. The twelve other runs pass on
the unmended copy, so none of them had reached the case. With the error limit
raised, all 16 cases failed, each with an early acknowledge and a wrong value.

Change
======

``a1/reg_port.patch`` adds the flag ``withdrawn``, set while ``req_level`` is
high and ``reg_req`` and ``reg_ack`` are low, and cleared once ``req_level``
and ``ack_seen`` are both low. ``reg_ack`` rises at the finish only while the
flag is clear. On the mended copy the register reset run passes in 0.73 s:
``reg_ack`` comes 9 edges after the withdrawn start (6 or 7 after the new
request) and 8 edges after the end of a core reset that cut the withdrawn
access, and every value reads back as written. The twelve runs together take
about 33 s of the 40 s budget.

A first version put the cases in a thirteenth run, ``withdraw``. Sign-off's
``design`` check failed it (``bench/runs: 13 runs (at most 12)``), so the
cases now close the register reset run, and ``+test=withdraw`` still runs
them alone.

A1 in metal
===========

``flow/eco2.tcl`` now reads ECO 2's and ECO 3's patches and maps them in that
order, so that ECO 2 keeps the spares that it took alone (clusters 002, 009,
018, 028 and 029). In a first run both were mapped together, and ECO 3 took
cluster 002's AOI22, which pushed ECO 2's read-back gate 38 um away to cluster
003. ECO 3 (``a1/eco3.netlist``) takes six spares::

   flop   u_reg_port.withdrawn     spare_002_flop_0       cluster 002    8.0 um from its pins
   nor2   withdraw_quiet           spare_002_nor2_1       cluster 002    8.2 um from its pins
   nand2  withdraw_seen            spare_002_nand2_0      cluster 002    7.5 um from its pins
   aoi22  withdrawn_hold           spare_003_aoi22_0      cluster 003   31.1 um from its pins
   and2   withdrawn_reset          spare_002_and2_0       cluster 002    6.3 um from its pins
   and2   finish_acknowledged      spare_003_and2_0       cluster 003   34.6 um from its pins

Every spare flop of A0 is clocked from the ``clk_core`` tree and sits in a
``clk_core`` chain. The stage moves ``spare_002_flop_0``'s clock pin from
``clknet_leaf_85_clk_core`` to ``clknet_leaf_1_clk_reg``, the leaf net of
``reg_ack`` and ``req_level``, and splices it into chain 8 between ``reg_ack``
and the acknowledge synchronizer; chain 2 closes over the gap (1,133 to 1,132
flops, chain 8 60 to 61). ECO 3 changes 18 nets, the two clock leaf nets
among them, so the fix changes 58 nets (1,039 um) where ECO 2 alone changed
40 (657 um), and the router moved 9 of A0's nets. The masks to remake stay M2
to M7 and V1 to V6 (``make a1-masks``).

Sign-off's ``frozen`` check against A0 found one change of the clock tree::

   fail clock_tree: 1 changes: spare_002_flop_0 (was on clkbuf_leaf_85_clk_core.Y, is on clkbuf_leaf_1_clk_reg.Y)

A1's configuration now excepts that spare from the clock tree, with the
reason. Base layers, ports, pins, pin order and outline are unchanged.

ECO 3's paths, setup at SS and hold at FF in ps by the flow's extraction
(``7_eco.rpt``)::

   move u_reg_port.u_ack_sync.meta$_DFF_P_/SI     setup  9846.3  hold  27.6
   move u_reg_port._146_/A1                        setup  9682.8  hold  70.1
   u_reg_port.withdrawn spare_002_flop_0/QN        setup  9767.2  hold  27.6
   u_reg_port.withdrawn spare_002_flop_0/D         setup  5270.0  hold  41.2
   finish_acknowledged spare_003_and2_0/Y          setup  9682.8  hold  70.1

The proof of A1's final netlist against its patched RTL, with A1's synthesis
as hints (``make a1-equiv-final``), ended EQUIVALENT, and the scan shift
passes through all nine chains with the new chain list.

Compact derivative
==================

The derivative synthesizes A1's mended RTL whole, so the flag is an ordinary
``clk_reg`` flop there and chain 8 holds 61 flops. The layout was made again
by ``make compact`` with release 1.6's scripts and floorplan. A1's RTL now
synthesizes to 45,264 cells (9,053 registers), against 46,143 before the
change. The placement and routing moved with it:

=============================== ================= =================
Figure                          Release 1.6       Release 1.7
=============================== ================= =================
Global route after repair       10 edges, 1 track 2 edges, 1 track
                                each              each
Router violations               0                 0
Setup at SS (func)              +68.8 ps          +40.4 ps
Hold at FF, worst mode          +7.9 ps (shift)   +9.6 ps
Hold at SS, worst mode          +19.5 ps (shift)  +27.7 ps
Placed cells                    51,884            51,429
Starting utilization            65.62%            65.54%
Power on the workload at TT     52.14 mW          52.09 mW
Bank lead at FF                 16.3 to 25.3 ps   11.0 to 24.8 ps
=============================== ================= =================

Setup fell by 28 ps with the new synthesis; the worst path is now inside row
1's purity unit (``stage1_key[23]`` to its candidate), and no path misses.
The earliest flop of one bank leads its SRAM clock by only 4.2 ps at FF, and
the bank check, which judges the SRAM inputs' hold, passes.

Release run
===========

``make signoff-a1-compact`` in a clean clone of commit b3c618b, with an empty
build folder, rebuilt all seven layouts and ran the release steps of A1 and
the derivative in three chains (8,397 s, exit 0). The five layouts that the
change leaves alone kept their DEF sums (bb5233a9..., af1a98b5...,
35ffcd1c..., 251ea87b..., 897bf894...), and A1's (a4a4a5d2...) and the
derivative's (0ce5f646...) equal those of the record runs::

   SIGNOFF PASS cactus_hcd_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cactus_hcd_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every step of the chains passed: A1's hand-off timing (0.44 ps at most on 12
figures), own checks, abstract against A0's (340 pins, 0 differences) and
bank clocks; the DRC of the 171 windows that the fix changed (0 new markers of
rules that A0 keeps, 24 of rules that it breaks too), the equivalence proof
(EQUIVALENT) and its faulty copy (NOT-EQUIVALENT), the mask compare and its
faulty copies, the mutant proofs, the wrap bench, the model tests, the
lockstep run against A0 (12 of 12) and its faulty copies, the live-bit bench
and ``a1-withdraw-bad`` (5 withdrawn accesses acknowledged, 2 in a core
reset); and the derivative's hand-off timing (0.51 ps at most), own checks,
abstract, floorplan, feed-point and spare checks with their faulty copies, bank
clocks and placed netlist's equivalence.

Not run
=======

The five other configurations' sign-off was not repeated; their RTL, scripts
and final DEFs are unchanged since the release run on commit 6b520b8. No
further DRC draws were made on A1 or the derivative.
