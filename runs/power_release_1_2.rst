==============================
Power breakdown of release 1.2
==============================

Sign-off gives release 1.2 69.7 mW on the workload at TT, and the 1.2 GHz
grade 76.1 mW. Of that, 36 mW is the 4 mW per bank that sign-off adds for the
SRAM model, and the banks' own Liberty figure is most of the rest. We broke
both figures down by bank pin, by unit and into the clock tree, to see what
the banks and the 4 mW of the drop budget stand for. Nothing in the design
changed.

The figures come from the sign-off folders of the second release run of
Release 1.3, on commit 7c0fec4 (its power session, the workload's activity file and run log, and the drop
analysis) and from a run of the same workload with a monitor of our own on
every bank. ``make eco1-power-breakdown`` and ``make g1200-power-breakdown``
write the tables below into ``build/power/eco1`` and ``build/power/g1200``
(``tables.rst``, ``breakdown.txt``), and fail on a missing input, an unparsed
line or parts that do not add up. The tables here are copied from
``tables.rst``. The sign-off folder is a variable (``ECO1_POWER_RECORD``,
``G12_POWER_RECORD``), by default ``build/signoff/eco1-release`` and
``build/signoff/g1200-release``. The timer session takes about 13 minutes for
each release, and the rest a minute. We ran::

   make g1200-power-breakdown THREADS=4 \
     ECO1_POWER_RECORD=RELEASE_BUILD/signoff/eco1-release \
     G12_POWER_RECORD=RELEASE_BUILD/signoff/g1200-release

with RELEASE_BUILD the release run's build folder. Release 1.2's tables came
out line for line as from the first release run on commit e2c6509, whose
layout and workload are the same. The grade's differ in the last digits,
since its workload now runs ``clk_reg`` at twelve core cycles.

How sign-off counts power
=========================

Sign-off's power session reads the routed layout with its TT parasitics and
the TT libraries, sets every pin's toggle rate and high share from a
zero-delay run of the workload on the routed netlist, and reports each
instance. It then adds ``power.macro_mw`` of the locked limits, 4.0 mW for
each ``fakeram7_256x256``, on top of what Liberty gives. We checked this from
the report against the instance table. The instances add up to 33.666 mW and,
with nine adders of 4.0 mW, to 69.666 mW, which is ``power_mw``. The nine
banks' rows add up to 25.923 mW and, with the adders, to 61.923 mW, which is
``macro_power_mw``. Lines from the release run (release 1.2, then the
grade)::

   report.json    "power_mw": 69.66559195333737,
                  "macro_power_mw": 61.92310914769771,
                  "workload_ns": 126546.0,
   instances.tsv  u_sketch.u_row2.u_bank2.u_sram.u_ram  fakeram7_256x256
                  0.0026936798822134733  8.384868124267086e-5  0.00012889999197795987  0.0029064284171909094
   activity.tcl   set "::so::activity(u_sketch.u_row2.u_bank2.u_sram.u_ram.clk)" {2e+09 0.5}
                  set "::so::activity(u_sketch.u_row2.u_bank2.u_sram.u_ram.ce_in)" {9.48272e+06 0.293}
                  set "::so::activity(u_sketch.u_row2.u_bank2.u_sram.u_ram.we_in)" {2.73576e+08 0.14503}
   run.log        FIGURE descriptors_per_kcycle 500
                  SIGNOFF clock clk_core 1.000000 126545

   report.json    "power_mw": 76.0883437507513,
                  "macro_power_mw": 66.82593227736653,
                  "workload_ns": 105630.27,
   instances.tsv  u_sketch.u_row2.u_bank2.u_sram.u_ram  fakeram7_256x256
                  0.0032298213336616755  8.278986933873966e-5  0.00012889999197795987  0.0034415111877024174
   run.log        SIGNOFF clock clk_core 0.834000 126654

The rates are transitions per second, so the bank clock toggles 2e9 times a
second at 1 ns. The grade's workload ran at 834 ps, because the testbench
rounds the half period to whole picoseconds, and its figures are at 1.199 GHz.

Banks
=====

The SRAM's Liberty file gives an energy of 1.345 pJ for each rise and each
fall of ``clk`` and 0.013 pJ for every other input transition, whatever the
slew, and 128.9 uW of leakage. The macro has no write mask. At 1 GHz the clock
pin alone therefore takes 1.345 pJ x 2e9 = 2.690 mW in every bank, in every
cycle, whether ``ce_in`` is high or not. That is 93% of each bank's figure.

To split the timer's figure by pin we ran a timer session of our own
(``scripts/power_parts.tcl``, OpenROAD) on the same inputs as sign-off's power
session: the libraries that it read, the final database, the TT parasitics,
the port constraints and the activity file. It gives every bank's row of the
instance table again. We then set the toggle rate of one pin group of all
nine banks to zero, read the banks, and set it back, one group at a time. The
high share stays as it was, because the ``when`` conditions of other pins read
it. The difference is that group's part. The parts add up to the instance
table within 0.41 nW a bank at 1 GHz and 0.29 nW at 1.2 GHz, the timer's single
precision, and the script fails beyond 1e-6 of a bank's total. The ``rd_out``
part is switching power of the nets that the bank drives, which the timer
books to the driving instance.

============ ======= ===== ======= ============ =========== ======= ======= ================
Bank         clk     wd_in addr_in ce_in, we_in rd_out load Leakage Total   Sum - table (pW)
============ ======= ===== ======= ============ =========== ======= ======= ================
row 0 bank 0 2,690.0 0.0   0.0     5.35         43.5        128.9   2,867.7 -101.863
row 0 bank 1 2,690.0 0.0   0.0     4.79         42.4        128.9   2,866.0 -20.464
row 0 bank 2 2,690.0 0.0   0.0     3.68         80.3        128.9   2,902.8 163.709
row 1 bank 0 2,690.0 0.0   0.0     5.35         43.8        128.9   2,868.1 55.934
row 1 bank 1 2,690.0 0.0   0.0     4.79         40.9        128.9   2,864.5 74.124
row 1 bank 2 2,690.0 0.0   0.0     3.68         90.2        128.9   2,912.8 -106.638
row 2 bank 0 2,690.0 0.0   0.0     5.35         47.7        128.9   2,872.0 406.999
row 2 bank 1 2,690.0 0.0   0.0     4.79         39.0        128.9   2,862.7 83.674
row 2 bank 2 2,690.0 0.0   0.0     3.68         83.8        128.9   2,906.4 30.241
============ ======= ===== ======= ============ =========== ======= ======= ================

The timer counts nothing on ``wd_in`` or ``addr_in``. Setting their rates to
zero leaves every bank's figure exactly as it was, while ``ce_in`` and
``we_in`` come out at 0.013 pJ times their rates, as Liberty states. The
Liberty file declares ``wd_in`` and ``addr_in`` as buses and puts their
``internal_power`` groups on the bus, and the timer applies those groups to
none of the bits, so only the scalar pins ``clk``, ``ce_in`` and ``we_in``
carry internal power in its figure. A plain reading of the same file, every bit's rate times 0.013 pJ,
adds 195 to 260 uW a bank at 1 GHz, almost all on ``wd_in``:

============ ======= ===== ======= ============ ======== ======= ===========
Bank         clk     wd_in addr_in ce_in, we_in Internal Timer   Not counted
============ ======= ===== ======= ============ ======== ======= ===========
row 0 bank 0 2,690.0 249.4 10.2    5.35         2,955.0  2,695.3 259.6
row 0 bank 1 2,690.0 222.0 9.3     4.79         2,926.0  2,694.8 231.3
row 0 bank 2 2,690.0 189.7 6.3     3.68         2,889.7  2,693.7 196.0
row 1 bank 0 2,690.0 250.1 10.1    5.35         2,955.5  2,695.3 260.2
row 1 bank 1 2,690.0 218.9 9.1     4.79         2,922.8  2,694.8 228.0
row 1 bank 2 2,690.0 188.9 6.4     3.68         2,888.9  2,693.7 195.3
row 2 bank 0 2,690.0 248.2 10.3    5.35         2,953.8  2,695.3 258.4
row 2 bank 1 2,690.0 220.1 9.2     4.79         2,924.1  2,694.8 229.3
row 2 bank 2 2,690.0 190.3 7.2     3.68         2,891.1  2,693.7 197.5
============ ======= ===== ======= ============ ======== ======= ===========

Bank activity
=============

The monitor (``scripts/bank_activity.sv``) is bound to every ``hcd_sram``
and counts, at each clock edge, the values of the cycle that the edge ends:
``ce_in`` and ``we_in`` high, writes, and the bits of ``addr_in``, ``wd_in``
and ``rd_out`` that changed since the last edge. It keeps the counts per epoch,
taking epoch 0 to start after the init pass (the first 256 writes in a row)
and each later epoch 16,384 cycles after it, since the workload keeps
EPOCH_LEN at its reset value. The bench is the locked testbench of release 1.2
with the patched RTL, built by the simulator with registers and X starting at
zero, as sign-off's activity run does, and run with ``+test=workload +seed=1``
and the release's period.

============ ========== ========== ======== ============================= ============================= =============================
Bank         ce_in high we_in high No write wd_in bits per no-write cycle No-write cycles with a toggle wd_in toggles without a write
============ ========== ========== ======== ============================= ============================= =============================
row 0 bank 0 41.5%      20.5%      79.5%    6.7                           25.2%                         27.7%
row 0 bank 1 37.4%      18.6%      81.4%    5.5                           21.8%                         26.2%
row 0 bank 2 29.3%      14.5%      85.5%    4.6                           15.8%                         26.9%
row 1 bank 0 41.5%      20.5%      79.5%    6.8                           25.2%                         28.0%
row 1 bank 1 37.5%      18.6%      81.4%    5.5                           21.8%                         26.7%
row 1 bank 2 29.3%      14.5%      85.5%    4.6                           15.8%                         27.0%
row 2 bank 0 41.5%      20.5%      79.5%    6.6                           25.2%                         27.9%
row 2 bank 1 37.4%      18.6%      81.4%    5.7                           21.8%                         27.2%
row 2 bank 2 29.3%      14.5%      85.5%    4.7                           15.8%                         27.4%
============ ========== ========== ======== ============================= ============================= =============================

A write is a cycle with ``ce_in`` and ``we_in`` high, and ``we_in`` is never
high without ``ce_in`` here, so the writes are the ``we_in`` column.
``wd_in`` toggles in most cycles that write nothing. It is formed
combinationally in ``hcd_bank`` from ``rd_out`` and the operand registers, so
it follows the SRAM output in the read cycle of every read-modify-write. In a
cycle without a read the simulation model drives ``rd_out`` to X, which reads
as zero in these runs, and ``wd_in`` follows that too. A real macro holds its
output, so part of the toggling without a write is the model's. By role, in
the whole epochs of the run:

========== =========== ========== ====== ================ ========================= =============================
Role       Bank epochs ce_in high Writes wd_in bits/cycle wd_in bits/no-write cycle No-write cycles with a toggle
========== =========== ========== ====== ================ ========================= =============================
accumulate 21          100.0%     50.0%  45.7             17.7                      94.1%
forecast   21          1.3%       0.0%   4.0              4.0                       3.2%
decode     21          6.2%       3.0%   1.4              0.8                       0.9%
========== =========== ========== ====== ================ ========================= =============================

An accumulating bank is busy in every cycle at 500 descriptors per kcycle,
one read and one write per descriptor, and ``wd_in`` toggles 17.7 bits in 94%
of its read cycles. The forecast copy is read once a bucket in the turnover,
and the decode copy takes the turnover's writes, the peels and the clear. At
any time six of the nine banks are forecast or decode copies, with ``ce_in``
high in 1.3% and 6.2% of their cycles, and Liberty still charges them the
full clock energy.

We checked the monitor against the activity file, whose rate times the
workload's length gives each pin's toggles:

========= ============= ========== ======================= =============
Pin group Activity file Monitor    Largest bank difference Largest share
========= ============= ========== ======================= =============
ce_in     11,842        11,842     +0                      0.00%
we_in     391,566       391,566    +0                      0.00%
addr_in   758,840       758,840    +0                      0.00%
wd_in     19,250,092    19,270,688 -20,137                 0.83%
rd_out    15,498,207    15,532,493 -24,691                 1.27%
========= ============= ========== ======================= =============

The control pins agree exactly at both periods.
The high shares of ``ce_in`` and ``we_in`` agree within 3e-5. The data pins
agree within 1.3% a bank and within 0.2% summed.
Sign-off's run simulates the routed netlist and ours the RTL, and the two
start their unreset registers differently (a run of ours with every register
starting at one moved ``wd_in`` by up to 0.3% a bank). The rest of the
difference was not traced. The script fails beyond 2% a bank.

Logic and clock tree
====================

Units are grouped by hierarchy. Cells that the layout placed at the top level
(repair, port and hold buffers, the ECO's cells, top-level inverters and
gates) are listed by kind, not by the unit that they serve. The clock tree is
every ``clkbuf_*`` and ``bank_clock_buffer`` instance and every clock gate, and
the flops' clock pins are taken out of their units. To separate them, the same
timer session sets every pin of every flop but ``CLK`` to a rate of zero with
its high share kept. A flop's internal power is then that of its clock pin,
because the timer adds the parts of the pins and the conditions on ``CLK``
read only high shares. Of the flops' 3.482 mW, 3.148 mW is on the clock pin.

============================================ ====== ======== ========= ======= ======
Unit                                         Cells  Internal Switching Leakage Total
============================================ ====== ======== ========= ======= ======
bank engines                                 15,475 0.371    0.630     0.017   1.018
purity checkers                              2,073  0.008    0.005     0.003   0.016
peel queues                                  6,452  0.006    0.001     0.016   0.023
row logic (hashes, scan, recheck, forecast)  16,039 0.149    0.162     0.020   0.330
commit stage                                 87     0.000    0.000     0.000   0.001
sketch control (pass sequencing, statistics) 344    0.000    0.000     0.000   0.001
pass-through stages                          450    0.099    0.087     0.001   0.187
epoch control                                293    0.008    0.005     0.000   0.013
report FIFO                                  1,323  0.001    0.000     0.003   0.005
register file, port and resets               631    0.000    0.000     0.001   0.001
top-level logic                              1,626  0.037    0.111     0.001   0.150
hold buffers                                 1,039  0.063    0.015     0.001   0.079
repair and port buffers                      3,876  0.069    0.315     0.006   0.389
clock tree: buffers and gates                784    0.896    1.483     0.004   2.383
clock tree: flop clock pins                  9,047  3.148    -         -       3.148
banks, Liberty                               9      24.251   0.512     1.160   25.923
banks, sign-off adder                        -      -        -         -       36.000
total                                        50,501 29.107   3.326     1.233   69.666
============================================ ====== ======== ========= ======= ======

Our clock tree comes to 2.383 mW against the report's ``clock_power_mw`` of
2.381 mW, which the timer finds by tracing the clock network. The bank
engines (read-modify-write lanes and zero tests of the nine banks) are the
largest logic unit, and the buffers on the long nets follow them.

========================== ======
Part                       Power
========================== ======
buffers and inverters      2.326
clock gates                0.056
flop clock pins (internal) 3.148
bank clock pins (Liberty)  24.210
total                      29.740
========================== ======

Clocking, with the banks' clock pins, is 29.7 mW, 88% of the 33.7 mW that
Liberty gives, and the banks' clock pins are 24.2 mW of it.

What the workload covers
========================

================================= ========================================================
Item                              Value
================================= ========================================================
workload                          workload seed 1, 126,545 cycles of 1.0 ns (126,546.0 ns)
before epoch 0 (reset, init pass) 329 cycles
whole epochs                      7 of 16,384 cycles (epochs 0 to 6)
last epoch                        epoch 7: 11,529 cycles
decodes                           7, 420 to 459 cycles
descriptors out                   63,206 (499.5 per kcycle)
descriptors_per_kcycle            500
reports                           258
================================= ========================================================

The workload runs at 500 descriptors per kcycle from the end of the init pass
to the end, seven whole epochs and 11,529 cycles of epoch 7, by when epoch 7's
turnover, decode and clear are over. It holds seven turnovers, decodes (420 to
459 cycles) and clears, where a run of the same length in steady state would
hold 7.7, and 329 cycles of reset and init. In every cycle one bank of each
row accumulates, one is the forecast and one the decode copy, so the nine
banks together see the mix of a whole epoch. The missing 0.7 of a turnover,
decode and clear is about 0.7 x 1,230 = 860 busy cycles of each row's decode
copy, which does not show in the banks' figure, since the timer charges the
clock and not the accesses.
The figure therefore stands for a whole epoch at 500 descriptors per kcycle.
Single banks do not: bank 0 of each row accumulates in three of the 7.7
epochs and bank 2 in two, so ``ce_in`` is high in 41.5% and 29.3% of their
cycles, against (100 + 1.3 + 6.2) / 3 = 35.8% over a whole cycle of the
three roles.

Banks against the drop budget
=============================

The specification's drop budget (section IR budget) takes every SRAM at
4 mW. Liberty gives each bank 2.86 to 2.91 mW at 1 GHz as the timer counts it,
72% of that, and 3.09 to 3.13 mW with the bus pins read as well. At 1.2 GHz it
is 3.41 to 3.45 mW (86%), and 3.67 to 3.74 mW with the bus pins (93%). Sign-off
adds the 4 mW to the Liberty figure instead of replacing it, so its power
figure and its drop analysis, whose session scripts list each instance's
power, take every bank at 6.86 to 6.91 mW at 1 GHz and 7.41 to 7.45 mW at
1.2 GHz, 1.7 and 1.9 times the budget's 4 mW. The drops of 1.14% and 1.24%
were computed with those larger figures.

At 1 GHz:

============ =============== ================= ====== ===== ============ =============
Bank         Liberty (timer) Liberty, all pins Budget Adder Power figure Drop analysis
============ =============== ================= ====== ===== ============ =============
row 0 bank 0 2.868           3.127             4.0    4.0   6.868        6.868
row 0 bank 1 2.866           3.097             4.0    4.0   6.866        6.866
row 0 bank 2 2.903           3.099             4.0    4.0   6.903        6.903
row 1 bank 0 2.868           3.128             4.0    4.0   6.868        6.868
row 1 bank 1 2.865           3.093             4.0    4.0   6.865        6.865
row 1 bank 2 2.913           3.108             4.0    4.0   6.913        6.913
row 2 bank 0 2.872           3.130             4.0    4.0   6.872        6.872
row 2 bank 1 2.863           3.092             4.0    4.0   6.863        6.863
row 2 bank 2 2.906           3.104             4.0    4.0   6.906        6.906
============ =============== ================= ====== ===== ============ =============

At 1.2 GHz:

============ =============== ================= ====== ===== ============ =============
Bank         Liberty (timer) Liberty, all pins Budget Adder Power figure Drop analysis
============ =============== ================= ====== ===== ============ =============
row 0 bank 0 3.416           3.729             4.0    4.0   7.416        7.416
row 0 bank 1 3.410           3.681             4.0    4.0   7.410        7.410
row 0 bank 2 3.448           3.681             4.0    4.0   7.448        7.448
row 1 bank 0 3.419           3.737             4.0    4.0   7.419        7.419
row 1 bank 1 3.408           3.678             4.0    4.0   7.408        7.408
row 1 bank 2 3.449           3.683             4.0    4.0   7.449        7.449
row 2 bank 0 3.423           3.737             4.0    4.0   7.423        7.423
row 2 bank 1 3.411           3.675             4.0    4.0   7.411        7.411
row 2 bank 2 3.442           3.670             4.0    4.0   7.442        7.442
============ =============== ================= ====== ===== ============ =============

The 1.2 GHz grade
=================

The grade's tables are built the same way. Its bank activity differs from
release 1.2's by at most 0.6 points of a share and 0.4 bits a cycle, and its
monitor agrees with its activity file as closely as release 1.2's
(``build/power/g1200/breakdown.txt``). Its banks, units, clock power and
workload:

============ ======= ===== ======= ============ =========== ======= ======= ================
Bank         clk     wd_in addr_in ce_in, we_in rd_out load Leakage Total   Sum - table (pW)
============ ======= ===== ======= ============ =========== ======= ======= ================
row 0 bank 0 3,225.4 0.0   0.0     6.41         54.8        128.9   3,415.5 422.460
row 0 bank 1 3,225.4 0.0   0.0     5.75         50.2        128.9   3,410.3 115.051
row 0 bank 2 3,225.4 0.0   0.0     4.41         89.0        128.9   3,447.8 338.332
row 1 bank 0 3,225.4 0.0   0.0     6.41         58.3        128.9   3,419.0 18.190
row 1 bank 1 3,225.4 0.0   0.0     5.75         47.9        128.9   3,408.0 95.497
row 1 bank 2 3,225.4 0.0   0.0     4.41         90.2        128.9   3,448.9 0.455
row 2 bank 0 3,225.4 0.0   0.0     6.41         62.8        128.9   3,423.5 72.760
row 2 bank 1 3,225.4 0.0   0.0     5.75         51.4        128.9   3,411.4 -24.556
row 2 bank 2 3,225.4 0.0   0.0     4.40         82.8        128.9   3,441.5 60.027
============ ======= ===== ======= ============ =========== ======= ======= ================

============================================ ====== ======== ========= ======= ======
Unit                                         Cells  Internal Switching Leakage Total
============================================ ====== ======== ========= ======= ======
bank engines                                 16,554 0.483    0.756     0.037   1.276
purity checkers                              1,914  0.009    0.007     0.008   0.024
peel queues                                  6,360  0.007    0.002     0.020   0.029
row logic (hashes, scan, recheck, forecast)  15,933 0.195    0.200     0.043   0.438
commit stage                                 86     0.000    0.000     0.002   0.002
sketch control (pass sequencing, statistics) 343    0.000    0.000     0.001   0.001
pass-through stages                          450    0.126    0.100     0.003   0.229
epoch control                                285    0.010    0.006     0.000   0.016
report FIFO                                  1,324  0.002    0.000     0.005   0.007
register file, port and resets               643    0.000    0.000     0.002   0.002
top-level logic                              679    0.010    0.049     0.002   0.062
hold buffers                                 838    0.064    0.017     0.001   0.082
repair and port buffers                      4,078  0.086    0.428     0.031   0.545
clock tree: buffers and gates                714    0.973    1.723     0.008   2.705
clock tree: flop clock pins                  9,047  3.844    -         -       3.844
banks, Liberty                               9      29.078   0.587     1.160   30.826
banks, sign-off adder                        -      -        -         -       36.000
total                                        50,210 34.890   3.875     1.323   76.088
============================================ ====== ======== ========= ======= ======

========================== ======
Part                       Power
========================== ======
buffers and inverters      2.598
clock gates                0.107
flop clock pins (internal) 3.844
bank clock pins (Liberty)  29.029
total                      35.577
========================== ======

================================= ==========================================================
Item                              Value
================================= ==========================================================
workload                          workload seed 1, 126,654 cycles of 0.834 ns (105,630.3 ns)
before epoch 0 (reset, init pass) 343 cycles
whole epochs                      7 of 16,384 cycles (epochs 0 to 6)
last epoch                        epoch 7: 11,624 cycles
decodes                           7, 417 to 460 cycles
descriptors out                   63,253 (499.4 per kcycle)
descriptors_per_kcycle            500
reports                           269
================================= ==========================================================

The grade's power rises by 9.2% where the clock rises by 19.9%. The 36 mW of
adders do not scale with the clock, and neither does leakage (1.23 mW, 1.32 mW
with the grade's SLVT cells), so 37.23 of release 1.2's 69.67 mW are fixed.
The remaining 32.43 mW scale with the clock to 32.43 x 1.199 = 38.89 mW, and
36 + 1.32 + 38.89 = 76.21 mW against the 76.09 mW measured. The banks' clock
pins scale exactly. The clock tree and flops scale by 1.183, because the
grade's tree has 714 buffers and gates against 784, and the logic by 1.194,
where the grade's larger cells and extra repair buffers make up for fewer
top-level cells.

======================================= =========== ============= =====
Part                                    release 1.2 1.2 GHz grade Ratio
======================================= =========== ============= =====
sign-off adders                         36.00       36.00         1.000
leakage                                 1.23        1.32          1.073
dynamic, bank clock pins                24.21       29.03         1.199
dynamic, other bank pins                0.55        0.64          1.152
dynamic, clock tree and flop clock pins 5.53        6.54          1.183
dynamic, logic                          2.14        2.56          1.194
dynamic, all                            32.43       38.77         1.195
total                                   69.67       76.09         1.092
dynamic scaled by the clock             32.43       38.89         1.199
======================================= =========== ============= =====

What was not checked
====================

* Every figure rests on the typical-only SRAM model and on sign-off's 4 mW
  adder, and is an estimate. Glitch power is left out, since the activity
  comes from a zero-delay run.
* The cause of the 1.3% difference on the data pins between the monitor and
  the activity file.
* The top-level buffers and the ECO's cells were not traced to the units that
  they serve.
