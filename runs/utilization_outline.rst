===========================
Utilization and the outline
===========================

The floorplan script derives the outline from the synthesized cell area and
the nine banks at the 52% starting utilization of the specification. The
netlist holds plain flops (``DFFHQNx1`` to ``x3``), and the floorplan swaps
every one of them for its scan twin (``SDFHx1`` to ``x3``) before placement.

Cause
=====

The first outline was sized from the plain flops. The scan swap then added
652 um2 of cells, so the placed design held 53.02% of the core against the
52% target. The floorplan log of that run read::

   floorplan: cells 6897.8 um2, banks 25137.0 um2, core 294.624 x 209.250 um, die 298.944 x 213.570 um, ratio 1.3997, utilization 51.96%

The 51.96% printed there is the figure before the swap, and the
utilization check of the placed design failed at 53.02%.

Fix
===

The floorplan script now counts every plain flop at the area of its scan
twin when it sizes the outline. With the same netlist it gives::

   floorplan: cells 7549.7 um2, banks 25137.0 um2, core 297.648 x 211.410 um, die 301.968 x 215.730 um, ratio 1.3997, utilization 51.94%

and the utilization check reads the floorplan DEF as::

   utilization: pass, 51.94% (target 52% +- 1.0)

================================ ======================= =======================
Quantity                         Before                  After
================================ ======================= =======================
cell area at floorplan (um2)     7,549.7                 7,549.7
core (um)                        294.624 x 209.250       297.648 x 211.410
die (um)                         298.944 x 213.570       301.968 x 215.730
starting utilization             53.02%                  51.94%
utilization after placement      53.9%                   52.8%
setup WNS after routing (ps)     +35.41                  +74.68
hold WNS after routing (ps)      +6.10                   +4.32
================================ ======================= =======================

The timing rows are the flow's own figures after extraction. The larger
outline moved the VDD feed column at x = 298 um inside the core, so the grid
now has 40 feed points on VDD instead of 35.

What was not checked
====================

The sign-off configuration still lists the 35 VDD feed points of the first
outline, so a sign-off run on the new layout feeds VDD at five points fewer
than the grid provides. Its drop figure is then pessimistic on the east
edge. The second full sign-off run on the new layout had not ended when this
was written.
