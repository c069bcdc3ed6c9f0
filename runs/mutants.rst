===============
Mutant coverage
===============

Sign-off plants single faults in the RTL and runs the testbench against each
of them. It draws 30 mutants from all the logic and 20 from control logic, and
it needs 85% and 70% of them caught.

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

Survivors
=========

Five mutants survive the third run. We judge three of them to be without
effect at the ports, and two to be real gaps in the testbench.

========================================================== ============================================================
Survivor                                                   Why it survives
========================================================== ============================================================
3: a popped peel-queue entry stays marked as occupied      The stale mark can only match a key that was already peeled
(``hcd_peel_queue``, row 1)                                from all three rows in this decode, and no later candidate
                                                           carries it. The queue is flushed between decodes.
12: the commit's round-robin pointer never moves           The commit becomes a fixed priority. Reports are compared as
(``last_grant`` in ``hcd_commit``)                         a set, and the order of commits does not change the set.
91 (control): the reset term of one peel-queue entry's     The entry's key and count registers have no reset, so the
clock gate stuck at 0                                      reset that the gate lets through changes nothing.
96 (control): THRESHOLD, the reports-enabled flag and the  No run writes THRESHOLD during a decode and checks that the
epoch tag load in every cycle except at the decode start   old value still applies. This is a gap.
107 (control): stage 2 of row 1's purity check never       The written-bucket term of the hazard rule for a candidate
loads its bucket (``stage2_bucket``)                       that waits in stage 2 is not exercised in row 1 by a case
                                                           that would change the report set. This is a gap.
========================================================== ============================================================

What is left
============

Survivors 96 and 107 need testbench cases: a THRESHOLD write during a decode,
and a peel that writes the bucket of a candidate waiting in stage 2 with a
different key. Survivors 3, 12 and 91 were judged by reading the RTL, not
proved equivalent. The second run's report was not kept, so only its
totals are given here.
