===============================
Spare-cell array of revision A0
===============================

Revision A0 ``cactus_hcd_a0`` is the low-power build's netlist laid out again
with an array of spare cells (specification, section Spare-cell array of
revision A0). It uses the low-power build's synthesized netlist, constraints,
floorplan, grid, pins and tree step, and ``flow/spares.tcl`` places the array
inside the placement stage, after global placement and before the scan chains
and the tree. This record gives the runs that decided the step and the
figures of the layout. They come from the working sign-off run
``build/signoff/a0-record`` on the layout of commit 8493d0e, and the release
run repeated them (section Release run).

Bins
====

The first form of the step counted a bin when the global placement had put
the centre of a logic cell into it. On A0's floorplan that gave 50 bins, since
the placer leaves the far ends of the tiers' channels empty, and the review's
count of at least 54 (design review, MF-4) assumed every bin that a channel
touches. Logic can be placed in any of those bins later, by repair, by the
tree or by a fix, so the step now counts a bin when any part of it lies
outside the banks and their halos. That gives 68 of the 80 bins: the 30 of the
middle band and 38 that the channels of the two tiers touch. Global placement
puts logic into 49 of them, and after the tree and repair 59 hold logic.

Where a bin's centre lies on a bank or its halo, the cluster goes to the
nearest place where it fits, which for a bin that a channel only touches is in
the channel beside it. Clusters 001 and 008 stand 0.55 and 0.67 um west of
their bin (column 2 of the lowest two bin rows), whose only free part is a
1.25 um strip beside a bank. The spare report counts them for the bin that
their cells overlap.

The first run of the step stopped in scan stitching with ODB-0369: a
dont_touch cell's pins cannot be connected. The gates and tie cells are now
marked at the end of the step, the flops once the chains are stitched, and
the tree stage clears the flops' mark while it builds the tree and reorders
the chains and sets it again before the repair.

Array and cost
==============

``make a0-spares`` on the final DEF::

   clusters: 68, 68 complete, 1224 spare cells (18 a cluster: 17 spares and the tie cell)
   without the spares 52.94%, with the spares 53.16%
   standard cells over the core outside the macros: 21.64% and 22.01%
   OR2x2_ASAP7_75t_L  68  23.41  rebuffer148 (spare_039_or2_0)
   spare_report: pass, each of the 59 bins that hold logic has a complete cluster, 68 clusters

The reach of each kind, the largest distance from a logic cell to the nearest
spare of the kind, is 22.5 to 23.4 um, against the 21 um of a cluster at its
bin's centre, because clusters moved off a bank stand nearer the edge of their
bin. ``make a0-spares-bad`` fails on a copy without cluster 012 (its bin, row
1 column 7, holds 318 logic cells) and on a copy with a spare output on a
logic net, as it must.

=================================== ================ ================
Figure (sign-off, record runs)      Low-power build  Revision A0
=================================== ================ ================
cells at synthesis, placed          44,965, 49,483   44,965, 50,685
utilization (sign-off)              53.22%           53.46%
power on the workload at TT         51.974 mW        52.369 mW
clock tree buffers, their power     621, 1.522 mW    681, 1.832 mW
spare cells' power                  \-               0.087 mW
setup at SS, func                   +75.3 ps         +72.3 ps
hold at FF                          +10.2 ps         +8.0 ps
hold at SS                          +28.0 ps         +22.6 ps
clock skew (sign-off)               33.2 ps          42.0 ps
port registers from mean arrival    20.2 ps          23.3 ps
clock slew                          30.6 ps          30.1 ps
static drop                         0.832%           0.836%
=================================== ================ ================

The array costs 0.395 mW on the workload. The spare cells take 0.087 mW, of
which 0.085 mW is the clock pins of the 68 flops, and the tree has 60 more
buffers, 0.31 mW, most of them reaching the spare flops in the bins without
logic. The rest of the power moved by less than 0.01 mW.

The spare flops' clock arrives within the range of the other flops, with the
same mean (``make a0-bank-clocks``)::

   FF  spare flops     68  arrival 126.0 to 137.8 ps, mean 132.1 ps, spread 11.8 ps
   FF  other flops   8999  arrival 106.4 to 144.6 ps, mean 132.1 ps, spread 38.2 ps
   SS  spare flops     68  arrival 238.1 to 270.6 ps, mean 255.4 ps, spread 32.6 ps
   SS  other flops   8999  arrival 215.4 to 283.7 ps, mean 259.5 ps, spread 68.3 ps

So the array itself adds no skew between flops. Sign-off's clock skew figure
is 8.8 ps larger than the low-power build's, which is the new tree as a
whole. The bank lead at FF is 17.0 to 28.7 ps (low-power build 13.4 to 21.3
ps), and the worst SRAM input hold is 12.9 ps, at ``addr_in[7]`` of row 2's
bank 0.

Untimed ends
============

The spare flops' ``D`` and every spare gate input hang on a tie cell, which
the timer takes as a constant, so no spare pin is an untimed end. Placement,
tree, routing and finish reported ``Untimed ends: 0``, and sign-off's
``constrained`` passed. ``make a0-untimed-bad`` cuts one logic register's data
pin on a copy of the placed checkpoint and passes only if the stages' check
fails on it::

   untimed ends: clean checkpoint passes
   untimed ends: u_sketch.budget_stop$_SDFF_PP0_/D cut from its driver
   untimed ends: the cut copy fails as it must: timing checks: 1 untimed ends, ...

Sign-off
========

``signoff run signoff/cactus_hcd_a0.toml --record``::

   SIGNOFF PASS cactus_hcd_a0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   power_mw=52.369 setup_slack_ns=0.072289 hold_slack_ns=0.008012 synth_cells=44965

``frozen`` kept the low-power build's ports, pins, pin order and outline with
0 changes, and ``equiv`` proved the final netlist, spares and chains
included, equal to the synthesized one in the functional mode. The scan shift
check flushes all nine chains, 9,118 flops with the 68 spare flops.

Release run
===========

``make signoff`` from a clean clone of commit 3db984d rebuilt A0 with the DEF
of the working build (SHA-256 897bf894...) and signed it off at the release
bars::

   SIGNOFF PASS cactus_hcd_a0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures are those above: power 52.369 mW, setup +72.3 ps at SS, hold
+8.0 ps at FF. The hand-off views, the own checks, the abstract compare with
the low-power build (340 pins, 557 shapes, 0 differences), the floorplan
check, ``a0-spares`` with both bad copies, ``a0-untimed-bad`` and
``a0-bank-clocks`` passed in the run.
