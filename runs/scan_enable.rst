===================================
Scan enable timed in the shift mode
===================================

Up to release 1.0 both modes held ``scan_en`` constant, 0 in ``func`` and 1 in
``shift``. Its buffer tree, from the pin to 8,942 scan flops, 120 clock gates
and the nine SRAM enables, was therefore timed nowhere, and the timing models
describe ``func`` only, so the chip could not time it either. The placement
repair saw a constant net and buffered it for fanout and load alone.

What we tried
=============

The first version of the ``shift`` constraints left ``scan_en`` free with the
scan ports' budget of 4.5 ns on both clocks and cut the two pairings across
the clocks with ``set_false_path -through scan_en``. Sign-off's timing checks
(``--only timing``, on a trial layout) failed it, because a false path between
asynchronous clocks removes the bound that every crossing must keep::

   FAIL  constrained  18 of 19 items passed
         fail crossings/shift: clk_core to clk_reg: no bound on the paths to
         u_reg_port.command_addr[0]$_DFFE_PP_/SE, u_reg_port.command_addr[1]$_DFFE_PP_/SE
         and 58 more; clk_reg to clk_core: no bound on the paths to
         u_core_reset.u_sync.meta$_DFF_P_/SE, u_core_reset.u_sync.q$_DFF_P_/SE and 9009 more

A bound of 1 ns cannot hold a path that starts 4.5 ns after the edge, and the
longest maximum delay is limited to 1 ns, so the pairings cannot be bounded
either. The constraints now time ``scan_en`` on ``clk_core`` only and leave
out the scan enable check of the 60 ``clk_reg`` flops of chain 8
(``set_disable_timing -from CLK -to SE``). ``make scan-enable`` times those 60
pins against ``clk_reg`` with the same budget. With that, all timing checks
passed on the trial layout, with 14 exceptions and 232 excepted endpoints as
before.

The flow's repair steps after the clock tree now free ``scan_en`` with its
earliest arrival on both clocks, so hold repair covers its tree. The layout
was rebuilt from the floorplan, since the ``clk_core`` pin was also moved to
end on the die edge. Sign-off then failed that layout on slew, which 1.0 had
never shown because the net was constant in both modes::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 22 pins over; worst u_stage2.u_data_gate.u_icg/SE 0.3736 ns (at most 0.32),
         u_sketch.u_row0.u_purity.stage1_count[8]$_DFF_P_/SE 0.372 ns (at most 0.32)

The clock-tree and global-route repairs now also run ``repair_design`` once
``scan_en`` is free, and the layout was rebuilt from the clock tree. Sign-off's
crossing check then found both reset pins entering their synchronizers in
``shift`` as well, where ``scan_en`` no longer blocks the data input, and the
reset entry of the configuration now names both modes.

Result
======

The sixth full sign-off (``make signoff-record`` on commit f66f4b4, final DEF
SHA-256 bb5233a9...) ended SIGNOFF PASS, 28 checks passed, and renewed
``runs/signoff.csv``. The scan enable figures are from ``make scan-enable`` on
the same layout with the hand-off parasitics. The 1.0 column times the 1.0
layout with the new constraints.

============================================ ================ ================
Figure                                       Release 1.0      Release 1.1
============================================ ================ ================
``scan_en`` timed in                         neither mode     ``shift``
tree cells, stages                           350, 15          358, 11
worst slew at SS (limit 320 ps)              226.3 ps         238.9 ps
worst slew at FF                             178.5 ps         143.6 ps
setup slack at SS                            +4,111.8 ps      +4,274.8 ps
hold slack at FF                             +2.2 ps          +16.8 ps
hold slack at SS                             +7.4 ps          +33.8 ps
chain 8 on ``clk_reg``, setup at SS          \-               +4,834.9 ps
chain 8 on ``clk_reg``, hold at FF           \-               +172.1 ps
setup, func SS (sign-off)                    +73.4 ps         +88.1 ps
setup, shift SS (sign-off)                   +812.2 ps        +809.9 ps
hold, FF (sign-off, both modes)              +5.7 ps          +9.0 ps
hold, SS (sign-off, both modes)              +21.0 ps         +27.3 ps
port skew, clock skew, clock slew            13.3, 23, 22.8   23.0, 33.0, 23.9
global route, edges over after repair        14               12
hold buffers                                 1,211            975
SRAM inputs behind a hold buffer             32               25
placed cells, cell area                      49,961, 8,106    49,467, 8,066
power (TT, workload), static drop            69.44 mW, 1.13%  69.42 mW, 1.13%
timed endpoints                              41,133           50,144
============================================ ================ ================

The timed endpoints grew because ``shift`` now times the functional paths as
well. The worst hold path of the tree at FF ends on the second stage of the
core reset synchronizer. Hold buffers and SRAM inputs are counted by
``scripts/hold_buffer_split.tcl`` on the hand-off parasitics at FF. The banks'
clock lead over their launching flops is 3.1 to 17.6 ps at FF (3.8 to 9.8 ps
in 1.0).

Not checked
===========

Only the 60 ``clk_reg`` scan enable pins rest on the project's own script
rather than on sign-off. The tester's own skew between ``scan_en`` and the two
clocks is not modelled beyond the 4.5 ns budget, and no capture cycle was
simulated.
