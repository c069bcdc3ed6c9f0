=======================================
North tier orientation and hold buffers
=======================================

A ``fakeram7_256x256`` bank has all its pins on one edge. In R0 the read
data sits at the bottom of that edge (``rd_out`` from 0 to 37 um), then the
write data (``wd_in``, 40 to 76 um), the address (79 to 80 um) and, at the
very top, ``we_in``, ``ce_in`` and ``clk`` (83.4 to 83.7 um). In the south
tier the top of the pin edge faces the middle band, where the clock tree and
the bank engines' control flops are placed.

What happened
=============

The first layout on the depth-32 netlist placed the north tier with the same
orientations as the south tier (R0 and MY). The clock, address and enable
pins of the four north banks then sat at the north die edge, and the tree
reached them over up to 100 um from the middle band. Hold repair after the clock tree inserted 9,560 hold buffers.

Fix
===

We flipped the north tier top to bottom. Row 1's pair is now copy 0 in R180
and copy 1 in MX, row 0's lone bank is R180 and row 2's lone bank is MX. The
pairs still face their 30 um channel and the lone banks face the open part of
their third. Every bank now has its clock, address and enable pins next to
the middle band. A flipped bank keeps its M4 pins on tracks only at
y = 0.024 um modulo 0.048 um, so the north tier sits up to 48 nm below the
core edge.

=============================== =============== ===============
Layout                          North tier      Hold buffers
=============================== =============== ===============
first layout, depth 32          R0, MY          9,560
after the flip                  R180, MX        1,900
after the outline fix (now)     R180, MX        4,429
=============================== =============== ===============

The last row counts 29 and 2,354 buffers from the clock-tree stage and
11 and 2,035 from the repair after global routing. It is not comparable with
the first two rows without more work. Hold repair runs with ``scan_en`` left
free, so it also mends the shift paths from QN to SI, and the worst endpoints
before repair are scan inputs, for example::

   0 | -46.004 | -2061.925 | u_sketch.u_row0.u_bank2.ram_addr\[7\]$_DFFE_PP_/SI

What was not checked
====================

The logs of the unflipped layout were overwritten by later runs, so only its
hold-buffer count is kept. The count of 1,900 after the flip was not kept
in a log either. The clock-tree log that remains from the last layout on the
first outline, also with the flipped tier, reports 37 and 2,717 hold buffers,
more than 1,900. We have not traced that difference. The split of the hold
buffers between shift paths and functional paths was not measured.
