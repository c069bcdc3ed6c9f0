First synthesis and the peel-queue depth
=========================================

The first full synthesis of the RTL was run at three peel-queue depths to
find the depth that comes nearest the planned 50,000 cells. Each run used the
functional constraints, LVT cells at the slow corner (SS, 0.63 V, 100 C), no
clock gating beyond the gates that the RTL instantiates, and registers kept by
name (``make synth PEEL_DEPTH=N``).

Results
-------

Cells include buffers, inverters and tie cells, and exclude the nine SRAMs.
Area is standard-cell area alone. The slack is the synthesis estimate of the
layout (wires, clock tree and port buffers) against the 1,000 ps clock.

=====  =======  =====  ==========  ====================  ==========
Depth  Cells    Flops  Area (um2)  Peel queues (3 rows)  Slack (ps)
=====  =======  =====  ==========  ====================  ==========
8      38,666   5,387  5,467       2,414                 0 (missed)
16     39,830   6,572  5,917       3,771                 +5
32     45,384   8,933  7,037       6,487                 +1
=====  =======  =====  ==========  ====================  ==========

At depth 16 the cells fall into units as follows.

=============================================  ======  =====
Unit                                           Cells   Flops
=============================================  ======  =====
One row (``u_sketch.u_row0``, all)             12,004  1,677
  of which three bank engines                  5,281   162
  of which the purity checker                  932     102
  of which the peel queue                      1,260   797
  of which the row's own logic                 4,529   616
Commit (``u_sketch.u_commit``)                 87      43
Sketch, own logic                              372     82
Report FIFO (``u_reports``)                    1,361   830
Register file (``u_regfile``)                  507     159
Register port (``u_reg_port``)                 124     58
Epoch control (``u_epoch``)                    274     68
Pass-through stages (three)                    453     297
Reset synchronizers (two)                      8       4
Top level (port buffers and ties)              793     0
=============================================  ======  =====

Rows 1 and 2 are within about 1% of row 0.

Diagnosis
---------

One step of depth costs about 145 cells between 8 and 16 and about 350
between 16 and 32, since the queue's key comparators and head multiplexer grow
faster than its storage. Even the deepest accepted queue leaves the design
about 9% under the planned size, so depth 32 comes nearest 50,000. The
specification's size estimate should be corrected rather than the design
padded.

The latest paths at depth 16 are the first purity stage (decoded key into the
candidate registers, 5 ps to spare) and the turnover path from an operand flop
into an SRAM's write data (6 ps). At depth 8 the update path from the SRAM's
read data into its own write data sets the slack. The plain timing report
after synthesis (``checks.txt``) shows -421 ps, but only on nets of high
fan-out whose buffers are left to layout, such as the broadcast key into the
peel queues.

Checks
------

The depth-16 netlist was proved equal to the RTL with ``scan_en`` held at 0.
The same proof fails (not equivalent, at an SRAM's write data) when one XOR
gate of ``u_sketch.u_row0.u_bank0`` is swapped for an XNOR in a copy of the
netlist, and it also failed on a netlist that was older than an RTL change.
The early sign-off runs on the depth-16 and depth-32 netlists passed their
constraint, exception and lock checks in both modes, and the depth-32 netlist
was proved equal to its RTL as well. The depth-8 netlist was neither proved nor
run through sign-off.
