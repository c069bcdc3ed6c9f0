===========
Release 1.1
===========

Release 1.1 was rebuilt from a fresh clone of commit c491a8f with an empty
build folder (a link to a new folder outside the checkout), beside the locked
limits, by ``make signoff`` at eight threads. That target builds the kit,
synthesis, every layout stage, the GDS and the views, checks the views, proves
the final netlist equal to the RTL, and then runs ``signoff run --release``,
the hand-off timing check against that run's report, the seven own checks and
the seven module-level mutant proofs. It ran for 2,404 s (40 minutes), of
which the sign-off command took 31 minutes, and exited 0. The record check
compared the run with ``runs/signoff.csv`` of the sixth full run and passed.

The final DEF has the SHA-256 sum bb5233a9...a9b9f7dc, the same as that of the
sixth full run in the working build folder, so the worst-path record and the
run record Scan enable timed in the shift mode describe the released layout.

Verdict
=======

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 52 s
   PASS  crossings    8 of 8 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 102 s
   PASS  electrical   13 of 13 items passed, 205 s
   PASS  slack        36 of 36 items passed, 206 s
   PASS  coverage     3 of 3 items passed, 206 s
   PASS  lvs          7 of 7 items passed, 230 s
   PASS  bench        16 of 16 items passed, 278 s
   PASS  constrained  19 of 19 items passed, 538 s
   PASS  clocks       16 of 16 items passed, 538 s
   PASS  power        4 of 4 items passed, 971 s
   PASS  ir           2 of 2 items passed, 1500 s
   PASS  gatesim      24 of 24 items passed, 1632 s
   PASS  drc          3 of 3 items passed, 1710 s
           note: the deck ran on 137 of the die's 682 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1859 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cactus_hcd: 29 passed; not applicable: frozen, antenna, rebuilt,
           levels, faults

The hand-off views against the run's own report, then the own checks::

   mode   corner check   sign-off (ps)  hand-off (ps)  difference
   func   SS     setup           88.10          88.10       +0.00
   func   TT     setup          205.29         205.72       +0.43
   func   FF     hold             9.03           9.03       +0.00
   shift  SS     setup          809.94         809.94       +0.00
   check_handoff_timing: PASS
   own checks: scan-shift pass (5 s)
   own checks: reset-x pass (2 s)
   own checks: slvt-share pass (2 s)
   own checks: utilization pass (1 s)
   own checks: strap-share pass (3 s)
   own checks: removed-layers pass (9 s)
   own checks: scan-enable pass (7 s)
   own checks: 0 failed

All twelve hand-off figures are in the integration notes. Every mutant proof
ended ``DONE (PASS)``, and the ``ports`` task of the report FIFO proof ended
``DONE (FAIL)`` as its file expects.

Figures
=======

==================================== ================= =================
Figure                               Release 1.0       Release 1.1
==================================== ================= =================
setup, func SS                       +73.4 ps          +88.1 ps
setup, shift SS                      +812.2 ps         +809.9 ps
hold, FF                             +5.7 ps           +9.0 ps
hold, SS                             +21.0 ps          +27.3 ps
port registers from mean arrival     13.3 ps           23.0 ps
clock skew, clock slew               23 ps, 22.8 ps    33 ps, 23.9 ps
placed cells, cell area              49,961, 8,106     49,467, 8,066
power (TT, workload), of it banks    69.44, 61.8 mW    69.42, 61.8 mW
static drop                          1.13% (7.9 mV)    1.13% (7.9 mV)
timed endpoints                      41,133            50,144
exceptions, excepted endpoints       14, 232           14, 232
global route, edges over             14                12
hold buffers                         1,211             975
make signoff, of it sign-off         31 min, 29 min    40 min, 31 min
==================================== ================= =================

The run takes nine minutes longer than release 1.0's, for the view
extraction, the hand-off check and the mutant proofs.

DRC over the die
================

The release run's draw judged 137 of the die's 682 windows. Two further draws
on the same layout in the working build folder (``make drc-seed-2`` and
``make drc-seed-3``, 21 minutes each at four jobs, side by side) passed with
no violation, and ``make drc-windows`` with the three draws gives:

========================= ============ ================= ==================
Draw                      Result       Windows           Die covered so far
========================= ============ ================= ==================
release run               0 violations 137               21.8%
seed 2                    0 violations 137               31.0%
seed 3                    0 violations 137               35.5%
========================= ============ ================= ==================

That is 53.2% of the die outside the banks and 7.5% over them. On release
1.0's layout nine draws covered 45.2% (run record Release 1.0). Further draws
were not run on this layout.

Not run
=======

The four-state testbench was run again with the cases added since 1.0 (run
record Mutant coverage, fourth round), but not inside ``make signoff``.
Sign-off's mutant draws with seeds 2 and 3 were not repeated.
