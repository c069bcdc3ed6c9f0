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
     - The three sections were rewritten: the alias bit is also set by an
       empty peel target, the report bounds are given, and the order case is
       described.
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

Speed grade at 1.2 GHz
======================

The 1.2 GHz grade (specification, section Speed grade at 1.2 GHz) was reviewed
in the same way, in two readings. The first read the plan of the grade, with
the grade's locked limits and release 1.1's worst paths, and found SG-1 to
SG-4. The second read the specification's section once it was written and
found SG-5 to SG-10. The grade's first layout at 833 ps then met every path
with release 1.2's RTL, so several of the proposed fixes were not needed, and
the table says which.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - The list of groups to close came from release 1.1, although the grade
       builds release 1.2's function. Release 1.2's worst setup is +86.7 ps
       (80.3 ps to gain, not 79) and its read-modify-write +93.9 ps (73.1 ps,
       not 68). The new zero test from ``rd_out`` to ``we_in`` (+96.6 ps, so
       -70.4 ps at 833 ps), the peel queue to the operands (+163.6 ps, so
       -3.4 ps) and the write paths of eight banks from ``op_turnover`` or
       ``op_subtract`` (+102 to +132 ps, so -65 to -36 ps) were missing.
     - medium
     - Release 1.2's routed layout was timed with the grade's constraints
       before the plan was fixed. Every group under 167 ps at 1.0 GHz is
       listed with its worst path, the zero test and the write paths from the
       operation registers among them (2,183 failing endpoints, worst
       -80.3 ps), and the specification's path budgets come from that list.
     - Run record Speed grade at 1.2 GHz, section Release 1.2 read at 833 ps.
       Specification, section Path budgets at 833 ps.
   * - SG-2
     - In row 0 bank 0 the path into the bank (``op_turnover`` to ``wd_in``)
       is -64.8 ps at 833 ps and the path out -22.7 ps. A change of the bank
       clock lead moves slack between them one for one (sum -87.5 ps), and the
       read-modify-write and the zero test, which start and end on the same
       bank clock pin, gain nothing. The lead was 3.1 to 17.6 ps at FF
       against about 33 ps needed, and with every cell of that write path
       swapped to SLVT the gain is about 130 ps against 125 to 135 ps needed.
     - medium
     - The expected RTL change (copies of the operation registers, a faster
       lane adder) was not needed. Synthesis at 833 ps with SLVT beside LVT
       and the flow's own repair closed the SRAM paths: at SS every path into
       ``wd_in`` keeps at least +37.0 ps (the worst is a read-modify-write in
       row 2 bank 1) and the zero test +110.3 ps. The lead is the one the
       clock-tree stage builds for every release, and after the flow's own
       hold repair every bank input keeps at least +12.8 ps at FF.
     - Run record Speed grade at 1.2 GHz, sections First layout at 833 ps and
       Sign-off of the grade's first layout (setup +33.6 ps at SS, hold
       +9.3 ps at FF).
   * - SG-3
     - ``rpt_ready`` to ``u_reports.fill[3]`` (+118.5 ps at 1.0 GHz, so
       -48.5 ps) has about 232 ps from the budget's reference to D, 30 to
       45 ps of it in the modelled driver, and SLVT gains at most about 36 ps,
       leaving about -12 ps. ``pop`` is combinational from ``rpt_ready`` into
       ``fill``, the read pointer, ``rpt_valid`` and the output clock gate,
       and a FIFO moved north stretches ``space`` to the commit stage across
       row 1's pair.
     - low
     - Not needed. With the FIFO where the flow places it, synthesis and the
       repair built the pop logic of SLVT cells, and ``rpt_ready`` into
       ``fill[3]`` keeps +33.6 ps at SS, the grade's worst setup path. The
       report outputs keep +72.8 ps. ``rpt_ready`` was not registered and no
       output register was added.
     - Sign-off slack of the grade's configuration on the ``rpt_*`` budgets
       at SS. The testbench on the grade's RTL, where 11 of 12 runs pass and
       run limits is the case of SG-5.
   * - SG-4
     - ``tb/reset_x_tb.sv`` has a 0.5 ns core half period in its source, the
       long benches were called with a 1 ns period, release 1.2's design file
       gives ``clk_core`` 1.0 ns (sign-off's bench reads its period there),
       and the shift constraints kept ``set_max_delay 1000``. The grade's
       locked limits bound the longest ``set_max_delay`` at 0.833 ns in every
       mode.
     - low
     - The grade has its own design file at 0.833 ns and its own constraints
       for each mode, with every maximum delay at 833 ps. The long benches run
       with the grade's period, and the four-state reset bench runs from a
       copy whose only change is the core half period (0.4165 ns). The reset
       check itself expected ten core cycles a register cycle and failed on
       3,006 ``reg_ack`` samples against 3,590, so it now takes the ratio from
       the harness.
     - Sign-off ``sdc`` and ``bench`` of the grade's configuration
       (``clk_core`` at 0.833 ns). ``make g1200-own-checks``, ``make
       g1200-report-count`` and ``make g1200-epoch-wrap``.
   * - SG-5
     - Sign-off runs every bench run with the period of the design file's
       first clock (0.833 ns). The locked testbench places the timed register
       accesses of run limits on a grid of exactly ten core cycles a
       ``clk_reg`` cycle (``grid_rise`` steps by 10, ``rise_for`` aligns
       modulo 10, the read after the EPOCH_LEN write comes 60 cycles later).
       At 833 ps the ratio is 12.005, and 11.99 in the simulator, whose 1 ps
       step makes the cycle 834 ps. Run limits (seed 6) stops on "timed
       access rose in cycle 99070, not 99074" while the other 11 runs pass,
       and coverage, mutants and gate-level simulation fail with it.
     - high
     - The testbench now runs ``clk_reg`` at the whole number of core
       cycles nearest 10 ns (twelve at 833 ps, 10.008 ns), with the core half
       period rounded to whole picoseconds, and ``grid_rise``, ``rise_for``
       and the read after the EPOCH_LEN write step by that ratio. At 1.0 GHz
       the stimulus is unchanged. Until then the four failing items stood in
       ``tb/pending`` and a copy of the bench at the grade's ratio stood in
       for them.
     - Sign-off ``bench``, ``coverage``, ``mutants`` and ``gatesim`` of the
       grade's configuration. Specification, section Verification plan.
   * - SG-6
     - SLVT launch flops need the upper end of the planned 30 to 45 ps lead
       (``SDFHx1`` clock-to-output at FF 38.2 against 32.5 ps, so about
       40 ps). At 45 ps the lead grows by 29.2 to 41.1 ps at FF and 64 to
       90 ps at SS with the plan's ratio of 2.2, and the write path into row 1
       bank 2 then needs 171 ps against at most 163 ps from SLVT (row 1
       bank 0: 165 against 163). The operand-register group into ``wd_in``
       (-41.0 ps) was missing from the plan's table.
     - high
     - Not needed, because the lead was never grown. The grade keeps the bank
       clocks of the clock-tree stage (a buffer beside each bank pin, one
       stage ahead of its flops), and the flow's hold repair met hold at FF
       with 838 hold buffers. The ``op_turnover`` and ``op_subtract``
       registers of all nine banks are SLVT ``SDFHx4`` and ``op_zero`` is
       LVT. Hold at FF keeps at least +16.9 ps on ``wd_in`` and +12.8 ps on
       every bank input, setup into ``wd_in`` at SS at least +37.0 ps, and no
       copies of the operation registers were needed.
     - Run record Speed grade at 1.2 GHz, section First layout at 833 ps
       (setup into the banks at SS, hold at FF). The lead itself was not
       measured on the grade's layout.
   * - SG-7
     - Moving the report FIFO to the north pins puts two crossings of about
       105 um into the group of the FIFO's clock-gate enables, which is
       already at -41 ps at 833 ps.
     - medium
     - The FIFO was not moved (specification, section Report registers). The
       floorplan gives it no region, as in release 1.2. Placement left the 16
       entries where release 1.2 has them, south of the band east of row 1's
       lone bank, and put ``fill``, the read pointer and ``rpt_valid`` in the
       band below row 1's channel. The FIFO's clock-gate enables keep
       +118.0 ps at SS and ``rpt_ready`` +27.2 ps of hold at FF.
     - Run record Speed grade at 1.2 GHz, section First layout at 833 ps.
       Sign-off slack of the grade's configuration.
   * - SG-8
     - Registering ``rpt_ready`` with a second output register lets the block
       hold 18 reports instead of 17 while ``rpt_ready`` is low (interface
       specification, section Reports stalled during a decode), and the locked
       budget run (seed 10) relies on 17.
     - medium
     - The change was not made (SG-3), so the port behaviour is release
       1.2's. The specification now says that the FIFO shrinks to 15 entries
       if the change is ever made.
     - Runs budget (seed 10) and stalls (seed 2), which pass at 0.833 ns in
       the grade's sign-off.
   * - SG-9
     - The plan started above 52% utilization with no figure. The fixed core
       of 62,926 um2 at 53% leaves 8,214 um2 for cells, and release 1.2's
       synthesis fills 52.17%.
     - medium-low
     - The grade's synthesis at 833 ps has 7,683.3 um2 of cells with its scan
       flops, so the floorplan starts at 52.16% (release 1.1: 51.94%),
       inside the band of 52 +/- 1% that the utilization check holds every
       layout to. The figure is given in the run record. The specification's
       section was not changed for it.
     - The own utilization check on the grade's floorplan (52.16%, pass).
       ``make g1200-check-floorplan`` in CI.
   * - SG-10
     - Grade documents and constraints still said 1 ns or ten core cycles: the
       comment in the grade's shift constraints ("has only 1 ns"), the
       interface specification's ``clk_core`` of 1.0 ns and "with clk_core
       running at 1 GHz", and the specification's "clk_reg is exactly ten
       clk_core cycles". No power or IR figure was given for the grade (about
       76.6 mW and 8.8 mV, 1.26%, when recomputed).
     - low
     - The comment now says 833 ps. The interface specification names the
       grade's clock in its port table (833 ps) and its register handshake
       (1.2 GHz), and the specification's section Verification plan notes
       that the ten-cycle grid holds at 1.0 GHz only. Sign-off of the grade
       measured 76.1 mW on the workload at TT and a static drop of 1.24%
       (8.66 mV), given in the run record.
     - Sign-off ``power`` and ``ir`` of the grade's configuration. Run record
       Speed grade at 1.2 GHz, section Sign-off of the grade's first layout.

Low-power build at 1.0 GHz
==========================

The plan of the low-power build (specification, section Low-power build at
1.0 GHz) was reviewed in the same way before its RTL was written. The review
read the requirements, the plan, the build's proposed locked limits, the power
breakdown of release 1.2 and release 1.2's RTL, tree script and timing records,
and found three faults. The power arithmetic, ``ram_ce`` as a superset of the
chip enable in every kind of cycle (read, write, read-modify-write, turnover,
peel, clear, init, reset, the first cycle after reset and scan capture), the
held SRAM output, scan shift and the ``[frozen]`` table held.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LP-1
     - The plan put the gate on the bank's clock pin. An ``ICGx1`` driving
       the 25 fF pin (about 30 fF with wire) takes 76 ps at FF and 165 ps at
       SS, with a 159 ps output slew, where the ``BUFx6f`` that drives the pin
       in release 1.2 takes 22 ps, 42 ps and 31 ps. The bank clock then
       arrives about 54 ps later at FF. Release 1.2's lead is only 3.1 to
       17.6 ps and the hold slack at ``addr_in`` and ``ce_in`` 11.5 and
       14.9 ps at FF, so those inputs miss hold by about 40 ps, and the slew
       is far over the 60 ps limit. The released tree step also takes the
       SRAM clock pin off and looks for leaf buffers under its net, which
       would now be the gate's output.
     - high
     - The gate drives the bank's own clock buffer, not the pin, and sees
       about 1.4 fF (about 11 ps at FF). The tree step hangs the gate's clock
       pin where the buffer's input hung, two buffers above the nearest leaf
       buffer, and one stage earlier if the lead falls short, as it did on
       the build's first layout (three stages up now). The lead budget
       starts from the measured 3.1 to 17.6 ps.
     - The lead and worst SRAM input hold slack of each bank at FF and the
       gating check of each gate at SS (``make lp-bank-clocks``, in the
       build's run record). Sign-off ``slack`` and ``clocks`` of
       ``cactus_hcd_lp``.
   * - LP-2
     - The locked power table held only the 4 mW adder, and the project's
       configuration could choose the power run. On a run without
       descriptors (``test=reg_reset,seed=4``) the gated banks idle and the
       figure falls to about 43 mW, so the goal would pass with too wide an
       enable, or on a build that gives 56 mW on the real workload.
     - medium
     - The locked limits fix the power run to ``test=workload,seed=1``, mode
       ``func``, corner TT, with no window.
     - The locked ``[power]`` table. Sign-off ``power`` and ``goals`` of
       ``cactus_hcd_lp``.
   * - LP-3
     - The plan allowed a registered superset of the chip enable in case
       the chip enable came too late. It is ``ram_ce``, a flop loaded a
       cycle ahead with about 750 ps for the gate's setup at SS, so it is
       never late. The only earlier signal is the combinational
       ``command``. A gate fed from it opens one edge early, so a single read
       in cycle t gets no edge at the end of t + 1, and the write of a
       read-modify-write, which comes from ``write_next``, is in no
       ``command`` at all.
     - low
     - The gate's enable is the wrapper's ``ce`` (``ram_ce``), with no
       fallback.
     - ``make lp-lockstep`` on every testbench run, which asserts that each
       bank's ``ce_in`` implies its gate's enable, and ``make
       lp-lockstep-bad``, which must fail on a copy gated by ``command``. The
       locked testbench on the build's RTL.

Metal-fix revision
==================

The plan of revisions A0 and A1 (specification, sections Spare-cell array and
Functional ECO 2) was reviewed against the requirements before the spare step
and the fix were written. The review read the requirements and the plan only,
and found four faults. Each fix below is in the plan and in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MF-1
     - The plan took the fix gate by gate from a synthesized netlist of the
       patched RTL. Synthesis folds the rise-only terms into the arbiter's
       request logic, so existing cells of A0 come out as other kinds, some
       of which have no spare. A spare flop has no enable and no reset and
       sits on the ungated tree. Mapped one for one from a netlist in which
       bit 16 sits behind its register group's enable, the spare flop loads
       on every access, and a write of 0x10000 to EPOCH_LEN sets RISE_ONLY.
       The plan's eight gates were also too few: in spare kinds the change
       is two flops and about 13 gates, across at least two clusters.
     - high
     - The patched RTL writes both new registers as ungated flops with an
       explicit load multiplexer and a synchronous reset. The change is a
       gate-level patch against A0's netlist in spare kinds only
       (``a1/eco2.netlist``), mapped onto spares by the ECO stage, and A1's
       final netlist is proved equal to the patched RTL. The timing of the
       chosen point is judged on the spares that the patch uses.
     - Sign-off ``equiv``, ``rtl`` and ``frozen`` of ``cactus_hcd_a1``, and
       ``make a1-equiv-final``. The testbench writes 0x10000 to EPOCH_LEN
       and checks that RISE_ONLY stays clear.
   * - MF-2
     - A run writes THRESHOLD = 0x0001_0040. The next read of THRESHOLD
       returns bit 16 set in A1 and clear in A0, and in the next decode a
       falling key of magnitude 0x40 or more is reported by A0 only. A
       lockstep run on such runs fails by design, and without one nothing
       shows that A1 equals A0 with RISE_ONLY clear.
     - medium
     - The lockstep run of A0's RTL against A1's runs on the runs of A0's
       testbench, with bit 16 of every THRESHOLD write cleared for both
       copies.
     - ``make a1-lockstep`` on all twelve runs, and ``make a1-lockstep-bad``,
       which must fail on a faulty copy.
   * - MF-3
     - In a rise-only decode, key A rises by 1,024 and key B falls by 3 in
       one bucket of row 0. The count is 1,021 and every sum is 0 or 1,021,
       so B reads as pure with +1,021 and is reported. A goal counted
       against the true change would fail on a known limit of the sketch,
       and one counted from the report's field alone would test only the
       gate.
     - medium
     - The specification states what aliasing does under RISE_ONLY, and
       such reports count with the false key reports of ECO 1.
       ``rise_only_falling_reports`` counts the reports with a negative
       change field among decodes that started with RISE_ONLY set, so it
       fails on a wrong gate or on one that follows the live bit instead of
       its sampled copy.
     - The pair +1,024/-3 in an existing run under RISE_ONLY. The locked
       goals ``bench_max_rise_only_falling_reports`` and
       ``bench_min_rise_only_reports``.
   * - MF-4
     - A cluster goes into every 30 um bin that holds logic, and the
       channels between banks touch bins that they do not fill. The middle
       band gives 30 bins and the tiers at least 24 more, so there are at
       least 54 clusters and about 970 cells, against the plan's 40 and 700.
     - low
     - The spare step counts the bins by query on A0's floorplan, the
       specification states the count, and the cell count, area and the
       spare flops' clock load are measured against the 55.0 mW goal.
     - ``make a0-spares`` (count by kind, clusters, utilization before and
       after, reach of each kind). Sign-off ``power`` of ``cactus_hcd_a0``.

Compact derivative
==================

The plan of the compact derivative (specification, section Compact derivative)
was reviewed against the requirements before its floorplan script was written.
The review read the requirements, the plan, the locked limits and the SRAM
abstract, and found three faults. The starting utilization, the pin spans at
their pitches, the strap shares and the feed points (35 VDD and 28 VSS, each on
a strap of its own net) were recomputed and held. Each fix below is in the plan
and in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CD-1
     - In release 1.1, row 1's north channel (x 135.98 to 165.98 um) lies
       wholly over the south gap (131.91 to 203.31 um), so row 1's word
       buses drop straight between the tiers. With the pair centred in the
       compact die, the channel runs from 120.0 to 150.0 um and the gap from
       131.91 to 171.34 um. They overlap by only 18.1 um, so about 40% of
       those nets jog up to 12 um east, through a band with 425 M4 and about
       245 free M6 tracks (903 and 521 in the product) or over bank 1,2. The
       product's last overflow sits on these crossings, on M3, M5 and M7.
       The plan also set the product band's rows (39.4 um) against the
       derivative's bank edges.
     - medium
     - Row 1's north pair is centred on the south gap, with its channel at
       x 136.625 to 166.625 um, 16.6 um east of the die centre, and the
       report pins move with the channel's mouth. The band figures are
       corrected, and the band height is no setting, since
       188.46 - 2 x 84 leaves at most 20.46 um.
     - The first global routing of the compact floorplan with its
       congestion map (run record Compact derivative). Sign-off ``routing``
       of ``cactus_hcd_compact``. ``make compact-check-floorplan``, which
       fails unless row 1's north channel lies over the south gap.
   * - CD-2
     - A1's ``clk_core`` sits on the M5 track at 150.972 um, 17.1 um into
       the south pin span that starts at 133.91 um, with 72 south pins west
       of it. Centred in the compact die it would sit at about 134.99 um,
       1.08 um into the same span, where at most five pins fit west of it.
       The frozen pin-order check against A1's final DEF would fail at the
       first floorplan.
     - medium
     - The south and north pins keep A1's order, with ``clk_core`` in its
       place in that order (x 156.540 um) and no longer at the centre. The
       interface specification and the integration notes give where it
       enters.
     - Sign-off ``frozen`` of ``cactus_hcd_compact`` (ports and pin_order
       against A1's final DEF). The order test of ``make
       compact-check-floorplan``, which ``make compact-check-floorplan-bad``
       must see fail on a copy with two descriptor pins swapped.
   * - CD-3
     - A die of 270.864 x 192.240 um lies on the floorplan's grid, has
       52,071 um2 and a ratio of 1.409, and so passes the area goal and a
       ratio check within 0.01, yet it is 0.66 um wider than the slot. The
       area limit was also 0.12 um2 above 80% of release 1.1's
       65,143.6 um2.
     - low
     - The locked limits add ``die_width_um`` at most 270.2 and
       ``die_height_um`` at most 193.0, and the area goal is 52,114 um2.
       The floorplan script picks the outline against all three.
     - Sign-off ``goals`` of ``cactus_hcd_compact`` (``die_area_um2``,
       ``die_width_um``, ``die_height_um``). The slot test of ``make
       compact-check-floorplan``, which ``make compact-check-floorplan-bad``
       must see fail on a copy a row taller.
