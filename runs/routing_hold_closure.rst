======================================
Global-route overflow and hold buffers
======================================

The fourth full sign-off run (commit ec2a3e1) passed, but its layout still
had two faults that the pass does not show. Global routing ended over its
adjusted capacity on thousands of gcell edges and detailed routing started
anyway, and 4,647 hold buffers (9% of the placed cells) stood mostly on scan
shift links. This record covers the closure run at commit 9b17733, judged by
the flow's global route and a sign-off run of the layout checks (``--only``
size to lvs, without drc, into its own folder).

Congestion
==========

The flow's global route reported, before and after the repair on global
routes::

   [INFO GRT-9010] 4472 gcell edges exceed the adjusted capacity by 4612 tracks; all have free tracks.
   [INFO GRT-9010] 1800 gcell edges exceed the adjusted capacity by 1921 tracks; all have free tracks.

A global route of the tree checkpoint without timing, with the flow's
adjustments, splits the overflow by layer. 84% was vertical, and M3 alone
held 59%. It sat in three places: the west and east channels of the row 0 and
row 2 pairs where they meet the middle band, and the centre of the band.

The resource table gave the cause. M3 kept only 1.21 M of its tracks before
any adjustment, against 1.81 M after the fix below. The M5 pairs over the
cells (0.312 um wide at 1.344 um pitch) covered 52% of M5, and under every
strap an M2 to M5 via stack of eight cuts across blocked about eight M3
tracks at every rail, so most of M3 under the straps was lost as well. The
static drop of that grid was 1.09%, a third of its limit.

Fixes
=====

All went into one run:

* M5 pairs at 2.688 um pitch (26% of M5), and M2 to M5 via stacks of at most
  two cuts across, on the M3 and M4 tracks.
* Global placement at a target density of 0.45 rather than 0.60, routability
  driven. The logic takes about a fifth of the free core, and at 0.60 the
  placer packed the channels and the band centre.
* Each bank clock pin gets its own buffer beside the pin, driven from two
  buffers above the nearest leaf (see Hold buffers).
* After the tree, each scan chain keeps its flops but takes them leaf by leaf
  (``flow/scan_reorder.tcl``). The links between clock leaves fell from
  6,122 to 879.
* Hold is repaired to 10 ps instead of 5 ps, since extraction took 3.3 ps
  off the worst end in a trial run of the same changes.

============================== ============= ============= ============= ============= =========
Global route                   M2            M3            M5            M7            Total
============================== ============= ============= ============= ============= =========
M3/M5 tracks before adjustment \-            1.21 M        1.38 M        \-            \-
  after                        \-            1.81 M        1.76 M        \-            \-
Overflow by layer, untimed     236           1,263         242           271           2,123
  after                        0             13            2             0             15
============================== ============= ============= ============= ============= =========

(M4 and M6 held 76 and 35 tracks of the untimed overflow before, none after.)

The flow's own figures, first route and after repair, went from 4,472 and
1,800 gcell edges to 16 and 14, and detailed routing ended with no violation.

What is left
------------

The 14 edges are each one track over the adjusted capacity, and the router
stops there because each still has free tracks. Per-edge analysis of the
last route shows the cause: at each of them the crossing nets are long (40
um and more) and fill M3, M5 and M7 alike. They are the word buses of a row
(the forecast word to all three bank engines, a lone bank's read words to
the decode logic) crossing between the tiers, because each row keeps two
copies in one tier and the third in the other. The crossings gather where
the channels meet the band.

Trial runs of the same flow (at the earlier 5 ps hold margin, which gave 12
and 8 edges) tried one change each. None moved the count beyond the spread
between runs, so none was kept:

============================================================ ==================
Change                                                       Edges over (first
                                                             route / repaired)
============================================================ ==================
M5 straps 0.216 um wide                                      29 / 25
M5 straps 0.216 um wide, one cut across the M2 to M5 stacks   16 / 10
M5 pairs at 5.376 um pitch                                   18 / 17
M5 pairs at 10.752 um pitch                                  11 / 7
the router's layer adjustments also given to the placer      43 / 21
the same with M5 straps 0.216 um wide                        46 / 39
bank channels of 36 um                                       25 / 16
the same with a 4 um cell-free strip along each pin edge     24 / 17
target density 0.35                                          19 / 18
one cell site of padding on each side                        14 / 11
global routing without timing priority                       19 / 15
nets of 40 um and more held to M4 to M7                      1,829 / 1,830
============================================================ ==================

Halving M5 over the cells moved the drop only from 1.09% to 1.13%. The drop of
the sparser trials was not measured.
The overflow therefore stays open. Removing it needs the row copies arranged
so that the word buses do not cross the band, which is a floorplan change for
the design review.

Hold buffers
============

``scripts/hold_buffer_split.tcl`` follows each chain of hold buffers to the
pins that it protects and reads the final layout at FF:

============== =============== ============== ============ ==============
Protected pin  Buffers before  Buffers after  Pins before  Pins after
============== =============== ============== ============ ==============
scan shift SI  3,836           443            3,373        400
SRAM input     359             57             190          32
functional D   244             547            181          245
other logic    196             160            130          83
mixed          12              4              \-           \-
total          4,647           1,211          \-           \-
============== =============== ============== ============ ==============

The shift links were the bulk, because the chains were stitched by location
before the tree, and neighbours on a chain often hung on different leaves.
Reordering the chains by leaf removed 88% of them.

The specification meets the banks' 50 ps hold with an early bank clock, but
the old layout hung each bank pin on a leaf buffer's input net, where it
loaded the net and arrived from 6 ps after to 18 ps before the mean of the
flops that launch into it (FF). With a private buffer from two levels up the
lead is 3.8 to 9.8 ps. That is still less than the buffer delay that the plan
assumed, because the private buffer's own delay takes back most of the stage
it skips, but the SRAM inputs behind a hold buffer fell from 190 to 32.
Functional D pins behind a hold buffer rose from 181 to 245 with the new
placement.

Sign-off figures
================

======================== ============================ ============================
Figure                   Fourth full run (ec2a3e1)    Closure layout (9b17733)
======================== ============================ ============================
setup slack (SS)         +73.5 ps                     +73.4 ps
hold slack (FF)          +5.3 ps                      +5.7 ps
clock skew               114 ps                       23 ps
port skew                43.0 ps                      13.3 ps
clock slew               30.2 ps                      22.8 ps
placed cells             52,705                       49,961
cell area                8,316 um2                    8,106 um2
power                    69.23 mW                     69.44 mW
static drop              1.09% (7.6 mV)               1.13% (7.9 mV)
strap share M6 / M7      23.1% / 17.0%                23.1% / 17.0%
router violations        0                            0
======================== ============================ ============================

The closure figures come from ``signoff run --only`` on size, structure,
placement, grid, crossings, macros, lvs, equiv, rtl, parasitics, electrical,
slack, corners, power, routing, ir, clocks, constrained, exceptions and sdc,
all of which passed. Its goals check failed only because the bench did not
run in that call, so the bench figures were missing. drc, gatesim and the
function checks were left to the full run. Clock power rose by 0.26 mW with
the nine bank buffers and the reordered chains. The rest of the power is
unchanged.
