==========================
Low-power build at 1.0 GHz
==========================

The low-power build ``cactus_hcd_lp`` is release 1.2's function with a clock
gate in front of every bank and, in each row, a gate on the registers that
only a decode loads (specification, section Low-power build at 1.0 GHz). It
is laid out anew from synthesis at 1.0 GHz with release 1.2's constraints,
floorplan, bank placement, grid and pins, and signed off by
``signoff/cactus_hcd_lp.toml``, which adds the goal of at most 55.0 mW on the
workload at TT. This record gives the runs that decided the build, in order.
The figures of the final layout are those of the working runs named here, and
the release run repeats them (section Release run). Power is broken down in
the run record Power recovery at 1.0 GHz.

The constraints are release 1.2's, unchanged: ``constraints/cactus_hcd_func.sdc``
for ``func`` and ``constraints/cactus_hcd_shift.sdc`` for ``shift``. The new
gates need no constraint of their own, because the timer checks each gate's
enable against its clock pin from the cell's Liberty arcs.

First synthesis
===============

The first synthesis of the patched copy gave the same netlist as release 1.2.
The copy's design file still listed ``build/eco1/rtl``, because the patch did
not yet rewrite its paths, so synthesis read release 1.2's RTL. The netlist
had 120 ``ICGx1`` cells and no ``u_bank_gate``, which we saw before the
placement ended. The patch now rewrites the design file's paths to
``build/lp`` as the grade's does, and synthesis gives 129 gates with step 1
and 132 with step 2.

Step 1: bank gates
==================

The first layout, on commit 3e8052d, hung each gate's clock pin where release
1.2 hangs the bank buffer, two buffers above the nearest leaf buffer. The flow
ended at setup +39.5 ps at SS and hold +8.5 ps at FF. A sign-off run of
``frozen``, ``electrical``, ``slack``, ``power``, ``clocks`` and ``ir`` on it
(``build/signoff/lp-step1``) passed all six::

   power_mw 53.645   banks (Liberty) 10.406 mW, release 1.2 25.923 mW
   ir_drop_pct 0.862 (6.03 mV)

The bank gates saved 16.0 mW against the plan's 15.5 mW, which left 1.35 mW
under the goal. The lead and the SRAM input hold of that layout were not
measured before step 2, because its folder was taken for step 2 at once. The
same tree step on the step-2 layout gave the figures below.

Step 2: decode gates
====================

Commit 6c23048 added the decode gate of each row. Its register groups were
chosen from release 1.2's clock pin power per flop: the recheck mask alone
takes 0.96 mW on 768 flops, and every group gated here is loaded only during a
decode or in the cycle after it. Synthesis gave 44,974 cells at an estimated
+34 ps, and the flow ended at setup +57.5 ps at SS and hold +7.5 ps at FF. A
sign-off run at the release bars (``build/signoff/lp-step2-first``) passed 29
checks and failed ``record`` only, since ``runs/signoff.csv`` had no row for
the build yet::

   power_mw 51.993   ir_drop_pct 0.833 (5.83 mV)
   setup +70.5 ps at SS, hold +9.7 ps at FF

The decode gates are open in 2.54% of the cycles and saved 1.65 mW against
step 1, of which 1.22 mW is the gated flops' clock pins and 0.41 mW the tree
buffers under the gates (run record Power recovery at 1.0 GHz).

Bank lead
=========

``make lp-bank-clocks`` on that layout with its sign-off parasitics gave a lead
at FF of -3.0 to 6.2 ps, against 3.8 to 15.8 ps for release 1.2 with the same
report, and the earliest engine flop of row 1 bank 2 was clocked 7.3 ps before
its bank. Hold still met at every SRAM input (15.0 ps or more at FF), but only
because hold repair had put a buffer on 105 SRAM inputs, against 26 in release
1.2. The gate's delay between the tree and the bank buffer had taken the lead,
as the plan expected.

We therefore drove the gates one stage earlier, three buffers above the
nearest leaf (``bank_gate_stages`` 3 in ``flow/lowpower.tcl``, commit
9a01515). A trial layout in a folder of its own first gave the same placement,
25 SRAM inputs on a hold buffer, and flow slack of +65.3 ps at SS and +10.5 ps
at FF. The build's layout then came out identical to the trial's.

The final layout's figures, from ``make lp-bank-clocks`` on the parasitics of
the record run below, are in ps. Lead is the mean clock arrival of the bank's
54 engine flops less its clock pin's, early at FF and late at SS. The gate
checks are the enable's hold at FF and setup at SS at the gate.

============== ======== ============== =================== ======== ========= =========
Bank           Lead, FF Earliest, FF   Input hold, FF      Lead, SS Gate hold Gate setup
============== ======== ============== =================== ======== ========= =========
row 0, bank 0  18.6     15.3           17.2 (addr_in[5])   35.6     93.4      706.6
row 0, bank 1  21.3     17.7           20.2 (ce_in)        40.1     99.4      702.5
row 0, bank 2  20.2     15.2           19.4 (addr_in[2])   38.2     99.5      702.6
row 1, bank 0  13.4     11.9           15.0 (addr_in[3])   24.2     89.1      725.3
row 1, bank 1  13.7     6.1            14.7 (addr_in[4])   25.5     88.9      723.3
row 1, bank 2  14.2     8.9            31.2 (addr_in[1])   28.9     98.4      678.1
row 2, bank 0  21.3     19.4           15.7 (addr_in[2])   39.4     95.5      705.3
row 2, bank 1  19.9     18.1           21.4 (addr_in[4])   39.8     103.7     694.7
row 2, bank 2  16.7     12.9           27.0 (we_in)        34.2     95.6      698.0
============== ======== ============== =================== ======== ========= =========

The lead at FF is now 13.4 to 21.3 ps, more than release 1.2's, and the worst
SRAM input keeps 14.7 ps of hold. Each gate's enable, ``ram_ce``, has 678 ps
or more of setup at SS, as the plan's 750 ps budget foresaw.

Sign-off
========

The record run (``make lp-signoff-record``, commit 9a01515's layout, committed
with commit 373a7dd) ended::

   SIGNOFF PASS cactus_hcd_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================ =========================== ===========================
Figure                           Low-power build             Release 1.2
================================ =========================== ===========================
power on the workload at TT      51.97 mW (goal 55.0)        69.67 mW
setup at SS, func                +75.3 ps                    +86.7 ps
hold at FF, func                 +10.2 ps                    +9.0 ps
hold at SS, func                 +28.0 ps                    +26.6 ps
setup at SS, shift               +827.4 ps                   +809.9 ps
clock skew, clk_core             33.2 ps                     \-
clock slew                       30.6 ps                     25.7 ps
static drop                      0.832% (5.83 mV)            1.14% (8.0 mV)
cells at synthesis, placed       44,965, 49,483              45,527, 50,492
SLVT share                       0%                          0%
bench, coverage                  12 of 12; 100% (515), 100%  12 of 12; 100% (510), 100%
                                 (227)                       (225)
mutants                          30 of 30, 17 of 20          30 of 30, 18 of 20
================================ =========================== ===========================

``frozen`` compared ports, pins, pin order and outline with release 1.2's
final DEF and found no change, and ``make lp-check-abstract`` found the same
340 pins, 557 shapes and outline in both abstracts.

Function
========

On the patched RTL, with the locked testbench unchanged:

* sign-off ``bench``: 12 of 12 runs, ``false_key_reports`` 2, longest decode
  459 cycles;
* ``make lp-lockstep``: 12 of 12 runs against release 1.2's RTL with no port
  mismatch, no SRAM access mismatch and no failed assertion (workload: 126,546
  cycles, 411,086 accesses, 203,564 writes); ``make lp-lockstep-bad`` catches
  all three faulty copies;
* ``make lp-bench4``: 12 of 12 in the four-state simulator from unknowns, and
  12 of 12 from a random start (``BENCH_START=random``);
* ``make lp-gate-bench``: 12 of 12 on the final layout's routed netlist
  (22 min, beside other runs);
* ``make lp-epoch-wrap``: pass;
* ``make lp-mutant-proofs``: release 1.2's seven proof cases, every task as
  its file expects.

Sign-off's draw leaves three control survivors. Two are release 1.2's
survivors with the same change, 0:91 (a peel-queue gate's reset term) and
0:97 (the epoch tag load), and keep their proofs. The third, 0:109, is new:
row 1's bank 0 is also read in every forecast-read cycle of the turnover. It
changes no port, because the extra read is dropped under a pending write or
its data is never selected, so no port-level test can catch it. The lockstep
run now compares every bank's SRAM accesses with release 1.2's, and a copy
with this change fails it on 11 of the 12 runs (``reset_min`` has no
turnover). Sign-off's draw still counts it as a survivor.

Release run
===========

``make signoff`` in a fresh clone of commit eff8a82 with an empty build folder
took 7,695 s (128 minutes) and exited 0. It builds the four layouts one after
the other, then runs the checks in two chains side by side::

   SIGNOFF PASS cactus_hcd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cactus_hcd_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cactus_hcd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cactus_hcd_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The four sign-off runs took 40, 42, 41 and 42 minutes. The final DEFs have
these SHA-256 sums, the first three as in the release run on 7c0fec4 and the
build's as in its working build:

============ ================================================================
Layout       SHA-256 of the final DEF
============ ================================================================
release 1.1  bb5233a96abc4af1094072772ca3cdfc66ac379e1eeb18933e807502a9b9f7dc
release 1.2  af1a98b53b634ad1e3cc5199b9757c7b35ab09d94f5310f430866ca41c63d21e
release 1.3  35ffcd1cc5f64f2774cdfec23251fd84026f528da36430cf0f44953237e7e66a
release 1.4  251ea87bebb53fe54b1665a8ecf8e9fcab6737bfefd308b6f0b5e61c334fe6bf
============ ================================================================

For the build, the run's own checks all passed: the hand-off views within
0.26 ps of sign-off in all twelve figures, the seven own checks, the abstract
against release 1.2's (340 pins, 557 shapes, no difference), the floorplan
check, the seven proof cases, ``lp-epoch-wrap``, ``lp-lockstep`` (12 of 12
runs, no mismatch) and ``lp-lockstep-bad`` (3 of 3 faulty copies caught).
``lp-bank-clocks`` on the run's parasitics gave the table above line for
line. The sign-off figures equal those of the record run.

What was not checked
====================

The own checks and views were first run on the step-2 first layout, and the
release run repeats them on the final one. The lead figures rest on the
typical-only SRAM model derated by 10%, like every other SRAM timing figure.
The lead of the step-1 layout was not measured.
