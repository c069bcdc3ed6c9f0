================================
Metal fix of revision A1 (ECO 2)
================================

Revision A1 ``cactus_hcd_a1`` is functional ECO 2, the rise-only option of the
reports (specification, section Functional ECO 2: rise-only reports), made in
metal on revision A0's routed database from A0's spare cells. This record gives
the choice of the point, the gate-level patch, the stage that maps it, and the
checks of the result. The figures come from the working runs named here, and
the release run repeated them (section Release run).

Point of the change
===================

The plan puts the gate in the commit unit, where the rows' report flags meet,
unless A0's slack at SS cannot take a gate and a detour of about 30 um. We
read A0's timing with its sign-off parasitics before the point was fixed:

================================================ ==================
Path at SS (A0, sign-off parasitics)             Setup slack
================================================ ==================
report flag to eligible, row 0 / 1 / 2           +393 / +337 / +344 ps
report flag to the selected report               about +540 ps
``candidate_count[15]`` registers                +665 to +687 ps
``read_data[16]`` data input                     +633 ps (hold at FF +33 ps)
================================================ ==================

Every path had over 300 ps to spare, so the commit unit was kept and the
fallback after the grant was not built. A falling key under RISE_ONLY
therefore needs no report slot.

Patch
=====

Synthesis of the patched RTL folds the new terms into the arbiter's logic and
changes the kinds of existing cells (design review, MF-1), so the change is
written by hand as a patch against A0's final netlist in spare kinds,
``a1/eco2.netlist``. It has two flops and 14 gates:

================== ================================================ ================
Function           Gates                                            Clusters
================== ================================================ ================
RISE_ONLY register flop, AOI22 and INV into D, INV for the value    018, 009
read-back, bit 16  AOI22 and INV, which take two pins of the        002
                   ``read_data[16]`` input gate
sampled copy       flop, OR2 and NOR2 for the decode start,         028
                   INV, OAI22 multiplexer, AND2 for the reset
commit gate        INV, AOI21 for rows 0 and 2, AOI22 with its      028, 029
                   second pair tied together for row 1
================== ================================================ ================

The load select and reset of RISE_ONLY reuse the select nets of the threshold
registers' data multiplexers, which already combine the write to THRESHOLD with
the core reset. The sampled copy rebuilds the decode start from the three
``turnover_seen`` registers beside the commit unit, because A0's own decode
start net has 34 loads and runs on M6 and M7, and rerouting it would have moved
far more wire. Every tapped net is checked by the patch (``tap`` lines, with the
polarity through buffers and inverters), and so is the set of loads left on
each report flag (``loads`` lines).

Stage
=====

``flow/eco2.tcl`` reads A0's ``7_eco.odb``, finds the free spares by query (inputs
on their cluster's tie net, output open), and maps each gate onto the nearest
free spare of its kind, measured from the drivers of its inputs and the loads
of its output. It wires the spares, moves the loads that the patch names,
destroys the wires of every net whose connections changed, and routes those
nets again with global routes held to M2 to M5. It fails if a cell was added,
removed, moved or resized, or if an ECO path misses setup or hold. The run
used 16 spares and left every other cell as it was::

   flop   u_regfile.rise_only        spare_018_flop_0   cluster 018   13.8 um from its pins
   flop   u_sketch.rise_only_sampled spare_028_flop_0   cluster 028    6.7 um from its pins
   aoi21  report_wanted_0            spare_028_aoi21_0  cluster 028   14.3 um from its pins
   aoi22  report_wanted_1            spare_028_aoi22_0  cluster 028   18.2 um from its pins
   aoi21  report_wanted_2            spare_029_aoi21_0  cluster 029   21.9 um from its pins

The 40 changed nets, with their routed length and layers after the fix, and their
layers in A0 (``new`` for a net that A0 lacks)::

   _0801_                                      14.82 um  M2,M3,M4,M5,M6,M7 from A0 M2,M3
   _0802_                                      30.73 um  M2,M3,M4         from A0 M2,M3
   _0803_                                      20.36 um  M2,M3,M4         from A0 M2,M3
   _0957_                                       1.89 um  M2,M3,M4         from A0 M2,M3,M4,M5
   _1040_                                       1.15 um  M2,M3            from A0 M2,M3,M4,M5
   _1127_                                       0.76 um  M2               from A0 M2,M3,M4
   _1161_                                      14.69 um  M2,M3,M4         from A0 M2,M3
   _1396_                                      20.09 um  M2,M3,M4,M5      from A0 M2,M3,M4
   _1397_                                      23.18 um  M2,M3,M4         from A0 M2,M3
   _1405_                                      27.57 um  M2,M3,M4,M5      from A0 M2,M3,M4
   decode_start_local                           1.93 um  M2,M3            from new
   decode_start_local_n                         1.98 um  M2,M3            from new
   net2159                                      7.53 um  M2,M3,M4         from A0 M2,M3
   read_select_16                              12.22 um  M2,M3,M4         from new
   read_select_16_n                             0.72 um  M2,M3            from new
   report_wanted_0                             21.04 um  M2,M3,M4,M5      from new
   report_wanted_1                             23.83 um  M2,M3,M4,M5,M6,M7 from new
   report_wanted_2                             24.53 um  M2,M3,M4,M5      from new
   rise_only                                   30.62 um  M2,M3,M4,M5,M6,M7 from new
   rise_only_next                              35.04 um  M2,M3,M4,M5,M6,M7 from new
   rise_only_next_n                             0.72 um  M2,M3            from new
   rise_only_sample_held                        0.54 um  M2,M3            from new
   rise_only_sampled                           35.15 um  M2,M3,M4,M5,M6   from new
   rise_only_sampled_next                       2.49 um  M2,M3            from new
   spare_002_low                                8.93 um  M2,M3            from A0 M2,M3
   spare_009_low                                8.03 um  M2,M3            from A0 M2,M3,M4
   spare_018_flop_0_scan_q                     75.45 um  M2,M3,M4,M5,M6,M7 from A0 M2,M3,M4,M5
   spare_018_low                                8.22 um  M2,M3            from A0 M2,M3
   spare_028_flop_0_scan_q                     10.78 um  M2,M3,M4         from A0 M2,M3
   spare_028_low                                5.78 um  M2,M3            from A0 M2,M3
   spare_029_low                                9.13 um  M2,M3            from A0 M2,M3,M4
   turnover_open                                1.35 um  M2               from new
   u_regfile._0111_                            24.52 um  M2,M3,M4         from A0 M2,M3
   u_regfile._0124_                            20.74 um  M2,M3,M4         from A0 M2,M3,M4
   u_regfile._0222_                            29.60 um  M2,M3,M4         from A0 M2,M3,M4
   u_regfile._0224_                            27.78 um  M2,M3,M4         from A0 M2,M3,M4
   u_regfile._0410_                            44.21 um  M2,M3,M4,M5      from A0 M2,M3
   u_sketch._0033_                             10.53 um  M2,M3            from A0 M2,M3
   u_sketch._0034_                              8.41 um  M2,M3            from A0 M2,M3
   u_sketch._0035_                             10.19 um  M2,M3,M4         from A0 M2,M3
   total 657.22 um

40 nets changed, 657.2 um of wire in all, and the detailed router moved 9
nets of A0 beside them. Six of the changed nets (``_0801_``, ``report_wanted_1``,
``rise_only``, ``rise_only_next``, ``rise_only_sampled`` and the scan net after
``spare_018_flop_0``) rose to M6 and M7 in detailed routing, above their M2 to
M5 guides. Holding the router's top layer at M5 rerouted 5,959 nets, and
blocking the free tracks of M6 and M7 moved about 2,000, so neither was kept.
The metal fix therefore changes the masks of M2 to M7 and V1 to V6.

ECO paths
=========

Setup at SS and hold at FF, in ps, by the flow's own extraction before and
after (``7_eco.rpt``):

=============================================== ====== ====== ====== ======
Path through                                    Setup  Setup  Hold   Hold
                                                before after  before after
=============================================== ====== ====== ====== ======
row 0 flag into eligible (``_1731_/A2``)        382.3  280.0  89.8   106.8
row 1 flag into eligible (``_1901_/A1``)        317.3  200.2  105.9  129.4
row 2 flag into eligible (``_1814_/A2``)        327.7  223.6  99.1   115.5
flags into the selected report (``_1913_``)     531.0  417.1  98.3   117.8
bit 16 read select (``u_regfile._0555_/A2``)    713.6  634.2  62.8   65.5
RISE_ONLY flop data input                       \-     230.1  \-     82.5
sampled flop output                             878.3  215.3  19.4   31.0
sampled flop data input                         \-     694.8  \-     45.8
=============================================== ====== ====== ====== ======

The commit gate costs about 120 ps on the flag paths, more than the 40 to 70 ps
first estimated, because the nearest AOI spares stand 15 to 20 um from the
commit logic and the flags are driven by small inverters. The worst ECO path
keeps +200 ps, and the design's worst setup and hold stay A0's, +72.3 ps at SS
and +8.0 ps at FF in sign-off.

Checks
======

- ``make a1-equiv-final`` proves the final netlist equal to A1's RTL in 43 s.
  The checker pairs registers by name or by behaviour and found no partner for
  the two spare flops, which ends undecided, so it reads a copy of the netlist
  in which only those two flops carry their registers' names
  (``scripts/spare_register_names.py``). A copy with row 0's gate of the wrong
  polarity failed the target, but by an undecided end (INCONCLUSIVE), not by
  a difference found; the kept log says so. Sign-off's ``equiv`` and ``rtl``
  prove the real netlist.
- Sign-off ``frozen`` against A0's final DEF keeps base layers, clock tree,
  ports, pins, pin order and outline with no exception: 0 cells added,
  removed, resized or moved, 50 nets rerouted.
- ``make a1-drc-touched`` runs the kit's deck in place on clips of A1's and
  A0's GDS around every changed wire and used spare (135 windows, 1,017 um2,
  M1 and above) and fails on any marker that A1 has and A0 has not, of a rule
  that A0 keeps clean in those clips. There were none. 14 new markers of
  M4.S.5 and M5.S.5 are of rules that A0 itself breaks 520 times in the same
  clips (the kit deck's stock markers, which sign-off's ``drc`` does not
  count), and were taken as stock. A copy with an 8 nm sliver on M3 fails on
  M3.W.1.
- ``make a1-masks`` compares A0's and A1's GDS layer by layer: no layer under
  M1 changes, and the masks to remake are M2, V1, V2, M3, V3, M4, V4, M5, V5,
  M6, V6 and M7. ``make a1-masks-bad`` fails on a copy with a shape added on
  the gate layer.
- Sign-off of the working layout (``build/signoff/a1-full``) passed 29 checks
  and failed only ``record``, since ``runs/signoff.csv`` had no row yet. The
  rows come from ``signoff run signoff/cactus_hcd_a1.toml --record`` with the
  checks that give the main figures (``build/signoff/a1-record``): power
  52.369 mW, setup +72.3 ps, hold +8.0 ps, and the rise-only figures 0 and 21.

The working layout that those sign-off runs read was made with A0's sign-off
parasitics loaded in the stage, for the report's column of sign-off slack. The
router then times its nets with them and routes a few nets differently. The
stage now reads them only when ``A1_START_PARASITICS`` names them, and the
release run's layout, made without them, is the one signed off below.

Release run
===========

``make signoff`` from a clean clone of commit 3db984d rebuilt A1 on the
rebuilt A0 (DEF SHA-256 7e6b589a...) and signed it off at the release bars::

   SIGNOFF PASS cactus_hcd_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   power_mw 52.369  setup +72.3 ps at SS  hold +8.0 ps at FF
   bench_max_rise_only_falling_reports 0  bench_min_rise_only_reports 17
   cells added 0, removed 0, moved 0, resized 0, nets rerouted 49

Sign-off's ``equiv`` and ``rtl`` proved A1's final netlist. In the same run
``a1-drc-touched`` found no new marker of a rule that A0 keeps clean in the
134 windows of the fix (6 new markers of M4.S.5, a rule that A0 breaks in the
same clips), ``a1-masks`` and ``a1-masks-bad``, the lockstep run and its two
faulty copies, the live-bit bench, the model test, the mutant proofs, the wrap
bench, the views, the own checks and the abstract compare with A0 passed.

``a1-equiv-final`` ended undecided in the run: at 8 threads, with the four
chains loading the machine, the checker found no relation between the
registers. The same target at 6 threads (commit 647b0b8, which pins that
count) then proved the netlists equal on the release run's build in 44 s.
Earlier, at 6 threads, it had proved them twice and ended undecided once
under load, so the proof rests on the search finishing and an undecided end
still fails the target.

Equivalence that decides (release 1.6)
======================================

The cause of the undecided ends: the job ran without hints, so the checker
had to find on its own which flop of the netlist holds which register of the
RTL, and that search ends in an answer only some of the time (7,159 compare
points differed under its guessed pairing in the failing run). The low-power
synthesis' stages cannot serve as hints, since they hold A0's function: with
them the job ended undecided after 106 s. A1's own synthesis' stages lead from
A1's RTL to the netlist register by register, but they name each register by
its synthesized instance, and the two spare flops carried the RTL names, so
the checker dropped all hints (undecided after 107 s).

``make a1-equiv-final`` now reads A1's synthesis stages as hints and a copy of
the netlist in which the two spare flops carry the instance names that A1's
synthesis gives their registers (``scripts/spare_synthesis_names.py`` from the
synthesis' register record, then ``scripts/spare_register_names.py``); nothing
else in the copy differs and the proof keeps the same assumptions. At 6
threads, the count that ``make signoff`` uses, it gave EQUIVALENT in six of
six runs in 16 to 21 s of checking, five of them with 14.0 to 14.9 of the 15
cores busy, three beside a sign-off run of A1 and the compact derivative's
record run. ``make a1-equiv-final-bad`` runs the same job on a copy whose
read-back gate of bit 16 (``read_select_mux``) is an OAI22 in place of the
AOI22 and passes only on a difference: NOT EQUIVALENT at ``reg_rdata[16]`` in
77 s and in 92 s under load. A copy of row 0's gate with the wrong polarity
still ends undecided with the hints, so the faulty copy is the read-back gate.

