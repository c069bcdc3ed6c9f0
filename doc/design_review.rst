==========================
Cactus-HCD design review
==========================

The plan was reviewed against the Cactus-HCD requirements before design work
began. A second reading of the plan found two more cases, which changed the
row hash and the budget stop before the RTL was written. Each finding below
has a failing case that was worked through step by step. The fixes are part of
the Cactus-HCD specification. Covering runs are testbench runs selected with
``+test=NAME`` unless another check is named.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Every queue is empty and the scans reach bucket 255 together. Row 0
       bucket 255 holds key K alone (+600, THRESHOLD 500). After the read edge
       every pointer has passed 255 and nothing is queued, so the decode ends
       before K's purity result is registered and the clear pass erases K. The
       same happens when the last peel write leaves K alone.
     - high
     - An in-flight count per row, from candidate or peel read to commit, drop
       or recheck update. The decode ends only when every count is zero.
     - ``peel_end`` (keys in the last buckets of every row, and a cascade whose
       last key is freed by a peel). The pipeline model of the decoder checks
       the end rule.
   * - DR-2
     - The core raises its acknowledge for a read of a counter at 16,000, and a
       core reset acts at the next core edge and clears the acknowledge and the
       read data. The clk_reg synchronizer has already sampled the acknowledge,
       so ``reg_ack`` rises qualifying the reset value, and later falls while
       ``reg_req`` is still high.
     - high
     - The core's command and read-data registers have no reset and load only
       on an access. ``reg_rdata`` comes from clk_reg flops loaded on the
       acknowledge, and ``reg_ack`` falls only after ``reg_req`` has fallen.
       The outcome of an access cut by a reset is specified.
     - ``reset_min`` (a core reset in each core cycle of a read and of a
       write, a register reset and both resets in each register cycle), and
       ``core_reset`` and ``reg_reset`` in mid-traffic.
   * - DR-3
     - Keys K2 (+1024) and K1 (+3) share row 0 bucket b. The bucket looks pure
       for K1 with +1027, K1 is reported with that change and its peel leaves
       0xFC00 in its other buckets. If row 1 finds K1 first the result is +3,
       so the outcome depends on scan order.
     - medium
     - None in the bucket format, which the requirements fix. The limit is
       stated in full, an alias status bit records it, and the reference model
       compares report sets only for traffic without such changes.
     - ``alias`` (a +1024 change beside a +3 change, accepting +3 or +1027 and
       checking the status bit). Random traffic excludes such changes.
   * - DR-4
     - The report FIFO holds 5 reports behind a clock gate enabled by push or
       pop, and ``rpt_ready`` is low. During a core reset nothing pushes or
       pops, the gate stays closed and the pointers keep their state, so 5
       stale reports come out after the reset.
     - medium
     - Every clock-gate wrapper ORs its domain's synchronized reset into the
       enable. Reset synchronizers and handshake flops are never gated.
     - ``core_reset`` (reset with the receiver stalled and reports waiting),
       and the four-state reset simulation of the own checks, which finds no
       unknown control output after the resets in three reset orders.
   * - DR-5
     - A steady prefix has 3,000 descriptors in every epoch. In epoch 1 the
       turnover writes the counts of epoch 0 minus a zeroed forecast, and the
       prefix is reported as +3,000 although nothing changed.
     - medium
     - A forecast-valid count suppresses the reports of the first decode after
       reset. Reports begin with the change of epoch 1.
     - ``core_reset`` (steady traffic over the epochs after a reset, expecting
       no report).
   * - DR-6
     - A decode that would need 9,000 cycles stops at its budget of 8,192, the
       figure prints 8,192 and the throughput goal still passes.
     - low
     - The workload run fails if the budget status bit is ever set, and its
       figure is the longest decode that ended by the end rule.
     - ``workload`` (checks STATUS and DECODE_CYCLES after every decode). A
       planted fault that slows the decode has not been run yet.
   * - DR-7
     - ``wd_in``, 256 of the 266 inputs of a bank, is formed combinationally
       from ``rd_out`` in the write cycle. Registering it would limit the
       stream to one descriptor in three. Operand flops reach ``wd_in`` in
       about 40 ps at FF against 58 ps of hold and uncertainty.
     - medium
     - ``addr_in``, ``ce_in`` and ``we_in`` come from flops and ``wd_in`` stays
       combinational. The SRAM clock arrives early, sized at FF from the
       operand paths, with its setup cost checked at SS. The purity check of a
       written word is not chained behind the lane adder.
     - The run records SRAM clocks one stage ahead and Global-route overflow
       and hold buffers. Each bank clock pin has its own buffer from two
       levels above its nearest leaf, and arrives 3.1 to 17.6 ps before the
       mean of its launching flops at FF, less than the 30 to 45 ps planned.
       Setup and hold are met on the layout of release 1.1 (+88.1 ps at SS,
       +9.0 ps at FF, sixth full sign-off), and hold repair still drives 25
       SRAM inputs from a hold buffer.
   * - DR-8
     - One step of peel-queue depth costs 280 to 360 cells, not 250. Changing
       the depth from 16 to 32 after the outline is fixed at 61,740 um2 gives
       53.7% utilization, and 8 gives 51.2%, so the 52% start is missed.
     - medium
     - The depth is set from the first synthesis, the design is synthesized
       again, and only then is the outline derived.
     - The run record First synthesis and the peel-queue depth, with cells at
       depths 8, 16 and 32 and by unit at 16. Depth 32 was chosen, and the
       floorplan script derives the outline from that netlist. The run record
       Utilization and the outline gives 51.94% once the scan flops are
       counted at their own size.
   * - DR-9
     - The report FIFO was placed in row 1's pin channel, which already holds
       both banks' read-modify-write logic and 1,046 pin escapes.
     - low
     - The FIFO and the report registers sit in the middle band at the centre,
       and the report pins are reached through the channel mouth or over a
       bank on M5.
     - The floorplan check, which runs in CI on every landing on the placed
       design, and the placement picture.
   * - DR-10
     - The outline (about 294 x 210 um) is not a multiple of 40 um, so four
       instances abutted west to east sit at lattice offsets 0, 14, 28 and
       2 um, and three miss their feed points.
     - low
     - The lattice has a fixed phase to the block's origin, and the integration
       notes require every instance origin on the chip's 40 um grid.
     - The power sources of the sign-off configuration at the lattice points,
       which the grid script checks against its straps, and the Cactus-HCD
       integration notes, section Placement.
   * - Second review, case 1 (hash)
     - With the linear H3 hash, keys A, B and C that share a bucket with +512
       each leave every sum at 0 or 512 and a count with low bits 512. The
       bucket decodes to D = A xor B xor C, and h(D) = h(A) xor h(B) xor h(C)
       is that bucket, so D passes every time as a pure false key.
     - high
     - The nonlinear two-round hash. D now passes the hash check for about one
       such bucket in 256, which the specification states as a remaining limit.
     - ``alias`` (three +512 keys in one row 0 bucket whose mixture must not be
       reported). The hash generator checks rank and diffusion, and the
       reference model has the same case under both hashes.
   * - Second review, case 2 (budget stop)
     - A candidate waits for a report slot while ``rpt_ready`` is low when the
       decode reaches its budget. The stop flushes the queues but not the
       waiting candidate, which commits after the clear pass and pushes peels
       into a cleared bank, later the accumulate copy.
     - high
     - A budget stop discards every uncommitted candidate, including one that
       waits for a report slot, and clears the recheck masks and in-flight
       counts before the clear pass.
     - ``budget`` (decodes stopped with ``rpt_ready`` held low, released during
       the clear pass and after it).

Functional ECO 1
================

The change of release 1.2 (Cactus-HCD specification, section Empty buckets and
the finder's bucket) was reviewed in the same way before its RTL patch was
taken into the layout. The review started from the requirements, the
specification, the interface specification and the change plan with its RTL
difference, and worked each case by hand. The rules themselves held: no hazard hole, no second
commit from one bucket and no decode that fails to end by its end rule was
found, and the 768, 3 and 2 bounds followed. The findings concern what the
host is told, the verification and one false premise.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO1-1
     - The interface specification still described release 1.1. STATUS bit 2
       was "a change that is a multiple of 1024", although an empty peel target
       now sets it. "Two reports in one decode" still let a mixed key repeat
       until the budget. "Two peels on one bank" said the order of two peels
       never changes the word, which fails when bucket b holds key X alone and a
       mixed key D also hashes to b: X then D leaves b empty and D is reported
       once, D then X leaves -D and D is reported twice.
     - medium
     - The three sections were rewritten: the alias bit means a word that the
       decode could not resolve, the report bounds are given, and the order
       case is described.
     - Interface specification, sections Alias, Two reports in one decode and
       Two peels on one bank.
   * - ECO1-2
     - Keys 0x819d7c and 0x1b5c56 at +5 and 0x0bdc5e and 0x911d74 at -5 all
       fall into row 1 bucket 119 and cancel to an all-zero word, although none
       of them is a multiple of 1024. Their peels there write nothing and set
       the alias bit, and a key of the set that can only be freed through that
       bucket is never reported. The specification's reason for the empty rule
       ("an empty bucket means the key is not in it") was therefore false.
     - low
     - The reason now names both cases, and the loss is recorded as a limit of
       release 1.2. No RTL change.
     - Specification, sections Empty buckets and the finder's bucket and
       Limits of the decoder.
   * - ECO1-3
     - A mixed key whose buckets in the other rows hold keys that are never
       peeled is reported once, and no empty target or aliased read occurs, so
       STATUS reads 0.
     - low
     - Stated in the specification and in the interface section Alias: the bit
       does not mark every wrong report. Release 1.1 behaves the same.
     - Specification, section Empty buckets and the finder's bucket.
   * - ECO1-4
     - The testbench, the reference model and the Murphi models had not
       followed the change, the report-count bench still expected the flood,
       no bench printed the ECO's figure, and the patch lived only in the build
       folder.
     - medium
     - Patches in ``eco/`` for the RTL, the testbench and the models. The
       workload run builds the false-pure case and prints
       ``false_key_reports``, and the report-count bench asserts the bound.
     - ``workload``, ``make eco1-report-count``, ``make eco1-model-test``, and
       the ECO's sign-off configuration.
   * - ECO1-5
     - The specification still said that the finder's subtraction zeroes the
       bucket, the queue entry had no finder flag, the operation table had only
       the subtraction, and a port-work figure of 2,560 cycles read as a bound
       on the whole decode.
     - low
     - Text corrected.
     - Specification, sections Bucket format and Decoder.
   * - ECO1-6
     - The plan added 105 flops to a frozen layout whose chains were stitched
       by location, without saying how they join the chains.
     - low
     - The ECO stage turns every new register into a scan flop and stitches it
       into the chain just ahead of a register of its own group, on that
       register's clock leaf and scan enable.
     - ``make eco1-own-checks`` (its scan shift through all nine chains
       of the ECO's layout).
   * - ECO1-7
     - Risk, not shown failing: the new path from the SRAM read data through a
       256-input zero test to the same SRAM's write enable, on a layout whose
       read-data paths had 114 to 122 ps of slack at SS, and one more load on
       every read-data net.
     - risk
     - The path is budgeted in the Timing plan, and the ECO record gives its
       worst slack.
     - Sign-off timing of the ECO's layout, func SS.
