======================================
Worst paths of the release 1.1 layout
======================================

The sign-off records give the worst slack of each mode and corner, but not the
paths behind it. This record lists them for the release 1.1 layout (final DEF
with SHA-256 bb5233a9...a9b9f7dc), with the parasitics and libraries of the
sign-off record run on commit f66f4b4 (SIGNOFF PASS), which read that DEF, and
with the constraints that the run read (func aee25629, shift 7c1edee4). The release rebuild on commit c491a8f
wrote a final DEF with the same SHA-256, so the paths are those of the
release.

``make worst-paths`` runs ``scripts/worst_paths.tcl`` once for each mode and
corner in the timer, loaded as sign-off's own timing sessions load it: the RVT
and LVT libraries, sign-off's copies of the SEQ libraries, the SPEF before and
after the SDC, propagated clocks and on-chip variation. It writes
``worst_paths.txt``, whose tables are the raw form of the ones below, and the
full report of every listed path beside it (``.rpt``). A session refuses a DEF
other than the one that the sign-off run read.

The figures here came from::

   make -j2 worst-paths PATHS_DIR=build/paths11b PATHS_RECORD=build/signoff/record

The four sessions (func and shift, SS and FF, four threads each, two side by
side) took 112 to 116 s each and 3 min 49 s in all, with other checks running
on the machine.

Agreement with sign-off
=======================

Every worst slack that sign-off recorded for SS and FF came out the same, to
the last digit that sign-off gives:

=========================== ============ ===========
Figure (ns)                 Sign-off     This run
=========================== ============ ===========
setup_slack_func_SS_ns      0.088096     0.088096
hold_slack_func_SS_ns       0.027281     0.027281
setup_slack_func_FF_ns      0.250178     0.250178
hold_slack_func_FF_ns       0.009031     0.009031
setup_slack_shift_SS_ns     0.809943     0.809943
hold_slack_shift_SS_ns      0.027281     0.027281
setup_slack_shift_FF_ns     0.903101     0.903101
hold_slack_shift_FF_ns      0.009031     0.009031
=========================== ============ ===========

Reading the tables
==================

Slack and clock times are in ps, setup at SS and hold at FF. Stages counts
the cells after the launching register, bank or input, as logic plus buffers
and inverters (``12 + 5``). Launch is the arrival of the launching clock edge
at the launching clock pin, or for an input port at the reference pin of its
budget. Capture is the clock's arrival at the capturing pin after its edge,
before uncertainty and reconvergence credit. A crossing under
``set_max_delay -ignore_clock_latency`` has neither. Names drop the leading
``u_sketch.`` and the synthesis tag (``$_DFF_P_``), and
``u_row1.u_bank2 rd_out[76]`` stands for
``u_row1.u_bank2.u_sram.u_ram/rd_out[76]``. Each table lists one path per
endpoint.

Setup at SS, functional mode
============================

Eight of the ten worst endpoints are bit 0 of the bucket field (``word[40]``)
in entries of row 1's peel queue. The commit's broadcast key goes through row
1's hash on its way into the queue, and the last hash bit is then fanned out
by two buffers (96 ps) to the 32 entries, each loaded through its own clock
gate. The launching register hangs 51 ps later in the tree than the capturing
entry, of which reconvergence gives back 10 ps::

      3.23  249.36 ^ u_sketch.u_commit.broadcast_key[4]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_L)
     65.64  315.01 v u_sketch.u_commit.broadcast_key[4]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)
     50.56  425.81 ^ u_sketch._0502_/Y (AO32x2_ASAP7_75t_L)
     49.38  960.28 ^ u_sketch.u_row1.u_queue._1055_/SN (FAx1_ASAP7_75t_L)
     43.97 1004.24 ^ rebuffer3736/Y (BUFx3_ASAP7_75t_L)
     52.58 1056.83 ^ rebuffer4181/Y (BUFx4f_ASAP7_75t_L)
      1.18 1058.01 ^ u_sketch.u_row1.u_queue.g_entry[27].word[40]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     35.78 1169.81 ^ u_sketch.u_row1.u_queue.g_entry[27].u_gate.u_icg/GCLK (ICGx5_ASAP7_75t_L)
      1.00 1198.04 ^ u_sketch.u_row1.u_queue.g_entry[27].word[40]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -30.00 1168.04   clock uncertainty
     10.11 1178.15   clock reconvergence pessimism
    -32.05 1146.10   library setup time
             88.10   slack (MET)

The other two are the update hash from stage 3 to the addresses of row 2's
banks.

===== ============================== ====================================== ======= ====== =======
Slack Start                          End                                    Stages  Launch Capture
===== ============================== ====================================== ======= ====== =======
88.1  u_commit.broadcast_key[4]/QN   u_row1.u_queue.g_entry[27].word[40]/D  12 + 5  249.4  198.0
88.3  u_commit.broadcast_key[4]/QN   u_row1.u_queue.g_entry[5].word[40]/D   12 + 5  249.4  197.3
89.1  u_stage3.out_data[46]/QN       u_row2.u_bank1.ram_addr[2]/D           17 + 2  247.2  215.8
89.6  u_commit.broadcast_key[4]/QN   u_row1.u_queue.g_entry[29].word[40]/D  12 + 5  249.4  196.7
90.0  u_stage3.out_data[46]/QN       u_row2.u_bank2.ram_addr[2]/D           17 + 2  247.2  215.5
90.3  u_commit.broadcast_key[4]/QN   u_row1.u_queue.g_entry[18].word[40]/D  12 + 5  249.4  197.5
90.4  u_commit.broadcast_key[4]/QN   u_row1.u_queue.g_entry[19].word[40]/D  12 + 5  249.4  197.9
90.4  u_commit.broadcast_key[4]/QN   u_row1.u_queue.g_entry[15].word[40]/D  12 + 5  249.4  197.6
90.8  u_commit.broadcast_key[4]/QN   u_row1.u_queue.g_entry[14].word[40]/D  12 + 5  249.4  203.6
90.9  u_commit.broadcast_key[4]/QN   u_row1.u_queue.g_entry[16].word[40]/D  12 + 5  249.4  198.1
===== ============================== ====================================== ======= ====== =======

The worst path of each other limit follows. The update hash runs from the
stage that a row taps to its bank address (stage 1 for row 0 at 100.0 ps,
stage 2 for row 1 at 109.5 ps). The purity stage 2 is row 1's (row 0 102.1 ps,
row 2 104.6 ps). The recheck path runs from the 256-bit recheck mask through
the lowest-set search to the bank address.

======================= ===== ====================================== ============================================== ======= ====== =======
Limit                   Slack Start                                  End                                            Stages  Launch Capture
======================= ===== ====================================== ============================================== ======= ====== =======
broadcast to queues     88.1  u_commit.broadcast_key[4]/QN           u_row1.u_queue.g_entry[27].word[40]/D          12 + 5  249.4  198.0
update hash             89.1  u_stage3.out_data[46]/QN               u_row2.u_bank1.ram_addr[2]/D                   17 + 2  247.2  215.8
SRAM read-modify-write  98.7  u_row1.u_bank2 rd_out[76]              u_row1.u_bank2 wd_in[85]                       11 + 1  232.8  200.2
purity stage 2          100.2 u_row1.u_purity.stage1_key[6]/QN       u_row1.u_purity.candidate_count[11]/D          17 + 5  242.5  203.1
recheck mask to address 108.3 u_row2.recheck[134]/QN                 u_row2.u_bank0.ram_addr[0]/D                   18 + 2  238.4  215.4
SRAM read to stage 1    114.4 u_row2.u_bank2 rd_out[4]               u_row2.u_purity.stage1_pure/D                  8 + 5   244.7  206.4
report ready port       118.5 rpt_ready                              u_reports.fill[3]/D                            6 + 3   239.7  202.0
clock-gate enable       127.5 u_commit.broadcast_key[1]/QN           u_reports.g_entry[15].u_gate.u_icg/ENA         12 + 5  249.6  138.9
report output port      139.7 u_reports.rpt_data[32]/QN              rpt_data[32]                                   0 + 2   246.3  239.7
peel queue to operands  163.6 u_row2.u_queue.head[4]/QN              u_row2.u_bank1.operand_key[4]/D                8 + 5   253.7  206.8
scan shift link         763.0 u_row1.u_queue.g_entry[2].word[38]/QN  u_row1.u_queue.g_entry[12].word[43]/SI         0 + 3   245.2  206.7
crossing, max delay     809.9 u_reg_port.command_wdata[3]/QN         u_regfile.wdata[3]/D                           1 + 1   \-     \-
reset pin, max delay    931.8 rst_core_n                             u_core_reset.u_sync.meta/D                     0 + 2   \-     \-
======================= ===== ====================================== ============================================== ======= ====== =======

The read-modify-write of row 1's lone bank is now the worst path into a bank.
After the read (239.8 ps, the 10% derated model) the first XOR takes 128 ps,
the 10-bit lane adder is a ripple of nine ``FAx1`` carries (364 ps), and the
final ``AO33`` 71 ps. On the other banks the worst write path starts at the
operation select, as in release 1.0. In row 0's bank 0 (102.2 ps)
``op_turnover`` reaches the lanes through two inverters and three buffers
(224 ps) before the same ripple.

Hold at FF, functional mode
===========================

Nine of the ten worst hold endpoints are scan shift links with no cell between
the flops. Every one of them joins two entries of the report FIFO or of a peel
queue, or a FIFO entry and ``threshold_sampled``, and every entry loads through
its own clock gate, so the two flops share no leaf even where the chain was
ordered by leaf. The capturing flop sits 20 to 23 ps later than the launching
one. The tenth is the pass-through link from stage 1 to stage 2, whose gated
clock arrives 23 ps later at stage 2. The flow repairs hold to 10 ps, and the
extracted layout leaves 9.0 ps at the worst link::

      1.39  122.46 ^ u_reports.g_entry[7].entry_data[13]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     29.81  152.27 v u_reports.g_entry[7].entry_data[13]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
      0.18  152.45 v u_reports.g_entry[10].entry_data[13]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)
     25.78  123.90 ^ u_reports.g_entry[10].u_gate.u_icg/GCLK (ICGx5_ASAP7_75t_L)
      0.62  143.87 ^ u_reports.g_entry[10].entry_data[13]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
      8.00  151.87   clock uncertainty
    -13.89  137.98   clock reconvergence pessimism
      5.44  143.42   library hold time
              9.03   slack (MET)

===== ============================================ ============================================ ======= ====== =======
Slack Start                                        End                                          Stages  Launch Capture
===== ============================================ ============================================ ======= ====== =======
9.0   u_reports.g_entry[7].entry_data[13]/QN       u_reports.g_entry[10].entry_data[13]/SI      0 + 0   122.5  143.9
9.1   u_row2.u_queue.g_entry[23].word[37]/QN       u_row2.u_queue.g_entry[29].word[36]/SI       0 + 0   120.4  140.3
9.7   u_row0.u_queue.g_entry[28].word[28]/QN       u_row0.u_queue.g_entry[26].word[34]/SI       0 + 0   122.4  145.4
9.9   u_stage1.out_data[1]/QN                      u_stage2.out_data[1]/D                       0 + 1   123.4  146.7
10.0  u_reports.g_entry[0].entry_data[44]/QN       threshold_sampled[6]/SI                      0 + 0   122.8  144.8
10.0  u_reports.g_entry[5].entry_data[47]/QN       threshold_sampled[12]/SI                     0 + 0   123.3  145.1
10.0  u_row0.u_queue.g_entry[14].word[28]/QN       u_row0.u_queue.g_entry[15].word[25]/SI       0 + 0   124.7  145.9
10.2  u_reports.g_entry[3].entry_data[5]/QN        u_reports.g_entry[2].entry_data[6]/SI        0 + 0   124.5  147.0
10.3  u_row1.u_queue.g_entry[11].word[39]/QN       u_row1.u_queue.g_entry[18].word[31]/SI       0 + 0   118.9  139.8
10.3  u_row0.u_queue.g_entry[26].word[33]/QN       u_row0.u_queue.g_entry[5].word[32]/SI        0 + 0   123.0  144.4
===== ============================================ ============================================ ======= ====== =======

======================= ===== ============================================ ============================================ ======= ====== =======
Limit                   Slack Start                                        End                                          Stages  Launch Capture
======================= ===== ============================================ ============================================ ======= ====== =======
scan shift link         9.0   u_reports.g_entry[7].entry_data[13]/QN       u_reports.g_entry[10].entry_data[13]/SI      0 + 0   122.5  143.9
pass-through stage      9.9   u_stage1.out_data[1]/QN                      u_stage2.out_data[1]/D                       0 + 1   123.4  146.7
report FIFO to output   11.0  u_reports.g_entry[10].entry_data[7]/QN       u_reports.rpt_data[7]/D                      1 + 0   122.3  149.3
register port input     11.1  reg_wdata[14]                                u_reg_port.command_wdata[14]/D               1 + 2   31.8   37.8
SRAM address            11.2  u_row0.u_bank2.ram_addr[5]/QN                u_row0.u_bank2 addr_in[5]                    0 + 2   133.6  144.4
SRAM write enable       13.3  u_row1.u_bank0.ram_we/QN                     u_row1.u_bank0 we_in                         0 + 3   124.2  133.4
report ready port       14.6  rpt_ready                                    u_reports.rpt_valid/D                        1 + 2   124.4  145.2
SRAM chip enable        14.8  u_row0.u_bank2.ram_ce/QN                     u_row0.u_bank2 ce_in                         1 + 1   135.3  144.4
scan input port         15.5  scan_in[5]                                   u_row2.recheck[116]/SI                       0 + 3   124.4  143.2
candidate stage         16.2  u_row2.candidate_stage_bucket[0][6]/QN       u_row2.candidate_stage_bucket[1][6]/D        0 + 1   123.2  144.3
descriptor input port   17.3  desc_in_data[91]                             u_stage1.out_data[91]/D                      0 + 3   124.4  143.6
SRAM write data         21.7  u_row2.u_bank0.op_zero/QN                    u_row2.u_bank0 wd_in[253]                    1 + 1   125.4  138.0
broadcast to queues     28.3  u_commit.broadcast_key[14]/QN                u_row0.u_queue.g_entry[16].word[14]/D        0 + 2   124.4  145.0
clock-gate enable       92.9  u_reports.write_pointer[2]/QN                u_reports.g_entry[14].u_gate.u_icg/ENA       2 + 0   123.7  103.4
SRAM read               170.0 u_row1.u_bank1 rd_out[28]                    u_row1.forecast_word[28]/D                   1 + 0   106.3  149.7
======================= ===== ============================================ ============================================ ======= ====== =======

Note that at FF the bank's clock still arrives about 11 ps after the flop that
launches its address (133.6 against 144.4 ps), so the 50 ps SRAM hold is met
through wire and two buffers rather than by the bank's early clock.

Shift mode
==========

The ``shift`` constraints now leave ``scan_en`` free, with the scan ports'
budget of 4.5 ns on ``clk_core``. The ten worst setup endpoints at SS are the
register port command crossings (809.9 to 844.1 ps), with the same slacks as
in func, since the bound is 1 ns in both modes. Every ``clk_core`` path that
the two modes share appears at its func slack plus 9,000 ps, the broadcast
path at 9,088.1 ps. The worst path of the scan enable tree ends on the chip
enable of row 1's lone bank, after eleven buffers and inverters and the gate
that forces the enable off::

   4500.00 4739.67 ^ input external delay
     45.34 4785.01 ^ scan_en (in)
     41.18 4826.18 v rebuffer1/Y (INVx1_ASAP7_75t_L)
     90.74 4991.42 ^ load_slew6502/Y (BUFx2_ASAP7_75t_L)
    109.73 5761.45 ^ rebuffer13/Y (BUFx4_ASAP7_75t_L)
     79.24 5840.68 v u_sketch.u_row1.u_bank2.u_sram._1755_/Y (NOR2x1_ASAP7_75t_L)
      3.70 5844.38 v u_sketch.u_row1.u_bank2.u_sram.u_ram/ce_in (fakeram7_256x256)
    -50.00 10120.22   library setup time
           4275.84   slack (MET)

The chip enable is the worst input of every bank in shift, from 4,275.8 ps
(row 1's lone bank, 1 + 11 stages) to 4,806.8 ps (row 1's bank 1, 1 + 5). The
scan input group, ``scan_en`` included, has 9,020 endpoints at SS. The worst
scan shift link has 9,763.0 ps and the worst scan output 5,192.9 ps
(``u_row2.u_purity.stage1_valid`` to ``scan_out[5]``).

Hold at FF gives exactly the same tables in shift as in func. The scan input
group grows from 9 to 9,011 endpoints, but its worst path is still
``scan_in[5]`` at 15.5 ps, so no ``scan_en`` path holds worse than that. The
scan enable pins of the 60 ``clk_reg`` flops of chain 8 are left out of this
mode by the constraints, so none of these tables covers them.

Banks
=====

The worst setup path into a bank is a ``wd_in`` pin at SS in func, and an
address or enable pin at FF. Out of a bank the worst setup path is the
read-modify-write of the same bank, except for the lone banks of rows 0 and 2,
whose worst read path ends in the purity stage.

============== =========== ======== ========= ========= ======== ===============
Bank           Place       Setup in Setup out Hold in   Hold out Setup in from
============== =========== ======== ========= ========= ======== ===============
u_row0.u_bank0 south, MY   102.2    144.3     23.4 addr 180.9    op_turnover
u_row0.u_bank1 south, R0   115.7    185.1     15.0 ce   175.5    op_turnover
u_row0.u_bank2 north, R180 104.2    131.8     11.2 addr 191.4    op_turnover
u_row1.u_bank0 north, R180 111.1    155.1     13.3 we   173.4    op_turnover
u_row1.u_bank1 north, MX   123.5    165.6     14.6 we   170.0    op_turnover
u_row1.u_bank2 south, MY   98.7     98.7      17.3 we   191.5    rd_out[76]
u_row2.u_bank0 south, MY   131.5    157.1     15.5 addr 177.1    op_subtract
u_row2.u_bank1 south, R0   104.2    149.0     16.0 we   180.4    op_subtract
u_row2.u_bank2 north, MX   108.5    114.4     16.0 we   190.4    op_turnover
============== =========== ======== ========= ========= ======== ===============

Setup by pin at SS in func: ``wd_in`` 98.7 ps (11 + 1 stages), ``addr_in``
627.1 ps, ``ce_in`` 669.2 ps and ``we_in`` 700.1 ps, the last three from
flops beside the pin edge. At FF: ``addr_in`` 11.2 ps, ``we_in`` 13.3 ps,
``ce_in`` 14.8 ps and ``wd_in`` 21.7 ps. The worst hold path out of a bank is
row 1 bank 1's read into ``forecast_word``. Every SRAM figure rests on the
typical-only model derated by 10% and is an estimate.

Ports
=====

Each interface's worst path in func, setup at SS first. An input launches at
the reference pin of its budget, and an output is captured there.

========== ======= ================================ ============================== ====== ====== =======
Interface  Setup   Start                            End                            Stages Launch Capture
========== ======= ================================ ============================== ====== ====== =======
desc_* in  301.4   desc_in_valid                    u_stage1.u_data_gate.u_icg/ENA 1 + 1  239.7  133.9
desc_* out 188.8   u_stage3.out_data[73]/QN         desc_out_data[73]              0 + 4  241.0  239.7
rpt_* in   118.5   rpt_ready                        u_reports.fill[3]/D            6 + 3  239.7  202.0
rpt_* out  139.7   u_reports.rpt_data[32]/QN        rpt_data[32]                   0 + 2  246.3  239.7
reg_* in   5,183.5 reg_req                          u_reg_port.command_wdata[18]/D 2 + 4  64.2   53.1
reg_* out  5,300.0 u_reg_port.read_data[1]/QN       reg_rdata[1]                   0 + 2  63.9   64.2
scan_* in  357.1   scan_in[0]                       u_row0.forecast_word[20]/SI    0 + 3  239.7  201.6
scan_* out 292.9   u_row2.u_purity.stage1_valid/QN  scan_out[5]                    0 + 3  238.8  239.7
rst_* in   931.8   rst_core_n                       u_core_reset.u_sync.meta/D     0 + 2  \-     \-
========== ======= ================================ ============================== ====== ====== =======

Hold at FF, the same in both modes (the constraints cut hold from the reset
pins, so they have no row):

========== ==== =============================== ============================== ====== ====== =======
Interface  Hold Start                           End                            Stages Launch Capture
========== ==== =============================== ============================== ====== ====== =======
desc_* in  17.3 desc_in_data[91]                u_stage1.out_data[91]/D        0 + 3  124.4  143.6
desc_* out 60.2 u_stage3.out_data[53]/QN        desc_out_data[53]              0 + 2  127.8  124.4
rpt_* in   14.6 rpt_ready                       u_reports.rpt_valid/D          1 + 2  124.4  145.2
rpt_* out  91.5 u_reports.rpt_data[8]/QN        rpt_data[8]                    0 + 3  127.7  124.4
reg_* in   11.1 reg_wdata[14]                   u_reg_port.command_wdata[14]/D 1 + 2  31.8   37.8
reg_* out  48.6 u_reg_port.reg_ack/QN           reg_ack                        0 + 2  31.6   31.7
scan_* in  15.5 scan_in[5]                      u_row2.recheck[116]/SI         0 + 3  124.4  143.2
scan_* out 47.6 u_reg_port.command_wdata[29]/QN scan_out[8]                    0 + 2  31.8   31.7
========== ==== =============================== ============================== ====== ====== =======

The scan ports carry the descriptor budget in func. In shift, setup at SS:

========== ======= =============================== ============================== ====== ====== =======
Interface  Setup   Start                           End                            Stages Launch Capture
========== ======= =============================== ============================== ====== ====== =======
scan_* in  4,275.8 scan_en                         u_row1.u_bank2 ce_in           1 + 11 239.7  200.2
scan_* out 5,192.9 u_row2.u_purity.stage1_valid/QN scan_out[5]                    0 + 3  238.8  239.7
========== ======= =============================== ============================== ====== ====== =======

The register port rows are the same as in func, and the descriptor and report
rows gain 9,000 ps.

What moved since release 1.0
============================

On the release 1.0 layout the worst setup path was row 2's purity stage 2
(+73.4 ps), the worst hold path a scan shift link between report FIFO entries
(+5.7 ps at FF), and ``shift`` held ``scan_en`` at 1, so its tree was timed in
neither mode and the SRAM chip enables dropped out of ``shift``. The 1.1
layout was placed again from the floorplan, and the groups changed order
rather than structure. The purity stage gained 27 ps and is now fourth, while
the broadcast into the peel queues and the update hash, both within 5 ps of
where they were, became the two worst. Hold still ends on scan shift links
between gated entries, 3.3 ps better. The 1.0 figures are from the same script
on the 1.0 layout with the release constraints (``build/paths11``).

======================== ============ ============
Limit                    Release 1.0  Release 1.1
======================== ============ ============
purity stage 2           73.4         100.2
recheck mask to address  77.9         108.3
broadcast to queues      83.7         88.1
update hash              92.7         89.1
SRAM write (wd_in)       95.5         98.7
report ready port        98.4         118.5
SRAM read to stage 1     122.3        114.4
clock-gate enable        123.9        127.5
report output port       135.3        139.7
peel queue to operands   173.4        163.6
crossing, max delay      812.2        809.9
hold, scan shift link    5.7          9.0
hold, pass-through stage 16.4         9.9
hold, SRAM address       13.4         11.2
hold, register port      11.5         11.1
``scan_en``, setup       not timed    4,275.8
======================== ============ ============

Next steps if the period shrank
===============================

The specification makes LVT the base flavour and lets timing repair use SLVT
on up to 28% of the instances, so SLVT is allowed. The release layout has none
(the SLVT share check gives 0.00%, LVT 49,467 of 49,467 logic cells), which
makes a swap on the worst cones the cheapest first step for every logic group
below.

======================= ==========================================================================
Limit                   What we would try next
======================= ==========================================================================
broadcast to queues     Hash the candidate key for all three rows while it waits in stage 2, and
                        carry the three buckets in the broadcast register, so that the queue write
                        only stores them and the two fan-out buffers (96 ps) start at a flop. An
                        earlier clock on ``broadcast_key`` alone would win back part of the 51 ps
                        of skew, and its paths into the queues leave 28.3 ps of hold at FF.
update hash             Rows 1 and 2 can hash the key in the stage before their tap and register
                        the bucket with the descriptor, which covers row 2's path from stage 3,
                        now the worst of the three. Row 0 taps the input stage, so its hash would
                        have to start on what the descriptor input leaves (at least 301.4 ps,
                        the worst input path).
SRAM read-modify-write  Give the 10-bit lanes a faster adder than the ripple of nine ``FAx1``
and write               carries (364 ps), and find out why the first XOR after ``rd_out`` takes
                        128 ps in row 1's lone bank. Duplicate ``op_turnover``, ``op_subtract``
                        and ``op_zero`` for each group of lanes beside the pin edge, which removes
                        the chain of two inverters and three buffers (224 ps).
purity stage 2          Give the ``stage1_key`` registers an earlier clock, as the tree script
                        already does for the banks, to win back most of the 29 ps they lose to
                        skew. Then move the hash's first matrix (two XOR levels) ahead of the
                        stage 1 register, where the read side has 114 ps spare, so that the peel
                        loop stays at 8 edges.
recheck mask to address Split the lowest-set search of the 256-bit mask into a registered search
                        over 16 groups and a 16-bit search. The extra cycle only delays recheck
                        reads, and the in-flight count must cover it.
SRAM read to stage 1    Upsize the sum tests (``AND5``, ``OR5``) or use SLVT there. The
                        114 ps are also the room that the purity step above would use.
report ready port       Register ``rpt_ready`` and add a second output register, so that the FIFO
                        state sees a flop and data and valid still hold through a stall.
clock-gate enable       The report FIFO's gates sit about 110 ps higher in the tree than the
                        broadcast register. Compute an entry's write enable from the commit
                        decision a cycle ahead, or hang the gates lower.
report output port      Upsize the output register (``SDFHx1``), which drives the north pin
                        through one inverter and one buffer, 274 ps from its clock.
crossings, resets,      Over 800 ps of margin, and ``scan_en`` over 4 ns. Nothing to do.
register port, shift
======================= ==========================================================================

Hold does not depend on the period, but every step that moves a clock earlier
takes from it. The groups at FF would then need:

======================= ==========================================================================
Limit                   What we would try next
======================= ==========================================================================
scan shift link         Stitch each gated entry's flops as one run, so that only one link per
                        entry crosses between gates, and give those links one hold buffer each.
                        Repairing hold on the SI pins to about 15 ps would do the same with more
                        buffers.
pass-through stage      One hold buffer on the stage 1 to stage 2 links, or the same 15 ps target
                        on the 143 endpoints of this group.
SRAM address, enables   Lengthen the bank clock's lead to the planned 30 to 45 ps at FF, since it
                        still arrives after its earliest launching flops.
register port input     One hold buffer on the ``reg_wdata`` inputs if the ``clk_reg`` tree gets
                        earlier.
======================= ==========================================================================

What was not checked
====================

The TT corner, setup at FF and hold at SS were not listed, although each
session also reports its worst setup and hold, and those matched sign-off. A
second path into an endpoint that is already listed does not appear, so the
ten worst are ten endpoints. The script sorts paths into limits by the names
of their ends, and the grouping above merges its groups by hand. It groups
``scan_en`` with ``scan_in``, so in shift the worst path from a ``scan_in``
pin alone was not listed (it has at least 4,275.8 ps at SS), nor the worst
hold path of ``scan_en`` alone (at least 15.5 ps at FF). Row 1's lone bank
lists its read-modify-write as its worst input, so its worst path from an
operation select is not shown. The scan enable pins of chain 8 are not timed
here. Every figure on an SRAM pin is an estimate, as stated above. The script
was run in OpenROAD only, on the DEF. None of the next steps was tried.
