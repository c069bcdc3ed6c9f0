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

Survivors
=========

The table lists every survivor of the three draws before this round, by draw
and number, and what answers it now. "No effect" means that we found no input
sequence allowed by the specification that shows the mutant at a port. None
of these is proved.

========= ================================================ ======================================================
Mutant    Change                                           Answer
========= ================================================ ======================================================
0: 12     the commit's round-robin pointer never moves     caught (budget): three rows wait, row 0 was granted
                                                           last, and the slots must go to rows 1, 2 and 0
0: 107    stage 2 of row 1's purity check never loads its  caught (budget): the waiting candidate of row 1 is
          bucket                                           dropped when a peel writes bucket 255
0: 96     the epoch tag of the reports is loaded in every  no effect. Only the tag is touched, not THRESHOLD or
          cycle but the decode start                       the reports-enabled flag as the first record said. The
                                                           tag is read only by commits, which happen only while a
                                                           decode runs, and EPOCH_COUNT cannot change then: the
                                                           turnover, the decode budget and the clear pass end
                                                           8,960 cycles after a boundary at the latest, and the
                                                           next boundary is at least 16,384 cycles away. The
                                                           THRESHOLD write during a decode was added to limits
                                                           all the same
0: 3,     a popped entry of row 1's peel queue stays       no effect. A popped key meets the probe again in the
3: 27     marked occupied (all entries, or entry 12)       same decode only if it looks pure again after its own
                                                           peel, which takes a multiple of 1024 or a false-pure
                                                           mixture, whose outcome the specification leaves open.
                                                           The queue is flushed between decodes
0: 91,    the reset term of one clock gate stuck at 0      no effect. The entry words have no reset and are read
2: 103,   (row 2 queue entry 9, row 1 queue entry 24,      only after a push, and the FIFO's fill count is reset.
2: 105    report FIFO entry 7)                             Two equivalence runs of the mutated RTL of 91 against
                                                           the original ended without an answer (676 s of
                                                           search, then 900 s with both resets named)
2: 23     the bucket compare of row 1's stage 2 stuck at 1 caught (budget), as 107
2: 26     one entry of row 0's peel queue always marked    survives. A stale key in one entry delays a key that
          occupied                                         another row can still find, and the report set stays
                                                           the same. A version with every entry marked is caught
                                                           by the pairs decoded twice (budget)
2: 7      row 1 signals the end of its turnover one bucket no effect: row 2's turnover starts one cycle after row
          early                                            1's, and the decode waits for row 2
2: 17     the operand flag of row 0's copy 0 inverted      no effect: the hold path reloads the inverted value, so
                                                           the flag is right in the write cycle, the only cycle
                                                           that uses it
2: 108    EPOCH_COUNT bit 8 stuck at 0                     needs 256 epochs. The epoch-wrap bench fails on it
                                                           (shown on a copy of the RTL with the fault)
3: 13     ``reg_ack`` falls while ``reg_req`` is still     caught (reg_reset): the slow host
          high
3: 17     row 0's init pass starts at bucket 64            caught (core_reset): after ``scan_en`` and both resets
                                                           in mid-traffic, buckets 0 to 63 keep old words
3: 2      DECODE_REPORTS bit 11 stuck at 0                 needs 2,048 reports in one decode, while a clean decode
                                                           of 256 buckets a row holds about 200 keys
3: 25     bit 19 of row 2's peel operand in copy 2 stuck   survives. The two-step keys (hazard) catch a fault in
          at 1                                             a row's peel operand only when both keys that block
                                                           the row's pair have the faulty bit at the other value.
                                                           Here one of them has bit 19 set
3: 90     row 2's candidate read stages are not cleared    no effect: the stages shift in zeros while no decode
          when no decode runs                              runs, and the purity stages are flushed
========= ================================================ ======================================================

What is left
============

Thirteen survivors remain over the three draws, and none of them is proved.
We judge nine of them (96, 3, 27, 91, 103, 105, 7, 17 and 90) to have no
effect at the ports, two need far longer runs (2 and 108), and two are real
gaps (26 and 25). Both gaps come from the same property of the
sketch, a third row that finishes a decode alone. A test that closes them
needs keys that only one row can ever find, which takes pairs of keys that
share all three buckets. These exist but have to be searched for outside the
testbench, and no case file of them has been written yet.

The epoch-wrap bench runs as ``make epoch-wrap``, in CI as well. Neither the gate-level runs nor the
four-state runs were repeated with the new cases. The commit-order checks and
the timed register accesses rest on the decode starting 516 cycles after the
first slot of an epoch and on ``clk_reg`` being exactly ten core cycles, so a
change in either makes those checks fail rather than pass unseen.
