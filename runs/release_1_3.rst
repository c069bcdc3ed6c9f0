===========
Release 1.3
===========

Release 1.3, the 1.2 GHz grade, was built and judged from a fresh clone of
commit e2c6509 with an empty build folder (a link to a new folder outside the
checkout), beside the locked limits, by ``make signoff`` at eight threads. The
target now rebuilds all three layouts before any sign-off run: release 1.1
from the kit to its views and the proof of its final netlist, the ECO of
release 1.2 and its views, and the grade (the patched copy under
``build/g1200``, synthesis at 833 ps, every layout stage on release 1.1's
outline and pins, the timing ECO stage, the GDS and the views). It then runs,
for each of the three, ``signoff run --release`` with its configuration, the
hand-off timing check against that run's report and the own checks, and
besides them the mutant proofs and long benches of release 1.1 and 1.2, the
frozen table of release 1.2 against its two layouts, and for the grade the
abstract compare with release 1.1, the floorplan check, the long benches at
833 ps and the testbench with its register grid at the grade's ratio.

It ran for 7,480 s (125 minutes) and exited 2, because the grade's sign-off
run ended FAIL. The three builds took 14 minutes and the sign-off command 30,
33 and 32 minutes. Two further DRC draws of the grade ran in the working build
folder at the same time.

The final DEFs have the same SHA-256 sums as in the working build: release
1.1's bb5233a9...a9b9f7dc and release 1.2's af1a98b5...1c63d21e, the sums of
their own release runs, and the grade's 35ffcd1c...37e7e66a, so the run
record Speed grade at 1.2 GHz describes the released layout.

Verdicts
========

The three sign-off runs and what followed each (shortened)::

   SIGNOFF PASS cactus_hcd: 29 passed; not applicable: frozen, antenna, rebuilt,
           levels, faults
   check_handoff_timing: PASS
   own checks: 0 failed

   SIGNOFF PASS cactus_hcd_eco1: 30 passed; not applicable: antenna, rebuilt,
           levels, faults
   check_handoff_timing: PASS
   own checks: 0 failed
   compare abstract: pass, 340 pins with 557 shapes and the outline 301.968 x 215.73 um compared, 0 differences
   frozen except: signoff/cactus_hcd_eco1.toml matches exactly 67 cells removed
           (67 by the patch, 0 more by the stage), 105 registers added, with 69 entries

   FAIL  bench        15 of 16 items passed
           fail run/test=limits,seed=6: BENCH FAIL cycle 99130 (82675000): bench:
           timed access rose in cycle 99070, not 99074
   FAIL  gatesim      22 of 24 items passed
           fail synth/test=limits,seed=6, fail final/test=limits,seed=6
   SIGNOFF FAIL cactus_hcd_1200 (not signed off): 25 passed; failed: bench,
           coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt,
           levels, faults
   check_handoff_timing: PASS
   own checks: 0 failed
   compare abstract: pass, 340 pins with 557 shapes and the outline 301.968 x 215.73 um compared, 0 differences
   check_floorplan: floorplan and scan targets hold
   epoch_wrap   pass    1.50 s
   report_count pass    0.75 s

Coverage and mutants failed on the same run, which they need to pass with no
change in the design. The four items are the four rows of ``tb/pending``, and
at the release bars a pending row still fails its check, as it should. Every
other check of the grade passed, record among them (its rows came from the
``--record`` run on the working build). The testbench with its register grid
at the grade's ratio (``make g1200-bench-ratio``) passed all twelve runs, run
limits in 2.54 s. All fourteen mutant proofs and the two epoch-wrap benches
passed.

Figures
=======

============================== ============= ============= ===================
Figure                         Release 1.1   Release 1.2   Release 1.3
============================== ============= ============= ===================
clk_core period                1.0 ns        1.0 ns        833 ps
setup, func SS                 +88.1 ps      +86.7 ps      +33.6 ps
setup, shift SS                +809.9 ps     +809.9 ps     +658.0 ps
hold, FF                       +9.0 ps       +9.0 ps       +9.3 ps
hold, SS                       +27.3 ps      +26.6 ps      +26.5 ps
clock skew                     \-            \-            23.1 ps
clock slew                     23.9 ps       25.7 ps       27.0 ps
port registers from mean       23.0 ps       23.0 ps       13.2 ps
cells, synthesis and placed    44,641,       45,527,       45,612, 50,201
                               49,467        50,492
SLVT share                     0%            0%            15.0%
power, workload at TT          69.4 mW       69.7 mW       76.1 mW
static drop                    1.13%         1.14%         1.24% (8.7 mV)
hand-off against sign-off      0.43 ps       0.88 ps       0.59 ps
============================== ============= ============= ===================

Release 1.1's and 1.2's figures are those of their own release runs, which this
run repeated. The grade's shift setup is lower because its crossings and reset
pins are bounded at 833 ps in that mode too. Power and drop rest on the
typical-only SRAM model at 4 mW a bank, so they are estimates.

Not run
=======

The grade's four-state and gate-level runs (run record Speed grade at 1.2 GHz)
and the further DRC draws ran in the working build, not in this run. The
module-level mutant proofs were not brought to the grade, whose RTL is release
1.2's, on which they passed in this run. The Murphi models were not run again.
