======================
Speed grade at 1.2 GHz
======================

Release 1.2 read at 833 ps
==========================

Before we plan the 1.2 GHz grade, we time release 1.2's routed layout with the
grade's constraints to see which path groups fail and by how much. The layout
is the ECO's final DEF (``build/eco1/pnr/7_eco.def``, SHA-256 af1a98b5...),
with the extracted parasitics and SEQ library copies of a sign-off timing run
on that DEF (``build/signoff/eco1-timing``). The constraints are the grade's
own two files, copied under the names that the worst-path sessions expect::

   mkdir -p build/g1200/sdc_833
   cp constraints/cactus_hcd_1200_func.sdc build/g1200/sdc_833/cactus_hcd_func.sdc
   cp constraints/cactus_hcd_1200_shift.sdc build/g1200/sdc_833/cactus_hcd_shift.sdc
   make PATHS_DIR=build/g1200/paths_1_2 PATHS_LAYOUT=build/eco1/pnr/7_eco.def \
        PATHS_RECORD=build/signoff/eco1-timing PATHS_SDC_DIR=build/g1200/sdc_833 \
        PATHS_THREADS=4 -j2 worst-paths

The four sessions took 106 to 113 s each. Neither ``scripts/worst_paths.tcl``
nor its make rules assume a 1 ns period, so they ran unchanged. Each session
prints sign-off's 1.0 GHz figure beside its own and marks it "on another SDC".

The run first pointed at the release record ``build/signoff/eco1-record``, and
both sessions stopped at once::

   Error: worst_paths.tcl, 31 worst paths: build/signoff/eco1-record was run on a DEF
   with sum bb5233a96abc..., not on build/eco1/pnr/7_eco.def

That record read two DEFs, because its ``frozen`` check compares the ECO layout
with release 1.1's, and the script refuses any record that read a DEF other
than the one it times. The timing run read only the ECO's DEF. Its SPEF files
differ from the release record's only in the ``*DATE`` line, and its library
copies are identical, so the figures below are those of the release. The
1.0 GHz report (``build/eco1/paths``) was made from the same run.

Every setup slack on ``clk_core`` moved by exactly 167 ps. The worst path went
from +86.7 ps to -80.3 ps, and the worst crossing in shift from +809.9 ps to
+642.9 ps. Hold does not depend on the period, and every hold figure equals the
1.0 GHz one. At SS, 2,183 functional endpoints fail, with a total of -73.4 ns.

Setup at SS by path group
-------------------------

Every group with less than 167 ps at 1.0 GHz is listed, worst first, with its
worst path. Slack is in ps. Ends counts the endpoints that fail at 833 ps.
Stages are logic plus buffers and inverters after the launching register, bank
or pin. Cell and wire delay (ps) split that path's delay from its launch clock
pin to its end. For a bank the 240 ps access is given apart, and for
``rpt_ready`` the 550 ps budget is left out. The timer puts the wire's
capacitance into the delay of the cell that drives it, so the wire column is
the RC delay of the nets alone.

======================================== ================================== ======= ====== ===== ======= ========= ====
Group                                    Worst end                          1.0 GHz 833 ps Ends  Stages  Cell      Wire
======================================== ================================== ======= ====== ===== ======= ========= ====
write data from ``op_subtract``,         ``u_row1.u_bank2 wd_in[125]``      86.7    -80.3  466   11 + 4  777       20
``op_turnover``
peel broadcast into the queues           ``u_row1.u_queue`` entry 27, bit   88.3    -78.7  726   12 + 5  796       13
                                         40
update hash to bank address              ``u_row2.u_bank2.ram_addr[2]``     89.4    -77.6  64    17 + 2  834       6
read-modify-write, ``rd_out`` to         ``u_row1.u_bank2 wd_in[85]``       93.9    -73.1  59    11 + 1  240 + 484 102
``wd_in``
zero test, ``rd_out`` to ``we_in``       ``u_row2.u_bank2 we_in``           96.6    -70.4  13    8 + 2   240 + 467 116
purity stage 2                           ``u_row1.u_purity``                100.0   -67.0  156   17 + 5  792       23
                                         ``.candidate_count[11]``
recheck search                           ``u_row2.u_bank0.ram_addr[0]``     109.6   -57.4  625   18 + 2  822       9
``rpt_ready`` into the FIFO              ``u_reports.fill[3]``              112.7   -54.3  9     6 + 3   221       23
purity stage 1, ``rd_out`` to stage 1    ``u_row2.u_purity.stage1_pure``    114.7   -52.3  6     8 + 5   240 + 528 43
clock-gate enables of the report FIFO    ``u_reports`` entry 15 gate        125.8   -41.2  5     12 + 5  683       15
write data from the operand registers    ``u_row0.u_bank0 wd_in[45]``       126.0   -41.0  13    12 + 4  731       15
report outputs                           ``rpt_data[24]``                   135.6   -31.4  29    0 + 2   257       22
peel queue to operands                   ``u_row2.u_bank1.operand_key[4]``  143.6   -23.4  9     8 + 5   733       46
broadcast into the recheck masks         ``u_row0.recheck[228]``            163.1   -3.9   3     12 + 3  710       34
======================================== ================================== ======= ====== ===== ======= ========= ====

The groups of the three rows differ by up to 25 ps:

========================== ======= ======= =======
Group, slack at 833 ps     Row 0   Row 1   Row 2
========================== ======= ======= =======
peel broadcast             -61.2   -78.7   -64.5
update hash                -66.6   -56.2   -77.6
purity stage 2             -64.4   -67.0   -62.4
recheck search             -38.1   -37.1   -57.4
purity stage 1             -37.3   -30.7   -52.3
peel queue to operands     -3.4    +1.9    -23.4
========================== ======= ======= =======

Of the groups between 167 and 200 ps at 1.0 GHz, row 1's peel queue to
operands (+1.9 ps), ``decode_active`` into the peel queues' level (+15.2 ps),
the descriptor outputs (+21.0 ps) and two ``empty_peel`` flags (+25.4 and
+26.0 ps) pass at 833 ps. The descriptor inputs keep 132.0 ps, the register
port crossings 642.9 ps against their 833 ps bound, the reset pins 764.8 ps,
and the register port itself 5,183.5 ps on ``clk_reg``.

Cells make up 94 to 99% of the delay of every register-to-register group. The
groups out of a bank spend 30 to 116 ps in wire, because the read data leaves
the bank's pin edge for logic in the row. The report outputs lose 131 ps in the
output register alone, whose ``SDFHx1`` drives the 105 um net to the pin
buffers.

Gain from SLVT
--------------

At SS the ASAP7 SLVT cells are 15 to 21% faster than the LVT ones. Applied to
the cell delay of each worst path, without the bank's access and the port's
budget, that gives:

================================ ====== ============ ===========
Group                            Needs  SLVT gives   Left
================================ ====== ============ ===========
write data from ``op_subtract``  80.3   116 to 163   +36 to +83
peel broadcast                   78.7   119 to 167   +41 to +88
update hash                      77.6   125 to 175   +48 to +98
read-modify-write                73.1   73 to 102    0 to +29
zero test                        70.4   70 to 98     0 to +28
purity stage 2                   67.0   119 to 166   +52 to +99
recheck search                   57.4   123 to 173   +66 to +115
``rpt_ready`` into the FIFO      54.3   33 to 46     -21 to -8
purity stage 1                   52.3   79 to 111    +27 to +59
report outputs                   31.4   39 to 54     +7 to +23
================================ ====== ============ ===========

The logic groups of 12 to 22 stages gain 115 ps or more, so SLVT alone covers
them. The read-modify-write and the zero test have no margin at the low end.
The bank clock lead cannot help them, because they start and end on the same
bank clock pin. ``rpt_ready`` stays short even with every cell swapped, and the
write data from the operation registers loses whatever a longer bank clock lead
takes (below).

The release layout has no SLVT cell (LVT 50,492 of 50,492). A short timing
session in the same set-up gave the worst setup slack through every cell output
at SS. 10,763 cells (21.3% of 50,492) lie on a path that fails at 833 ps, and
13,741 (27.2%) on a path with less than 20 ps. Swapping all of them would
therefore still fit under the 28% limit. A path needs only the share of its
cell delay that covers its shortfall, about shortfall / (0.18 x 790 ps).
Weighting each cell by that share gives about 2,500 cells (5.0%), or 4,300
(8.5%) for a margin of 20 ps.

Hold at FF
----------

Hold is the same as at 1.0 GHz in both modes. The worst groups in func at FF:

=========================== ===== ============ =============================================
Group                       Hold  Endpoints    Worst path
=========================== ===== ============ =============================================
scan shift link             9.0   9,038        report FIFO entry 7 to entry 10, bit 13 (SI)
register port input         11.1  39           ``reg_wdata[14]`` to ``command_wdata[14]``
SRAM address                11.5  72           ``u_row0.u_bank2.ram_addr[5]`` to ``addr_in[5]``
pass-through stage          11.8  146          ``u_stage1.out_data[18]`` to stage 2
report FIFO to output       12.3  60           entry 10 to ``rpt_data[0]``
SRAM chip enable            14.9  9            ``u_row0.u_bank2.ram_ce`` to ``ce_in``
row 2 logic                 16.1  681          ``u_row2.candidate_stage_bucket`` stages 0 to 1
SRAM write enable           16.7  9            ``u_row2.u_bank0.ram_we`` to ``we_in``
``rpt_ready``               17.2  3            to ``u_reports.rpt_valid``
SRAM write data             22.2  2,304        ``u_row0.u_bank1.op_zero`` to ``wd_in[253]``
=========================== ===== ============ =============================================

Bank clock lead
---------------

The lead is the mean clock arrival of the bank's own launching flops (the 53
address, enable, operation and operand registers of its engine) less the bank's
clock pin arrival. We use early arrivals at FF, as hold sees the launch, and
late arrivals at SS, as the write paths see it. The same session gave these
figures. Counted over all 309 launching flops, with the 256 forecast registers
of the row, as the release 1.1 record counted them, the lead at FF is 2.5 to
17.7 ps. Over the 299 registers of the row that capture ``rd_out`` it is 0.9
to 18.0 ps at FF and 2.5 to 33.8 ps at SS.

============= ========= ============== ========= ============= ============= ============== ===========
Bank          Lead, FF  Earliest flop  Lead, SS  Hold in, FF   Into bank,    Out to flops,  Same pin,
              (mean)    at FF                    (worst pin)   ``wd_in``     833 ps         833 ps
============= ========= ============== ========= ============= ============= ============== ===========
row 0, bank 0 12.2      9.2            26.6      23.4 addr     -65.7         -9.8           -27.0
row 0, bank 1 11.7      9.3            25.7      15.0 ce       -52.9         -16.9          -26.5
row 0, bank 2 8.3       4.7            21.8      11.5 addr     -64.9         -37.3          -58.4
row 1, bank 0 5.9       4.1            12.0      17.6 addr     -79.1         +26.0          -12.5
row 1, bank 1 15.8      14.5           33.2      16.1 ce       -47.1         over +40       -2.7
row 1, bank 2 3.9       2.6            12.8      23.1 we       -80.3         -30.7          -73.1
row 2, bank 0 6.5       4.4            13.4      15.8 ce       -44.5         -3.4           -12.9
row 2, bank 1 6.7       4.2            14.3      17.9 addr     -66.2         +25.4          -20.5
row 2, bank 2 5.4       -0.5           11.1      21.9 addr     -62.1         -64.5          -70.4
============= ========= ============== ========= ============= ============= ============== ===========

Into bank is the worst path from an operation or operand register to ``wd_in``.
Out to flops is the worst path from ``rd_out`` to a register of the row (purity
stage 1 or the ``empty_peel`` flag). Same pin is the worst read-modify-write or
zero test. The lead at SS is 2.0 to 2.6 times the lead at FF on eight banks,
and 3.3 times on row 1 bank 2, whose FF lead is only 3.9 ps. Raising the FF
lead to the planned 30 ps needs 14 to 26 ps more, about 31 to 57 ps at SS, and
that much comes off the into-bank column and goes onto the out-to-flops column.
Row 1 bank 2's write path would then need about 138 ps, against 116 to 163 ps
from SLVT. Every SRAM figure rests on the typical-only SRAM model derated by
10% and is an estimate.

What was not checked
--------------------

The TT corner, setup at FF (+80.0 ps at 833 ps, ``rpt_ready``) and hold at SS
(+26.6 ps) were not listed. The SLVT gains are the library's speed-up applied
to each cell's present delay, with loads and slews unchanged, and no cell was
swapped. The share of cells is counted from the worst path through each cell
and is an estimate. The lead and cell figures came from a timing session
outside the make rules, with the same libraries, layout, parasitics and
constraints. Setup in shift changes only in its crossings and reset pins,
since every other path there has a 10 ns period.
