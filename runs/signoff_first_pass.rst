========================
First full sign-off pass
========================

The first full sign-off run was made on the routed layout of the first
outline, with the depth-32 netlist and the feed points of the M7 lattice in
the configuration. It ran for 28 minutes.

What it showed
==============

Every check that the run reached passed its own items. The failures came from
the configuration, not from the design:

* Sixteen checks failed only because their rows in the pending list no
  longer matched a failure, for example::

     FAIL  slack        36 of 37 items passed, 422 s
             fail pending/*: nothing fails under the pending row cactus_hcd:slack: remove the row

  The rows had been written before there was a layout, a grid or a final
  netlist. Every pending row was removed.
* The structure check found 15 constant outputs, ``reg_rdata[31:17]``. No
  register is wider than 17 bits, and the interface specification has these
  bits read 0, so they are now listed as allowed constant outputs with that
  reason.
* The crossing check found that the shift-mode entry for the reset pins
  matched nothing that the func entry had not already taken::

     fail reset/rst_core_n#2: rst_core_n, rst_reg_n: matches no crossing that an earlier entry has not taken

  Sign-off searches crossings in func only, since shift mode only shifts the
  chains. The entry was removed.

The run gave 69.3 mW of power from the workload's activity, with every SRAM at
4 mW, and a static drop of 1.58% on VDD, against the 3% limit.

The disturbed run
=================

The layout was rebuilt with the new outline part-way through the run, so the
checks that ran after that point did not all see the layout that the earlier
checks saw. The power and drop checks ran last, and their figures may come
from either layout. The log ends after the drop check,
with no DRC line, no mutant line and no verdict, so DRC was not seen to run.

===================================== ============== ==============
Item                                  Before         After
===================================== ============== ==============
rows in the pending list              20             0
constant outputs listed               0              15
reset crossing entries                func, shift    func
===================================== ============== ==============

What was not checked
====================

The run does not sign off any layout, because it was disturbed. DRC was not
seen and its antenna check has nothing to check, since the kit has no antenna
rules. The second full run on the new layout stands in the run table.
