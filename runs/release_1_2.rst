===========
Release 1.2
===========

Release 1.2 was rebuilt from a fresh clone of commit 9438fdb with an empty
build folder (a link to a new folder outside the checkout), beside the locked
limits, by ``make signoff`` at eight threads. That target builds the kit,
synthesis, every layout stage of release 1.1, its GDS and views, checks the
views and proves the final netlist equal to the RTL. It then builds the ECO:
the patched copy under ``build/eco1``, its synthesis, the patch, the ECO stage
on release 1.1's routed database, the GDS and the views. Then it runs, for
release 1.1, ``signoff run --release`` with ``signoff/cactus_hcd.toml``, the
hand-off timing check against that run's report, the seven own checks and the
seven module-level mutant proofs, and for the ECO ``signoff run --release``
with ``signoff/cactus_hcd_eco1.toml``, its hand-off timing check, the seven
own checks on its layout, the abstract compare with release 1.1, the seven
mutant proofs on the patched RTL and the epoch-wrap bench on it.
It ran for 5,288 s (88 minutes) and exited 0. The sign-off command took 36
minutes for release 1.1 and 32 for the ECO. Both record checks compared their
run with ``runs/signoff.csv`` (release 1.1's rows of its sixth full run, the
ECO's of its run with ``--record``) and passed. Further DRC draws with other
seeds ran in the working build folder at the same time, so the times are
longer than release 1.1's 31 minutes.

Release 1.1's final DEF has the SHA-256 sum bb5233a9...a9b9f7dc, the same as
release 1.1's, and the ECO's final DEF has af1a98b5..., the same as in the
working build folder, so the run records Functional ECO 1 and Mutant coverage
(section Release 1.2) and the further DRC draws below describe the released
layout.

Verdicts
========

The two sign-off runs, each with the hand-off timing check against its own
report and the own checks on its layout (the ECO's list is shortened to its
verdict lines)::

   SIGNOFF PASS cactus_hcd: 29 passed; not applicable: frozen, antenna, rebuilt,
           levels, faults
   check_handoff_timing: PASS
   own checks: 0 failed

   PASS  frozen       7 of 7 items passed, 229 s
   PASS  equiv        6 of 6 items passed, 161 s
   PASS  rtl          6 of 6 items passed, 290 s
   PASS  bench        16 of 16 items passed, 237 s
   PASS  drc          3 of 3 items passed, 1814 s
           note: the deck ran on 137 of the die's 682 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1939 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cactus_hcd_eco1: 30 passed; not applicable: antenna, rebuilt,
           levels, faults

   mode   corner check   sign-off (ps)  hand-off (ps)  difference
   func   SS     setup           86.75          86.75       -0.00
   func   TT     setup          201.11         200.85       -0.26
   func   FF     setup          246.97         246.09       -0.88
   func   FF     hold             9.03           9.03       -0.00
   check_handoff_timing: PASS
   own checks: 0 failed
   compare abstract: pass, 340 pins with 557 shapes and the outline 301.968 x 215.73 um compared, 0 differences
   epoch_wrap   pass    1.03 s

The goals of the ECO's run were ``bench_false_key_reports`` 2 (at most 2) and
``bench_max_decode_cycles`` 459 (at most 8,192), beside the four locked goals.
Every mutant proof of both lists ended ``DONE (PASS)``, and the ``ports`` task
of the report FIFO proof ended ``DONE (FAIL)`` as its file expects.

Figures
=======

================================== ================= =================
Figure                             Release 1.1       Release 1.2
================================== ================= =================
setup, func SS                     +88.1 ps          +86.7 ps
setup, shift SS                    +809.9 ps         +809.9 ps
hold, FF                           +9.0 ps           +9.0 ps
hold, SS                           +27.3 ps          +26.6 ps
port registers from mean arrival   23.0 ps           23.0 ps
clock slew                         23.9 ps           25.7 ps
cells at synthesis, flops          44,641, 8,942     45,527, 9,047
placed cells, cell area            49,467, 8,066     50,492, 8,202
wire length                        680,086 um        703,145 um
power (TT, workload), of it banks  69.42, 61.8 mW    69.67, 61.9 mW
static drop                        1.13% (7.9 mV)    1.14% (8.0 mV)
coverage, lines and branches       505, 223          510, 225
hand-off timing, worst difference  0.43 ps           0.88 ps
false-pure report-count case       2,659 reports,    one report per
                                   budget, STATUS 2  key, 280 cycles,
                                                     STATUS 4
================================== ================= =================

The ECO's frozen figures were 1,092 cells added, 67 removed, none resized or
moved, and 4,396 nets whose wiring changed.

DRC over the ECO's windows
==========================

The release run's draw of the ECO's layout judged 137 of the die's 682
windows. Nine further draws on the same layout in the working build folder
(``make eco1-drc-seed-2`` to ``eco1-drc-seed-10``, 19 to 25 minutes each at
four jobs, two or three side by side) passed with no violation. ``make
eco1-drc-windows`` counts the windows that hold a cell that the ECO added or a
net whose wiring differs from release 1.1's DEF (1,092 cells and 4,330 nets,
in 354 windows), and how many of them the draws covered:

=========== ============ ================== ================== ================
Draw        Result       Die covered so far ECO windows so far Share of the 354
=========== ============ ================== ================== ================
release run 0 violations 21.9%              126                35.6%
seed 2      0 violations 30.4%              186                52.5%
seed 3      0 violations 35.4%              217                61.3%
seed 4      0 violations 38.9%              240                67.8%
seed 5      0 violations 40.3%              246                69.5%
seed 6      0 violations 41.1%              250                70.6%
seed 7      0 violations 42.7%              257                72.6%
seed 8      0 violations 44.0%              263                74.3%
seed 9      0 violations 45.5%              270                76.3%
seed 10     0 violations 46.3%              273                77.1%
=========== ============ ================== ================== ================

The draw favours windows with many wires. Of the 81 ECO windows that no draw
reached, 61 lie over a bank, where only the upper wires of rerouted nets
cross, and each of the last four draws added three to seven windows. Further
draws were not run, so 22.9% of the windows that the ECO changed have not
been through the DRC deck.

Continuous integration
======================

``.ci/run`` on a clean clone of dbd334b with an empty home folder, release 1.1's
steps and the ECO's, passed in 821 s::

   ci: signoff-function pass (299 s)
   ci: eco1-signoff-function pass (260 s)
   ci: eco1-report-count pass (14 s)
   ci: eco1-model-test pass (8 s)
   11 passed, 0 failed

An earlier run on d790a2d failed ``eco1-model-test``, because the copy under
``build/eco1`` lacked the key-set file that two of the model's tests read, and
took 1,048 s on a machine that also ran a DRC draw. ffded8f fixed it.

Not run
=======

The Murphi models of the patched copy (``make eco1-model``) ran outside the
release run, in the working build folder on the committed patch: all six runs
passed and all 26 planted faults were caught (Cactus-HCD models, section
Release 1.2). The four-state testbench and the gate-level runs outside
sign-off were not repeated on the patched RTL. Sign-off's mutant draws with
seeds 2 and 3 ran on the patched RTL before the release run (run record
Mutant coverage, section Release 1.2), not in it.

Four-state and gate-level runs of release 1.2
=============================================

The twelve testbench runs of the design file were repeated outside sign-off
on release 1.2: on the patched RTL in the four-state simulator, from unknowns
and from a random start, and on the ECO's routed netlist
(``build/eco1/pnr/7_eco.v``) in Verilator. For comparison the gate-level runs
were also made on release 1.1's netlist (``build/pnr/6_final.v``) with release
1.1's testbench. Every run passes:

============ ============= ============= ============= =============
Run          RTL 1.2,      RTL 1.2,      Netlist 1.2   Netlist 1.1
             unknowns      random start  (7_eco)       (6_final)
============ ============= ============= ============= =============
workload     pass 1.47 s   pass 0.75 s   pass 76.5 s   pass 49.0 s
stalls       pass 0.95 s   pass 0.65 s   pass 46.2 s   pass 46.8 s
core_reset   pass 1.16 s   pass 0.80 s   pass 108.1 s  pass 115.5 s
reg_reset    pass 0.89 s   pass 0.56 s   pass 37.6 s   pass 35.9 s
reset_min    pass 0.80 s   pass 0.55 s   pass 21.1 s   pass 22.1 s
limits       pass 1.26 s   pass 0.77 s   pass 110.4 s  pass 113.1 s
epoch_len    pass 1.14 s   pass 0.61 s   pass 61.4 s   pass 62.7 s
peel_end     pass 2.41 s   pass 1.80 s   pass 46.3 s   pass 49.4 s
alias        pass 0.80 s   pass 0.61 s   pass 47.5 s   pass 48.0 s
budget       pass 2.59 s   pass 1.96 s   pass 131.5 s  pass 139.2 s
saturate     pass 1.75 s   pass 0.63 s   pass 121.1 s  pass 129.4 s
hazard       pass 4.53 s   pass 4.15 s   pass 227.5 s  pass 247.8 s
total        19.8 s        13.8 s        1,035 s       1,059 s
============ ============= ============= ============= =============

The commands were::

   make THREADS=4 eco1-bench4
   make THREADS=4 eco1-bench4 BENCH_START=random
   make THREADS=4 eco1-gate-bench
   make THREADS=3 gate-bench

``bench4-design`` and ``gate-bench`` read the RTL, the bench files and the
plusargs from ``DESIGN`` (``design.json`` by default), take the memory and
clock-gate models from the ``models`` folder beside the bench, and pass
``PERIOD_NS`` (1 by default) as ``+period_ns``. ``gate-bench`` takes the
netlist from ``NETLIST`` (release 1.1's ``6_final.v`` by default). The
logs and a ``results.txt`` are in ``build/eco1/bench4``,
``build/eco1/bench4_random``, ``build/gate/eco1-pnr-7_eco`` and
``build/gate/pnr-6_final``. The grade will run as::

   make bench4-design DESIGN=build/g1200/design.json PERIOD_NS=0.833
   make gate-bench DESIGN=build/g1200/design.json NETLIST=build/g1200/pnr/6_final.v PERIOD_NS=0.833

The gate-level bench is built with ``--x-initial unique --x-assign unique``
and each run gets ``+verilator+rand+reset+2`` with its own seed, so every flop,
latch and SRAM word starts at a random value. The netlist is compiled with the
kit's Verilog models of the standard cells, the bench's SRAM and ICG models and
the two RTL packages that the bench imports. ``scan_in`` stays at 0. The bench
holds ``scan_en`` at 0, except that ``core_reset`` raises it for 300 cycles in
mid-traffic on purpose. On the netlist the chains then shift, and the run
passes after both resets, as it does on the RTL. The Verilator build took
285 s at four threads for ``7_eco.v`` and 270 s at three threads for
``6_final.v``. A run simulates 1.5 to 1.7 us per second, so the twelve runs take
about 17 minutes per netlist, 52 times as long as the four-state RTL runs.

Every gate-level run ends with the same closing line as the four-state RTL run
with the same seed (cycles, reports and descriptors out), for both releases.
For release 1.1 the RTL reference was made by ``make bench4-design`` on
``design.json`` (all twelve pass in 18.3 s). For example::

   note cycle 388688: 672 reports, 32926 descriptors out, 0 errors
   BENCH PASS

Gate-level race with the kit's flop models
------------------------------------------

The first gate-level attempt used the kit's flop, latch and clock-gate models
as they are. All twelve runs on ``7_eco.v`` failed within 4 to 58 s, each on
the same check, ten times, before the bench stopped::

   BENCH FAIL cycle 118 (118000): reg_ack fell while reg_req was still high
   BENCH FAIL stopping after 10 errors

The bench's register checker samples ``reg_ack`` at the rising edge of
``clk_reg`` and compares it with the values it kept from the edge before.
``reg_ack`` comes from the flop ``u_reg_port.reg_ack`` (SDFHx1, two buffers
down the ``clk_reg`` tree) through an inverter and the output buffer. The flop
clears at the first edge after the host has dropped ``reg_req``. In the RTL the
checker reads the old value at that edge, because the flop updates by a
nonblocking assignment. The kit's flops are UDPs, and Verilator settled the new
value through the inverter and buffer before the checker's process ran, so the
checker saw ``reg_ack`` fall one edge early. This is a race of zero-delay
simulation and not a fault of the netlist. The same netlist with the same UDP
models passed ``reset_min`` in the four-state simulator, which wakes the
checker on ``clk_reg`` before the edge has passed the two buffers (random start
state, 173 s). No other check fired in the twelve logs.

The gate-level target therefore writes a run-time copy of the kit's models
as ``cells.v`` in the run's folder. The kit has RVT models only, so the
copy renames them for the LVT and SLVT cells. The flops and latches (SDFH,
SDFL, DFFH, DFFL, DHL, DLL) are replaced by models with nonblocking updates,
and every ICG size takes the bench's ICG model under the cell's name. No kit
file is kept in the repository. With that copy the twelve runs pass on both
netlists, as in the table above.

Not covered
-----------

The gate-level runs start from random two-state values only. A gate-level run
from unknowns, which would show X pessimism in the cells, was not made. The
runs have zero delays and no SDF, so they say nothing about timing, which
sign-off's timing checks cover. The kit's UDP flop models were tried on
``7_eco.v`` only, and the four-state simulator ran the netlist for
``reset_min`` alone. The 1.2 GHz grade was not run, because its layout is not
built. None of these runs is part of ``make signoff`` or CI.
