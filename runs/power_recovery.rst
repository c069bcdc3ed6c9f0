=========================
Power recovery at 1.0 GHz
=========================

Release 1.2 takes 69.67 mW on the workload at TT, and 24.21 mW of it is the
nine banks' clock pins, which Liberty charges 1.345 pJ an edge in every cycle
(run record Power breakdown of release 1.2). The low-power build gates each
bank's clock with its chip enable and, in each row, the registers that only a
decode loads (specification, section Low-power build at 1.0 GHz). Its locked
goal is at most 55.0 mW on the run ``test=workload,seed=1`` in mode ``func``
at TT. It reaches 51.97 mW.

The tables come from ``make lp-power-breakdown``, which runs the scripts of
release 1.2's breakdown on the build's sign-off folder and sets them beside
release 1.2's and, with ``LP_STEP1_POWER_RECORD``, beside the bank gates
alone. It fails on a missing input, an unparsed line or parts that do not add
up, and also when a bank's clock edges differ from its ``ce_in`` share or a
gate's output from its enable. The build's columns are from the sign-off
folder of the release run on commit eff8a82, release 1.2's from the release
run on commit 7c0fec4, and step 1's from a working sign-off run on the layout
of commit 3e8052d (``build/signoff/lp-step1``), which had the bank gates
only, hung two stages up. We ran::

   make lp-power-breakdown THREADS=4 POWER_THREADS=4 \
     LP_POWER_RECORD=RELEASE_BUILD/signoff/lp-release \
     LP_STEP1_POWER_RECORD=build/signoff/lp-step1 \
     ECO1_POWER_RECORD=RELEASE_13_BUILD/signoff/eco1-release

with the two release runs' build folders. The timer session takes about 15
minutes for each folder.

Runs that decided the figure
============================

=================================== ======== ====== =======================================
Run                                 power_mw Drop   What it decided
=================================== ======== ====== =======================================
release 1.2 (7c0fec4)               69.666   1.137% the starting point
step 1, bank gates (3e8052d)        53.645   0.862% gates on ``ram_ce`` save 16.0 mW, and
                                                    1.35 mW is left under the goal
step 2, decode gates (6c23048)      51.993   0.833% the decode gates save 1.65 mW more, but
                                                    the bank lead is short (105 SRAM inputs
                                                    on hold buffers)
bank gates one stage up (9a01515)   51.974   0.832% the final layout, with 25 SRAM inputs
                                                    on hold buffers
=================================== ======== ====== =======================================

The first three are working sign-off runs, the last the record run and the
release run (run record Low-power build at 1.0 GHz). No run missed the goal.

Against release 1.2
===================

================================ =========== ====== =============== ======================= ==================
Part                             release 1.2 step 1 low-power build Change from release 1.2 Change from step 1
================================ =========== ====== =============== ======================= ==================
bank clock pins (dynamic)        24.210      8.738  8.738           -15.472                 +0.000
other bank pins (dynamic)        0.553       0.508  0.497           -0.056                  -0.010
tree buffers and gates (dynamic) 2.379       1.995  1.590           -0.788                  -0.404
flop clock pins (dynamic)        3.148       3.136  1.911           -1.236                  -1.225
logic (dynamic)                  2.144       2.032  1.999           -0.144                  -0.032
leakage                          1.233       1.236  1.237           +0.005                  +0.001
sign-off adders                  36.000      36.000 36.000          +0.000                  +0.000
total                            69.666      53.645 51.974          -17.692                 -1.671
================================ =========== ====== =============== ======================= ==================

The bank gates take the banks' clock pins from 24.21 to 8.74 mW, as the plan
computed from the ``ce_in`` share. The tree loses 0.79 mW, of which 0.40 mW
is the leaf buffers under the decode gates, and the flop clock pins lose
1.24 mW, the decode-gated registers' 1.25 mW less the new flops'. The split of
the build's 51.97 mW is: bank clock pins 8.74, other bank pins 0.50, tree
buffers and gates 1.59, flop clock pins 1.91, logic 2.00, leakage 1.24 (1.16
of it in the banks), and the sign-off adders 36.00.

Banks
=====

A bank's clock pin now toggles only at the edges that its gate passes. The
activity file's clock rate of each bank, times the workload's length, equals
the number of cycles in which the monitor saw ``ce_in`` high, so every edge
that Liberty charges is an access:

============ =========== =============== ==================== ========================== ==================== ========
Bank         clk toggles Edges per cycle ce_in high (monitor) ce_in high (activity file) Edges - ce_in cycles clk (uW)
============ =========== =============== ==================== ========================== ==================== ========
row 0 bank 0 105,104     0.4153          0.4153               0.4153                     +0                   1,117.1
row 0 bank 1 94,782      0.3745          0.3745               0.3745                     +0                   1,007.4
row 0 bank 2 74,170      0.2931          0.2931               0.2931                     +0                   788.3
row 1 bank 0 105,136     0.4154          0.4154               0.4154                     +0                   1,117.4
row 1 bank 1 94,798      0.3746          0.3746               0.3746                     +0                   1,007.6
row 1 bank 2 74,190      0.2931          0.2931               0.2931                     +0                   788.5
row 2 bank 0 105,088     0.4152          0.4152               0.4152                     +0                   1,116.9
row 2 bank 1 94,748      0.3744          0.3744               0.3744                     +0                   1,007.0
row 2 bank 2 74,156      0.2930          0.2930               0.2930                     +0                   788.2
============ =========== =============== ==================== ========================== ==================== ========

By pin group, as the timer counts them (uW):

============ ======= ===== ======= ============ =========== ======= ======= ================
Bank         clk     wd_in addr_in ce_in, we_in rd_out load Leakage Total   Sum - table (pW)
============ ======= ===== ======= ============ =========== ======= ======= ================
row 0 bank 0 1,117.1 0.0   0.0     5.35         39.6        128.9   1,291.0 -90.949
row 0 bank 1 1,007.4 0.0   0.0     4.79         39.3        128.9   1,180.4 -195.087
row 0 bank 2 788.3   0.0   0.0     3.68         74.1        128.9   995.0   10.914
row 1 bank 0 1,117.4 0.0   0.0     5.34         40.4        128.9   1,292.1 -147.793
row 1 bank 1 1,007.6 0.0   0.0     4.79         36.1        128.9   1,177.3 15.916
row 1 bank 2 788.5   0.0   0.0     3.68         74.8        128.9   996.0   -33.879
row 2 bank 0 1,116.9 0.0   0.0     5.35         42.8        128.9   1,293.9 79.581
row 2 bank 1 1,007.0 0.0   0.0     4.79         37.4        128.9   1,178.1 10.914
row 2 bank 2 788.2   0.0   0.0     3.68         71.5        128.9   992.2   30.241
============ ======= ===== ======= ============ =========== ======= ======= ================

The timer still counts no internal power on ``wd_in`` and ``addr_in``, whose
Liberty groups sit on the buses. A plain reading of every bit gives the
column Not counted, 182 to 242 uW a bank against release 1.2's 195 to 260 uW.
``wd_in`` toggles less, because a gated bank holds ``rd_out`` between reads:

============ ======= ===== ======= ============ ======== ======= ===========
Bank         clk     wd_in addr_in ce_in, we_in Internal Timer   Not counted
============ ======= ===== ======= ============ ======== ======= ===========
row 0 bank 0 1,117.1 232.0 10.2    5.35         1,364.7  1,122.4 242.2
row 0 bank 1 1,007.4 208.8 9.3     4.79         1,230.2  1,012.2 218.0
row 0 bank 2 788.3   176.4 6.3     3.68         974.7    792.0   182.7
row 1 bank 0 1,117.4 230.6 10.1    5.35         1,363.5  1,122.8 240.7
row 1 bank 1 1,007.6 206.0 9.1     4.79         1,227.4  1,012.4 215.1
row 1 bank 2 788.5   176.0 6.4     3.68         974.6    792.2   182.4
row 2 bank 0 1,116.9 227.8 10.3    5.35         1,360.3  1,122.3 238.0
row 2 bank 1 1,007.0 206.9 9.2     4.79         1,227.9  1,011.8 216.1
row 2 bank 2 788.2   177.0 7.2     3.68         976.0    791.8   184.1
============ ======= ===== ======= ============ ======== ======= ===========

The monitor and the activity file now agree exactly on every pin group,
``wd_in`` and ``rd_out`` included, where release 1.2 left 1.3% a bank
untraced. In release 1.2 the SRAM model drives ``rd_out`` to X after every
edge without ``ce_in``, and the two simulations may resolve that X
differently. We take that as the likely cause, without having traced it.

Clock tree and units
====================

============================================ ====== ======== ========= ======= ======
Unit                                         Cells  Internal Switching Leakage Total
============================================ ====== ======== ========= ======= ======
bank engines                                 15,906 0.375    0.584     0.019   0.978
purity checkers                              1,986  0.007    0.005     0.004   0.016
peel queues                                  6,469  0.006    0.002     0.016   0.023
row logic (hashes, scan, recheck, forecast)  15,924 0.145    0.168     0.022   0.335
commit stage                                 86     0.000    0.000     0.000   0.001
sketch control (pass sequencing, statistics) 341    0.000    0.000     0.000   0.001
pass-through stages                          449    0.097    0.069     0.001   0.167
epoch control                                272    0.009    0.005     0.000   0.014
report FIFO                                  1,327  0.001    0.000     0.003   0.005
register file, port and resets               635    0.000    0.000     0.001   0.001
top-level logic                              726    0.006    0.065     0.000   0.071
hold buffers                                 793    0.047    0.013     0.001   0.060
repair and port buffers                      3,815  0.055    0.341     0.006   0.401
clock tree: buffers and inverters            622    0.511    1.008     0.003   1.522
clock tree: bank gates                       9      0.008    0.002     0.000   0.010
clock tree: decode gates                     3      0.001    0.001     0.000   0.002
clock tree: other gates                      120    0.052    0.007     0.001   0.060
clock tree: flop clock pins                  9,050  1.911    -         -       1.911
banks, Liberty                               9      8.780    0.456     1.160   10.396
banks, sign-off adder                        -      -        -         -       36.000
total                                        49,492 12.011   2.726     1.237   51.974
============================================ ====== ======== ========= ======= ======

========================== ======
Part                       Power
========================== ======
buffers and inverters      1.522
bank gates                 0.010
decode gates               0.002
other gates                0.060
flop clock pins (internal) 1.911
bank clock pins (Liberty)  8.738
total                      12.243
========================== ======

Decode gates
============

Each row's decode gate is open in 2.54% of the workload's cycles, during the
seven decodes and the cycle after each. The gate and its enable cost 1.9 uW a
row, against about 415 uW of clock pins saved:

=== ===== ================ ======== ======================= ================== =========================== ========= =================================== ========================== =====================
Row Flops Gate open (GCLK) ENA high Clock pins, release 1.2 Clock pins, step 1 Clock pins, low-power build Gate cell Enable cells and decode_active_last Saving against release 1.2 Saving against step 1
=== ===== ================ ======== ======================= ================== =========================== ========= =================================== ========================== =====================
0   346   2.54%            2.54%    428.1                   427.8              10.9                        0.7       1.2                                 415.3                      415.0
1   346   2.54%            2.54%    426.5                   427.3              10.8                        0.6       1.2                                 413.8                      414.6
2   346   2.54%            2.54%    427.8                   428.5              10.9                        0.6       1.2                                 415.0                      415.7
all 1,038 2.54%            -        1,282.3                 1,283.6            32.6                        1.9       3.7                                 1,244.1                    1,245.4
=== ===== ================ ======== ======================= ================== =========================== ========= =================================== ========================== =====================

The bank engines' operand and address registers (459 flops, 0.55 mW of clock
pins in release 1.2) were not gated. They load in every cycle without a write,
so a gate on the command would leave other values in them than release 1.2's.

Static drop
===========

Sign-off's drop analysis takes each bank at its Liberty figure plus the 4 mW
adder, so the banks fall from 6.86 to 6.91 mW to 4.99 to 5.29 mW, still above
the 4 mW that the specification's budget assumes:

============ ============ ============ =============== ======================= ==================
Figure       release 1.2  step 1       low-power build Change from release 1.2 Change from step 1
============ ============ ============ =============== ======================= ==================
ir_drop_pct  1.137        0.862        0.832           -0.305                  -0.030
ir_drop_mv   7.96         6.03         5.83            -2.137                  -0.209
VDD drop (%) 1.035        0.788        0.767           -0.268                  -0.021
VDD worst at row 0 bank 1 row 0 bank 1 row 0 bank 1    -                       -
VSS drop (%) 1.137        0.862        0.832           -0.305                  -0.030
VSS worst at row 1 bank 2 row 1 bank 2 row 1 bank 2    -                       -
============ ============ ============ =============== ======================= ==================

============ =========== ====== =============== ======================= ==================
Bank         release 1.2 step 1 low-power build Change from release 1.2 Change from step 1
============ =========== ====== =============== ======================= ==================
row 0 bank 0 6.868       5.292  5.291           -1.577                  -0.001
row 0 bank 1 6.866       5.181  5.180           -1.686                  -0.001
row 0 bank 2 6.903       4.995  4.995           -1.908                  -0.000
row 1 bank 0 6.868       5.292  5.292           -1.576                  -0.000
row 1 bank 1 6.865       5.178  5.177           -1.687                  -0.000
row 1 bank 2 6.913       5.001  4.996           -1.917                  -0.005
row 2 bank 0 6.872       5.294  5.294           -1.578                  -0.000
row 2 bank 1 6.863       5.177  5.178           -1.685                  +0.001
row 2 bank 2 6.906       4.995  4.992           -1.914                  -0.003
============ =========== ====== =============== ======================= ==================
