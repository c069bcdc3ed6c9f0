==============================
Port registers and clock skew
==============================

Sign-off holds every register on a port path to within 50 ps of the mean
clock arrival of its clock (5% of the period on ASAP7). The second full
sign-off run, on the layout after the outline fix, failed that item and
nothing else::

   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk_core: 0.059473 ns (at most 0.05),
         u_sketch.u_row0.u_bank0.operand_key[1]$_DFFE_PP_/CLK at 0.2772, mean 0.2177;
         2 of 269 port registers over

Cause
=====

The two registers are the head and the tail of scan chain 0, which the
stitching placed in row 0's south channel. In the functional mode the scan
ends keep a port budget (``scan_in[0]`` reaches the head's SI pin, and the
tail drives ``scan_out[0]``), so both count as port registers. The tree
balances all 8,942 sinks together, and the leaf that serves the far end of
that channel arrives about 60 ps after the mean at SS.

Fix
===

After the tree is built, ``flow/port_skew.tcl`` finds the port registers
(loads of the budgeted inputs and drivers of the outputs) and every one that
is more than 35 ps later than its clock's mean at SS gets help. Three ways
were tried on the same placement; only the last passed.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Change to the two registers
     - Port skew at SS (limit 50 ps)
     - Clock-pin slew at TT (limit 60 ps)
   * - none (second full run)
     - 59.5 ps
     - pass
   * - clock pin moved onto the input net of its leaf buffer (third full run)
     - pass
     - 124.8 ps, fail
   * - private buffer beside the register, driven from that input net
       (clocks-only run)
     - 55.1 ps, fail
     - pass
   * - private buffer driven from the net two buffers up (clocks-only run)
     - pass
     - pass

Moving the pin up one net made it early enough but left it on a long upper
net with a slow edge. A private buffer on that same net only put the leaf
stage back. Driving the private buffer from one level higher replaces a
stage of the tree instead of adding one, so the register arrives a buffer
delay earlier and still sees a sharp edge.

The routed layout keeps its timing by the flow's extraction: +67.3 ps setup
at SS and +4.7 ps hold at FF, against +74.7 ps and +4.3 ps before. Only
these two registers were changed. The same step would act on any port
register that a later placement leaves late, and it prints each one in the
clock tree log.
