=============================
SRAM clocks one stage ahead
=============================

The write data of a bank (``wd_in``) is formed in the write cycle from the
bank's own ``rd_out`` and a few operand flops, so an operand flop can reach
``wd_in`` through one or two gates. The SRAM needs 50 ps of hold on every
input. The specification plans to meet this with an early SRAM clock rather
than with delay cells (Cactus-HCD design review, DR-7).

How the tree is built
=====================

Left to itself, the tree builder gives the nine bank clock pins a tree of
their own, balanced against the SRAM model's insertion delay and far from the
flops beside the banks. The clock-tree script therefore takes the bank clock
pins off the net, builds the register tree, and then joins each bank clock pin
to the input net of the nearest leaf buffer that drives flops. The bank sees
the edge one buffer delay before the flops that launch its write data.

The run after the outline fix gave this tree for ``clk_core``: 8,882 sinks,
544 buffers, depth 6 to 7, latency 221.2 to 239.7 ps and 18.5 ps of skew at
the registers. The bank clocks were hung as follows::

   cts: u_sketch.u_row0.u_bank0.u_sram.u_ram clocked from clknet_4_0__f_clk_core, 10.4 um from its leaf buffer
   cts: u_sketch.u_row2.u_bank2.u_sram.u_ram clocked from clknet_4_12__f_clk_core, 19.8 um from its leaf buffer

============ ============ ============ ==================
Bank         Row 0 (um)   Row 1 (um)   Row 2 (um)
============ ============ ============ ==================
copy 0       10.4         5.9          6.7
copy 1       10.8         5.0          15.2
copy 2       22.2         14.0         19.8
============ ============ ============ ==================

Results
=======

Setup and hold were met at the end of the clock-tree stage (+59.12 ps setup
at SS, +5.55 ps hold at FF, placement parasitics) and after extraction of the
routed layout (+74.68 ps and +4.32 ps).

On the worst setup path into a bank after the clock tree, from
``u_sketch.u_row0.u_bank2.op_subtract`` to ``wd_in[235]`` of the same bank,
the bank clock arrives at 213.13 ps and the operand flop's clock at
277.14 ps, so the bank is clocked 64 ps early at SS on that path. The path
still meets setup with 60.81 ps. It also carries three hold buffers
(``hold5505`` to ``hold5507``) just before the SRAM pin.

Hold repair inserted 29 and 2,354 buffers at the clock-tree stage and 2,046
more after global routing. Repair runs with ``scan_en`` free, so most of
these sit on shift paths into SI pins. In the final netlist 105 SRAM input
pins are driven straight by a hold buffer (85 on ``wd_in`` and 20 on
``addr_in``, of 2,394 inputs). We counted these by reading the netlist, not
with the flow's own reports.

The reports list the five worst hold endpoints of each clock at FF, and no
SRAM input is among them. In the final report the fifth of those is
7.26 ps, so every SRAM input has at least that much hold slack by the flow's
extraction.

What was not measured
=====================

The hold slack of the SRAM inputs themselves was not reported, only bounded
as above. The early arrival of the bank clocks at FF, which the specification
sizes at 30 to 45 ps, was not measured, and the 64 ps at SS is from one path.
Hold buffers on deeper stages of the paths into SRAM pins were not counted.
These figures rest on the typical-only SRAM model and are estimates. The
sign-off timing checks of the second full run had not ended when this was
written.
