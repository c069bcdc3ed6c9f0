===========
Release 1.0
===========

Release 1.0 was rebuilt from a fresh clone of commit a13c624 with an empty
build folder (a link to a new folder outside the checkout), by ``make signoff``
at eight threads. That target builds the kit, synthesis, every layout stage,
the GDS and the views, checks the views, proves the final netlist equal to the
RTL, and then runs ``signoff run --release`` and the six own checks. It ran
for 1,863 s (31 minutes), of which the sign-off command took
29 minutes, and exited 0. The run did not record: its record check
compared it with ``runs/signoff.csv`` of the fifth full run and passed.

Verdict
=======

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  coverage     3 of 3 items passed, 221 s
   PASS  lvs          7 of 7 items passed, 236 s
   PASS  slack        36 of 36 items passed, 242 s
   PASS  bench        16 of 16 items passed, 275 s
   PASS  clocks       16 of 16 items passed, 599 s
   PASS  power        4 of 4 items passed, 847 s
   PASS  routing      6 of 6 items passed, 946 s
   PASS  ir           2 of 2 items passed, 1137 s
   PASS  gatesim      24 of 24 items passed, 1587 s
   PASS  drc          3 of 3 items passed, 1604 s
           note: the deck ran on 137 of the die's 682 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1722 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cactus_hcd: 29 passed; not applicable: frozen, antenna, rebuilt,
           levels, faults

The own checks::

   own checks: scan-shift pass
   own checks: reset-x pass
   own checks: slvt-share pass
   own checks: utilization pass
   own checks: strap-share pass
   own checks: removed-layers pass
   own checks: 0 failed

The two acceptance reports, from ``build/checks``::

   layer   tracks  under strap  blocked  limit
   M6        3371        18.9%    23.1%    25%  ok
   M7        4718        13.9%    17.0%    25%  ok
   removed_layers: 0 shapes on M8, M9, V7, V8, V9 in cell cactus_hcd

The final DEF of the clean rebuild is byte for byte the one of the closure
layout in the working build folder (same SHA-256 sum), so the rebuild is
repeatable at this thread count, and the further DRC draws below, made on that
layout, judge the released one.

A first clean rebuild, of commit dacab0c, in a clone in another folder,
passed the same way (28 checks passed, 2,010 s) with the same figures. Its lock
check did not apply, because no locked limits lie beside that folder, so the
release run was repeated in a clone that has them beside it. Both rebuilds gave
the same final DEF.

DRC over the die
================

Sign-off's deck judges a fifth of the die's 682 windows of about 10 um in a
run, and ``--seed`` draws others. The release run's draw and eight more
(``make drc-seed-2`` to ``drc-seed-9``, each into its own folder) all passed
with no violation. ``make drc-windows`` reads the window layouts that they
left and gives the share of the die that they covered together:

========================= ============ ================= =================
Draw                      Result       Windows           Die covered so far
========================= ============ ================= =================
release run               0 violations 137               21.8%
seed 2                    0 violations 137               30.8%
seed 3                    0 violations 137               35.4%
seed 4                    0 violations 137               38.8%
seed 5                    0 violations 137               40.1%
seed 6                    0 violations 137               41.2%
seed 7                    0 violations 137               42.3%
seed 8                    0 violations 137               43.8%
seed 9                    0 violations 137               45.2%
========================= ============ ================= =================

Together they covered 45.2% of the die: 63.6% of the area outside the nine
banks and 16.0% of the area over them. They did not cover all of it because
the draws favour the windows that hold logic. After the fourth draw each new
one added less than 2%, and over the banks the layout holds only the M5 to M7
straps, since the banks are black boxes without a layout. A draw takes about
20 minutes at four threads, so closing the rest this way would take many more
hours of runs. The stock markers that sign-off sets aside (rules that stock
blocks break too) numbered 150,250 in the release run's draw.

Hand-off views
==============

``make views`` wrote, and ``make check-views`` read back:

=========== ================================================== =====================================================
View        Files in ``build/views``                           Check
=========== ================================================== =====================================================
GDS         ``cactus_hcd.gds``                                 copy of the GDS that drc, lvs and removed-layers read
abstract    ``cactus_hcd.lef``                                 check_abstract: 340 pins, 9 obstructions, PASS
Liberty     ``cactus_hcd_SS.lib``, ``_TT.lib``, ``_FF.lib``    check_timing_views: 173 outputs, PASS
netlist     ``cactus_hcd.v``                                   none (the proof reads the stage's own netlist)
parasitics  ``cactus_hcd_SS.spef``, ``_TT.spef``, ``_FF.spef`` none
constraints ``cactus_hcd_func.sdc``, ``cactus_hcd_shift.sdc``  none (their sources pass sign-off's sdc check)
=========== ================================================== =====================================================

The clock-to-output of the models fell from SS to TT to FF (earliest 142.7,
103.5 and 79.6 ps, latest 564.0, 409.6 and 321.7 ps). The final netlist was
proved equal to the RTL with ``scan_en`` held at 0::

   Verdict: EQUIVALENT (exit 0)
