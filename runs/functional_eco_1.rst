================
Functional ECO 1
================

Cause
=====

Release 1.1 left one functional defect open. A bucket whose keys mix into a
false key D that hashes back to it reads as pure for D. Peeling D left -c pure
for D in D's empty buckets of the other rows, and peeling that restored the
first bucket, so the report-count bench saw D reported 2,659 times with +1536
and -1536 until the decode budget stopped the decode. STATUS bit 2 stayed
clear, and keys that the decode had not reached were lost.

Rule chosen
===========

We took two rules together (specification, section Empty buckets and the
finder's bucket). A peel whose SRAM read returns an all-zero word writes
nothing and sets the alias bit, and the row that found the key clears its
bucket with the bank's zero-write command instead of subtracting. With both,
each bucket of each row gives at most one commit per decode, so a decode has
at most 768 commits, no key is reported more than three times and a mixed key
from one false-pure bucket at most twice.

Neither rule touches the purity stages, whose stage 2 was within 12 ps of the
worst setup path. The zero test reads the SRAM output that the
read-modify-write already uses and gates only the write enable, and the clear
reuses the existing zero command, so the change is one register per bank and
one flag per peel-queue entry. A per-row record of peeled buckets, the other
candidate, needs 256 more registers per row, a clear pass of its own and a
test in stage 2.

The ECO
=======

The RTL, testbench and model changes are the patches in ``eco/``. ``make
eco1`` applies them to a copy under ``build/eco1``, synthesizes the patched
RTL with the release's settings, and runs ``flow/eco1.tcl`` on release 1.1's
routed database. The patch generator (``scripts/eco_patch.py``) found 46
changed ends and 105 new registers:

=============================================== =====
Changed end                                     Count
=============================================== =====
``op_subtract``, ``op_zero``, ``ram_we``,       9 each
``write_next`` of each bank, and its SRAM's
``we_in``
``u_regfile.status`` bit 2                      1
new ``empty_peel`` flag of each bank            9
new finder flag (``word[48]``) of each          96
peel-queue entry
=============================================== =====

Two trial layouts failed sign-off's logic checks before the one below. The
first generator matched a cone's nets to routed nets by their values over 2,048
random patterns alone. The next state of STATUS bit 2 is an OR of many alias
terms, which is 1 in nearly every pattern, so it matched the output of the
reset synchronizer, and ``equiv`` failed on ``u_regfile.status[2]``. Skipping
nets that are almost constant did not help, since this one is not. The
generator now also asks for the same registers and ports in the fan-in of both
nets, and the equivalence checks then passed. The first trial also failed
``frozen`` on placement, because the repair shifted two drivers of release 1.1
by 0.108 um while buffering their nets. The stage now puts every unchanged
cell back on its place and locks it before legalizing.

The final stage, in the working build folder (1 min 50 s at eight threads):

============================================== ================================
Figure                                         Value
============================================== ================================
cells of the cones                             906 (644 of them OR4 and OR5 of
                                               the nine 256-bit zero tests)
new scan flops                                 105
buffers added by the repair around new logic   81
cells added, removed, resized, moved           1,092, 67, 0, 0 (sign-off
                                               ``frozen``)
nets rerouted                                  3,975 (the stage), 4,396 with
                                               wiring changed (sign-off)
router violations after detailed routing       0
============================================== ================================

Each new register is an ``SDFHx1`` stitched into its chain just ahead of a
register of its own group, on that register's clock leaf and scan enable, so
the finder flags sit behind their entries' clock gates like the rest of the
entry. The chains grow from 8,942 to 9,047 flops, and ``make scan-shift`` on
the ECO's layout passes through all nine.

Timing before and after
=======================

Sign-off figures, release 1.1 from its release run and the ECO from the
sign-off run with ``--record`` in the working build folder:

================================ ================= =================
Figure                           Release 1.1       ECO 1
================================ ================= =================
setup, func SS                   +88.1 ps          +86.7 ps
setup, shift SS                  +809.9 ps         +809.9 ps
hold, FF                         +9.0 ps           +9.0 ps
hold, SS                         +27.3 ps          +26.6 ps
port registers from mean arrival 23.0 ps           23.0 ps
clock slew                       23.9 ps           25.7 ps
================================ ================= =================

The stage's own timing read SS setup +63.7 ps and FF hold +9.2 ps on the
extracted layout before the patch, +14.8 ps and +8.9 ps with the patch's nets
estimated from global routing, +17.8 and +9.7 ps after the repair, and +63.0
and +9.2 ps extracted after detailed routing.

The worst paths that changed (``make worst-paths`` on the ECO's layout):

* The worst setup path is now row 1 bank 2's ``op_subtract`` to its SRAM's
  ``wd_in[125]`` (+86.7 ps). The operation register also feeds the new write
  gate, and the buffers that the repair put on its net lengthen the path to
  the write-data select. Release 1.1's worst, the broadcast key into row 1's
  peel queue, reads +88.3 ps (+88.1).
* The nine ``we_in`` paths are new: from the read data through the zero test
  to the write enable, 96.6 ps (row 2 bank 2) to 266.4 ps. The ``empty_peel``
  flags take 102.5 ps and more.
* The read-modify-write from the read data, which now drives one more gate,
  went from 98.7 to 93.9 ps. The read into purity stage 1 stayed at 114.7 ps
  (114.4).

What failed or was not checked
==============================

The two trial layouts above failed ``equiv`` and ``frozen``. Nothing in the
final stage failed.

Exact frozen exception
======================

The ``[frozen]`` table of ``signoff/cactus_hcd_eco1.toml`` first named the
replaced gates by three patterns on their synthesis tags. Sign-off reads each
pattern with ``*`` as the only wildcard, on the instance name as it prints it
(``word[48]``, where the DEF writes ``word\[48\]``). On release 1.1's DEF the
three patterns matched 835 placed cells, and the ECO removed 48 of them, so the
table would also have let the other 787 move or go without a failure.

==================================================== ============= ===========
Entry                                                Release 1.1   Removed by
                                                                   the ECO
==================================================== ============= ===========
``u_sketch.u_row*.u_bank*._03*_``                    571           36
``u_sketch.u_row*.u_bank*.u_sram._17*_``             254           9
``u_regfile._064*_``                                 10            3
19 repair and hold buffers, by name                  19            19
``u_sketch.u_row*.u_bank*.empty_peel*``              0             (9 added)
``u_sketch.u_row*.u_queue.g_entry*.word[48]*``       0             (96 added)
==================================================== ============= ===========

``scripts/frozen_except.py`` now derives the list from the two layouts. A
removed cell is one of release 1.1's DEF that the ECO's DEF no longer has
(filler aside), and a new register is a flop of the ECO's DEF that release 1.1
lacks. The script checks the removed cells against the patch's own list and
the new registers against the patch's. The 19 buffers are already in the
patch's list, and the stage's report counts 67 removed cells, so the stage
removed nothing of its own. The three patterns are replaced by the 48 names
that it printed. The two patterns of the new registers stay, because they
match exactly the 105 new flops and no cell of release 1.1. ``make
eco1-frozen-except`` compares the table with the layouts and fails on any
difference. It failed as it should on the old table (the three patterns reach
535, 245 and 7 kept cells) and on a copy without ``u_regfile._0647_``.

Sign-off's ``frozen`` check gives the same figures with either table, since
both allow exactly the changes that were made. Each kept item (ports, pins,
pin order, outline, placement and clock tree) passed with no change:

=============================== ============================ ============================
Figure                          Patterns                     Exact names
=============================== ============================ ============================
run folder                      build/signoff/frozen-before  build/signoff/frozen-after
``except`` entries              24                           69
items passed                    7 of 7                       7 of 7
changes in each kept item       0                            0
names that match no change      0                            0
changes allowed                 67 placement, 105 clock tree 67 placement, 105 clock tree
cells added, removed            1,092, 67                    1,092, 67
cells resized, moved            0, 0                         0, 0
nets rerouted                   4,396                        4,396
=============================== ============================ ============================

Both runs were ``--only frozen`` (SIGNOFF PARTIAL). The other checks were not
run again, because the change touches only the exception list. Sign-off does
not judge how many cells an exception could match, so the width of the list
rests on ``make eco1-frozen-except``. That script tells flops by the ASAP7 cell
names, and it takes a removal beyond the patch's list only if the cell is a
buffer.
