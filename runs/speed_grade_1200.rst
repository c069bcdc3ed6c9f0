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

First layout at 833 ps
======================

The grade's first layout was built by ``make g1200`` in the working build
folder at commit eda056f. The grade's copy is release 1.2's sources with two
patches, the design file at 0.833 ns and the reset bench's period, so its RTL
is release 1.2's. Synthesis at 833 ps read the LVT and SLVT libraries side by
side. The layout stages are the release's own, with the grade's settings:
release 1.1's outline and its 338 signal pins, taken from release 1.1's placed
DEF, the nine banks at release 1.1's places and orientations, and SLVT allowed
in repair. No bank was moved and the report FIFO got no region.

Synthesis met the period by its estimate of the layout::

   Note: [FLOW-040] 45621 cells, 9047 of them registers, area 31790.7; the clock
   of 833 ps is met with 2 ps to spare, by an estimate of the layout (wires,
   clock tree, buffers at the ports)

The count includes the nine banks. Of the 45,612 cells, 4,607 (10.1%) are
SLVT. Release 1.2's synthesis at 1.0 GHz had 45,527 cells, all LVT. The two
worst paths of the estimate are ``rpt_valid`` to its pin (+1.9 ps) and the
write data from ``op_turnover`` in row 1 bank 2 (+2.4 ps), where synthesis
chose an SLVT flop, an SLVT inverter tree for the register's fan-out (107
loads on its last stage) and SLVT full adders for most of the lane adder.

The flow's own figures, setup at SS and hold at FF, with parasitics estimated
up to routing and extracted from the finish stage on:

======================== ======== ======= ===========================================
Stage                    Setup    Hold    Note
======================== ======== ======= ===========================================
floorplan                \-       \-      52.16% starting utilization (release 1.1:
                                          51.94%)
placement                +46.4    \-      repair resized 20,773 cells, 13,405 of them
                                          to the other flavour
clock tree               +18.8    +10.1   556 hold buffers
global route and repair  +25.7    +10.1   282 hold buffers, 16 edges over (section
                                          Global routing)
detailed routing         \-       \-      0 violations
finish                   +35.1    +9.6    hold at SS +26.7
timing ECO stage         +35.1    +9.6    no cell new, resized or removed
======================== ======== ======= ===========================================

No stage needed an RTL change. The grade's RTL stays release 1.2's, and the
candidates of the specification (section RTL changes) were not made.

Paths against release 1.2 at 833 ps
-----------------------------------

The grade's worst-path report (``make g1200-worst-paths``, here with the
parasitics of the sign-off run g1200-full) times the final layout and matches
that run's figures (setup +33.6 ps at SS, hold +9.3 ps at FF). Slack at SS in
ps, against release 1.2 read at 833 ps (section above):

===================================== ============ ========= ======================================
Group                                 Release 1.2  Grade     Grade's worst end
===================================== ============ ========= ======================================
write data from ``op_subtract``,      -80.3        > +37.0   not listed on its own (a)
``op_turnover``
read-modify-write, ``rd_out`` to      -73.1        +37.0     ``u_row2.u_bank1 wd_in[75]``
``wd_in``
zero test, ``rd_out`` to ``we_in``    -70.4        +110.3    ``u_row0.u_bank2 we_in``
write data from the operand registers -41.0        > +37.0   not listed on its own (a)
``rpt_ready`` into the FIFO           -54.3        +33.6     ``u_reports.fill[3]``
report outputs                        -31.4        +72.8     ``rpt_data[47]``
clock-gate enables of the report FIFO -41.2        +118.0    ``u_reports`` entry 15 gate
peel broadcast into the queues        -78.7        +61.0     ``u_row2.u_queue`` entry 0, bit 46
update hash to bank address           -77.6        +61.5     ``u_row0.u_bank2.ram_addr[0]``
purity stage 2                        -67.0        +45.4     ``u_row0.u_purity.candidate_count[11]``
recheck search                        -57.4        +94.9     ``u_row0.u_bank1.ram_addr[1]``
purity stage 1, ``rd_out`` to stage 1 -52.3        +90.1     ``u_row1.u_purity.stage1_pure``
peel queue to operands                -23.4        +134.3    ``u_row1.u_bank0.operand_key[5]``
failing endpoints                     2,183        0
===================================== ============ ========= ======================================

(a) The report gives one worst path for all 2,304 ``wd_in`` endpoints, and
that is a read-modify-write. The paths from the operation and operand
registers therefore keep more than +37.0 ps, but their own figure was not
taken.

The five worst groups of the grade are ``rpt_ready`` into the FIFO (+33.6 ps,
11 endpoints), the read-modify-write into ``wd_in`` (+37.0 ps), purity stage 2
(+45.4, +45.7 and +53.5 ps in rows 0, 2 and 1), the peel broadcast (+61.0 ps,
5,104 endpoints) and the update hash (+61.5 ps from ``u_stage1``, +63.2 and
+64.2 ps from the other two stages). The ready path runs 159 ps from the
external delay to D through eight SLVT cells, the input buffer and the pop
logic that the repair rebuilt, where release 1.2 took 244 ps::

   550.00  800.92 ^ input external delay
     5.80  806.72 ^ rpt_ready (in)
    20.37  827.09 ^ input4319/Y (BUFx6f_ASAP7_75t_SL)
    15.59  842.68 v u_reports._1297_/Y (INVx8_ASAP7_75t_SL)
    37.15  879.82 v remap5212/Y (OA21x2_ASAP7_75t_SL)
    11.97  891.80 ^ rebuffer6373/Y (INVx2_ASAP7_75t_SL)
    10.03  901.83 v remap5585/Y (AOI21x1_ASAP7_75t_SL)
    19.28  921.10 ^ remap5958/Y (OAI22x1_ASAP7_75t_SL)
    20.54  941.64 ^ u_reports._1324_/Y (XNOR2x1_ASAP7_75t_SL)
    18.04  959.68 ^ u_reports._1780_/Y (AND2x2_ASAP7_75t_SL)
     0.03  959.72 ^ u_reports.fill[3]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
    33.61   slack (MET)

The worst read-modify-write spends 476 ps from ``rd_out`` to ``wd_in`` (586 ps
in release 1.2) in an XNOR, the ripple of nine LVT full adders, an XOR and an
SLVT AND. Every figure on a bank path rests on the typical-only SRAM model and
is an estimate.

The report FIFO was not moved. Placement left its 16 entries where release 1.2
has them, south of the band east of row 1's lone bank (x 145 to 174 um, y 54
to 78 um), and put ``fill``, the read pointer and ``rpt_valid`` in the band
under row 1's channel (x 144 to 151 um, y 107 to 119 um). In release 1.2
``fill`` and the read pointer sat beside the entries (y 66 to 72 um).

Bank clocks and hold at FF
--------------------------

The bank clocks are those that the clock-tree stage builds for every release:
each bank pin hangs on a buffer of its own beside the pin, one stage ahead of
the flops (run record SRAM clocks one stage ahead). The lead was not resized
for the grade. Measured afterwards as for release 1.2 above (mean arrival of
each bank's 53 launching engine flops less the bank pin's, in the grade's
layout with the parasitics of sign-off run g1200-full), it is 10.3 to 23.8 ps
at FF (3.9 to 15.8 ps in release 1.2) and 14.6 to 35.6 ps at SS, the most
again on row 1 bank 2. The ``op_turnover`` and
``op_subtract`` registers of all nine banks are SLVT ``SDFHx4``, and
``op_zero`` stays LVT. Hold does not depend on the period, so release 1.2's
figures are its 1.0 GHz ones. Worst hold at FF in ps:

=========================== ============ ======= =================================================
Group                       Release 1.2  Grade   Grade's worst path
=========================== ============ ======= =================================================
scan shift link             9.0          9.3     report FIFO entry 2 to entry 1, bit 41 (SI)
register port input         11.1         11.5    ``reg_wdata[25]`` to ``command_wdata[25]``
SRAM address                11.5         12.8    ``u_row2.u_bank1.ram_addr[5]`` to ``addr_in[5]``
SRAM chip enable            14.9         13.0    ``u_row0.u_bank1.ram_ce`` to ``ce_in``
row 2 logic                 16.1         13.0    ``u_row2.candidate_stage_bucket`` stages 0 to 1
pass-through stage          11.8         13.7    ``u_stage1.out_data[10]`` to stage 2
SRAM write data             22.2         16.9    ``u_row0.u_bank1.op_zero`` to ``wd_in[253]``
report FIFO to output       12.3         18.8    entry 5 to ``rpt_data[25]``
SRAM write enable           16.7         20.7    ``u_row0.u_bank2.ram_we`` to ``we_in``
``rpt_ready``               17.2         27.2    to ``u_reports.rpt_valid``
=========================== ============ ======= =================================================

Every bank input keeps at least 12.8 ps at FF, and the paths out of the banks
at least 170.9 ps.

Not checked on the first layout
-------------------------------

The write paths from the operation and operand registers were not timed on
their own (note a), and neither were ``space`` to the commit stage and the
read pointer's round trip, which lie inside the groups above. The flow's stage figures come from the logs of the run
that finished, whose stages up to routing were run again after the fill fix
below.

Fill of the SLVT rows
=====================

The first finish of the grade stopped in filler placement with DPL-0050, "No
fillers found for SLVTN". The fill list of the flow settings names LVT fill
and decap cells only (``FILLERxp5``, ``FILLER`` and ``DECAPx1`` to
``DECAPx10``), and the filler placement found none for the implant of the
placed SLVT cells. The log of that run was not kept.

The grade's settings now append the SLVT twin of every fill and decap cell to
the list. Releases 1.1 and 1.2 use no SLVT and keep their list, so their
layouts do not change. The layout was then built again from the floorplan,
and the finish placed 133,383 fill and decap cells::

   [INFO DPL-0001] Placed 133383 filler instances.

=========================== ======================== ============================
Figure                      First finish             With the SLVT fill
=========================== ======================== ============================
fill and decap cells listed 7 LVT                    7 LVT and 7 SLVT
filler placement            stopped, DPL-0050        133,383 cells, 11,100 of
                                                     them SLVT
final DEF                   none                     SHA-256 35ffcd1c...
=========================== ======================== ============================

Sign-off's ``lvs`` found no n-well without a tap, and in ``placement`` the
farthest cell lies 12.42 um from a tap (at most 30). DRC ran on 137 of the
die's 682 windows in the sign-off run below, and no further draw was made.

Sign-off of the grade's first layout
====================================

``signoff run`` with the grade's configuration
(``signoff/cactus_hcd_1200.toml``) ran on the working build folder at commit
eda056f, into the run folder g1200-full. It read the finish stage's DEF, whose SHA-256 sum 35ffcd1c... the
timing ECO stage's DEF shares, since that stage changed nothing. The verdict
was FAIL. Twenty-four checks passed, five did not apply (frozen, antenna,
rebuilt, levels, faults), ``bench`` and ``gatesim`` failed, and ``coverage``,
``mutants`` and ``record`` ended in an error. Lines from the report::

   slack   setup/func/SS: 0.033606 ns (at least 0), rpt_ready to u_reports.fill[3]$_SDFFE_PP0P_/D
   slack   hold/func/FF: 0.009262 ns (at least 0), u_reports.g_entry[2].entry_data[44]$_DFF_P_/QN to u_reports.g_entry[1].entry_data[41]$_DFF_P_/SI
   bench   run/test=limits,seed=6: BENCH FAIL cycle 99130 (82675000): bench: timed access rose in cycle 99070, not 99074, ...
   bench   clock/clk_core: period_ns is 0.833; the runs applied 0.834 ns
   record  run: runs/signoff.csv has no row for cactus_hcd_1200: run once with --record, and commit it

Against release 1.2's release record (the ECO's sign-off with ``--record``):

================================== ================= =================
Figure                             Release 1.2       Grade
================================== ================= =================
clk_core                           1.0 ns            833 ps
setup, func SS                     +86.7 ps          +33.6 ps
setup, func TT, FF                 +201.1, +247.0 ps +91.5, +121.4 ps
setup, shift SS                    +809.9 ps         +658.0 ps
hold, FF                           +9.0 ps           +9.3 ps
hold, SS                           +26.6 ps          +26.5 ps
port registers from mean arrival   23.0 ps           13.2 ps
clock skew, clock slew             33.2 ps, 25.7 ps  23.1 ps, 27.0 ps
cells at synthesis, flops          45,527, 9,047     45,612, 9,047
placed cells, cell area            50,492, 8,202     50,201, 8,196
utilization of the placed block    53.28%            53.27%
SLVT share of placed cells         0                 15.0% (7,534)
wire length                        703,145 um        697,400 um
power (TT, workload), of it banks  69.67, 61.9 mW    76.09, 66.8 mW
clock power, leakage               2.38, 1.23 mW     2.70, 1.32 mW
static drop                        1.14% (7.96 mV)   1.24% (8.66 mV)
DRC, router violations             0, 0              0, 0
================================== ================= =================

The SLVT share by unit runs from 9% to 29%: the peel queues 9 to 10%, the banks
9 to 19%, the purity checkers 18 to 24% and the commit stage 29%. The power
and the drop rest on the SRAM's model and are estimates. The review's
recomputed 76.6 mW and 8.8 mV were close.

The bench's ten-cycle grid
--------------------------

Eleven of the twelve bench runs pass on the grade's RTL at 0.833 ns, and the
goals hold (500 descriptors per thousand cycles, 460 decode cycles, pass-through
3, false-key reports 2). Run limits fails on the bench's own check from its
first timed access, eleven times in its log. The locked testbench places those
accesses on a grid of exactly ten core cycles a ``clk_reg`` cycle. At 833 ps a
``clk_reg`` cycle is 12.005 core cycles, and in the simulator, whose 1 ps step
rounds the half period to 417 ps, 11.99 (82,675,000 ps at cycle 99,130 is
834.0 ps a cycle). ``coverage`` and ``mutants`` need every run to pass and
stop on the same run, and ``gatesim`` fails run limits on both netlists from
every start while the other eleven pass.

The testbench was locked and was not changed for the grade then. The four
items stood in ``tb/pending`` with that reason, narrowing its locked row, and
``make g1200-bench-ratio`` stood in. It ran a copy of the bench, patched by
``tests/cases/grade_bench_ratio.patch``, in which the core half period was
rounded to whole picoseconds, ``clk_reg`` ran at exactly twelve core periods
(10.008 ns) and the grid stepped by that ratio. All twelve runs passed on the
grade's RTL at 0.833 ns, with the same workload figures. The locked testbench
later took the same change, and the rows, the target and the patch were
removed (section The testbench at the grade's clock ratio).

Own checks and long benches
---------------------------

The own checks on the grade's layout (``make g1200-own-checks``) first failed
on the four-state reset check::

   together     reg_ack              3007        0    501  -
   together     FAIL, only 3007 samples of reg_ack

The four-state reset run of the grade uses a copy of ``tb/reset_x_tb.sv``
whose only change is the core half period, 0.4165 ns for 0.5 ns
(``grade/reset_x.patch``). At the harness's 1 ps precision that delay rounds
to 0.417 ns, so the run clocks the core at 834 ps. The simulation itself was
clean: no unknown on ``desc_out_valid``,
``rpt_valid`` or ``reg_ack`` after reset in any of the three orders, and 501
register accesses without a timeout. The check expected 36,000 / 10 - 10 =
3,590 ``reg_ack`` samples, a count that assumes ten core cycles a register
cycle. It now reads both half periods from the harness and expects
36,000 / 12.005 - 10 = 2,988 at the grade's ratio, and the 3,005 to 3,007
samples pass. The ratio of release 1.1 and 1.2 is unchanged, and so is their
count.

=================== ==============================================================
Check               Result on the grade's layout
=================== ==============================================================
scan shift          pass, 9 chains, 9,047 flops
reset X             pass after the ratio fix (FAIL before, 3,005 to 3,007 samples
                    against 3,590)
SLVT share          15.01% (limit 28%)
utilization         52.16% at the floorplan (52 +/- 1%)
strap share         M6 18.9% under strap (23.1% blocked), M7 13.9% (17.0%)
removed layers      0 shapes on M8, M9, V7, V8 and V9
scan enable         pass, worst slew 228.8 ps at SS
report count        pass at 0.833 ns
epoch wrap          pass at 0.833 ns (1.41 s)
=================== ==============================================================

What failed or was not checked
------------------------------

``bench``, ``coverage``, ``mutants`` and ``gatesim`` fail on run limits only,
for the reason above. ``record`` needs the grade's rows in
``runs/signoff.csv``, which only a run with ``--record`` writes (``make
g1200-signoff-record``), and that run is not part of this record. The
sign-off was not run again with the pending rows in place, and the release run
of the grade (``make g1200-signoff-release``) and the hand-off timing check
against it were not run. DRC covered 137 of 682 windows.

Global routing
==============

The first global route of the grade left 19 gcell edges over the adjusted
capacity, and the route after the repair on global routes left 16, each one
track over and all with free tracks. Detailed routing then ended with 0
violations::

   [INFO GRT-9010] 19 gcell edges exceed the adjusted capacity by 19 tracks; all have free tracks.
   [INFO GRT-9010] 16 gcell edges exceed the adjusted capacity by 16 tracks; all have free tracks.

Every edge is vertical congestion where a row's bank channel meets the band:

============================================ ===== ============== ==============
Place                                        Edges x (um)         y (um)
============================================ ===== ============== ==============
channel of row 0's south pair and the band   3     45.0 to 49.0   77.5 to 114.6
above it
channel of row 2's south pair and the band   7     255.9 to 258.2 79.2 to 100.9
above it
band under the channel of row 1's north pair 6     139.1 to 147.1 92.9 to 108.3
============================================ ===== ============== ==============

The nets over each edge are those of the row whose channel it is, with its
banks' logic, and two of row 1's edges also carry clock nets, one of them the
report FIFO's gated clock. These are the places where release 1.1's edges
were traced to their cause (run record Global-route overflow and hold
buffers): each row keeps two banks in one tier and the third in the other, so
its word buses cross the band where its channel meets it (specification,
section Middle band and pins). No per-edge analysis of net lengths was made
for the grade, so that cause is assumed here rather than shown. The banks sit
where release 1.1 has them, and the different spread of the edges comes from
the placement of the grade's netlist. Re-placing the banks, which the
specification allows, was not tried.

======================================== ================= =================
Figure                                   Release 1.1       Grade
======================================== ================= =================
edges over, first global route           21 (22 tracks)    19 (19 tracks)
edges over, after repair                 12 (11 in the     16 (16 in the
                                         report)           report)
of them at row 0, row 1, row 2           0, 9, 2 (report)  3, 6, 7
detailed routing violations              0                 0
wire length                              680,086 um        697,400 um
======================================== ================= =================

Four-state and gate-level runs of the grade
===========================================

The twelve runs of the grade's design file ran at 833 ps in the four-state
simulator from unknowns and from a random start (``make g1200-bench4``, with
``BENCH_START=random``), and on the grade's routed netlist with the kit's cell
models from random register starts (``make g1200-gate-bench``), in the working
build on commit e2c6509, four threads each:

============ ================ ================ =================
Run          RTL, unknowns    RTL, random      Routed netlist
============ ================ ================ =================
workload     pass 1.49 s      pass 0.96 s      pass 73.2 s
stalls       pass 1.08 s      pass 0.66 s      pass 45.1 s
core_reset   pass 1.33 s      pass 0.90 s      pass 104.1 s
reg_reset    pass 0.70 s      pass 0.50 s      pass 35.2 s
reset_min    pass 0.70 s      pass 0.62 s      pass 25.4 s
limits       FAIL 0.98 s      FAIL 0.76 s      FAIL 58.7 s
epoch_len    pass 1.21 s      pass 0.79 s      pass 62.6 s
peel_end     pass 1.52 s      pass 1.98 s      pass 49.1 s
alias        pass 0.78 s      pass 0.61 s      pass 46.0 s
budget       pass 1.74 s      pass 1.54 s      pass 124.0 s
saturate     pass 0.85 s      pass 0.90 s      pass 115.8 s
hazard       pass 3.32 s      pass 3.17 s      pass 237.1 s
total        15.7 s           13.4 s           976 s
============ ================ ================ =================

Eleven of twelve pass in each set. Run ``limits`` fails in all three on the
testbench's ten-cycle register grid, with the same first line as in sign-off
(``bench: timed access rose in cycle 99070, not 99074``), and nothing else
failed in its logs. The stand-in testbench of ``make g1200-bench-ratio`` was
run on the RTL only, not in the four-state simulator or on the netlist. The
runs with the present testbench are in the last section.

Further DRC draws of the grade
==============================

Sign-off's deck judges 137 of the die's 682 windows a run. Two more draws of
the grade's final layout (``make g1200-drc-seed-2`` and ``-3``, in the working
build at four threads, 20 and 22 minutes) found no violation either. With the
draw of sign-off run g1200-full, which the release run repeats, they cover:

========================= ============ ================= ==================
Draw                      Violations   Windows           Die covered so far
========================= ============ ================= ==================
default (sign-off run)    0            137               21.8%
seed 2                    0            137               30.4%
seed 3                    0            137               35.1%
========================= ============ ================= ==================

That is 52.7% of the die outside the banks and 7.1% over them
(``make g1200-drc-windows``), as for release 1.1's three draws (53.2% and
7.5%). The rest of the die was not checked.

The testbench at the grade's clock ratio
========================================

The locked testbench now runs ``clk_reg`` at the whole number of core cycles
nearest 10 ns, rounds the core half period to whole picoseconds, and steps
``grid_rise``, ``rise_for`` and the read after the EPOCH_LEN write by that
ratio. At 833 ps the half period becomes 417 ps and the register clock
twelve core cycles, 10.008 ns. At 1 ns the ratio is ten and the stimulus is
unchanged. ``eco/tb.patch`` applies to it with an offset of seven lines, and
the copies under ``build/eco1`` and ``build/g1200`` carry the new bench. The
four rows of ``tb/pending``, ``make g1200-bench-ratio`` and its patch were
removed.

We then ran the grade's function checks on the working build at commit
368f703, each as ``signoff run signoff/cactus_hcd_1200.toml --only NAME``
with a folder of its own (``build/signoff/g1200-i20-NAME``):

=========== ======= ======================================================= ========
Check       Result  Figure                                                  Time
=========== ======= ======================================================= ========
bench       PASS    16 of 16 items; 500 descriptors per kcycle, 460 decode  67 s
                    cycles, pass-through 3, false-key reports 2
coverage    PASS    100% of 510 lines, 100% of 225 branches                 64 s
mutants     PASS    29 of 30 (all), 18 of 20 (control); survivors 18, 91,   428 s
                    97 (run record Mutant testing)
gatesim     PASS    24 of 24 items, the twelve runs on the synthesized and  1,457 s
                    the final netlist from four starts each
=========== ======= ======================================================= ========

The twelve runs also passed at 833 ps in the four-state simulator from
unknowns and from a random start (``make g1200-bench4``, with
``BENCH_START=random``), and on the grade's routed netlist with the kit's
cell models (``make g1200-gate-bench``, three threads):

============ ================ ================ =================
Run          RTL, unknowns    RTL, random      Routed netlist
============ ================ ================ =================
workload     pass 1.58 s      pass 1.12 s      pass 72.7 s
stalls       pass 0.97 s      pass 0.78 s      pass 43.4 s
core_reset   pass 1.41 s      pass 0.91 s      pass 98.4 s
reg_reset    pass 0.99 s      pass 1.07 s      pass 35.7 s
reset_min    pass 0.93 s      pass 0.74 s      pass 24.9 s
limits       pass 1.12 s      pass 1.20 s      pass 107.7 s
epoch_len    pass 1.17 s      pass 0.91 s      pass 55.9 s
peel_end     pass 1.89 s      pass 1.38 s      pass 47.6 s
alias        pass 1.10 s      pass 0.79 s      pass 43.3 s
budget       pass 2.78 s      pass 2.22 s      pass 115.4 s
saturate     pass 1.27 s      pass 0.96 s      pass 108.4 s
hazard       pass 4.42 s      pass 4.22 s      pass 235.6 s
total        19.6 s           16.3 s           989 s
============ ================ ================ =================

The default mutant draw left one survivor more than on release 1.2, mutant
0:18 in the sketch's decode start. It is answered by the module proof
``decode_start_rule``, which ``make g1200-mutant-proofs`` runs with release
1.2's seven cases on the grade's copy (run record Mutant testing, section The
1.2 GHz grade).
