===============
Mutant coverage
===============

Sign-off plants single faults in the RTL and runs the testbench against each
of them. It draws 30 mutants from all the logic and 20 from control logic, and
it needs 26 and 14 of them caught. A draw is fixed by its seed, so the same
seed draws the same mutants after a testbench change.

First run
=========

The first mutant run caught 23 of 30 (76.7%) and 12 of 20 (60%), so both
items failed::

   fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
   fail control: 60 % (at least 70), 12 of 20 caught (1 others proved equivalent, 1 set aside)

Most survivors sat in the decoder's hazard logic (the peel-queue key probe,
``probe_hit``, stuck at 1 or its key compare stuck at 0), in the contract-break
counter's saturation (``contract_breaks != 16'hFFFF``) and in the recheck and
scan-pointer resets of one row. The testbench drove two rows onto the same key
rarely, so the hazard terms were hardly exercised, and no run held the stream
in contract break long enough to saturate the counter.

Fixes
=====

Two runs were added to the testbench. The ``saturate`` run drives back-to-back
bursts until CONTRACT_BREAKS holds at 0xFFFF. The ``hazard`` run has two rows
find the same key 0 to 12 reads apart, so that the second find meets the first
one's commit, broadcast, queue entry or subtraction. With these the second
mutant run caught 24 of 30 and 13 of 20.

The ``hazard`` run then got row-only key pairs. For each row in turn it adds
pairs of keys that share their buckets in the other two rows, so only that row
can tell them apart and every report of the pair rests on that row's own
reads, commits and peels. Half of each row's pairs are held impure until late
recheck reads. The third run caught 28 of 30 and 17 of 20, and both items
pass. The twelve testbench runs take 17.4 s in all.

======================= ========== ========== ==========
Run                     All        Control    Verdict
======================= ========== ========== ==========
first                   23 of 30   12 of 20   fail
saturate and hazard     24 of 30   13 of 20   fail
row-only key pairs      28 of 30   17 of 20   pass
======================= ========== ========== ==========

Second round
============

Five mutants survived the third run of the default draw. We reran that draw
and two more (seeds 2 and 3) with the same testbench before changing it, and
seed 3 missed the bar for all logic::

   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The survivors of the three draws came down to four gaps in the testbench. No
candidate ever waited in purity stage 2 long enough for the commit order or
the bucket compare of the hazard rule to show. A row whose own peels go wrong
was hidden, because the other two rows still finished the decode. No run held
``reg_req`` after ``reg_ack``. Values and timings at their limits (changes of
+32,767, -32,767 and 0x8000, EPOCH_LEN written at a boundary, a status event
in the cycle of its clearing write) were not driven at all.

The testbench got these cases, all inside the existing twelve runs:

* budget: a decode of exactly 17 reports with ``rpt_ready`` low fills the FIFO
  and the output register, so every candidate of the next decode that needs a
  report waits in stage 2. The testbench then opens one slot at a time and
  checks the order at the report port. With row 0 granted last and all three
  rows waiting, round robin must take rows 1, 2 and 0. In a second decode each
  row in turn holds its candidate while the other rows peel keys out of
  buckets 0 and 255 of that row, and the candidate must still take the next
  slot. Then, for each row, a pair of keys that only that row can find
  is decoded twice in a row, deep in the peel queues the first time.
* hazard: for each row, keys that only the row's own subtractions can free,
  added, removed and added again, so that every row subtracts in all three
  copies.
* limits: THRESHOLD lowered to 0 and raised to 0xFFFF during a decode while
  keys that every scan reaches late are still unread, a status event in the
  cycle of its clearing write, and EPOCH_LEN written 4 cycles before one
  boundary and 6 cycles after the next.
* saturate: changes of +32,767 and -32,767, and of 0x8000, which is never
  reported, not even at THRESHOLD 0, and sets the alias bit.
* core_reset: ``scan_en`` raised during a decode and followed by both resets.
* reg_reset: a host that holds ``reg_req`` for one to three register cycles
  after ``reg_ack``.

Every new check was seen to fail on a copy of the RTL with the fault it aims
at (the round-robin pointer held, the stage 2 bucket never loaded or its
compare stuck at 1, THRESHOLD sampled in every cycle, a clearing write that
wins over the event, an epoch one cycle long, ``reg_ack`` dropped with the
request still high, the peel operand of one row cleared). The twelve runs
take 16.3 s one after the other on a loaded machine (15.0 s of processor
time), and sign-off's bench check measured 20.7 s of simulation. Coverage stays at 100% of
lines (505) and branches (223).

=========== ====================== ====================== ======================
Draw        Before                 After                  Verdict after
=========== ====================== ====================== ======================
default     28 of 30, 17 of 20     29 of 30, 18 of 20     pass
seed 2      26 of 30, 17 of 20     27 of 30, 17 of 20     pass
seed 3      25 of 30, 19 of 20     27 of 30, 19 of 20     pass
=========== ====================== ====================== ======================

Each cell gives all logic, then control logic. The bars are 26 of 30 and 14
of 20. Seed 3 failed before (25 of 30).

Third round
===========

The two real gaps of the second round, 2:26 (one entry of row 0's peel queue
always marked occupied) and 3:25 (bit 19 of row 2's peel operand in copy 2
stuck at 1), hid for the same reason. A key that the faulty row drops or
leaves impure is still found by another row, and the report set stays the
same. We closed them with keys that only one row can ever find.

Two keys with the same bucket in all three rows (a full pair) are never
pure, so they stay in the sketch for the whole decode. A key that shares the
pair's buckets in two rows can then only be found by the third row. Full
pairs are too rare for the testbench to find by trial, so
``model/find_key_sets.py`` searches all 2^24 keys with the row hash, builds
the sets around them, and checks that every planned decode peels to exactly
the expected keys in 200 random orders, with no bucket ever looking pure for
a key that it does not hold alone. It writes ``tests/cases/row_only_keys.txt``,
and with ``--package`` it turns that file into the bench package
``tb/hcd_tb_keys_pkg.sv``. A reference model test keeps the two in step and
checks the sets again. The checker of the script fails on a set that lost
one key of a full pair, and on a change of 1024.

The ``hazard`` run got ten more epochs, still one of the twelve runs:

* three sticky sets, one per row, each added and removed again. A set has a
  full pair and 32 keys that only its row can find, one for every peel-queue
  entry. Both decodes commit the keys in the same order, so in the second one
  every entry still holds the key that the row is about to find. An entry
  that stays marked occupied drops that key.
* the two-step set over three epochs and its removal. Each row has three keys
  that only it can find, and each of them shares its bucket with two blockers
  that the other rows find at once. The row frees its key only when it has
  subtracted both blockers exactly. The six blockers of a row take every key
  bit at both values, so a peel operand bit stuck at 0 or 1 in any copy
  leaves a key impure.

Every new check was seen to fail on a copy of the RTL with a fault. The hazard
run went from 2.3 s to 3.6 s, and the twelve runs take 17.3 s one after the
other. Sign-off's bench check, with five runs side by side on a machine at a
load of about ten, added up 31.5 s of run time (20.7 s in the second round).
Coverage stays at 100% of lines (505) and branches (223).

=============================================== ===========================================
Fault in a copy of the RTL                      Hazard run
=============================================== ===========================================
row 0 queue entry 7 always occupied (as 2:26)   missing report in the removal of sticky set 0
row 1 queue entry 0 always occupied             missing report, sticky set 1
row 2 queue entry 31 always occupied            missing report, sticky set 2
row 2 copy 2 operand bit 19 stuck at 1 (3:25)   missing report, third two-step decode
row 0 copy 1 operand bit 5 stuck at 0           missing reports, two-step decodes
row 1 copy 0 operand bit 23 stuck at 1          ten errors, two-step decodes
=============================================== ===========================================

For the survivors that look harmless we wrote module-level proofs with SBY, in
which the module is compared with a copy changed by a patch, from a start of
zeros (``make mutant-proofs``, outside CI):

* 2:17, the turnover flag of a bank read inverted. The SRAM is cut out and
  both banks get the same read data. Proved with abc pdr in 40 s: the SRAM
  enable agrees in every cycle, write enable and address agree whenever the
  SRAM is enabled, and write data agree whenever it writes. The bank has no
  other output, so the two banks are equal at their ports. The same miter
  fails at once on a copy that stores the flag plainly and reads it inverted.
* 0:91 and 2:103, the reset term of one peel-queue entry's clock gate stuck
  at 0. With pops only while the queue holds an entry, as the row issues them,
  ``empty``, ``ready`` and ``probe_hit`` must agree in every cycle and the
  head while the queue is not empty. The miter also asserts helper
  invariants: pointers, flags and the other entries agree, and the changed
  entry differs only before its first push after a reset, while neither
  pointer has passed it. For entry 9 the base case (yices) passed 8 solver
  steps and the induction had no answer after 30 minutes, so it is undecided.
  Two pdr runs, with and without the helper invariants, were stopped
  without an answer after about nine minutes each. Entry 24 was not run. Without the pop
  assumption the miter fails within two steps.
* 2:105, the same fault in report FIFO entry 7. This one does change a port
  of the FIFO. After a reset that loads the entry in the original only, and a
  second reset while the FIFO is empty with its read pointer on entry 7, the
  output register takes the entry and ``rpt_data`` differs while ``rpt_valid``
  is low. The specification leaves ``rpt_data`` open while ``rpt_valid`` is
  low, so no test may check it. With ``scan_en`` free it also shows in scan
  mode, which sign-off holds off.

=========== ====================== ====================== ======================
Draw        Before                 After                  Survivors after
=========== ====================== ====================== ======================
default     29 of 30, 18 of 20     30 of 30, 18 of 20     91, 96
seed 2      27 of 30, 17 of 20     28 of 30, 17 of 20     7, 17, 103, 105, 108
seed 3      27 of 30, 19 of 20     29 of 30, 19 of 20     2, 90
=========== ====================== ====================== ======================

As before, each cell gives all logic, then control logic.

Survivors
=========

The table lists every survivor of the three draws before the second round,
by draw and number, and what answers it now. "No effect" means that we found
no input sequence allowed by the specification that shows the mutant at a
port. Only 2:17 is proved.

============= ================================================ ======================================================
Mutant        Change                                           Answer
============= ================================================ ======================================================
0: 12         the commit's round-robin pointer never moves     caught (budget): three rows wait, row 0 was granted
                                                               last, and the slots must go to rows 1, 2 and 0
0: 107        stage 2 of row 1's purity check never loads its  caught (budget): the waiting candidate of row 1 is
              bucket                                           dropped when a peel writes bucket 255
0: 96         the epoch tag of the reports is loaded in every  no effect, unproved. The tag is read only by commits,
              cycle but the decode start                       which happen only while a decode runs, and EPOCH_COUNT
                                                               cannot change then: the turnover, the decode budget
                                                               and the clear pass end 8,960 cycles after a boundary
                                                               at the latest, and the next boundary is at least
                                                               16,384 cycles away
0: 3, 3: 27   the held occupancy of one entry of row 1's peel  caught (hazard): the entry toggles while idle, so it
              queue inverted (entry 26, entry 12)              is marked occupied in the removal of sticky set 1 and
                                                               drops the key of its commit number. The earlier record
                                                               read these as a popped entry that stays marked
0: 91, 2: 103 the reset term of one peel-queue entry's clock   undecided. The module proof under the row's pop rule
              gate stuck at 0 (row 2 entry 9, row 1 entry 24)  had not finished (see third round). The entry words
                                                               have no reset and are read only after a push
2: 105        the same for report FIFO entry 7                 unproved. It changes ``rpt_data`` only while
                                                               ``rpt_valid`` is low, after a second core reset, which
                                                               the specification leaves open
2: 23         the bucket compare of row 1's stage 2 stuck at 1 caught (budget), as 107
2: 26         one entry of row 0's peel queue always marked    caught (hazard): sticky set 0, shown for entry 7 and
              occupied                                         for entries 0 and 31 of the other rows
2: 7          row 1 signals the end of its turnover one bucket no effect, unproved: row 2's turnover starts one cycle
              early                                            after row 1's, and the decode waits for row 2. The
                                                               row's own output changes, so only a proof over the
                                                               sketch could settle it
2: 17         the operand flag of row 0's copy 0 inverted      proved equal at the bank's SRAM pins (third round)
2: 108        EPOCH_COUNT bit 8 stuck at 0                     needs 256 epochs. The epoch-wrap bench fails on it
                                                               (shown on a copy of the RTL with the fault)
3: 13         ``reg_ack`` falls while ``reg_req`` is still     caught (reg_reset): the slow host
              high
3: 17         row 0's init pass starts at bucket 64            caught (core_reset): after ``scan_en`` and both resets
                                                               in mid-traffic, buckets 0 to 63 keep old words
3: 2          DECODE_REPORTS bit 11 stuck at 0                 needs 2,048 reports in one decode, while a clean
                                                               decode of 256 buckets a row holds about 200 keys
3: 25         bit 19 of row 2's peel operand in copy 2 stuck   caught (hazard): the third two-step decode
              at 1
3: 90         row 2's candidate read stages are not cleared    no effect, unproved: the stages shift in zeros while
              when no decode runs                              no decode runs, and the purity stages are flushed. The
                                                               row's outputs can differ for two cycles after a reset,
                                                               so a proof would have to cover the sketch
============= ================================================ ======================================================

What is left
============

Nine survivors remain over the three draws. One of them, 2:17, is proved
equal at the module level but still counts, because sign-off's proof of the
whole design stays undecided. Of the rest, 0:91 and 2:103 are undecided at
the module level, 2:105 differs only while ``rpt_valid`` is low, 0:96, 2:7
and 3:90 have no effect that we could find, and 3:2 and 2:108 need far longer
runs. Every draw passes both bars.

The epoch-wrap bench runs as ``make epoch-wrap``, in CI as well. Neither the
gate-level runs nor the four-state runs were repeated with the new cases, and
the module proofs are not part of CI. The sticky sets rest on the decode
committing a set in the same order when it is added and when it is removed.
If a change breaks that, the sets no longer meet the entries they aim at and
the hazard run still passes, so the faults in the table above should be
planted again after such a change. The commit-order checks and the timed
register accesses rest on the decode starting 516 cycles after the first slot
of an epoch and on ``clk_reg`` being exactly ten core cycles, so a change in
either makes those checks fail rather than pass unseen.

Fourth round
============

This round answers the nine survivors of the list above. Seven of them are
now proved at the module level, two of them only at the interface, and the
two long counters are caught by long benches of their own. No RTL was
changed. Every proof runs from a start of zeros, as sign-off's own proofs do,
and every bench was seen to fail on a copy of the RTL with the mutant.

Proofs
------

The peel-queue proofs of the third round were undecided because the solvers
had to find, bit by bit, that the two copies of every untouched entry hold
the same word. We now run ABC's signal correspondence (``scorr``) before
``pdr``. It merges the registers that are equal in both copies by induction,
and the rest is small enough for ``pdr``. The same miter and helper
invariants as before then close in 12 s for entry 9 and 13 s for entry 24.
Plain ``pdr`` on the same miter was stopped again after 15 minutes without
an answer.

For the mutants that sit in a larger module we cut the miter down to the
logic that the changed register can reach. The environment of the cut is
stated as a rule in the miter, taken from the specification, and the miter
builds the free inputs under that rule rather than assuming it, so that
``scorr`` can use it. Each rule is listed with its mutant below. Where the
cone stops inside a module, the miter's comment gives the closing argument:
the changed register has no reader outside the cone.

* 2:7, row 1's turnover flag one bucket early. The miter holds both sketches
  and checks that the decode start agrees in every cycle. The flag is read
  only into ``turnover_seen`` and that only into the decode start, so equal
  starts leave the sketches equal. Rules: rows 1 and 2 see the epoch marker
  one and two cycles after row 0 (specification, Data flow: row r taps stage
  r + 1), and no marker arrives while a turnover runs (Epochs and passes:
  512 cycles of turnover in an epoch of at least 16,384). The banks are left
  free, since they are outside the cone.
* 3:90, row 2's candidate read stages not cleared. The stages are read only
  by purity stage 1, so the miter checks ``stage1_valid`` and
  ``alias_found`` of both rows. ``candidate_present`` is cut in both rows and
  driven from one signal, because its other terms are row state that both
  rows share while stage 1 agrees. Rules: ``decode_active`` is low in the
  cycle after a core reset, since it is a flop of the sketch with a
  synchronous reset, and never rises in the cycle after it fell, since the
  clear pass and the next boundary's turnover lie between two decodes. The
  banks return the same free data in both rows.
* 0:96, the epoch tag loaded in every cycle but the decode start. The rows
  are cut out and return the same free outputs in both sketches, and the
  miter checks that their inputs agree. The sketches then agree at every
  output, and ``rpt_word`` agrees whenever ``rpt_push`` is high. Rules:
  EPOCH_COUNT holds from the cycle before a decode start to the end of the
  decode (Epoch budget: the decode starts at least 512 cycles after a
  boundary and every pass ends 8,960 cycles after it at the latest, within
  16,384), and ``scan_en`` is low. A second proof, ``report_fifo_word``,
  shows that a report FIFO whose push data differs only in cycles without a
  push is equal at ``space``, at ``rpt_valid``, and at ``rpt_data`` while
  ``rpt_valid`` is high.
* 2:105, report FIFO entry 7 blind to reset. The old run, now the ``ports``
  task, still finds the difference at ``rpt_data`` (step 41). The new
  ``interface`` task compares ``rpt_data`` only while ``rpt_valid`` is high
  and passes.

0:96 and 2:105 are therefore equal only at the interface. Both do change
``rpt_data`` while ``rpt_valid`` is low after a core reset, because every FIFO
entry and the output register load during the reset. A bounded run of the
sketch and FIFO together finds this for 0:96 at step 6. The interface
specification now says, in its section Reports, that ``rpt_data`` is
undefined while ``rpt_valid`` is low and must not be sampled, so no test may
tell these mutants apart. The two FIFO proofs and the peel-queue proofs
carry their helper invariants in the assertion, so they are proved with it.

============================== ====== ============================ ======= =====================================
Make target                    Draw   Engine                       Time    Result
============================== ====== ============================ ======= =====================================
``proof-peel_queue_gate``      0:91   abc scorr, pdr (two tasks)   14 s    PASS, entry 9 and entry 24
                               2:103
``proof-report_fifo_gate``     2:105  abc pdr; smtbmc z3, depth 6  54 s    ``ports`` FAIL as expected (step 41),
                                                                           ``interface`` PASS
``proof-bank_turnover_flag``   2:17   abc pdr                      48 s    PASS
``proof-row_turnover_end``     2:7    abc scorr, pdr               25 s    PASS, frame 317
``proof-row_candidate_clear``  3:90   abc scorr, pdr               3.5 s   PASS
``proof-epoch_tag_load``       0:96   abc scorr, pdr               1.9 s   PASS
``proof-report_fifo_word``     0:96   smtbmc z3, depth 6           2.9 s   PASS
============================== ====== ============================ ======= =====================================

``make mutant-proofs`` runs all seven, about 2.5 minutes one after the other
on two cores. The times are those of the make targets with
``BUILD=build/verif11/mk``, each with the copy, the patch and the model build.

Every miter was also run on a case that must fail, to show that its rules
leave the difference reachable:

======================================================== ==================================
Case                                                     Result
======================================================== ==================================
peel queue, entry 9 or 24 never loads on a push          FAIL at step 20 (entry 9), 50 (24)
peel queue, pops while empty allowed                     FAIL at step 2
sketch, row 1's turnover flag never set                  FAIL at step 517
row 2, ``decode_active`` may rise right after it fell    FAIL at step 5
sketch, EPOCH_COUNT free during a decode                 FAIL at step 2
FIFO ``interface`` task, entry 7 never loads on a push   FAIL at step 15 (bounded run)
======================================================== ==================================

Long benches
------------

3:2 needs 2,048 reports in one decode. A decode that finds every key once
cannot get there: each commit empties the bucket it was found in, and an
empty bucket stays empty while the peels only remove keys that it holds, so
three rows of 256 buckets allow at most 768 commits. The false-pure case of
the specification (Limits of the decoder) does get there. Three keys that
share their bucket in all three rows, each changed by +512, read as pure for
their xor wherever the xor hashes back to that bucket. Peeling the xor
empties the bucket and leaves its negation, pure at -1536, in the xor's empty
buckets of the other two rows, and peeling that restores the first bucket.
The decode then reports the xor at +1536 and -1536 until its budget stops it,
about once in 17 cycles for each such loop. The reference model gives the same,
4,096 peels of one xor key before its peel limit.

``tb/report_count_tb.sv`` (``make report-count``) drives six such loops, found
by a search of all 2^24 keys with the row hash, into epoch 1 and checks the
decode of epoch 2. It checks the shape of its key set against the hash at
time 0, every report (one of the six xor keys, +1536 or -1536, epoch field
1), at least 2,048 reports, DECODE_REPORTS and DECODE_PEELS equal to the
reports seen, DECODE_CYCLES of a budget stop and the budget bit alone in
STATUS::

   note cycle 58905: 2659 reports
   note DECODE_REPORTS 2659
   note DECODE_CYCLES 8195
   BENCH PASS

On a copy of the RTL whose ``decode_reports[11]`` reads 0 at every reader::

   note DECODE_REPORTS 611
   BENCH FAIL cycle 58962: DECODE_REPORTS reads 611, 2659 reports seen

The run takes 0.36 s (59,000 cycles) after a build of 40 to 100 s on one
thread. It also passes in the four-state simulator, in 1.0 s.

Note that these repeated reports go further than the interface
specification allows. Its section Two reports in one decode, and the
specification's section Reports, say that a key is reported at most once per
decode unless a change is a multiple of 1024. The loops above repeat a key
about 480 times with changes of 512, and STATUS bit 2 stays clear. The RTL
and the reference model agree, so the documents need the false-pure case
added. That is left to the owners of those documents.

2:108, EPOCH_COUNT bit 8 stuck at 0, is caught by ``make epoch-wrap``. On a
copy whose ``epoch_count[8]`` reads 0 in the counter and at the sketch and
register file, it fails with four errors, the first one::

   BENCH FAIL cycle 60525 (60525000): EPOCH_COUNT reads feff, expected ffff

The real RTL passes in 0.99 s after a build of about 97 s on one thread.

Both mutant copies are run by pointing the bench at them, for example::

   make report-count BUILD=build/verif11/count_m3_2 BENCH_RTL="build/verif11/rtl_m3_2/hcd_pkg.sv ..."

with the twenty RTL files of ``design.json`` copied into that folder and the
one register changed there.

Four-state runs
---------------

The twelve testbench runs, with every case added in the second and third
rounds, were run again in the four-state simulator (``make bench4``, from
unknowns, two cores). All twelve pass, in 19.1 s:

============ ======= ======== ============ ======= ========
Run          Result  Time     Run          Result  Time
============ ======= ======== ============ ======= ========
workload     pass    1.02 s   epoch_len    pass    1.15 s
stalls       pass    1.03 s   peel_end     pass    2.22 s
core_reset   pass    0.92 s   alias        pass    0.90 s
reg_reset    pass    0.53 s   budget       pass    2.49 s
reset_min    pass    0.52 s   saturate     pass    1.59 s
limits       pass    1.15 s   hazard       pass    5.09 s
============ ======= ======== ============ ======= ========

What is left now
----------------

Of the nine survivors, 0:91, 2:103, 2:7, 2:17 and 3:90 are proved equal at
the module level, 0:96 and 2:105 are proved equal at the interface, and 3:2
and 2:108 are caught by ``make report-count`` and ``make epoch-wrap``. They
all still count as survivors in sign-off's draws, whose bench is the twelve
runs and whose proof of the whole design stays undecided. Sign-off's mutants
check and the gate-level runs were not repeated, since no RTL and no
testbench run changed. The proofs rest on the rules stated in their miters,
which are read from the specification and not proved here, and the narrow
miters of 2:7 and 3:90 rest on the closing argument in their comments.

Release 1.2
===========

Functional ECO 1 adds two rules to the decoder (specification, Empty buckets
and the finder's bucket). A peel that reads an all-zero word writes nothing
and sets the bank's ``empty_peel`` flag, and the row that found a key clears
its bucket instead of subtracting from it. The commit tells each row whether
the key is its own (``broadcast_row``), and the peel queue keeps that flag
with the entry (``push_own``, ``head_own``, entry word of 49 bits). The RTL,
testbench and proof cases of release 1.1 stay frozen, and ``make eco1-src``
applies the patches in ``eco/`` to a copy under ``build/eco1``.

Draws
-----

We ran sign-off's mutant check on the patched RTL with the patched
testbench (``signoff/cactus_hcd_eco1.toml``) for the default draw and for
seeds 2 and 3, with four jobs each, for example::

   signoff run signoff/cactus_hcd_eco1.toml --only mutants --seed 2 -j 4 --out build/signoff/eco1-mutants-seed2

All three draws pass both bars. The counts are the same as those of release
1.1 after its third round, and so are the survivors. Seed 2 gave::

   pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

=========== ============ ============ ======================== ============
Draw        All          Control      Survivors                Check time
=========== ============ ============ ======================== ============
default     30 of 30     18 of 20     91, 97                   317 s
seed 2      28 of 30     17 of 20     7, 17, 104, 106, 109     399 s
seed 3      29 of 30     19 of 20     2, 90                    367 s
=========== ============ ============ ======================== ============

The default draw set aside one mutant in each part by rule, and seed 3 had
one proved equivalent (the reset value of row 1's ``turnover_second``). Some
control mutants are numbered one higher than in release 1.1, so 0:96 is now
0:97, and 2:103, 2:105 and 2:108 are now 2:104, 2:106 and 2:109.

Four of the drawn mutants sit in lines that the ECO added or changed, and
the testbench caught all of them:

========= ============================================================ ===========
Mutant    Change                                                       Caught by
========= ============================================================ ===========
0: 93     write enable of row 0's copy 2 at the SRAM stuck at 1        workload
0: 100    ``read_empty`` of row 2's copy 2 inverted                    alias
2: 92     ``bank_subtract`` of row 0's copy 0 inverted                 reset_min
3: 27     ``peel_present`` inverted in row 1's ``bank_subtract``       reset_min
========= ============================================================ ===========

No survivor touches ``empty_peel``, ``skip_write``, ``head_own`` or
``broadcast_row``, so the testbench needs no new case for them.

Survivors
---------

Every survivor is the same change in the same logic as one of release 1.1,
and keeps that answer. Only 3:2 has a new one.

========= ============ ============================================ ==========================================
Mutant    Release 1.1  Change                                       Answer on the patched RTL
========= ============ ============================================ ==========================================
0: 91     0: 91        reset term of row 2's peel-queue entry 9     proved, ``peel_queue_gate`` (entry 9)
                       clock gate stuck at 0
2: 104    2: 103       the same for row 1's entry 24                proved, ``peel_queue_gate`` (entry 24)
0: 97     0: 96        epoch tag loaded in every cycle but the      proved at the interface,
                       decode start                                 ``epoch_tag_load`` and ``report_fifo_word``
2: 106    2: 105       the same gate fault in report FIFO entry 7   proved at the interface,
                                                                    ``report_fifo_gate`` (``interface``)
2: 7      2: 7         row 1 ends its turnover one bucket early     proved, ``row_turnover_end``
2: 17     2: 17        turnover flag of row 0's copy 0 inverted     proved, ``bank_turnover_flag``
3: 90     3: 90        row 2's candidate read stages not cleared    proved, ``row_candidate_clear``
2: 109    2: 108       EPOCH_COUNT bit 8 stuck at 0                 caught by ``make epoch-wrap``
3: 2      3: 2         DECODE_REPORTS bit 11 stuck at 0             no effect under the ECO's commit bound,
                                                                    unproved
========= ============ ============================================ ==========================================

Proof cases
-----------

``eco/proofs.patch`` brings the cases in ``build/eco1/proofs`` to the
patched RTL. Each proof means the same as in release 1.1.

====================== ==========================================================================
Case                   Change
====================== ==========================================================================
peel_queue_gate        ``push_own`` is a free input of the miter, the same for both queues. The
                       head compare takes 49 bits with ``head_own``, and the helper invariant
                       compares ``entry_own`` with the other fields. The mutant patch is made
                       against the patched ``hcd_peel_queue.sv``.
epoch_tag_load         The stub rows take ``broadcast_own``, which joins the row inputs that the
                       miter compares. The mutant patch is moved to line 101.
bank_turnover_flag     The miter also compares ``empty_peel``, so the two banks are still
                       compared at every output. The mutant patch is moved by one line.
row_turnover_end       The mutant patch is made against the patched sketch and row.
row_candidate_clear    ``broadcast_own`` is a free input, the same for both rows. The mutant
                       patch is made against the patched row.
====================== ==========================================================================

The report FIFO is not changed by the ECO, so ``report_fifo_gate`` and
``report_fifo_word`` run unchanged.

We ran the two cases of the default draw first and then the other five with
``ECO1_PROOFS`` given on the command line, one name at a time. ``make
eco1-mutant-proofs`` now runs all seven, and ``make signoff`` runs it. The times are those of the make targets with the copy, the patch and
the model build, on four cores of a machine at a load of about 13. Where a
target ran twice, both times are given.

============================== ========= ============================ =========== =====================================
Make target                    Draw      Engine                       Time        Result
============================== ========= ============================ =========== =====================================
``eco1-mutant-proofs``         0:91      abc scorr, pdr               15.5 s,     PASS, entry 9 and entry 24,
(default list)                 2:104                                  17.0 s      and ``epoch_tag_load``
                               0:97
``peel_queue_gate``            0:91      abc scorr, pdr (two tasks)   16.7 s      PASS, entry 9 and entry 24
                               2:104
``epoch_tag_load``             0:97      abc scorr, pdr               2.7 s       PASS
``report_fifo_word``           0:97      smtbmc z3, depth 6           3.7 s,      PASS
                                                                      3.8 s
``report_fifo_gate``           2:106     abc pdr; smtbmc z3, depth 6  47 s,       ``ports`` FAIL as expected (step 35,
                                                                      55 s        then 21), ``interface`` PASS
``bank_turnover_flag``         2:17      abc pdr                      52 s,       PASS
                                                                      59 s
``row_turnover_end``           2:7       abc scorr, pdr               31 s,       PASS
                                                                      89 s
``row_candidate_clear``        3:90      abc scorr, pdr               4.5 s,      PASS
                                                                      4.9 s
============================== ========= ============================ =========== =====================================

Every changed miter was run on a copy that must fail, as in release 1.1.
Three of the cases aim at the new ports.

=========================================================== ==================================
Case                                                        Result
=========================================================== ==================================
peel queue, entry 9 or 24 never loads on a push             FAIL at step 24 (entry 9), 50 (24)
peel queue, pops while empty allowed                        FAIL at step 2
peel queue, own flag of entry 9 or 24 never stored          FAIL at step 20 (entry 9), 50 (24)
the same, with ``entry_own`` left out of the invariant      FAIL at step 22 (entry 9), 106 (24)
sketch, EPOCH_COUNT free during a decode                    FAIL at step 2
sketch, row 0's ``broadcast_own`` taken from row 1's bit    FAIL at step 3
bank, flag stored plainly and read inverted                 FAIL at step 2
bank, ``empty_peel`` set by any write over an empty word    FAIL at step 2
sketch, row 1's turnover flag never set                     FAIL at step 517
row 2, ``decode_active`` may rise right after it fell       FAIL at step 5
=========================================================== ==================================

In the fourth case only the port compare is left to see the fault, and the
trace ends with the head on entry 9 and ``head_own`` at 1 in the original
and 0 in the copy.

DECODE_REPORTS bit 11
---------------------

In release 1.1, 3:2 was caught by the report-count bench, whose false-pure
loops repeated a key until the decode budget and gave 2,659 reports. The ECO
removes these loops. The finder clears its bucket, a peel never writes an
empty word, and each bucket of each row gives at most one commit per decode,
which bounds a decode at 768 commits. DECODE_REPORTS counts reports, and
every report is a commit, so the counter stays below 2,048 and bit 11 is
never set. The patched bench (``make eco1-report-count``) now checks that
each loop key is reported once per decode::

   note cycle 50712: DECODE_REPORTS 6
   note cycle 50832: DECODE_CYCLES 280
   BENCH PASS

3:2 therefore has no effect on the patched RTL, and no bench can catch it.
This rests on the bound in the specification, which is argued there but not
proved.

What was run
------------

``make epoch-wrap`` was run on the patched RTL and testbench (the bench
folder and source lists given on the command line) and passes in 1.53 s,
after a build of 77 s on four threads. ``make eco1-epoch-wrap`` runs it so,
and ``make signoff`` runs it too. ``make eco1-report-count`` passes in
0.71 s. The copy of the RTL with 2:109 was not built again, because the
ECO changes neither the epoch counter nor the register file. The failing
case of the ``interface`` task of ``report_fifo_gate`` was not run again,
since neither that case nor the FIFO changed.

The gate-level and four-state runs were not repeated. Sign-off's proof of
the whole design stays undecided, so all nine survivors still count in its
draws. The module proofs are not part of CI, and they rest on the rules
stated in their miters, as in release 1.1.

The 1.2 GHz grade
=================

The grade's RTL is release 1.2's, so its mutants are the same. Its draws
could only be judged once the testbench ran ``clk_reg`` at a whole number of
core cycles. We then ran sign-off's mutant check on the grade's configuration
(``signoff/cactus_hcd_1200.toml``, 833 ps) for the default draw and seeds 2
and 3, each with its own folder, for example::

   signoff run signoff/cactus_hcd_1200.toml --only mutants --seed 2 -j 3 --out build/signoff/g1200-i20-mutants-seed2

=========== ============ ============ ======================== ============
Draw        All          Control      Survivors                Check time
=========== ============ ============ ======================== ============
default     29 of 30     18 of 20     18, 91, 97               428 s
seed 2      28 of 30     17 of 20     7, 17, 104, 106, 109     436 s
seed 3      29 of 30     19 of 20     2, 90                    374 s
=========== ============ ============ ======================== ============

Seeds 2 and 3 give the counts and survivors of release 1.2, and keep their
answers. The default draw set aside one mutant in each part by rule, proved
one control mutant equivalent, and has one survivor more than on release
1.2: 0:18, where row 2's bit of ``turnover_seen`` enters the OR with the
rows' turnover ends inverted (``hcd_sketch.sv``, line 96 of the patched
RTL). Release 1.2's release run caught it in run ``epoch_len``.

Mutant 0:18
-----------

Read from the RTL, with the bit inverted row 2's flag toggles in every cycle
until the next decode start. When rows 0 and 1 have ended their turnover and
the flag happens to be high, the decode starts one cycle before row 2's
turnover ends. Whether that happens depends on the parity of the cycle count
since the last start, so it moves with the epoch lengths and the reset timing
of a run. We built the bench on a copy of the grade's RTL with the mutant and
ran the twelve runs at both periods::

   1 ns     epoch_len  BENCH FAIL cycle 99266 (99266000): report of key 34bb76 change -860 for epoch field 2, which has no decode
   0.833 ns all twelve BENCH PASS

At 1 ns the run ends just after an epoch boundary, and one report of the
decode that starts there leaves before the bench stops, for an epoch that the
bench has not decoded. Its notes before that equal those of release 1.2's
release run. At 833 ps the mutant's log of ``epoch_len`` equals the grade's
sign-off log line for line, apart from the simulator's closing report, and
the run ends in cycle 99,306, 40 cycles later than at 1 ns. No run at 833 ps
meets an early start where its checks look, and the testbench is locked, so
the answer is a module proof. The case ``decode_start_rule`` cuts the rows out of the sketch, as
``epoch_tag_load`` does, and gives their ``turnover_done`` free. A
reference register collects the three turnover ends since the last start or
reset, and the miter asserts that ``decode_start`` equals its AND and that
``decode_busy`` rises only in the cycle after a start (specification,
section Epochs and passes). Its ``design`` task proves this on the grade's
sketch, and its ``mutant`` task, on the copy made by
``decode_start_rule.patch``, must fail:

=================== ================ =============================================
Task                Engine           Result
=================== ================ =============================================
design              abc pdr          PASS, proved in 0.03 s
mutant              abc pdr          FAIL as expected, at step 1
=================== ================ =============================================

``make g1200-mutant-proofs`` runs release 1.2's seven cases and this one on
the grade's copy under ``build/g1200``. All passed in 2 min 17 s, and ``make
signoff`` runs it. The long benches that answer 2:109 and 3:2
(``g1200-epoch-wrap``, ``g1200-report-count``) run at 833 ps in ``make
signoff`` too. Sign-off's own draw still counts 0:18 as a survivor, since the
bench passes, and the default draw passes both bars with it.

The bench runs on the mutant copy were made once, by hand in a scratch
folder, and no make target repeats them. The decode start rule rests on the
rows' ``turnover_done`` being free, so it says nothing about when a row ends
its turnover, which ``row_turnover_end`` covers for row 1.

The low-power build
===================

Sign-off's default draw on the low-power build's RTL (release 1.2's with
``lp/design.patch``) catches all 30 of 30 and 17 of 20 control mutants, the
same on the working runs and the record run. The new lines of the patch move
the draw, so its numbers are not release 1.2's:

========= ============================================ ==========================================
Mutant    Change                                       Answer
========= ============================================ ==========================================
0: 91     reset term of row 2's peel-queue entry 9     proved, ``peel_queue_gate`` (entry 9), as
          clock gate stuck at 0                        in release 1.2
0: 97     epoch tag loaded in every cycle but the      proved at the interface,
          decode start                                 ``epoch_tag_load`` and ``report_fifo_word``
0: 109    row 1's bank 0 also read in every            caught by the lockstep run's SRAM access
          forecast-read cycle of the turnover          comparison (``make lp-lockstep-bad``)
========= ============================================ ==========================================

``make lp-mutant-proofs`` runs release 1.2's seven cases on the build's copy
under ``build/lp``, and every task ends as its file expects, so the two new
gates in ``hcd_row`` and ``hcd_purity`` leave the proved behaviour as it was.

0:109 changes no port. The extra read of bank 0 is dropped when it meets the
write of a read-modify-write, and otherwise its word is never selected, so the
testbench cannot see it. Since the build's gates change only clocks, every
bank access must be release 1.2's, and the lockstep run now compares ``ce_in``,
``we_in``, ``addr_in`` and the write data of all nine banks with release 1.2's
at every edge. A copy with the mutant (``tests/cases/lp_forecast_read_mutant.patch``)
fails that comparison on 11 of the 12 runs, with no port mismatch on any; the
run ``reset_min`` has no turnover. ``make lp-lockstep-bad`` runs it on the
workload, where it shows two extra reads, at two turnovers. Sign-off's draw
still counts it as a survivor.

Revision A1
===========

Revision A0 has the low-power build's RTL, so its draw is the low-power
build's, with the same answers. Sign-off's default draw on A1's RTL (the
low-power build's with ``a1/design.patch``) catches all 30 of 30 and 17 of 20
control mutants. The new lines move the draw by one or two, and none of the
drawn mutants falls in the rise-only logic. The three survivors are the
low-power build's:

========= ============================================ ==========================================
Mutant    Change                                       Answer
========= ============================================ ==========================================
0: 91     reset term of a peel-queue entry's clock     proved, ``peel_queue_gate``, as in the
          gate stuck at 0                              low-power build (``make a1-mutant-proofs``)
0: 96     epoch tag loaded in every cycle but the      proved at the interface,
          decode start                                 ``epoch_tag_load`` and ``report_fifo_word``
0: 108    row 1's bank 0 also read in every            the low-power build's 0:109, caught by the
          forecast-read cycle of the turnover          lockstep run's SRAM access comparison
========= ============================================ ==========================================

The rise-only logic is tested by faulty copies instead, each of which fails at
least one run of the testbench: the commit gate removed (runs alias and
budget), the gate after the grant (budget, where the decode runs into its
budget with the report FIFO full), the bit loaded on any write (epoch_len,
alias), no reset of the bit (core_reset, reset_min), bit 16 missing from the
read (alias, core_reset) and the gate following the live bit instead of its
sampled copy (alias, with 3 falling reports in rise-only decodes). The last
one is kept as ``make a1-bench-live-bad``. The lockstep run against A0 fails on
a copy whose bit also loads on a write to EPOCH_LEN and on one with the gate's
polarity inverted (``make a1-lockstep-bad``).
