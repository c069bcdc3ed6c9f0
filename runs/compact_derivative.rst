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
