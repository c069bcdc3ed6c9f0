======================
Cactus-HCD models
======================

Three models stand beside the RTL. The Python reference model gives the
expected reports of every decode, and two Murphi models check the peel
protocol of the decoder: one as messages that may arrive in any order, one as
the decode pipeline cycle by cycle. The Murphi models run with ``make model``
outside CI (Debian package ``rumur``), and the reference model's tests run in
CI with ``make model-test``.

Reference model
===============

``model/reference.py`` keeps the nine banks as words with the same lane
arithmetic as the hardware (16-bit count, 10-bit sums). It counts keys into the
accumulate copy, rotates the roles at each epoch boundary, writes the turnover
into the decode copy, decodes, and clears. The hash is the generated nonlinear
hash of ``model/gen_hash.py``. The first decode after a reset runs and peels
but reports nothing, and reports carry the number of the epoch whose change
they are.

The decode reads the rows in turn, each from its lowest recheck bit and
otherwise from its scan pointer, and peels a pure key from all three rows at
once. This fixed order gives the hardware's report set for any traffic without
a change that is a nonzero multiple of 1024. With such a change the outcome
depends on order (Cactus-HCD specification, section Limits of the decoder), so
the model then sets its alias flag and a test may only check that flag. The
alias flag is set on a candidate read, as in the hardware. A decode stops after
4,096 peels, the most that fit in the budget at two port cycles each.

We had to decide three things here:

* Reports are a set per decode. A key peeled twice (only possible after an
  alias) appears once.
* A change of 0x8000 is a multiple of 1024, so it never reads as pure and is
  never reported. The magnitude rule for 0x8000 can therefore never apply to a
  reported key, and the largest reportable magnitudes are 32,767 either way.
* Under a linear hash, three keys at +512 in one row 0 bucket produce a false
  key (the XOR of the three) that is reported, and its peel leaves -1536 in the
  other rows, where it reads as pure for the same false key again. The decode
  then peels it back and forth until its budget. The nonlinear hash turns the
  false key away at the hash check, so the three real keys are reported.

``model/test_reference.py`` has 27 cases. They cover the word layout and lane
wrap, role rotation and clear, the suppressed first decode, steady traffic over
four epochs (no report), the threshold boundary, THRESHOLD 0 and 0xFFFF, random
traffic against exact per-key counts, a dense decode of 400 keys that needs
rechecks, an overloaded decode of 700 keys (a residue is left and no false key
appears), a key that becomes pure only after a peel, the +1024 change beside
+3, three keys at +512 under both hashes, and the one-in-two counting rule.
All 27 pass. Each of these planted faults in the model failed at least one
case: no hash check, no suppression of the first decode, no recheck after a
peel, a strict threshold comparison, and no alias flag.

Peel protocol as messages
=========================

``model/peel_messages.m`` has three rows, three keys and two buckets per row.
The hash is free at the start state, so every way of sharing buckets is
covered. A bucket holds the set of keys not yet subtracted from it, and it is
pure when exactly one key is left. Every step is a rule that fires in any
order: a candidate read, a drop, a commit, the broadcast into all three queues,
and the read and write of a subtraction. Each row holds up to two candidates
towards the commit, and each peel queue holds two entries.

It checks that no key is committed twice, that a subtraction never meets a key
that its row no longer holds, that no queue overflows, that the decode reaches
its end without a deadlock, and that at the end no bucket is pure and every key
has been subtracted from every row exactly when it was committed.

We had to decide these points:

* The commit serves waiting rows in any order, which includes round robin.
* The report FIFO is left out, because a wait for a report slot is only one
  more delay before a commit and every delay is already covered.
* There is one broadcast register, and a commit waits until it is free, so a
  commit needs one free slot in every queue.
* Counts, the multiple-of-1024 limit, the budget stop and the cycle timing are
  left to the other two models.

Decode pipeline
===============

``model/peel_pipeline.m`` has three rows, three keys and three buckets per row,
peel queues of two entries and a report FIFO of two. One rule firing is one
clock cycle. Each row has its scan pointer, recheck mask, in-flight count, the
SRAM read register, purity stages 1 and 2, the peel queue, the subtraction
register of the write cycle, the mask update register and its registered idle
flag. The commit stage has the broadcast register, the round-robin pointer and
the FIFO. The report receiver's ready and the budget stop are free inputs in
every cycle, so a stop in every cycle of every decode is covered, and which
keys need a report is free at the start state.

The stalls and bypasses are those of the Cactus-HCD specification, section
Decoder:

* A row gives its port to the peel queue while the queue holds an entry, and
  reads no candidate while stage 2 holds one.
* Stage 1 enters stage 2 only after the entry checks (its key in the row's
  queue, in the subtraction register or in the broadcast register, or its
  bucket written since the read). While stage 2 waits, the broadcast register
  and the writes are checked again every cycle.
* A commit needs a free slot in every queue for itself and for a key in the
  broadcast register, and a free FIFO slot if the key needs a report. A
  candidate that waits for a report slot lets the other rows commit.
* A peel write sets its recheck bit one cycle later, through the mask update
  register, which is the timing of the second case of DR-1 in the Cactus-HCD
  design review.
* The end rule uses flags registered in one cycle: every row idle (pointer
  past the end, mask clear, in-flight count zero, queue and subtraction empty)
  and the broadcast register empty.
* A budget stop discards the read register and both purity stages, empties the
  broadcast register and the queues, lets a subtraction in its write cycle
  finish, waits for its mask update, and then clears the masks and in-flight
  counts.

We had to decide what happens to a pure stage 1 candidate when stage 2 stays
full: it is returned to the recheck mask and leaves the pipeline. Impure
candidates leave at stage 1.

It checks that no key is committed twice, that the in-flight count of every
row equals the number of its occupied stages, that no queue overflows, that
the decode never ends with any work left or with a pure bucket, that nothing
is left after a budget stop, and that every decode ends within 23 cycles when
every report is taken at once. Two variants are run as well: one with peel
queues of one entry, and one whose in-flight counts are lowered one cycle late
while the end rule reads the broadcast register live (the decoder RTL lowers
its counts this way).

Results
=======

No run found a counterexample to the decoder as the Cactus-HCD specification
describes it. The run times below are from one ``make model`` on four threads.

================================== ============ ========== ===========================
Run                                States       Time (s)   Result
================================== ============ ========== ===========================
messages                           13,668,263   53         no error
pipeline                           3,765,750    32         no error
pipeline with queues of one entry  5,893,883    51         no error
pipeline with late in-flight count 6,442,260    57         no error
================================== ============ ========== ===========================

Each model is also built with one rule removed or changed, and
``make model`` fails unless the model catches it. Every planted fault below
was caught in under 30 seconds.

======================================================= ======================================= ==============
Planted fault                                           Caught as                               Testbench run
======================================================= ======================================= ==============
end rule without the in-flight counts                   decode ended with work left             ``peel_end``
end rule with row flags one cycle older than the        decode ended with work left             ``peel_end``
broadcast register
no check of the row's queue (both models)               key committed twice                     ``workload``
no check of the broadcast register at stage 2 entry,    key committed twice                     ``workload``
or while waiting in stage 2
neither the written-bucket nor the subtraction check    key committed twice                     ``workload``
no written-bucket check (message model)                 key committed twice                     ``workload``
no room check in the queues (both models)               peel queue overflow                     ``workload``
a pure stage 1 candidate not returned to the mask       decode ended with a pure bucket left    ``peel_end``
no recheck bit after a peel write (both models)         decode ended with a pure bucket left    ``peel_end``
in-flight count lowered at the write, not at the        in-flight count does not match          ``peel_end``
mask update
masks cleared at the stop, before a started             something left after a budget stop      ``budget``
subtraction lands
end of decode never recognised                          deadlock                                none needed
decode limit of 23 instead of 24 cycles                 decode does not end in time             ``workload``
======================================================= ======================================= ==============

Two of these faults need a word. Without the in-flight counts the decode ends
while a pure candidate is still in the purity stages, which is the first case
of DR-1. With the row flags registered but the broadcast register read live,
the trace is short: a row commits key K in cycle 4, so K is in the broadcast
register in cycle 5 while every row is already idle (K's candidate has left
stage 2 and no queue has K yet). The idle flags registered in cycle 5 end the
decode in cycle 6, with K in all three queues. K is reported but never
subtracted, and any key that only K's peel would free is lost. All terms of
the end rule must therefore come from the same cycle. The variant with late
in-flight counts and the broadcast register read live passes, because the late
count keeps the rows busy through that cycle, but it relies on that delay.

The models also show which checks overlap. In the pipeline, the written-bucket
check and the subtraction check each cover the other, so only the loss of both
is caught. In the message model the check of the broadcast register is covered
by the queue check, because a commit waits for a free broadcast register.
Leaving the broadcast key out of the pipeline's room check was not caught at
either queue depth, because a queue that holds entries pops at least once in
every two cycles. All of these checks are kept, since they cost little and the
models are small.

Release 1.2
===========

Functional ECO 1 changes the reference model and both Murphi models the same
way as the RTL, through ``eco/model.patch`` on a copy under
``build/eco1/model``. The frozen models of release 1.1 stay as they are.

The reference model applies both rules in one function: the finder's row
clears its bucket, and any other row leaves an all-zero word as it is and
sets the alias bit. The decode keeps a peel queue per row with the finder
flag and commits a round's candidates round robin after their reads, so a
peel of an earlier key can land on a bucket between its read and the
finder's clear, as in the RTL. Its tests add the report-count key sets as
the failing case of release 1.1 (each mixed key reported once at +1536, the
alias bit set, no budget stop, 6 commits against the bound of 768), each rule
alone, the cancelling keys of design review finding ECO1-2, and the bound of
one commit per bucket on random content. With the rules of release 1.1 the
report-count case gives 4,096 reports and a budget stop, and 13 tests fail.
``make eco1-model-test`` runs the 41 tests.

In both Murphi models a bucket holds real keys plus a signed multiple of one
mixed key's word, which stands for the report-count triple that shares a
bucket in every row. Queue entries and the broadcast carry the finder flag.
Two invariants are new: at most one commit per bucket and row in a decode,
and at most two reports of the mixed key from one false-pure bucket. The
message model also fails when the finder's clear removes a real key. The
models run at the sizes of release 1.1 and at smaller sizes with the mixed
key (one real key in the message model, since two went past 80 million states
and 300 s). ``make eco1-model`` runs them on four threads. The figures are
from one run in the working build folder on the committed patch:

================================== ============ ========== ===========
Run                                States       Time (s)   Result
================================== ============ ========== ===========
messages, one real key and D       4,008,413    14         no error
messages, release 1.1 size         23,631,776   104        no error
pipeline, two real keys and D      2,263,010    23         no error
pipeline, release 1.1 size         3,765,750    43         no error
pipeline with queues of one entry  5,893,883    66         no error
pipeline with late in-flight count 6,442,260    81         no error
================================== ============ ========== ===========

Each new planted fault is caught as a second commit from one bucket, and the
15 faults above are still caught with their messages:

================================ ========================= ==========================
Planted fault                    Messages model            Pipeline model
================================ ========================= ==========================
rules of release 1.1             304,283 states, 1.1 s     645,436 states, 6.6 s
finder subtracts                 331,197 states, 1.2 s     632,016 states, 6.0 s
empty peel writes                280,921 states, 1.0 s     637,956 states, 6.6 s
finder flag lost in the queue    267,547 states, 0.9 s     619,622 states, 6.2 s
================================ ========================= ==========================

The counterexample to release 1.1's rules in the message model is short. Key
X lies in bucket 1 of rows 0 and 1 and bucket 0 of row 2, and the mixed word D
lies in bucket 0 of row 0, D's own bucket, and in bucket 1 of rows 1 and 2.
Row 2 finds X and row 0 finds D. Row 2 peels X, which empties its bucket 0,
then peels D into that empty bucket and writes -D there, reads -D as pure and
commits D a second time from the same bucket. The decode of the mixed size
takes at most 31 cycles, so its cycle limit is 32, and a limit of 31 is caught
in 2,018,415 states. The states to a caught fault vary a little from run to
run, since the search runs on four threads. The models leave out a mixed key whose parts lie apart in
other rows, two mixed keys at once, multiples of 1024 and cancelling real
keys, which the reference model's tests cover.

What the models leave out
=========================

The Murphi models have no counts, so they do not cover the multiple-of-1024
limit or a false-pure bucket, which the reference model and the ``alias`` run
cover. They have at most three keys and three buckets per row and queues of
two entries, far below the block's 256 buckets and 32 entries. The peel-loop
bound of 8 cycles is not checked by them. The pipeline model has no turnover,
clear pass or register access around the decode.
