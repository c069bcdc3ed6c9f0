===========
Release 1.3
===========

Release 1.3, the 1.2 GHz grade, was built and judged twice from a fresh clone
with an empty build folder (a link to a new folder outside the checkout),
beside the locked limits, by ``make signoff`` at eight threads. The first run,
on commit e2c6509, ended FAIL for the grade on the testbench's register grid.
The second, on commit 7c0fec4 with the testbench that runs ``clk_reg`` at the
grade's clock ratio, signed off all three configurations.

The target rebuilds all three layouts before any sign-off run: release 1.1
from the kit to its views and the proof of its final netlist, the ECO of
release 1.2 and its views, and the grade (the patched copy under
``build/g1200``, synthesis at 833 ps, every layout stage on release 1.1's
outline and pins, the timing ECO stage, the GDS and the views). It then runs,
for each of the three, ``signoff run --release`` with its configuration, the
hand-off timing check against that run's report and the own checks, and
besides them the module-level mutant proofs of all three, the long benches of
release 1.2 and the grade, the frozen table of release 1.2 against its two
layouts, and for the grade the abstract compare with release 1.1 and the
floorplan check.

The first run
=============

The run on e2c6509 took 7,480 s (125 minutes) and exited 2, because the
grade's sign-off run ended FAIL. The three builds took 14 minutes and the
sign-off command 30, 33 and 32 minutes. Releases 1.1 and 1.2 ended SIGNOFF
PASS with 29 and 30 checks, as in their own release runs. The grade's lines::

   FAIL  bench        15 of 16 items passed
           fail run/test=limits,seed=6: BENCH FAIL cycle 99130 (82675000): bench:
           timed access rose in cycle 99070, not 99074
   FAIL  gatesim      22 of 24 items passed
           fail synth/test=limits,seed=6, fail final/test=limits,seed=6
   SIGNOFF FAIL cactus_hcd_1200 (not signed off): 25 passed; failed: bench,
           coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt,
           levels, faults

The testbench of that commit placed run ``limits``' timed register accesses on
a grid of exactly ten core cycles a ``clk_reg`` cycle, and at 833 ps a
register cycle is 12.005 core cycles (11.99 at the simulator's 1 ps step).
Coverage and mutants need every run to pass and failed on the same run. The
four items stood in ``tb/pending``, and a pending row still fails its check at
the release bars. A copy of the bench at the grade's ratio (``make
g1200-bench-ratio``, since removed) passed all twelve runs. Every other check,
hand-off check, own check, proof and long bench passed.

The testbench change
====================

The locked testbench now runs ``clk_reg`` at the whole number of core cycles
nearest 10 ns, rounds the core half period to whole picoseconds, and steps
``grid_rise``, ``rise_for`` and the read after the EPOCH_LEN write by that
ratio, taken after the seed's phase delay. At 1 ns the ratio is ten and the
stimulus is unchanged. At 833 ps the core clock runs at 834 ps in the
simulator and the register clock at twelve core cycles, 10.008 ns. The pending
rows, the stand-in target and its patch were removed (commit 368f703).

Before the second run the grade's function checks ran with it on the working
build, each with ``--only`` and a folder of its own: bench, coverage, mutants
(the default draw and seeds 2 and 3) and gatesim passed. The default draw left
mutant 18 of the sketch's decode start, which the bench catches at 1 ns but not
at 833 ps. It is answered by the module proof ``decode_start_rule``, now run
for the grade by ``make g1200-mutant-proofs`` with release 1.2's seven cases
(run record Mutant testing, section The 1.2 GHz grade).

The second run
==============

The run on 7c0fec4 took 8,018 s (134 minutes) and exited 0. The sign-off
command took 36, 35 and 33 minutes for the three configurations, and a CI run
on a clean clone of the same commit shared the machine for ten minutes of it.
The final DEFs have the same SHA-256 sums as in both earlier runs: release
1.1's bb5233a9...a9b9f7dc, release 1.2's af1a98b5...1c63d21e and the grade's
35ffcd1c...37e7e66a. No layout input changed, so every layout figure is that
of the first run.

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
   epoch_wrap   pass    1.12 s
   frozen except: signoff/cactus_hcd_eco1.toml matches exactly 67 cells removed
           (67 by the patch, 0 more by the stage), 105 registers added, with 69 entries

   SIGNOFF PASS cactus_hcd_1200: 29 passed; not applicable: frozen, antenna,
           rebuilt, levels, faults
   check_handoff_timing: PASS
   own checks: 0 failed
   compare abstract: pass, 340 pins with 557 shapes and the outline 301.968 x 215.73 um compared, 0 differences
   SBY [decode_start_rule_design] DONE (PASS, rc=0)
   SBY [decode_start_rule_mutant] DONE (FAIL, rc=0)
   check_floorplan: floorplan and scan targets hold
   epoch_wrap   pass    1.60 s
   report_count pass    0.74 s

The grade's function checks at the release bars, with lines from its
report::

   PASS  bench        16 of 16 items passed, 233 s
   PASS  coverage     3 of 3 items passed, 287 s
   PASS  gatesim      24 of 24 items passed, 1718 s
   PASS  mutants      2 of 2 items passed, 1982 s
   lines     100 % (at least 90), 510 of 510 covered
   branches  100 % (at least 90), 225 of 225 covered
   all       96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   control   90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)
   period/clk_reg  the workload test=workload,seed=1 runs clk_reg at 10.008 ns, and the mode func signs it off at 10 ns

The module-level proofs ran for all three, seven cases each for releases 1.1
and 1.2 and eight for the grade. Every task ended as its file expects, the
``ports`` task of ``report_fifo_gate`` and the ``mutant`` task of
``decode_start_rule`` with FAIL.

The hand-off views of the grade were timed within 0.59 ps of sign-off (func
SS setup 33.61 against 34.13 ps), those of release 1.1 within 0.43 ps and
those of release 1.2 within 0.88 ps, as in the first run.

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
and the further DRC draws ran in the working build, not in these runs. The
Murphi models were not run again. The power breakdown of release 1.2 and the
grade was made afterwards from the second run's sign-off folders (run record
Power breakdown of release 1.2).
