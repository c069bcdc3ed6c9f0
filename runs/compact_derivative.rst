==================
Compact derivative
==================

The compact derivative ``cactus_hcd_compact`` lays out revision A1's function
in the slot of the next chip, at most 270.2 x 193.0 um and 52,114 um2, a fifth
smaller than release 1.1's outline. This record gives the floorplans that
reached global routing, with their congestion maps and figures before and
after each change, the layout that was routed and signed off, and what was
not checked. The specification's section Compact derivative derives the
outline, band, gap, channels, pins and utilization; the figures here are
measured.

All runs used A1's synthesized netlist (46,143 cells, ``make a1-synth``), the
release's stages with ``flow/compact.tcl`` and ``flow/compact_floorplan.tcl``
at 8 threads, and ``make compact-grt-probe`` for the global route: the flow's
layers and adjustments on the tree checkpoint, without the repair that the
route stage runs, so hold is not yet repaired there. A congestion map
(``scripts/congestion_map.py``) bins the gcell edges that the global route
leaves over their adjusted capacity into 3 um squares: grey is a bank, red
horizontal overflow, blue vertical, darker more tracks.

Outline and pins
================

Every floorplan below has the same outline and pins, from the slot:

=============================== ===============================================
Die                             270.000 x 192.780 um, 52,050.6 um2, ratio 1.4006
Core                            265.680 x 188.460 um, 50,070.1 um2
Starting utilization            65.62% (7,721.4 um2 of cells at scan size,
                                25,137.0 um2 of banks)
South gap                       131.91 to 171.34 um
Row 1's north channel           136.62 to 166.62 um, over the gap (CD-1)
Middle band                     86.16 to 106.58 um between bank edges
Descriptor pins                 97 a side on M4 at 0.144 um, 89.436 to
                                103.260 um
South pins                      94 on M5 at 0.192 um, 142.716 to 160.572 um;
                                ``clk_core`` at 156.540 um
North pins                      50 on M5 at 0.192 um, 146.940 to 156.348 um
Feed points                     35 VDD and 28 VSS on M7
Spare clusters                  51 (918 cells)
=============================== ===============================================

Floorplan 1: the product's arrangement
======================================

Row 1's north pair centred on the south gap, everything else as in the
product, global placement at the product's target density of 0.45.

=========================================== =================================
Placement, setup at SS (flow estimate)      +69.65 ps
Tree, setup / hold                          +34.14 / +10.02 ps
Global route, first pass                    64,096 tracks over on 22,279
                                            gcell edges
Global route, end                           51 gcell edges over the adjusted
                                            capacity by 55 tracks (48
                                            horizontal, 7 vertical), all with
                                            free tracks
Tightest area                               (133.4, 110.6) to (135.7, 112.9)
                                            um, 103%
Setup / hold on global routes, unrepaired   +10.05 / -21.40 ps
=========================================== =================================

.. image:: ../doc/images/compact_congestion_1.png

The overflow sits in one place: the corner where bank 1,0's pin edge
(x 136.62 um) meets the middle band, and the band just below it (x 132 to
141 um, y 99 to 111 um), nearly all of it on the horizontal layers (31 tracks on
M2, 8 on M4 and 9 on M6 in the router's table, 7 on M3 and M5). The placement picture and a count
of cell area in 6 um bins showed why. Row 1's logic fills the band from about
x 83 to 171 um and the gap and channel around its three banks, and the placer
had filled the band and the corner to its target, 38 to 48% in every bin
there. At that corner the pin edges of bank 1,0 and bank 1,2 end with their
clock, address and enable pins 4.7 um apart, and all the band's traffic
between the west and the east third passes, since bank 1,0 stands over the
band and banks 0,1 and 1,2 under it from x 103 to 132 um. The worst path on
global routes was row 1's ``departures`` register, at +10 ps.

Floorplan 2: density cap at row 1's crossing
============================================

The placer keeps the cells at most 30% dense in two boxes from the band's
bottom (y 86.16 um) to 10 um into the north channel (y 116.58 um): from the
gap's west end to 10 um into the channel (x 131.91 to 146.62 um), and the
mirror at its east side (156.62 to 171.34 um). The caps steer global placement
only; they are removed once it ends, since legalization counts a capped box
as blocked and the boxes hold taps and end caps (a first try that kept them
stopped in the placement check).

=========================================== =================================
Placement, setup at SS                      +62.05 ps
Tree, setup / hold                          +38.62 / +10.06 ps
Global route, first pass                    73,575 tracks over on 21,777
                                            gcell edges
Global route, end                           6 gcell edges over by 6 tracks,
                                            all vertical, all with free
                                            tracks
Tightest area                               (231.4, 114.0) to (233.7, 116.3)
                                            um, 101%
Setup / hold on global routes, unrepaired   +29.92 / -6.29 ps
=========================================== =================================

.. image:: ../doc/images/compact_congestion_2.png

The corner was clear. The six edges left were single tracks beside the pin
edges of the north tier's other banks where they meet the band (bank 0,2 at
x 36 to 42 um, bank 2,2 at 228 to 234 um), one in row 1's channel and one in
row 2's south channel.

Floorplan 3: density caps at every north mouth
==============================================

The same cap beside the pin edges of bank 0,2 (x 35.41 to 45.41 um) and
bank 2,2 (224.59 to 234.59 um), over the same heights. This is the committed
floorplan (``flow/compact.tcl``: ``crossing_density`` 30,
``crossing_reach`` 10 um).

=========================================== =================================
Placement, setup at SS                      +93.93 ps
Tree, setup / hold                          +64.41 / +10.07 ps
Global route, first pass                    67,605 tracks over on 19,684
                                            gcell edges
Global route, end                           15 gcell edges over by 15 tracks
                                            (13 vertical, 2 horizontal), all
                                            with free tracks
Tightest area                               (236.0, 107.2) to (238.3, 109.4)
                                            um, 102%
Setup / hold on global routes, unrepaired   +43.73 / +0.58 ps
Route stage's global route, after repair    10 gcell edges over by 10 tracks,
                                            all with free tracks
Detailed route                              0 violations
=========================================== =================================

.. image:: ../doc/images/compact_congestion_3.png

Against floorplan 2 the edges left over moved into row 1's channel (x 141 to
156 um), one or two tracks each, and setup on global routes rose by 14 ps,
since the cells the caps moved shorten the crossing's paths. No edge lacked
tracks at either end, and the rest of the die was below 100%. The remaining
single-track edges change from draw to draw of the router and follow no bank
edge, so no further change was made on them, and detailed routing started
from this floorplan: it ended with no violation.

The routed layout
=================

Floorplan 3 went through the tree, the route stage, fill and the timing ECO
stage in 1 min 44 s at 8 threads. The route stage's global route, with the
repair on global routes, ended 10 gcell edges over the adjusted capacity by
one track each, all with free tracks, and detailed routing ended with no
violation. The ECO stage found nothing to repair (flow's own extraction:
setup +57.5 ps at SS, hold +9.0 ps at FF and +28.3 ps at SS).

A sign-off run with ``--record`` on that layout
(``build/signoff/compact-record``, 50 min at 8 workers beside other work) ended **SIGNOFF PASS
cactus_hcd_compact: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record** and wrote the rows of ``runs/signoff.csv``. Its figures:

=================================== ===========================================
Setup, SS (func; shift)             +68.8 ps; +846.1 ps
Hold, FF and SS (func; shift)       +9.3 and +21.8 ps; +7.9 and +19.5 ps
Clock slew; port-register skew      28.2 ps; 21.3 ps
Clock skew; latency at SS           33.3 ps; 243.7 ps
Power on the workload at TT         52.14 mW (banks 46.34 mW with sign-off's
                                    4 mW each, clock 1.76 mW)
Static drop                         0.93% (6.5 mV)
Cells                               46,143 synthesized, 51,884 placed
                                    (918 spares), 45,819 logic
Utilization (sign-off's figure)     67.13%
Wire length                         681,566 um (M3 181,209 um)
Router violations; DRC              0; 0 in the deck's 108 of 540 windows
Frozen against A1's final DEF       ports 0 changes, pin_order 0 changes
Coverage; mutants                   100% of 522 lines and 235 branches; 30 of
                                    30 and 17 of 20 (survivors 91, 96 and 108,
                                    A1's and the low-power build's)
Rise-only goals                     0 falling reports; 21 (alias) and 17
                                    (budget) reports
=================================== ===========================================

The release run on commit 6b520b8 (``make signoff`` from a clean clone with an
empty build folder, 13,974 s, exit 0) rebuilt the same layout (DEF SHA-256
1f4363acf02fd3fed413b54f170cb83605360d2a3ae807a57875d0ce87f35e48) and ended
**SIGNOFF PASS cactus_hcd_compact: 30 passed; not applicable: antenna,
rebuilt, levels, faults** with ``--release``, the record check included, with
the same figures. Every check below passed again in that run.

The project's own checks on the same layout:

- ``make compact-own-checks``: scan shift through all nine chains (eight of 1,130
  to 1,132 flops on ``clk_core`` and chain 8 of 60 on ``clk_reg``, 9,052 flops
  with the 51 spare flops), reset X, SLVT share 0% (0 of 51,884), starting
  utilization 65.62% against the derived 65.6%, strap share (M6 22.9%, M7
  16.9% of the tracks blocked, 18.7% and 13.9% under a strap), removed layers
  (0 shapes on M8, M9, V7 to V9) and scan enable (setup +4,121.8 ps at SS,
  hold +8.3 ps at FF; chain 8 +4,980.7 and +33.2 ps) all pass.
- ``make compact-check-floorplan`` passes: outline from the slot, 65.62%,
  pins on their edges in the product's order, descriptors 0.144 um apart at
  equal heights, row 1's north channel over the south gap, no cell in a
  bank's keep-out, nine chains. ``compact-check-floorplan-bad`` sees it fail on
  a copy with two descriptor pins swapped and on one a row taller.
- ``make compact-spares``: 51 complete clusters, one in each 30 um bin that
  holds logic (7 rows by 9 columns of bins, 51 with logic), 918 cells: 102
  each of INVx2, BUFx2, NAND2x1 and NOR2x1 and 51 each of AND2x2, OR2x2,
  AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x1, XNOR2x1, SDFHx1 and TIELOx1.
  Reach 20.6 to 21.9 um by kind. Utilization of the routed block 66.61%
  without and 66.82% with the spares. ``compact-spares-bad`` fails on both
  faulty copies. The plan expected about 45 clusters; as in A0, the bins that
  the channels only touch count.
- ``make compact-bank-clocks``: bank lead at FF 16.3 to 25.3 ps (11.7 to
  22.6 ps from the earliest flop), SRAM input hold 13.7 to 18.8 ps; the 51
  spare flops' clock arrives at 129.6 to 146.2 ps (mean 137.1), within the
  other flops' 117.0 to 149.7 ps (mean 136.4).
- ``make compact-views compact-check-views``: GDS, LEF, Liberty at SS, TT and
  FF, netlist, SPEF and SDC written and read back;
  ``compact-check-handoff-timing`` times them in a plain timer within 0.89 ps
  of sign-off's twelve figures.
- ``make compact-check-abstract``: the abstract has A1's 340 pins by name,
  direction, use and layer, and each signal pin on A1's edge in A1's order;
  ``compact-check-abstract-bad`` sees it fail on a copy with two pins swapped.
- ``make compact-power-sources``: the configuration lists the 35 VDD and 28
  VSS feed points that the grid stage wrote; ``compact-power-sources-bad``
  sees A1's list fail against them.
- ``make compact-equiv-placed``: the placed netlist, spares and chains
  included, is equivalent to A1's RTL (44 s at 8 threads).

What was not checked
====================

- The floorplan was not tried with another bank arrangement, channel split
  or pin edge, since the first arrangement routed and signed off.
- The spares' own cost in power was not measured apart, as it was for A0
  against the low-power build; the derivative has no layout without them.
- The overflow figures are the global router's own, against capacities that
  the flow's layer adjustments reduce; the first floorplan was not taken to
  detailed routing, so whether its 51 edges would have routed is not known.
- Sign-off's deck judged 108 of the 540 windows; no further draws were run.
- The pin places suit the block alone: how the next chip's top routes to the
  new places, and to the descriptor pins at 0.144 um, was not checked.
- The SRAM-based power and drop figures are estimates, as for every
  configuration.
