========================
Cactus-HCD specification
========================

Cactus-HCD finds the destination /24 prefixes whose packet count changed by
more than a threshold from one epoch to the next. It watches a 96-bit
descriptor stream that crosses the block from west to east, counts every key
into three hashed rows of 256 buckets, and at each epoch boundary decodes the
difference between the last two epochs into a list of keys and their changes.
The chip carries four instances, one for each pair of 100GbE ports.

The block is one flat level, ``cactus_hcd``, built on ASAP7 with the metal
stack cut to M1 to M7. It runs at 1.0 GHz, holds nine ``fakeram7_256x256``
banks and is planned at about 45,000 standard cells. The binding targets are
those of the Cactus-HCD requirements, section Targets. What is seen at the
ports and registers, cycle by cycle, is specified in the Cactus-HCD interface
specification, and the chip-level view is in the Cactus-HCD integration notes.

Data flow
=========

A descriptor enters at the west edge and leaves at the east edge three cycles
later through three register stages. Stage 1 sits at the west edge, stage 2 at
the centre and stage 3 at the east edge, so the bus crosses the die in three
hops of about a third of its width. The key is ``desc_in_data[63:40]``, the
upper 24 bits of the destination IPv4 address. The block reads no other bit.

Each stage carries the descriptor together with two flags. The count flag says
that the descriptor will be counted, and the marker flag says that this slot is
the first slot of a new epoch. Both are set at stage 1 and travel with the
descriptor. Sketch row r taps stage r+1, the stage nearest its banks, so row 0
counts a descriptor one cycle before row 1 and two before row 2. Because the
marker travels in the same slot, every row changes epoch exactly between the
last descriptor of the old epoch and the first of the new one.

The stream may offer at most one descriptor every two cycles, since an update
needs two port cycles on a bank. A descriptor in the slot right after a counted
one breaks this contract. It is still forwarded east but is not counted, and
the block records it in a sticky status bit and a counter.

Bucket format
=============

A bucket is one 256-bit SRAM word. All arithmetic is modular in the width of
its field.

============== ============================================================
Bits           Field
============== ============================================================
15:0           count, the number of descriptors (16 bits)
25+10i:16+10i  sum for key bit i (i = 0 to 23), the count of the descriptors
               whose key has bit i set (10 bits)
============== ============================================================

The word is exactly full (16 + 24 x 10 = 256). The operations on a word are:

======================= =====================================================
Operation               Effect on the word
======================= =====================================================
update, key k           count += 1, and sum i += 1 for every set bit i of k
turnover                decode word = forecast word - decode word, field by field
peel, key k, count c    count -= c, and sum i -= c[9:0] for every set bit i of k,
                        except that an all-zero word stays as it is and the row
                        that found k writes zero (release 1.2)
clear, init             word = 0
======================= =====================================================

Hash
====

Each row r maps a key to a bucket index with its own two-round hash. Row r
computes it locally for updates, for the purity check and for peels that other
rows send it.

.. code-block:: text

   a = M1[r] * k  xor C1[r]      24 x 24 over GF(2), full rank, three or four ones per matrix row
   b = S(a)                      S-box on every nibble a[4j+3:4j]
   c = M2[r] * b  xor C2[r]      24 x 24 over GF(2), full rank, three or four ones per matrix row
   d = S(c)
   h = Q[r] * d                  8 x 24 over GF(2), rank 8

Row j of a matrix is a 24-bit mask, and output bit j is the parity of that mask
ANDed with the input. S is the PRESENT S-box, which maps the nibbles 0 to F to
C, 5, 6, B, 9, 0, A, D, 3, E, F, 8, 4, 7, 1, 2. The rows of M1 and M2 may not
all have four ones. A square matrix whose rows all have even weight maps the
all-ones vector to zero, so it can never reach full rank, and the generator
draws every row with three or four ones.

The hash is nonlinear on purpose. With a linear hash, three keys A, B and C that
share a bucket and each change by +512 leave every bit sum at 0 or 512 and a
count whose low ten bits are 512. The bucket then reads as pure for the false
key D = A xor B xor C, and a linear hash maps D to the same bucket, so D passes
the hash check every time. With the S-box rounds, D passes only when its hash
happens to land on that bucket (see Limits of the decoder).

The constants are drawn from a fixed seed and checked for rank and diffusion by
``model/gen_hash.py``, which also writes the RTL package ``hcd_hash_pkg``. The
table below is its ``--table`` output (``python3 model/gen_hash.py --table``),
and it must be generated again whenever a constant changes. Each entry is a
24-bit mask in hexadecimal, and bit i of a mask selects input bit i.

.. include:: hash_constants.rst

Epochs and passes
=================

Each row owns three banks, one SRAM each, called copies 0, 1 and 2. In epoch e
the copies take three roles, the same in every row:

=========== =============== ===========================================
Role        Copy            Use
=========== =============== ===========================================
accumulate  e mod 3         counts the descriptors of epoch e
forecast    (e - 1) mod 3   holds the counts of epoch e - 1
decode      (e - 2) mod 3   receives the change and is decoded, then cleared
=========== =============== ===========================================

At the boundary into epoch e + 1 the old accumulate copy becomes the forecast.
The old forecast becomes the decode copy and is overwritten in place with the
change. The old decode copy, already cleared, becomes the new accumulate copy,
so the stream never waits at a boundary. A row rotates when the marker reaches
its tap, before the marked descriptor is counted, so that descriptor goes into
the new accumulate copy.

Each bank has one port, and every read-modify-write takes two consecutive port
cycles. The bank is read at one edge, the new word is formed from the SRAM
output during the next cycle, and it is written at the edge after. No two
operations on one bank overlap, so no forwarding is needed.

=========== ============================= =============================== =======================
Pass        When                          Reads and writes                Port cycles per bank
=========== ============================= =============================== =======================
update      each counted descriptor       accumulate[h(key)], RMW         2 per descriptor
turnover    after the row's last update   forecast[b] then decode[b],     512 (256 buckets x 2)
            of the old epoch              decode[b] = forecast - decode
decode      when all three rows have      decode copy, reads and peels    up to the budget
            finished their turnover
clear       after the decode ends         decode[b] = 0                   256
init        after a core reset            all nine banks = 0              256
=========== ============================= =============================== =======================

During the turnover the forecast word is registered before the decode word is
read, and the decode bank writes the registered forecast minus its own read
data. No combinational path runs from one SRAM to another.

Epoch 0 starts in the cycle after the init pass ends. Descriptors that arrive
during the init pass are forwarded east but not counted. Every later epoch
starts exactly EPOCH_LEN cycles after the one before, with EPOCH_LEN sampled as
each epoch starts.

The decode in epoch 1 sees the counts of epoch 0 against a forecast that the
init pass zeroed, and would report every key of epoch 0. A saturating
forecast-valid count (0, 1, 2) steps at every marker, and a decode writes
reports only if the count was 2 when it started. The decode in epoch 1 still
runs its turnover, peels and clear, and reports begin with the change of epoch
1, decoded in epoch 2.

Epoch budget
------------

Every pass of an epoch must end before the next boundary, because the decode
copy becomes the accumulate copy there. The decode has a hard budget of 8,192
cycles at a peel-queue depth of 16 or more and 12,288 cycles below 16, counted
from its start. The worst case is then:

============================ ============= ============
Pass                         Depth 16, 32  Depth 8
============================ ============= ============
turnover                     512           512
decode budget                8,192         12,288
clear                        256           256
total                        8,960         13,056
shortest epoch               16,384        16,384
spare                        7,424         3,328
============================ ============= ============

This block is built with ``PEEL_DEPTH`` 32, so its decode budget is 8,192
cycles. The spare covers the few cycles between passes. The largest of these is the
offset of two cycles between the markers of row 0 and row 2, because the
decode waits for the last turnover to end.

Decoder
=======

The decode finds pure buckets, reports the keys whose change passes the
threshold, and peels every pure key out of all three rows until no pure bucket
is left. Peeling a key can leave another bucket with a single key, which is
then found in turn.

Purity
------

A bucket with count c is pure when all of the following hold:

* c[9:0] is not zero.
* Every bit sum is either 0 or c[9:0].
* The key k, with bit i set where sum i equals c[9:0], hashes back to this
  bucket in this row.

The change of the key is c read as a signed 16-bit number. Its magnitude is the
absolute value, with 0x8000 taken as 32,768. A change of exactly 0x8000 never
reaches this rule, because it is a multiple of 1024 (see Limits of the
decoder), so the largest reportable magnitude is 32,767. A key is reported when this
magnitude is at least THRESHOLD (16 bits, unsigned). THRESHOLD 0 reports every
pure key, and 0xFFFF reports nothing.

For example, key 0x0A0B0C with a change of -3 leaves count 0xFFFD in its bucket
and 0x3FD in the sum of every bit that is set in 0x0A0B0C. The low ten bits of
the count are 0x3FD, every sum is 0 or 0x3FD, so the decoded key is 0x0A0B0C
and the change is -3.

Structure
---------

The decoder runs in all three rows at once. Each row has:

* a candidate source, which offers the lowest set bit of a 256-bit recheck mask
  first and otherwise the next bucket of a scan pointer running from 0 to 255,
* a purity checker in two registered stages. Stage 1 holds the sum tests, the
  decoded key and the count. Stage 2 holds one candidate that has also passed
  the hash check, until it is committed or dropped,
* a peel queue of ``PEEL_DEPTH`` entries (32 in this block), each a key, a
  count, the key's bucket in this row and, from release 1.2, a flag that this
  row found the key,
* a subtraction path that reads the bucket h_r(key), subtracts the key and
  writes it back, or clears the bucket for a key that the row found itself.

A row gives its bank port to the peel queue whenever the queue holds an entry
(two port cycles per peel), and to candidate reads otherwise (one port cycle
per read). A queue never waits on another row, so there is no cycle of waits.
While a row's stage 2 holds a candidate, the row reads no new candidates, and a
pure word that reaches stage 1 meanwhile sets its recheck bit again.

The commit picks at most one stage 2 candidate per cycle, round robin over the
rows, and loads it into the broadcast register. In the next cycle the
broadcast pushes the same key and count into all three peel queues, the
finder's own row included, whose peel zeroes the bucket. Each row hashes
the broadcast key itself to find its bucket. A commit needs room in all three
queues for itself and for a key still in the broadcast register. If reports are
enabled and the magnitude passes the threshold, the commit also pushes one
report into the FIFO and needs a free slot there. A candidate that needs a
report waits in stage 2 while the FIFO is full, and candidates of the other
rows that need no report can commit meanwhile.

Every peel write of bucket b in a row sets recheck bit b of that row. The
written word is not checked in the write cycle, since the purity logic chained
behind the lane adder would not fit the cycle (see Timing plan). The bucket is
read again as a candidate instead.

Hazard rule
-----------

Two rows can find the same key before either peel lands, and a key peeled twice
corrupts all three rows. A candidate is therefore dropped when any of these
hold:

* its key equals a key in its own row's peel queue or subtraction stages,
* its key equals the key in the broadcast register,
* its bucket is written by a peel of its own row after its read.

The first two are checked as the candidate enters stage 2. The broadcast key
and the peel writes are checked again in every cycle that the candidate waits
in stage 2, because every committed key passes the broadcast register. A
dropped candidate whose bucket is still pure is found again through the
recheck mask. Subtractions commute, so with this rule the set of reports of a
decode does not depend on timing, except where a change is a multiple of 1024
or a bucket reads pure for a mixed key (see Limits of the decoder).

Empty buckets and the finder's bucket
-------------------------------------

Two rules, added by functional ECO 1 in release 1.2, keep a key that cannot be
real from being peeled back and forth.

* A peel whose read returns an all-zero word writes nothing, and it sets the
  alias status bit. A real key has left its change in each of its three
  buckets, so an empty bucket means that the key being peeled is not in it, or
  that the keys of that bucket cancel exactly. The decode cannot resolve either
  case, and the bucket stays empty.
* The row that found the key clears the bucket instead of subtracting from
  it. The bucket read as exactly the key times its count, so for a real key
  the clear leaves the same zero word as the subtraction. The clear differs
  only when a peel of another key wrote the bucket between the candidate read
  and the clear, and it then removes that word as well. Only a mixed key, or
  a second peel of a key, can write a bucket in that window, so what the clear
  removes is never the change of a real key that is still to be reported.

The commit tells each row, with the broadcast, whether the key is its own, and
the peel queue keeps that flag with the entry. The finder's clear is a write
command of one port cycle, and the row keeps the port for a second cycle as
for any peel, so the loop timing below holds for every row.

Together the rules bound the decode by content alone. A bucket that is empty
stays empty, because candidate reads never write and a peel never writes into
an empty word. Every commit empties its finder's bucket with its own peel. A
second candidate from that bucket cannot commit before the clear. It reads
either the same word, and its key is then the committed one, which the hazard
rule drops, or a word that a peel wrote after the first read. In that case the
first candidate was read before that peel and committed, so it was read before
the peel's write, which is only possible when the write came after the commit.
The row reads candidates only while its queue is empty, so the clear follows
at once, and it is a peel write of the candidate's own row after its read,
which the hazard rule drops too. Each bucket of each row therefore gives at most one commit per
decode, which gives:

=============================================== =============================
Bound, one decode                               Value
=============================================== =============================
commits (DECODE_PEELS)                          768 (3 rows x 256 buckets)
reports of one key                              3 (one bucket in each row)
reports of a mixed key from one false-pure      2 (1 if its buckets in the
bucket                                          other two rows are empty)
=============================================== =============================

Take the false-pure bucket of the Limits of the decoder, found in row r for the
mixed key D with count c. The clear empties it, D is reported once with c, and
the peels of D in the other rows find D's buckets there empty in the usual
case, write nothing and set the alias bit. D cannot be found again, because
none of its three buckets can hold anything pure for it. If one of those
buckets held real keys, it keeps -c for D. Once its real keys have been peeled,
it reads pure for D with -c and D is reported a second time. That peel finds
D's first bucket empty and sets the alias bit. A third report needs D's last
bucket to read pure for D, or hold a multiple of 1024 for it, by its own
content, which is a second false-pure bucket for the same mixed key.

The longest decode follows from the commit bound. The scan takes 256 port
cycles in each row, each commit takes two port cycles in every row and gives
one recheck read, so the scan, peel and recheck work of a row is at most
256 + 3 x 768 = 2,560 port cycles. When the pure buckets appear one after the
other, so that every commit waits for the peel of the one before, the peel
loop below sets the pace at 9 cycles from one candidate read to the next, and
such a decode ends after at most 256 + 9 x 768 + 12 = 7,180 cycles, with
``rpt_ready`` held high. Bounced and dropped candidates add reads to these
figures, and we have not bounded them when the work overlaps. The decode
budget of 8,192 cycles therefore stays the limit that holds for any content,
and a decode that reaches it sets STATUS bit 1 as before. The false-pure case
of the Limits of the decoder reached the budget in release 1.1 and ends by the
end rule in release 1.2.

Release 1.2 keeps the cost small. The zero test reads the SRAM output that the
read-modify-write already uses and gates only the write enable, and the clear
reuses the bank's zero-write command. Nothing was added to the purity stages,
whose stage 2 is within 12 ps of the worst setup path. The new path runs from
the SRAM read data through a 256-input zero test to the write enable of the
same SRAM, inside the read-modify-write budget of the Timing plan.

Two limits remain. Four or more real keys whose changes cancel exactly in one
bucket leave it empty, so their peels there write nothing and set the alias
bit. A key of that set that could only be freed through that bucket is then
not reported, where release 1.1 could report it when the other peels landed
before the recheck read. And a mixed key whose buckets in the other rows hold
keys that are never peeled is reported once with the alias bit clear, as in
release 1.1, so the bit does not mark every wrong report.

Peel loop
---------

Without contention a peel lands in every row within 8 cycles of the read that
found it, as the Cactus-HCD requirements, section Function, ask. Counted in
clock edges from the edge at which the SRAM reads the pure bucket, the loop is:

====== ======================================================================
Edge   Step
====== ======================================================================
0      SRAM read of bucket b in the finder's row
1      purity stage 1 registered (sum tests, decoded key, count)
2      purity stage 2 registered (hash check and hazard check passed)
3      commit, broadcast register loaded
4      entry written into every row's peel queue, with h_r(key)
5      peel command registered beside the bank (address, chip enable)
6      SRAM read of bucket h_r(key) in the other rows, and the finder's row
       writes zero into its bucket
7      SRAM write of the subtracted word in the other rows
====== ======================================================================

The read command of the candidate is itself registered one edge before edge 0,
so from the row's decision to read the bucket the loop takes 8 edges. A peel
costs every row two port cycles, so the decoder as a whole peels at most one
key every two cycles, and one commit per cycle never limits it.

End rule and budget
-------------------

Each row keeps an in-flight count. A candidate read or a peel read adds one.
One comes off when the candidate leaves stage 1 without entering stage 2, when
it leaves stage 2 (committed or dropped), or when a peel write has set its
recheck bit. A candidate that waits in stage 2 for a report slot is in flight.

The decode ends when every scan pointer has passed 255, every recheck mask is
clear, every in-flight count is zero, and every peel queue, subtraction stage
and the broadcast register are empty. The flags are registered, so the end is
seen a cycle or two after the last write. The clear pass then starts.

Every term of the end rule must be read from the same cycle. If the rows' idle
flags are registered while the broadcast register is read live, a key that is
committed in cycle n sits in the broadcast register in cycle n + 1 while every
row already looks idle, and the decode ends with that key queued but never
subtracted. The RTL meets the rule by lowering each in-flight count one cycle
late, which keeps the rows busy through that cycle. The Murphi model of the
decode pipeline checks this timing (Cactus-HCD models, section
Results).

A decode also ends when it reaches its budget. A budget stop blocks new
commits, discards every uncommitted candidate (in both purity stages,
including one waiting for a report slot), empties the broadcast register,
drops the queued peels, lets a subtraction that has already been issued finish
its write, and clears the recheck masks and in-flight counts. Reports already
committed stay in the FIFO. The stop sets a sticky status bit and the clear
pass follows once the last subtraction is written. A budget stop means that
some keys of that decode were not reported.

As an example of the normal case, a change with 300 keys takes 256 scan reads,
300 peels at two port cycles each and 300 recheck reads in every row, about
1,200 cycles, well inside the budget. The sustained workload of the
verification plan measures the longest decode.

THRESHOLD is sampled when a decode starts, so a write during a decode acts from
the next decode.

Limits of the decoder
---------------------

A change that is a nonzero multiple of 1024 (for example +1024 or -2048) adds
nothing to the low ten bits of the count or to any bit sum. Two things follow.

* A key with such a change that is alone in a bucket leaves a word whose count
  is nonzero while its low ten bits and every sum are zero. Such a bucket is
  never pure, so the key is never reported, and its read sets the alias status
  bit. A change of 0x8000 (-32,768 or +32,768) is one of these, so it is never
  reported either.
* The change adds its multiple of 1024 to the count of any key that shares a
  bucket with it. If key K1 changes by +3 and key K2 by +1024 in row 0 bucket b,
  the bucket reads as pure for K1 with +1027. If row 0 finds K1 first, K1 is
  reported as +1027, and its peel leaves 0xFC00 in K1's buckets of rows 1 and
  2, which can then give other keys there a wrong change. If row 1 finds K1
  first, K1 is reported as +3. The outcome then depends on the order of the
  scans, and the set of reports is no longer independent of timing.

The bucket format is fixed by the Cactus-HCD requirements, section Function,
so this limit is accepted and recorded. The alias status bit is set whenever
a candidate read returns a word whose count is nonzero while its low ten bits
and every sum are zero. The scan reads every bucket once, and every peel
causes another read, so a residue left by a peel is caught too. From release
1.2 this includes a peel whose write is dropped and the finder's clear, which
cost one more read of an empty bucket each. A host that sees the bit knows that reports of that decode
may be missing or carry a wrong change.

The nonlinear hash leaves a rare false-pure outcome. A bucket that holds several
keys can still have every sum at 0 or c[9:0] (three keys at +512 each is the
simplest case), and the decoded key D is then a mix of the real keys. D passes
the hash check only when h_r(D) equals the bucket, which for a well-mixed hash
happens for about one such bucket in 256. When it does, D is reported with the
bucket's count, and its peel subtracts D from buckets of the other rows that do
not hold it. The real keys of those buckets may then stay undecoded. Random
traffic almost never builds such a bucket, because the counts must line up
modulo 1024 across every bit.

In release 1.1 such a D could also keep the decode busy until its budget
ended. Its peel left -c pure for D in the empty buckets of the other rows, and
peeling that restored the first bucket, so D was reported again and again with
+c and -c until the decode budget stopped the decode, with the alias bit
clear. The report-count bench (``make report-count``) builds that case and saw
2,659 reports in one decode. Release 1.2 ends it by the rules of the section
Empty buckets and the finder's bucket: D is reported at most twice, the alias
bit is set, and the decode ends by the end rule.

Reports
=======

A committed report waits in a 16-entry FIFO and leaves through an output
register to pins on the north edge. The report word is:

======= ===============================================================
Bits    Field
======= ===============================================================
23:0    key
39:24   change, two's complement (accumulate minus forecast)
47:40   low eight bits of the number of the epoch whose change this is
======= ===============================================================

The epoch field of a decode that starts in epoch e is e - 1. A key appears at
most once per decode, except where a multiple-of-1024 change aliases or a
false-pure bucket repeats a mixed key (see Limits of the decoder). No key
appears more than three times in one decode. The order
of the reports of one decode is free. The handshake is in the Cactus-HCD
interface specification, section Reports.

Registers
=========

The register port runs on ``clk_reg`` with a four-phase request and
acknowledge, and the registers themselves sit in the ``clk_core`` domain. The
request level crosses to the core through a two-flop synchronizer and qualifies
a command that the port holds stable. The acknowledge level comes back the same
way and qualifies read data that the core holds stable. The map, the reset
values and the handshake are in the Cactus-HCD interface specification,
section Registers.

The core's command and read-data registers have no reset and load only when an
access is carried out, so data that an acknowledge qualifies never changes
under it, even across a core reset. No register has a side effect on a read,
and every write can run twice with the same result, so an access repeated after
a reset does no harm.

Clocks and resets
=================

============ ============================ ==========================
Clock        Period                       Source
============ ============================ ==========================
clk_core     1.0 ns in func, 10 ns in     pin at the centre of the
             shift                        south edge
clk_reg      10 ns, asynchronous to       pin on the south edge
             clk_core
============ ============================ ==========================

Each domain has its own active-low reset pin (``rst_core_n``, ``rst_reg_n``).
A pin is sampled by a two-flop synchronizer in its own domain, which is never
clock gated, and drives an active-high synchronous reset. No ASAP7 scan flop
has an asynchronous reset, so every other flop resets synchronously or not at
all (data registers). The synchronized reset asserts two edges after the pin
falls and releases two edges after it rises. Every clock-gate wrapper ORs its
domain's synchronized reset into the enable, because a synchronous reset acts
only on a flop that receives an edge.

Minimum reset length
--------------------

Each reset pin must stay low for at least 40 ns, with both clocks running. The
length is set by the slower clock and by the handshake that crosses between
the domains:

* The pin's own synchronizer takes two edges to assert, and the synchronous
  reset acts at the third. For ``rst_reg_n`` that is 30 ns.
* A core reset clears the core's acknowledge level, and the register side must
  see that level settle through its own two-flop synchronizer before the core
  leaves reset. That takes up to three ``clk_reg`` edges, 30 ns.
* A register reset drops the request level, and the core sees it fall within
  three ``clk_core`` edges.

Forty nanoseconds is four ``clk_reg`` periods, one more than the longest of
these, and forty ``clk_core`` periods.

Reset of one domain
-------------------

A core reset alone resets every ``clk_core`` flop that has a reset: the
pass-through stages, the epoch control, the sketch control and decoder, the
report FIFO and the registers. While it is asserted the block forwards no
descriptor, offers no report and acknowledges no register access. After it
releases, the init pass zeroes all nine banks and epoch 0 follows. A register
access that the core reset cuts completes in one of two ways, as the Cactus-HCD
interface specification, section Resets, gives in detail.

A register reset alone resets the ``clk_reg`` side of the port. While it is
asserted the port acknowledges nothing and the core sees the request fall and
finishes its side of the handshake. The registers, which sit in the core
domain, keep their values, and the sketch keeps running.

Scan and modes
==============

The block has two modes. In ``func`` both clocks run at their functional
periods and ``scan_en`` is low. In ``shift`` both clocks run at 100 MHz
(10 ns) and the chains shift while ``scan_en`` is high.

The ``shift`` constraints leave ``scan_en`` free rather than holding it high.
One mode then times the shift paths, the functional paths and the scan
enable's own buffer tree to every scan flop, clock gate and SRAM enable, all
at the shift clocks. ``scan_en`` gets the scan ports' budget of 4.5 ns on
each clock. We chose this because the block's timing models describe ``func``
only, so a ``scan_en`` held constant in both modes would leave its tree timed
neither in the block nor at the chip. The change between shift and capture
is therefore covered here, as long as the tester keeps ``scan_en`` within that
budget of the shift edges. The scan enable check of the 60 ``clk_reg`` flops is
left out of the mode and timed by ``make scan-enable`` instead (see Timing
exceptions). On the layout of release 1.1 the tree has 358 buffers and
inverters in 11 stages, and its worst slew at SS is 238.9 ps against the
library's limit of 320 ps (run record Scan enable timed in the shift mode).

Every flop is a scan flop. Chains 0 to 7 hold the ``clk_core`` flops and chain
8 holds the ``clk_reg`` flops, so no chain crosses a clock. No chain ends on
the first stage of a synchronizer. Every clock gate is the wrapper around
``ICGx1_ASAP7_75t_L``, whose test enable is ``scan_en``. While ``scan_en`` is
high the SRAM chip enables are forced off, so shifting never writes a bank. The
chains are stitched by location after the first placement, so in the RTL
``scan_in`` is unread and ``scan_out`` is tied low. Once the clock tree is
built, each chain keeps its flops but is reordered leaf by leaf, so that
neighbours on a chain mostly share a clock leaf and the shift links need no
hold buffers (run record Global-route overflow and hold buffers).

Floorplan
=========

The die is 1.4 times wider (west to east) than tall, with a core margin of
2.16 um for the outer rail halves. The core area A comes from the synthesized
cell area and the nine banks at 52% starting utilization:

.. code-block:: text

   A = (cell area + 9 x 33.25 um x 84 um) / 0.52 = (cell area + 25,137 um2) / 0.52
   die height H = sqrt(A / 1.4) + margins,  die width W = 1.4 x H

The floorplan script takes the cell area from the netlist and picks the core
height on the row grid (0.27 um) that comes nearest to 52%. Every plain flop
is counted at the area of its scan twin, because the flops are swapped for
scan flops before placement. Sizing from the plain flops left the first
outline at 53.02% once the swap had added 652 um2 (run record Utilization and
the outline).

=============================== =========================================
Quantity                        Value (depth-32 netlist)
=============================== =========================================
cell area, scan flops counted   7,549.7 um2
banks                           25,137.0 um2
core (W x H)                    297.648 x 211.410 um
die (W x H)                     301.968 x 215.730 um (ratio 1.3997)
starting utilization            51.94%
=============================== =========================================

For example, A = (7,549.7 + 25,137) / 0.52 = 62,859 um2 gives a core height
near 211.9 um. The nearest height on the row grid is 211.410 um (783 rows),
the width follows from the die ratio on a 0.432 um step, and the core of
62,926 um2 then holds 51.94%.

The banks also bound the outline from below. Two tiers of 84 um banks leave a
middle band of H - 168 um for the pass-through stages and the decoder's central
logic, about 43 um at this outline. Along the south tier sit row 0's pair
(96.5 um with its channel), row 1's lone bank (33.25 um) and row 2's pair
(96.5 um), 226.25 um in all, and the rest of the edge holds the south pins. A
netlist much smaller than the present one would shrink the band below 40 um,
and the 52% target would then have to give way to the bank arrangement.

Banks
-----

The banks sit in two tiers flush with the north and south core edges. Row 0
takes the west third, row 1 the centre and row 2 the east third. In each third,
copies 0 and 1 form a mirrored pair in one tier with their pin edges facing a
channel of 30 um, and copy 2 sits alone in the other tier with its pin edge
facing the open part of that third. The pairs alternate: row 0 south, row 1
north, row 2 south. Five banks sit south and four north. Row 1's lone bank
abuts the back of row 0's R0 bank. Each bank's read-modify-write logic is
placed in the channel at its pin edge.

A bank has its clock, address and enable pins at one end of its pin edge. In
R0 that is the top end (``rd_out`` from 0 to 37 um, ``wd_in`` from 40 to
76 um, ``addr_in`` at 79 to 80 um, ``we_in``, ``ce_in`` and ``clk`` at 83.4 to
83.7 um). The north tier is flipped top to bottom, so that every bank has
these pins next to the middle band. With the north tier unflipped, the clock
tree reached the north banks over up to 100 um and hold repair inserted 9,560
buffers (run record North tier orientation and hold buffers).

======= =========== =========== ===========
Copy    Row 0       Row 1       Row 2
======= =========== =========== ===========
0       south, MY   north, R180 south, MY
1       south, R0   north, MX   south, R0
2       north, R180 south, MY   north, MX
======= =========== =========== ===========

A flipped bank keeps its M4 pins on tracks only at y = 0.024 um modulo
0.048 um, so the north tier sits up to 48 nm below the core edge. The
floorplan script finds the banks by their instance names
(``u_sketch.u_row<r>.u_bank<k>.u_sram.u_ram``).

Middle band and pins
--------------------

The band between the tiers carries the pass-through stages, the taps, the
broadcast and the commit stage. M5 to M7 run over the banks and M1 to M4 do
not, so west-to-east signals stay in the band on M2, M4 and M6, and
north-to-south signals may cross the banks on M5 and M7. The report FIFO and
its output register sit in the band at the centre, and the report pins lie on
the north edge at the mouth of row 1's channel. The register port, the reset
synchronizers, ``clk_reg`` and the scan pins are on the south edge between row
1's lone bank and row 2's pair, and ``clk_core`` enters on the M5 track
nearest the centre of the south edge.

The logic takes about a fifth of the core that the banks leave free, so it is
placed at a target density of 0.45, routability driven. Each row keeps two
copies in one tier and the third in the other, so its 256-bit word buses
cross the band where the row's channel meets it. Those crossings are the
busiest places of the layout. On the release layout global routing ends 14
gcell edges over its adjusted capacity there, one track each, and detailed
routing is clean (run record Global-route overflow and hold buffers).

========================= ===========
Interface                 Edge
========================= ===========
descriptors in            west
descriptors out           east
reports                   north
register port             south
clocks and resets         south
scan                      south
========================= ===========

Power grid
==========

The standard-cell rails run on M1 and M2. Straps are placed as follows, every
one centred on a track of its layer:

======= ============ ======== ============ ==================================================
Layer   Direction    Width    Pair pitch   Where
======= ============ ======== ============ ==================================================
M1, M2  rails        0.018 um 0.54 um      cell rows
M5      vertical     0.312 um 2.688 um     over the cells
M5      vertical     0.216 um 2.688 um     over each bank, across its M4 supply bars
M6      horizontal   0.544 um 5.888 um     everywhere
M7      vertical     0.544 um 8.0 um       everywhere, out to the north and south die edges
======= ============ ======== ============ ==================================================

Every pitch is that of a VDD and VSS pair. M6 runs at its widest, and M5 over
the cells takes a quarter of its tracks. The M2 to M5 via stacks under each M5
strap are at most two cuts wide, so that they leave the M3 tracks under the
rest of the strap to signals. A denser M5 (1.344 um pitch, eight cuts across)
took half of M3 in the logic and made global routing overflow, while it
lowered the drop only from 1.13% to 1.09%. The banks bring VDD and VSS out as M4 bars, which the M5
straps over each bank cross and the M6 straps tie to the rest. No shape is
drawn on M8, M9, V7 or V8.

Feed points
-----------

The chip's redistribution feeds VDD and VSS on M7 at points on a 40 um
lattice. In the block's coordinates (origin at the lower left corner of the
die) the lattice has this phase:

======= ==============================
Net     Feed points (um)
======= ==============================
VDD     (18 + 40i, 20 + 40j)
VSS     (14 + 40i, 35 + 40j)
======= ==============================

The phase puts feed points over the middle band, where most of the current is
drawn. In drop estimates on a routed layout it gave the lowest worst drop of
35 phases tried, about a quarter lower than the phase (10, 10) at the same
power. The M7 pair repeats every 8 um, a fifth of the lattice pitch, so a
VDD strap passes under every VDD column and a VSS strap under every VSS column.
The VSS strap sits 62 tracks (3.968 um) east of the VDD strap to keep both on
M7 tracks, and its 0.544 um width still covers the VSS points 4 um away. The
M7 straps run out to the north and south die edges because lattice points also
fall in the margin there.

At the present outline the die holds 40 VDD and 40 VSS points. The grid script
stops with an error if a point inside the core lies on no strap of its net,
leaves out a point that falls in the margin east or west of the core, and
writes the points as the power sources of sign-off's drop analysis. The
outline is not a multiple of 40 um, so the phase is fixed to the block's
origin and the integration notes require every instance origin on the chip's
40 um grid.

Strap share
-----------

The Cactus-HCD requirements, section Targets, allow straps on at most a
quarter of the M6 and M7 tracks. Both layers have a track pitch of 0.064 um and
a least width of 0.032 um in the ASAP7 technology LEF. A wire wider than
0.033 um needs 0.072 um of spacing. A track is taken by a strap when a
least-width wire on it would come closer to the strap than that spacing, that
is when its centre lies within 0.272 + 0.072 + 0.016 = 0.360 um of the strap's
centre. A 0.544 um strap therefore takes 11 tracks (the centre track and five
on either side, the fifth at 0.320 um), and a pair takes 22.

======= ============== ================= ================ ========== ==================
Layer   Pair pitch     Tracks per pitch  Tracks taken     Share      Final layout
======= ============== ================= ================ ========== ==================
M6      5.888 um       92                22               23.9%      23.1%
M7      8.0 um         125               22               17.6%      17.0%
======= ============== ================= ================ ========== ==================

The strap-share script measures the share on the final layout track by track
with the same rule. The last column is its result on the closure layout
(commit 9b17733), where 18.9% of the M6 tracks and 13.9% of the M7 tracks lie
under metal of a strap.

IR budget
---------

The static drop must stay within 3% of the supply on each rail. Sign-off takes
power at the typical corner, whose supply is 0.70 V, so the limit is 21 mV of
drop on VDD and 21 mV of rise on VSS. The specification's limit takes every
SRAM at 4 mW, 36 mW for the nine. Sign-off adds those 4 mW to what the SRAM's
Liberty model gives on the workload (about 2.9 mW a bank at 1.0 GHz and
3.4 mW at 1.2 GHz), so its power figure and its drop analysis take each bank
at about 6.9 and 7.4 mW. The analysed drop is therefore an upper bound of the
drop at 4 mW a bank, since a larger load current at the same pins lowers no
node of the grid. The drop of the chip's redistribution above the feed points
is the chip's, and this block gets its full 3% as the specification's limit.

Before the first power run we budgeted the logic at 30 mW, which gives 66 mW
and 94 mA per rail, or about 2.4 mA for each 40 x 40 um lattice cell. From the
per-length resistance of a least-width wire in the kit's RC data, scaled to the
strap width, a 0.544 um strap is about 0.70 ohm/um on M6 and 0.74 ohm/um on M7.
The mesh of one net then has a sheet resistance of about 0.70 x 5.888 = 4.1 ohm
in the east-west direction and 0.74 x 8.0 = 5.9 ohm in the north-south
direction. A uniformly loaded sheet of about 5 ohm fed at points 40 um apart
drops about I R / 2 pi x ln(40 um / 0.3 um), roughly 10 mV at the centre of a
lattice cell, leaving about 11 mV for the vias, M5 and the rails.

The layout tool's own drop estimate on a routed layout, with the timer's
default activity of 0.1 at TT, gave 164 mW in all and a worst drop of 4.9% on
VDD and 5.3% on VSS. The drop scales with the current, so 3% holds up to about
92 mW in all, that is about 56 mW of logic and clock beside the 36 mW of the
SRAMs. Sign-off of the closure layout (commit 9b17733), with the workload's
activity, gave 69.4 mW and a static drop of 1.13% (7.9 mV), against 69.2 mW and
1.09% on the denser M5 of the fourth full run. Every figure here rests on the
typical-only SRAM model and the 4 mW added to it, and is an estimate. The run
record Power breakdown of release 1.2 splits these figures by bank pin, unit
and clock tree.

Timing plan
===========

Timing is signed off at SS (0.63 V, 100 C) with 5% OCV and 30 ps of setup
uncertainty, and hold is checked at SS and FF with 8 ps. The SRAM model is
typical only, with a clock-to-output of 218 ps and 50 ps of setup and hold on
every input. The constraints derate the SRAM's delays by 10% either way in
place of slow and fast views, so its clock-to-output is taken as 240 ps for
setup and 196 ps for hold. Figures that rest on this model are estimates.

Read-modify-write cycle
-----------------------

The read-modify-write path starts and ends at the same bank's clock pin, so it
loses nothing to clock skew:

======================================== ============
Item                                     Budget (ps)
======================================== ============
period                                   1,000
setup uncertainty                        -30
SRAM clock-to-output (slow corner)       -240
SRAM setup on wd_in                      -50
OCV on the path (5% of about 700 ps)     -35
left for the lane adder and wires        645
======================================== ============

A 16-bit lane adder with its operand multiplexer needs about 200 ps at SS, and
the wires in the channel about 100 ps, so the cycle has about 300 ps to spare.
Chaining the purity check of the written word behind the adder would bring the
path to about 950 ps and leave almost nothing, so a written word is read again
instead (see Decoder).

From release 1.2 the write enable of a peel also waits for the zero test of
the read word (section Empty buckets and the finder's bucket). The test is an
OR of 256 bits, about five levels of gates, and gates only ``we_in``, so it
runs beside the lane adder and shares its 645 ps. With about 150 ps for the
test and 100 ps of wire to and from the channel, the enable has about 400 ps
to spare. Sign-off timing of the ECO's layout gives 96.6 to 266.4 ps of setup
slack at SS on the nine ``we_in`` pins, which is less than the plan because
the test's cells sit among the logic of the row and not beside the bank. The
worst of them is still 10 ps above the block's worst path. Each read-data net
also drives one more gate. The worst read-modify-write path lost 4.8 ps to it
(98.7 to 93.9 ps), and the read path into purity stage 1 nothing (114.4 to
114.7 ps).

SRAM hold
---------

``addr_in``, ``ce_in`` and ``we_in`` are launched from flops beside the pin
edge. ``wd_in`` cannot be, because registering it would make an update take
three port cycles and limit the stream to one descriptor in three. It is formed
from ``rd_out`` and a few operand flops in the write cycle. From the bank's own
``rd_out`` hold is easy, with at least 196 ps. An operand flop,
however, reaches ``wd_in`` through one or two gates in about 40 ps at FF.

================================================ ==============
Item at FF                                       Value (ps)
================================================ ==============
SRAM hold requirement                            50
hold uncertainty                                 8
OCV on the last clock branches (5% each way)     about 5
margin for placement spread                      about 10
needed                                           about 73
shortest operand path to wd_in                   about 40
early SRAM clock needed                          about 33
================================================ ==============

The SRAM clock pins are therefore planned to arrive 30 to 45 ps earlier than
the flops around them at FF. The same tree branch is about 2.2 times slower at
SS, so the SRAM clock is about 80 ps early there. That costs the paths captured
at the SRAM 80 ps at SS. For ``addr_in``, ``ce_in`` and ``we_in`` that is
harmless, as they come straight from flops. An operand flop through the lane
adder to ``wd_in`` still has about 1,000 - 30 - 50 - 80 - 300 = 540 ps to
spare. Paths from ``rd_out`` into flops gain the 80 ps. Hold is met by the
clock tree rather than by thousands of delay cells.

The clock-tree script builds the early edge by giving each bank clock pin a
buffer of its own beside the pin, driven from the net two buffers above the
nearest leaf buffer that drives flops. The first layouts hung the bank pin
straight on a leaf buffer's input net instead. The pin then loaded that net,
and at FF it arrived from 6 ps after to 18 ps before the mean of the flops
that launch into the bank, and hold repair drove 190 SRAM inputs from a hold
buffer. With its own buffer the bank arrives 3.1 to 17.6 ps before that mean
at FF on the layout of release 1.1 (3.8 to 9.8 ps on release 1.0's), less
than planned, because the private buffer takes back most of the stage that it
skips. Hold repair still drives 25 of the 2,394 SRAM inputs from a hold buffer
(run records Global-route overflow and hold buffers, and Scan enable timed in
the shift mode).

Ports
-----

================= ============== ====================================================
Interface         External delay Time left inside the block (setup, slow corner)
================= ============== ====================================================
descriptors in    400 ps         570 ps from the west pin to stage 1
descriptors out   400 ps         570 ps from stage 3 to the east pin
reports           550 ps         420 ps from the output register to the north pin,
                                 and from ``rpt_ready`` to the FIFO state
register port     4.5 ns         5.47 ns of the 10 ns ``clk_reg`` period
scan              4.5 ns         5.47 ns of the 10 ns shift clock, ``scan_en`` included
================= ============== ====================================================

Every port is taken as driven by ``BUFx2_ASAP7_75t_L`` and loaded with 4 fF.
The report output register sits about 105 um from the north edge, so its path
to the pin must be buffered once or twice.

Timing exceptions
-----------------

Each mode has its own constraints file, and both carry seven exceptions. In
``func`` the case analysis on ``scan_en`` sets the mode. In ``shift``
``scan_en`` is free, and the scan enable check of the 60 ``clk_reg`` flops is
left out instead (see below). Every other exception starts at a reset pin or
crosses between ``clk_core`` and ``clk_reg``, and these six are the same in
both files. None of them cuts or relaxes a path between two registers of one
clock, and there is no multicycle path or clock group. Each exception has its
reason in a comment beside it in the constraints.

The crossings are bounded rather than cut. A maximum delay of 1 ns, taken
without clock latency, keeps every crossing well inside the two destination
edges that a two-flop synchronizer gives before the data is used, and only
hold is cut. The endpoints in the table are counted in each mode.

====== ========================================== ================================================ ==================================================
Mode   Exception                                  What it covers                                   Reason and what backs it
====== ========================================== ================================================ ==================================================
func   ``set_case_analysis 0`` on ``scan_en``     the scan enable of every flop and clock gate,    scan shift is off in func. Each flop takes its
                                                  and the gating of the SRAM chip enables          functional input and the clock gates follow their
                                                                                                   enables. The scan paths are timed in shift
shift  ``set_disable_timing -from CLK -to SE``    the scan enable check of the 60                  ``scan_en`` is timed on ``clk_core``. Into these
       on the ``clk_reg`` flops                   ``clk_reg`` flops (chain 8)                      flops its 4.5 ns budget would be a crossing,
                                                                                                   which has 1 ns, and a budget on ``clk_reg`` would
                                                                                                   make crossings into every ``clk_core`` flop.
                                                                                                   Backed by the scan enable check
                                                                                                   (``make scan-enable``), which times these pins
                                                                                                   against ``clk_reg`` with the same budget
both   ``set_max_delay 1000 -ignore_clock_latency 2 endpoints, the first stage of the              both pins are asynchronous. Backed by sign-off's
       -from`` ``rst_core_n`` and ``rst_reg_n``   ``u_core_reset`` and ``u_reg_reset``             crossing check, which finds each pin entering its
                                                  synchronizers                                    own two-flop synchronizer
both   ``set_false_path -hold -from`` the two     the same 2 endpoints                             hold has no meaning for an asynchronous pin.
       reset pins                                                                                  Backed by the same check
both   ``set_max_delay 1000 -ignore_clock_latency 38 endpoints: the first stage of the request     the command is held while the request level
       -from clk_reg -to clk_core``               synchronizer and the core's command registers    crosses, and the core loads it only after the
                                                  (``u_regfile.addr[3:0]``, ``wdata[31:0]``,       synchronized request. Backed by sign-off's
                                                  ``write``)                                       crossing check (the request synchronizer and 37
                                                                                                   qualified crossings) and by the testbench, which
                                                                                                   checks values read back after writes against its
                                                                                                   model
both   ``set_max_delay 1000 -ignore_clock_latency 18 endpoints: the first stage of the             the read data is held while the acknowledge level
       -from clk_core -to clk_reg``               acknowledge synchronizer and the port's          crosses. Backed by sign-off's crossing check (the
                                                  read-data registers                              acknowledge synchronizer and 17 qualified
                                                  (``u_reg_port.read_data[16:0]``)                 crossings) and by the testbench assertion that
                                                                                                   ``reg_rdata`` never changes while ``reg_ack`` is
                                                                                                   high
both   ``set_false_path -hold -from clk_reg -to   the same 38 endpoints                            hold has no meaning between asynchronous clocks
       clk_core``
both   ``set_false_path -hold -from clk_core -to  the same 18 endpoints                            as above
       clk_reg``
====== ========================================== ================================================ ==================================================

Sign-off's ``exceptions`` check counts a case analysis and a disabled arc as
exceptions too, and gives 14 (a timing run on the layout with ``scan_en`` free
in ``shift``), none without a reason and none that matches no path. It counts
the endpoints of each maximum delay and false path separately, and an endpoint
with both a maximum delay and a hold cut is counted twice. Its figure of 232
excepted endpoints is 2 x (2 + 2 + 38 + 18 + 38 + 18). The endpoints that
carry any of these are 58 in each mode, the same 58 that its crossing check
finds. The longest maximum
delay is 1.0 ns, the limit of the specification.

The reset pins are timed only up to the first synchronizer stage.

Cell flavours
-------------

LVT is the base flavour. SLVT is used only by timing repair and must stay
within 28% of the instances.

Size
====

The Cactus-HCD requirements estimate about 50,000 cells, with the update
pipelines at 12,000, the turnover pass at 9,000, the decoder at 16,000 and the
reports and registers at 5,000. The peel-queue depth (8 to 32, planned 16)
moves the size most. The first synthesis gave the following totals, without
the SRAMs:

====== ========= ========= ===========
Depth  Cells     Flops     Area (um2)
====== ========= ========= ===========
8      38,666    5,387     5,467
16     39,830    6,572     5,917
32     45,384    8,933     7,037
====== ========= ========= ===========

One step of depth costs about 145 cells between 8 and 16 and about 350 between
16 and 32, because the key comparators and the head multiplexer of the queue
grow faster than its storage. Depth 32 comes nearest the planned size, so the
block uses it, and the planned size is corrected to about 45,000 cells rather
than padding the design. Synthesized again with the full sketch at depth 32,
the block has 44,650 cells, 8,942 of them flops, and 31,665 um2 with the
SRAMs. At depth 16 one row, with its three bank engines,
purity checker and peel queue, is about 12,000 cells, the report FIFO 1,400,
and the registers and their port about 630. The run record First synthesis
and the peel-queue depth gives the full breakdown.

Verification plan
=================

The specification and a Python reference model come before the RTL. The model
keeps the nine banks with the same lane arithmetic and gives the set of reports
of each decode. Its peel order is fixed, so it matches the hardware only for
traffic without a change that is a multiple of 1024.

Two Murphi models check the peel protocol before the decoder RTL is written.
One treats the rows and the commit stage as messages that may arrive in any
order. The other follows the decode pipeline cycle by cycle with the hazard
rule, the in-flight counts and the end rule. Both check that no key is peeled
twice, that every pure key is committed, and that the decode neither ends early
nor deadlocks. They leave out counts, the multiple-of-1024 limit and the exact
cycle timing, which the reference model and the testbench cover. The
pipeline model showed that the end rule must read all its terms from one
cycle (see End rule and budget).

The self-checking testbench drives only the ports. It keeps its own count of
every key per epoch and compares the reports of each decode as a set. Its runs
are chosen with ``+test=NAME``:

=============== ===========================================================================
Run             What it checks
=============== ===========================================================================
workload        a descriptor every two cycles for whole 16,384-cycle epochs, the report
                sets, and the three figures below
stalls          report sets under long stalls of ``rpt_ready``, with data and valid held
core_reset      a core reset alone in mid-traffic, during register accesses and with the
                FIFO partly full, an access in the first cycle after it ends, and
                ``scan_en`` raised during a decode and followed by both resets
reg_reset       a register reset alone, in each cycle of an access, an access in the
                first cycle after it ends, and a host that holds ``reg_req`` after
                ``reg_ack``
reset_min       both resets at the minimum length, alone and together, from a random
                start state, and a core reset in each core cycle of a register read and of
                a write, and a register reset in each register cycle of both
limits          THRESHOLD 0 and 0xFFFF, THRESHOLD lowered and raised during a decode
                while keys that every scan reaches late are still unread, contract
                breaks, a break in the cycle of the write that clears its STATUS bit,
                and EPOCH_LEN written a few cycles before and after a boundary
epoch_len       shortest and longest epochs and clamped EPOCH_LEN writes
peel_end        a decode whose last key is found at bucket 255 or freed by a peel
alias           a +1024 change beside a +3 change and the alias status bit, and three
                +512 keys in one row 0 bucket whose mixture must not be reported
budget          a decode stopped at its budget with ``rpt_ready`` held low, released
                during the clear pass and after it, and what is reported after the stop.
                Then the commit order while rows wait for report slots (round robin
                over three waiting rows, and in each row a waiting candidate kept
                through peels of buckets 0 and 255), and a pair in each row that only
                that row can find, decoded in two decodes in a row
saturate        one key in every slot of a longest epoch but one, then in none
                (changes of +32,767 and -32,767), then in every slot (0x8000, never
                reported and setting the alias bit even at THRESHOLD 0), with a break
                behind every descriptor until CONTRACT_BREAKS holds at 0xFFFF
hazard          two rows finding the same key 0 to 12 reads apart, so that every term of
                the hazard rule acts, for each row pairs of keys that share their
                buckets in the other two rows, so that only that row can find them,
                and keys that only the row's own subtractions can free, in each of
                its three copies
=============== ===========================================================================

Some checks need the exact epoch boundaries and the exact cycle in which a
register access is carried out. The first slot of epoch 0 follows the 256
cycles of the init pass, which start with the first slot taken after the core
reset. The testbench runs ``clk_reg`` at the whole number of ``clk_core``
cycles nearest 10 ns, with the core half period rounded to whole picoseconds
as the simulator steps it. That is ten cycles at 1.0 GHz. At the 1.2 GHz
grade the half period of 416.5 ps becomes 417 ps, and the register clock runs
at twelve core cycles, 10.008 ns. An access requested at the same ``clk_reg``
phase is therefore always carried out the same number of core cycles later.
The limits run finds that number at the ports, from a single contract break
placed in turn at each cycle of a read of CONTRACT_BREAKS. The same sweep with
a clearing write of STATUS must keep the bit set from exactly the first break
that the read no longer counts.

The commit order is free at the ports in general. The budget run sets up
decodes where it is not, because the FIFO and the output register are full
when the decode starts and the testbench opens one report slot at a time.
Every candidate that needs a report then waits in stage 2, and the keys are
placed so that the testbench knows which row holds which key when a slot
opens.

EPOCH_COUNT wraps only after 65,536 epochs, about 10^9 cycles, which no run
can reach. The epoch-wrap bench (``tb/epoch_wrap_tb.sv``) therefore runs the
testbench with ``+test=epoch_wrap`` and moves the epoch counter forward by
65,532 late in epoch 2, a multiple of three that keeps the copy rotation. The
testbench renumbers its own epochs by the same step and checks EPOCH_COUNT
through 0xFFFF and 0, and reports with the epoch fields 0xFE, 0xFF, 0x00 and
0x01. It reaches into the design, so it is not one of the sign-off runs.

The workload run prints three figures and fails if any decode reaches its
budget:

============================= ========================================================= ==============
Figure                        Meaning                                                   Bound
============================= ========================================================= ==============
descriptors_per_kcycle        1000 x descriptors counted in a whole epoch (from the     at least 500
                              DESC_COUNTED register) / epoch length
decode_cycles                 longest decode of the run, from its start to its end by   at most 8,192
                              the end rule
passthrough_latency_cycles    edges from ``desc_in`` to ``desc_out``                    at most 3
false_key_reports             most reports of one mixed key in one decode (release      at most 2
                              1.2)
============================= ========================================================= ==============

Random traffic excludes changes that are multiples of 1024, and the alias run
covers them. From release 1.2 it also excludes a subset of one bucket's keys
whose changes cancel exactly, since peels there write nothing. The rare
false-pure outcome of the hash is not excluded by the random plans. It is too
rare to appear in a run by chance, so in release 1.2 the workload run builds it
on purpose. Two epochs after the random ones add and then remove three key
loops of the report-count bench, each three keys that share a bucket in every
row, and one real key shares a bucket with a mixed key. The run checks that
each mixed key is reported at most as often as the section Empty buckets and
the finder's bucket allows, that the alias bit is set, that no decode reaches
its budget and that every real key is still reported, and it prints
``false_key_reports``.

Sign-off is the installed ``signoff`` command with the block's configuration,
which includes the locked limits. The corners are SS, TT and FF and the modes
are ``func`` and ``shift``. The project's own scripts cover the scan shift
simulation through every chain, a four-state reset simulation in which no
control output is unknown after reset, the SLVT share, the strap share of the
M6 and M7 tracks, the absence of shapes on the removed layers, and the
floorplan and utilization.

RTL freeze
==========

The RTL is frozen at the commit named in the README. After the freeze an RTL
change needs a reason from a report, a review or a failing test, and the change
names that reason.

Functional ECO 1
----------------

Release 1.2 changes the frozen design by a functional ECO on the routed layout
of release 1.1. The RTL, testbench and model of release 1.1 stay as they are,
so that ``make`` still rebuilds release 1.1's layout. The changes are patches
in ``eco/`` that the build applies to a copy of those files. The patched RTL is
synthesized with the release's script and settings. The ECO stage then takes
from that netlist the fan-in cones of every register, SRAM pin and output
whose function changed, by random simulation of both netlists with the
registers, SRAM outputs and input ports as shared inputs. It reuses every net
of a cone that the routed layout already computes, with the same value and the
same registers and ports in its fan-in, and removes the gates left without
loads. New cells are placed beside their logic with every other cell locked,
and only the touched nets are routed again. Each new register becomes a scan
flop, stitched into the chain just ahead of a register of its own group, on
that register's clock leaf and scan enable. The ECO keeps the floorplan, grid,
pins and clock tree of release 1.1. The patched layout is proved equal to the
patched netlist and to the patched RTL by sign-off's ``equiv`` and ``rtl``
checks, and its own sign-off configuration holds it to the same limits.

Speed grade at 1.2 GHz
======================

A second grade of the block runs ``clk_core`` at 1.2 GHz (833 ps). It has the
function of release 1.2 and the same ports, outline and pins, so the chip
floorplan takes either grade. Its layout is new, from a synthesis at 833 ps,
and is not an ECO of release 1.2. Each mode has its own constraints file, which
differs from the 1.0 GHz one only in the functional core period and the three
maximum delays, all 833 ps.

============================= ========================= =========================
Clock                         1.0 GHz grade             1.2 GHz grade
============================= ========================= =========================
``clk_core`` in func          1.0 ns                    833 ps
``clk_reg``, asynchronous     10 ns (10 core cycles)    10 ns (12 core cycles)
both clocks in shift          10 ns (100 MHz)           10 ns (100 MHz)
uncertainty                   30 ps setup, 8 ps hold    30 ps setup, 8 ps hold
============================= ========================= =========================

Every cycle budget is counted in ``clk_core`` cycles and stays as it is: the
three-cycle pass-through, one descriptor in two cycles, the 8-edge peel loop,
the 8,192-cycle decode and epochs of 16K to 64K cycles. In time they shrink
with the period, so the stream carries up to 600 million descriptors a second
and the shortest epoch lasts 13.65 us. The port budgets stay absolute, because
they describe the neighbour's flop and the wire across the die. What is left
inside is the period less the external delay and 30 ps of uncertainty:

============== ============== ============= ============= =========================
Interface      External delay Inside, 1 ns  Inside, 833   Release 1.2 at 833 ps
============== ============== ============= ============= =========================
descriptors    400 ps         570 ps        403 ps        +132.0 in, +21.0 out
reports        550 ps         420 ps        253 ps        -54.3 ready, -31.4 out
register port  4.5 ns         5.47 ns       5.47 ns       +5,183.5
============== ============== ============= ============= =========================

The register port crossings and the reset pins are bounded at 833 ps in both
modes, one core period as before, and release 1.2 meets that with 642.9 and
764.8 ps to spare. The minimum reset length stays 40 ns, four ``clk_reg``
periods and 48 core cycles.

Path budgets at 833 ps
----------------------

Timed with the grade's constraints, every ``clk_core`` setup path of release
1.2 loses exactly 167 ps, and 2,183 endpoints fail at SS (run record Speed
grade at 1.2 GHz). In the table, delay is that of release 1.2's worst path and
budget the delay that fits at 833 ps with its clock arrivals, both in ps from
the launching clock pin, after the 240 ps access for a bank and from the pin
for ``rpt_ready``. For the read-modify-write it is 833 - 30 - 240 - 50 =
513 ps, or 478 ps for the lane adder and wires once the 35 ps of OCV of the
Timing plan are taken off (645 ps at 1.0 GHz). Stages are logic plus buffers
and inverters, and SLVT gives 15 to 21% of the cell delay of each path. The
logic groups close with it and with sizing, and the last four rows need more,
as described below.

======================================= ======= =========== ====== ==== ==========
Group                                   Stages  Delay       Budget Gain SLVT gives
======================================= ======= =========== ====== ==== ==========
peel broadcast into the queues          12 + 5  809         730    79   119 to 167
update hash to bank address             17 + 2  840         762    78   125 to 175
purity stage 2                          17 + 5  815         748    67   119 to 166
recheck search                          18 + 2  831         774    57   123 to 173
purity stage 1 from ``rd_out``          8 + 5   571         519    52   79 to 111
report FIFO clock-gate enables          12 + 5  698         657    41   102 to 143
peel queue to operands                  8 + 5   779         756    23   110 to 154
report outputs                          0 + 2   279         248    31   39 to 54
read-modify-write to ``wd_in``          11 + 1  586         513    73   73 to 102
zero test to ``we_in``                  8 + 2   583         513    70   70 to 98
operation registers to ``wd_in``        11 + 4  797         717    80   116 to 163
``rpt_ready`` into the FIFO             6 + 3   244         190    54   33 to 46
======================================= ======= =========== ====== ==== ==========

SLVT share and leakage
----------------------

LVT stays the base flavour. Synthesis and repair use SLVT only on paths that
need it, on at most 28% of the instances (14,137 of release 1.2's 50,492). At
SS the ASAP7 SLVT cells are 15 to 21% faster. In release 1.2 at 833 ps, 10,763
cells (21.3%) lie on a failing path, so even a swap of all of them fits. A path
needs only the share of its cell delay that covers its shortfall, about
shortfall / (0.18 x 790 ps), and weighting each cell by that share gives about
2,500 SLVT cells (5%), or 4,300 (8.5%) with 20 ps of margin. An SLVT cell leaks
about ten times as much as its LVT twin at TT. Release 1.2's standard cells
leak 72.7 uW of its 69.7 mW, an average of 1.44 nW, so 4,300 SLVT cells add an
estimated 4,300 x 1.44 nW x 9 = 56 uW, and the full 28% about 183 uW.

Bank clock lead
---------------

The bank clock lead is sized for hold at FF first. The SRAM inputs need about
50 ps of hold, and the section SRAM hold plans a lead of 30 to 45 ps at FF.
SLVT launch flops need the upper end, since an ``SDFHx1`` reaches its output
about 6 ps sooner at FF (32 against 38 ps). Release 1.2 has 3.9 to 15.8 ps at
FF, counted from the mean of the 53 launching flops of each bank's engine, so
the lead grows by 14 to 26 ps at FF and by about 2.2 times that, 31 to 57 ps,
at SS. That much comes off every path captured at the bank and goes onto every
path that the bank launches into a register. The address and chip enable keep
over 455 ps at 833 ps. Row 1 bank 2, with the least lead and the worst write
path, then needs about 138 ps from ``op_subtract``, against 116 to 163 ps from
SLVT. The read-modify-write and the zero test start and end on the same bank
clock pin, so the lead does not help them.

Report registers
----------------

The report FIFO and its output register stay in the middle band, beside the
commit stage, as in release 1.2. Moving them next to the north pins would
shorten the output net, but the FIFO's write side (entry data, the entries'
clock-gate enables and the write pointer) and ``space`` back to the commit
stage would then cross row 1's pair once or twice in a path that is already
short at 833 ps (design review, SG-7). ``pop`` stays combinational from
``rpt_ready`` into ``fill``, the read pointer, ``rpt_valid`` and the output
clock gate. The grade's synthesis at 833 ps, with SLVT where the path needs
it, closes both the ready path and the report outputs in place.

RTL changes
-----------

The RTL is changed only where a placed or routed report at 833 ps shows a path
that VT choice, sizing, placement and the clock tree cannot close. Each change
is a patch applied after the ECO 1 patches to a copy, with the report that
called for it, so that releases 1.1 and 1.2 still rebuild to the same
databases. It keeps the port behaviour and the cycle budgets, and the locked
testbench must pass on it unchanged. The candidates are:

* copies of the operation registers beside each group of lanes, which removes
  the buffer chain to the lanes (167 ps on row 1 bank 2),
* a lane adder faster than the ripple of nine full adders (364 ps), if the
  read-modify-write is still short,
* ``rpt_ready`` registered for the FIFO's pop, with a second output register
  that holds the next report, so that only the output register's load follows
  the pin in the same cycle and data and valid still hold through a stall. The
  FIFO then needs 15 entries, so that the block still holds exactly 17 reports
  while ``rpt_ready`` is low (design review, SG-8).

The first layout at 833 ps met every path without any of them, so the grade's
RTL is release 1.2's (run record Speed grade at 1.2 GHz).

What stays the same
-------------------

The ports, the outline of 301.968 x 215.730 um, the pin positions and order,
the abstract, the supplies and the feed points are those of release 1.2, and
so is the function. The hand-off views are the same set: GDS, LEF, Liberty at
SS, TT and FF, the netlist, SPEF for each corner and SDC for each mode. The
pins hold the outline, so it is not enlarged. The banks may move inside it
where the data flow gains. Release 1.1 started at 51.94%, and release 1.2's
layout fills 53.3% with its repair buffers, so a larger netlist at 833 ps is
placed above the 52% starting utilization rather than in a larger outline.

Low-power build at 1.0 GHz
==========================

The low-power build, ``cactus_hcd_lp``, is release 1.2 at 1.0 GHz with clock
gates on the banks and on the registers that only a decode loads. At the ports
it behaves as release 1.2 does, cycle by cycle, and its outline, pins, pin
order and feed points are those of release 1.1, which release 1.2 kept, so
the chip floorplan takes it in place of release 1.2. The clocks, modes,
constraints and targets are release 1.2's. Its sign-off configuration adds one
goal, at most 55.0 mW of power on the workload (section Power goal below).

The gates are RTL changes, in one patch (``lp/design.patch``) that the build
applies after the ECO 1 patches to a copy under ``build/lp``. ``rtl/``,
``eco/`` and ``tb/`` stay as they are, so that releases 1.1 and 1.2 and the
1.2 GHz grade rebuild to the same databases, and the locked testbench must
pass on the patched RTL unchanged. The layout is new from synthesis, with
release 1.2's floorplan, bank placement, grid and pins. The figures in this
section are designed values and estimates from release 1.2. The results of
the build's layout go in its run record.

Bank clock gates
----------------

Each bank's wrapper ``hcd_sram`` contains a gate ``u_bank_gate``, an
``hcd_clock_gate`` (``ICGx1``) like every other gate in the block. Its enable
is the wrapper's ``ce``, which is ``ram_ce`` of ``hcd_bank``. That flop is
loaded a whole cycle before the edge that it enables, from the arbitrated
command, or from ``write_next`` for the write of a read-modify-write. At SS
it leaves about 750 ps for the gate's setup, so no earlier or wider enable is
needed. The bank then sees an edge in exactly the cycles in which ``ce_in`` is
high. On the workload that is 36.1% of the cycles on average. The gate's
reset input is tied low, because there is no flop behind it and ``ram_ce`` is
low during a core reset.

The bank's combinational ``command`` must never be the enable. It is high one
cycle before ``ram_ce``, so a gate fed from it passes the edge at the end of
the command's cycle and not the one that the access needs. A single read in
cycle t would get no edge at the end of t + 1. The write of a read-modify-write
comes from ``write_next`` and appears in no ``command`` at all (design review,
LP-3).

Held SRAM output
----------------

Between enabled edges a gated bank gets no edge and holds ``rd_out``. In
release 1.2 every bank is clocked in every cycle, and the SRAM model drives
``rd_out`` to X after an edge with ``ce_in`` low, so the read data of an idle
cycle differs between the two. No port sees it, because the logic uses
``rd_out`` only in the cycle after a read (under ``read_valid`` or the forecast
gate) and under a write (``ram_we``). Purity stage 1 takes the read word in
every cycle but acts on it only when ``read_valid`` was set. ``wd_in`` is
formed from ``rd_out`` and holds with it in idle cycles, so the write data
needs no isolation. A real macro holds its output as well.

Register groups
---------------

Each row has a second gate, ``u_decode_gate`` in ``hcd_row``, whose gated
clock ``decode_clk`` runs the registers that only a decode loads. Its enable
is ``decode_active || decode_active_last``, where ``decode_active_last`` is a
new flop on the row clock that holds ``decode_active`` of the previous cycle
and resets to 0. The reset input is ``rst`` and the test enable ``scan_en``.
``hcd_purity`` takes ``decode_clk`` on a new input, ``candidate_clk``.

==================== ============== =========== =====================================================
Register             Module         Flops a row Loaded
==================== ============== =========== =====================================================
``recheck``          ``hcd_row``    256         during a decode, cleared in the cycle after it
``scan_pointer``     ``hcd_row``    9           during a decode, cleared in the cycle after it
``subtract_key``     ``hcd_row``    24          on ``peel_present``, which needs ``decode_active``
``subtract_index``   ``hcd_row``    8           on ``peel_present``
``candidate_key``    ``hcd_purity`` 24          on ``enter``, which needs ``stage1_valid``
``candidate_count``  ``hcd_purity`` 16          on ``enter``
``candidate_report`` ``hcd_purity`` 1           on ``enter``
``stage2_bucket``    ``hcd_purity`` 8           on ``enter``
total                               346         1,038 in the three rows
==================== ============== =========== =====================================================

With this enable each gated register holds the same value as release 1.2's in
every cycle. When the gate is closed at an edge, ``decode_active`` was low in
that cycle and in the one before. ``stage1_valid`` is then low, because it is
flushed while ``decode_active`` is low, so ``peel_present`` and ``enter`` are
low and release 1.2 keeps those registers as they are. The recheck mask and
the scan pointer load zero in release 1.2, which they already hold since the
cycle after the decode, when the gate was still open. A synchronous reset
opens the gate through its reset input, as in release 1.2's gates.

The decode takes 420 to 459 cycles of a 16,384-cycle epoch on the workload, so
the gate is open in about 3% of the cycles. The clock-pin figure of each flop,
which ``make eco1-power-breakdown`` writes beside its tables, puts most of the
gain in the recheck mask, with 768 flops and 0.96 mW in release 1.2, about
1.25 uW a flop.

Two kinds of register are left on the free-running clock:

* The operand and address registers of the bank engines (``ram_addr``,
  ``operand_key``, ``operand_count``, ``op_subtract``, ``op_turnover`` and
  ``op_zero``, 51 flops a bank and 459 in all, with 0.55 mW of clock pins in
  release 1.2). They load the bank's command inputs in every cycle without
  a write, whether a command is present or not. A gate enabled by the
  command would leave other values in them in idle cycles, so they would no
  longer equal release 1.2's registers. Gating them needs an argument at the
  ports, which this build does not attempt.
* The candidate read stages and purity stage 1, which load in every cycle.

Bank clock tree
---------------

The gate must not drive the bank's clock pin. That pin is 25 fF, and an
``ICGx1`` with about 30 fF of load takes 76 ps at FF and 165 ps at SS, with an
output slew of 159 ps against sign-off's clock slew limit of 60 ps. The gate
therefore drives the bank's own ``BUFx6f`` beside the pin (section SRAM hold)
and sees only that buffer's input, about 1.4 fF, where it takes about 11 ps at
FF (design review, LP-1).

The tree step takes the gates' clock pins off while it builds the register
tree, finds the leaf buffers under each gate's clock net, and hangs the gate's
clock pin on the net three buffers above the nearest leaf buffer
(``bank_gate_stages`` in the build's settings). The gate is placed beside the
bank's buffer, on the side away from the bank.

Release 1.2 hangs each bank's buffer two buffers above the nearest leaf, which
clocks the bank 3.8 to 15.8 ps before the mean of its launching flops at FF,
and the SRAM inputs keep 11.5 to 23.4 ps of hold slack there (both from ``make
bank-clocks`` on release 1.2's sign-off parasitics). The gate's delay uses up
most of that lead. With the gate hung where release 1.2's buffer hangs, the
first layout of the build clocked the banks -3.0 to 6.2 ps before their flops,
and hold repair put a buffer on 105 SRAM inputs against release 1.2's 26. The
gate is therefore driven one stage earlier, and only the SRAM inputs that then
lack hold get delay cells. ``make lp-bank-clocks`` reports the lead and the
worst hold slack at the SRAM inputs for each bank at FF, and the gating check
of each gate's enable at SS. The read-modify-write and the zero test start and
end at the same bank clock pin, so the gate does not change them.

Scan and test enable
--------------------

Both kinds of gate take ``scan_en`` as their test enable, so they are open
while the chains shift. A bank is then clocked as in release 1.2, with its
``ce_in`` forced off, and the decode registers shift like every other scan
flop. In capture the gates follow their enables. ``decode_active_last`` is a
scan flop on the row clock, and the gates' test enable pins join the scan
enable tree that the ``shift`` mode times.

Lockstep run
------------

``make lp-lockstep`` runs release 1.2's RTL and the build's RTL side by side
on the same inputs, for every run of the testbench. At every rising edge of
``clk_core`` and ``clk_reg`` it compares every output port. At every rising
edge of ``clk_core`` it also compares each bank's SRAM accesses, since the
gates change only clocks: ``ce_in`` in every cycle, ``we_in`` and ``addr_in``
when ``ce_in`` is high, and ``wd_in`` on a write. ``rd_out`` is left out,
because it differs in idle cycles. Two assertions are checked at the same
edges: each bank's ``ce_in`` implies its gate's enable, and release 1.2's
decode-only registers change only while the row's decode gate is open. A run
passes only with no mismatch and no failed assertion.

``make lp-lockstep-bad`` runs the workload on three faulty copies and passes
only if the lockstep run fails on each: bank gates enabled by ``command``,
decode gates that close with the decode, and a row 1 bank 0 that is also read
in every forecast-read cycle of the turnover. The last one is a mutant of
sign-off's draw that changes no port, and only the access comparison sees it.

Power goal
----------

The goal of 55.0 mW comes from the power breakdown of release 1.2 (run record
Power breakdown of release 1.2). Sign-off gives release 1.2 69.67 mW on the
workload at TT, which is the timer's 33.67 mW from Liberty plus the 4.0 mW
that sign-off adds for each of the nine banks. The banks' clock pins take
24.21 mW of it, 2.690 mW a bank, because Liberty charges 1.345 pJ for every
edge of ``clk`` whether ``ce_in`` is high or not. A bank's ``ce_in`` is high
in 36.1% of the cycles on average (29.3 to 41.5%).

With the bank gates the clock pins are charged only in those cycles. That
saves 24.21 x (1 - 0.361) = 15.5 mW and leaves about 54.2 mW, only 0.8 mW
under the goal. The register groups give the margin. Their 1,038 flops take
1.28 mW of clock pins in release 1.2, and with the gate open in about 460
of 16,384 cycles they save about 1.25 mW. The table takes release 1.2's parts
and changes only these two.

================================== =========== ================
Part (mW)                          Release 1.2 Low-power build
================================== =========== ================
sign-off adders, 9 x 4.0 mW        36.000      36.000
bank clock pins                    24.210      8.740
other bank pins and bank leakage   1.713       1.713
clock tree buffers and gates       2.383       2.383
flop clock pins                    3.148       1.901
logic and cell leakage             2.212       2.212
total                              69.666      52.949
================================== =========== ================

The estimate leaves out the new gates' own clock pins, which are small (all of
release 1.2's clock gates take 0.056 mW), and the tree buffers behind a closed
gate, which also stop. Like release 1.2's figures it rests on the
typical-only SRAM model and the 4 mW adder.

The locked limits fix the power run to the testbench's ``test=workload,seed=1``
in mode ``func`` at TT, so the goal is met on the full-rate traffic and not on
a quieter run (design review, LP-2).

Spare-cell array of revision A0
===============================

Revision A0, ``cactus_hcd_a0``, is the chip's tapeout database. It is the
low-power build's RTL, netlist and constraints, laid out again with the
low-power build's floorplan, grid, pins and tree step, and with an array of
spare cells, so that a later fix can be made in metal alone. Its ports, pin
shapes, pin order and outline are the low-power build's, which its sign-off
``[frozen]`` table checks, and its abstract is the low-power build's, so the
chip floorplan takes it in the low-power build's place. A0 meets the low-power
build's limits, the 55.0 mW power goal included.

The spare step (``flow/spares.tcl``) runs inside the placement stage, after
global placement and before the scan chains are stitched and the tree is
built. It finds the core, the rows and the banks with their halos by query,
cuts the core into 30 um bins from its lower-left corner, and puts one cluster
into every bin that holds standard-cell area. A bin that a channel between
banks only touches counts too, since logic can be placed in it. On A0's
floorplan that gives 68 of the 80 bins. The middle band holds 30 of them, and
the channels of the two tiers touch the other 38. Global placement puts logic
into 49 of the 68, and the rest lie at the ends of the channels, where later
repair and tree buffers can still be placed. The cluster stands at the bin's
centre, or where that falls on a bank or its halo, at the nearest place where
the cluster fits, and the legalizer then puts it on the rows. A logic cell
is then at most half a bin's diagonal, about 21 um, from the centre of its
bin's cluster where that stands at the centre. Clusters moved off a bank
reach a little farther, and on A0's final layout no logic cell is more than
23.4 um from a spare of any kind, centre to centre.

Each cluster holds 17 spares and a tie cell, all LVT:

============================ ===== ==============================================
Cell                         Count Use in a fix
============================ ===== ==============================================
``INVx2``                    2     polarity, and the inverse of a flop's ``QN``
``BUFx2``                    2     repeaters and delay on a long or early net
``NAND2x1``, ``NOR2x1``      2, 2  any function, and the gates most fixes need
``AND2x2``, ``OR2x2``        1, 1  a qualifier without an inverter
``AOI21x1``, ``OAI21x1``     1, 1  an enable or a clear on an existing term
``AOI22x1``, ``OAI22x1``     1, 1  a two-input multiplexer, a load select
``XOR2x1``, ``XNOR2x1``      1, 1  compares and parity
``SDFHx1``                   1     a new state bit, the scan flop of the chains
``TIELOx1``                  1     holds every spare input low
============================ ===== ==============================================

The mix follows the gates that a small functional fix takes. A new register
bit needs a flop, a load select (an ``AOI22`` or two ``NAND2``) and a reset
term, and a changed condition needs two or three two-input gates and an
inverter, so the inverters and the two-input gates come in pairs. The flop
has no enable and no reset, like every scan flop of the kit, so a fix writes
its registers with an explicit load multiplexer and a synchronous reset.

The spare flops are sinks of the ungated ``clk_core`` tree and stand in the
scan chain of their strip, so that a flop taken into use changes neither the
tree nor the chains. The tie cell drives every spare input, the flop's ``D``
among them, and the outputs stay open. The timer takes the tied inputs as
constants, so no spare pin is an untimed end, and the placement stage's check
of untimed ends still fails on a real one (``make a0-untimed-bad``). The step
holds the spares FIRM and dont_touch once they are legalized, the flops once
the chains are stitched and again after the tree, so that no repair, resizing
or buffer removal changes them.

The array is 1,224 cells, 2.4% of A0's placed instances, and 141 um2. It
raises the utilization from 52.94% to 53.16% (cells and macros over the core),
or from 21.64% to 22.01% for the standard cells over the core outside the
banks. After the tree and repair, logic stands in 59 of the 68 bins. The
array's cost on the workload is
0.40 mW: 0.087 mW in the spare cells, nearly all of it the flops' clock pins,
and 0.31 mW in the 60 tree buffers more that reach the spare flops in the
empty bins. The spare flops' clock arrives within the range of the other flops
at both corners, with the same mean, so the array adds no skew between flops.
The measured figures are in the run record Spare-cell array of revision A0,
and ``make a0-spares`` reports the count by kind, the clusters, the
utilization before and after and the reach of each kind.

Functional ECO 2: rise-only reports
===================================

Revision A1, ``cactus_hcd_a1``, adds a rise-only option to the reports of
revision A0, which has the low-power build's RTL. Bit 16 of THRESHOLD is
RISE_ONLY. It resets to 0 with the core reset, a read of THRESHOLD returns it
with bits 15:0, and it is sampled when a decode starts, exactly like bits 15:0.
A write during a decode therefore acts from the next decode.

While the sampled bit is set, a pure key whose change is negative (bit 15 of
its 16-bit change set) is peeled as before. It is committed, broadcast and
subtracted in all three rows, and DECODE_PEELS counts it, but it is neither
reported nor counted in DECODE_REPORTS. The magnitude test against THRESHOLD
is unchanged, so a rising key is reported under the same rule as in A0. With
RISE_ONLY clear, A1 behaves exactly as A0 at every port, cycle by cycle.

The RTL change is one patch, ``a1/design.patch``, which the build applies after
the low-power build's patch to a copy under ``build/a1``, with patches for the
model and the testbench beside it. The RTL of A0 stays as it is.

Point of the change
-------------------

The change sits in the commit unit, where the report flags of the three rows
meet. The sketch keeps a sampled copy of the bit, loaded at the decode start
beside the sampled threshold, and the commit unit clears a row's report flag
when the bit is set and its candidate's change is negative::

  report_wanted[r] = candidate_report[r] & ~(rise_only & candidate_count[r][15])

``report_wanted`` takes the place of ``candidate_report`` both in the test for
a free report slot and in the report of the granted row. A falling key under
RISE_ONLY therefore needs no report slot. It commits while the report FIFO is
full, where a candidate that needs a report waits in stage 2 (section
Structure). DECODE_REPORTS counts the pushes into the FIFO, so a dropped key is
never counted.

================== ================ ========================================= =====
Register           Module           Loads                                     Reset
================== ================ ========================================= =====
rise_only          hcd_regfile      ``wdata[16]`` on a write to THRESHOLD     0
rise_only_sampled  hcd_sketch       ``rise_only`` at ``decode_start``         0
================== ================ ========================================= =====

Both registers are ungated flops with an explicit load multiplexer and a
synchronous reset, each in its own ``always_ff``, as in
``rise_only <= rst ? 1'b0 : (threshold_write ? wdata[16] : rise_only)``. The
fix is made in metal from A0's spare cells, and a spare flop has no enable and
no reset and sits on the ungated ``clk_core`` tree. The hold and the reset must
therefore be gates in front of the flop's D input, which the fix can build from
spare gates. The load condition is exactly the one that loads the threshold, a
register write carried out with address THRESHOLD. A flop that loaded on every
access would take bit 16 of any write, so that a write of 0x10000 to EPOCH_LEN
would set RISE_ONLY.

Aliasing under RISE_ONLY
------------------------

The commit unit sees only the sign of the change that the bucket gives, so
aliasing acts under RISE_ONLY as it does without it (section Limits of the
decoder). Suppose that in a rise-only decode key A rises by 1,024 and key B
falls by 3, and that they share a bucket of row 0. The count there is 1,021 and
every sum is 0 or 1,021, so the bucket reads as pure for B with +1,021, and if
row 0 finds it before B's buckets in rows 1 and 2 are read, B is reported as a
rise of 1,021. The other way round, a small rise beside a larger fall (+3
beside -1,024) reads as -1,021 and is dropped. Such reports count with the
false key reports of functional ECO 1. A check that no report of a rise-only
decode is negative is therefore taken from the change field of the report and
not from the true change of the key.

Metal fix on revision A0
------------------------

A1 is made from A0's routed database by ``flow/eco2.tcl``, which adds,
removes, moves and resizes no cell. The change is written as a gate-level
patch against A0's final netlist in spare kinds only (``a1/eco2.netlist``),
since synthesis of the patched RTL would fold the new terms into existing
gates of other kinds. The stage maps each gate onto the nearest free spare of
its kind, found by query, wires it, leaves the cells that lose a load where
they are, and routes again only the nets whose connections changed, with their
global routes on M2 to M5. Setup and hold may be repaired only with spare
buffers and by routing. A1's sign-off configuration freezes A0's base layers,
clock tree, ports, pins, pin order and outline, with the one spare flop that
functional ECO 3 moves to ``clk_reg`` excepted from the clock tree, and proves
A1's final netlist equal to the patched RTL.

The patch takes two flops and 14 gates from clusters 002, 009, 018, 028 and
029. The commit gate costs about 120 ps on the report flags' paths, which kept
over 300 ps at SS in A0, so the commit unit takes it and no gate goes after the
grant. Six of the 40 changed nets rise to M6 and M7 in detailed routing, where
the router finds no room for them lower, so the masks of M2 to M7 and V1 to V6
are remade and no layer under M1 changes. The run record Metal fix of revision
A1 gives the spares, nets, slacks and masks.

Functional ECO 3: withdrawn register requests
=============================================

Revision A1 and the compact derivative also mend the register port. The
``clk_reg`` side starts an access only while ``req_level`` and the
synchronized acknowledge ``ack_seen`` are both low, so a request that the host
raises while a withdrawn access is still in flight already waited for it. The
frozen port, however, raised ``reg_ack`` at the finish of any access while
``reg_req`` was high, so the withdrawn access's acknowledge went to the new
request, which was then never carried out. For example, a read withdrawn after
one ``clk_reg`` edge and a write of THRESHOLD raised one cycle later saw
``reg_ack`` at the next edge, and THRESHOLD kept its old value. With the
withdrawal inside a core reset, the withdrawn write was carried out after the
reset and the acknowledged one was not.

The port now remembers that the access in flight was withdrawn:

========= ============ ======================================= ========================== =====
Register  Module       Set while                               Cleared while              Reset
========= ============ ======================================= ========================== =====
withdrawn hcd_reg_port req_level high, reg_req and reg_ack low req_level and ack_seen low 0
========= ============ ======================================= ========================== =====

``reg_ack`` rises at the finish only while ``withdrawn`` is clear. The new
request starts at the first edge that sees ``req_level`` and ``ack_seen`` low,
and is acknowledged at the third or fourth edge after its start, like any
access. The testbench's register reset run (``reg_reset``) ends with a read
and a write withdrawn after one and after two edges, each followed one cycle
later by another access, with the core running and inside a core reset. There
``reg_ack`` comes 9 edges after the withdrawn access started (6 or 7 after the
new request was raised), and 8 edges after the end of a core reset that cut
the withdrawn access. The RTL change is one patch, ``a1/reg_port.patch``,
applied with A1's other patches, and the testbench change is
``a1/tb_withdraw.patch``. Releases 1.1 to 1.4 and revision A0 keep the frozen
port.

In A1 the mend is made in metal in the same stage as functional ECO 2, from
``a1/eco3.netlist``: the flag in a spare flop, four spare gates in front of its
D input, and an AND2 that passes the finish to ``reg_ack``'s next-state gate
only while the flag is clear. The stage maps ECO 2's patch before ECO 3's, so
ECO 2 keeps its spares. Every spare flop of A0 hangs on the ungated
``clk_core`` tree and sits in a ``clk_core`` chain, and the flag belongs to
``clk_reg``. The stage therefore moves the flop's clock pin to the leaf net of
the port's own flops and moves the flop from chain 2 into chain 8, between
``reg_ack`` and the acknowledge synchronizer, and closes chain 2 over the gap.
Both are wiring changes, so no layer under M1 changes, but they change the
sinks of two clock leaf nets, which is why A1's frozen clock tree excepts that
one spare. The run record Withdrawn register requests gives the spares, nets
and slacks.

Compact derivative
==================

The next chip gives each instance a slot a fifth smaller than release 1.1's
outline, and the compact derivative ``cactus_hcd_compact`` of release 1.6 is
made for it. It has revision A1's function and RTL, which is the frozen RTL
with the patches of functional ECO 1, the low-power build and functional ECOs 2
and 3
applied to a copy. Here that RTL is synthesized whole, so RISE_ONLY is ordinary
logic and not wiring between spare cells. The clocks, modes, constraints, port
budgets and pin sides are A1's, and so is the order of the pins along each
edge. The outline, the bank places and the pin places are new, and the layout
is made again from synthesis.

The sign-off configuration ``signoff/cactus_hcd_compact.toml`` includes the
locked ``signoff/cactus_hcd_compact.limits.toml``, which holds A1's limits with
the slot in place of the product outline. Every other target of the product
block stands, the 55.0 mW power goal on the workload at TT included. The
``[frozen]`` table compares the final DEF with A1's and keeps the ports and the
pin order. The figures in this section are design values from the floorplan
stage. The results of the layout go in the run record Compact derivative.

============== =========== ==========================================
Goal           Limit       Source
============== =========== ==========================================
die_area_um2   52,114      80% of release 1.1's 65,143.6 um2
die_width_um   270.2       slot
die_height_um  193.0       slot
============== =========== ==========================================

Outline
-------

The outline is taken from the slot and not from a utilization target. The die
keeps W:H 1.4 and the core margin of 2.16 um on each side. The core height
stays on the row grid (0.27 um) and the core width on the outline grid
(0.432 um). The floorplan script (``flow/compact_floorplan.tcl``) starts from
the most rows that the slot height allows and takes the first core whose die,
at ratio 1.4 with its width rounded to the outline grid, fits the slot width,
height and area:

.. code-block:: text

   rows        = floor((193.0 - 2 x 2.16) / 0.27) = floor(698.8) = 698
   core height = 698 x 0.27 = 188.460 um                    die height = 192.780 um
   core width  = 0.432 x round((1.4 x 192.780 - 4.32) / 0.432)
               = 0.432 x round(614.75) = 265.680 um         die width  = 270.000 um

The first candidate fits, so the die is 270.000 x 192.780 um. A 699th row
would make it 193.05 um tall, over the slot. Note that the area and the ratio
alone do not bound the width. A die of 270.864 x 192.240 um is also on the
grid, with 52,071 um2 and a ratio of 1.409, and is still wider than the slot
(design review, CD-3). The script and the locked limits therefore hold the
width and the height as well.

The starting utilization follows from the outline. As for every layout of the
block, it is taken on the synthesized netlist (here A1's) with each plain flop
counted at the size of its scan twin:

.. code-block:: text

   utilization = (7,721.4 + 9 x 33.25 x 84.0) / (265.680 x 188.460)
               = (7,721.4 + 25,137.0) / 50,070.1 = 65.62%

The 52% of the Cactus-HCD requirements belongs to the product block's own slot.
For the derivative the slot fixes the outline, and the utilization is what the
outline leaves.

=============================== ===================================================
Quantity                        Value
=============================== ===================================================
slot                            270.2 x 193.0 um, at most 52,114 um2
die (W x H)                     270.000 x 192.780 um, 52,050.6 um2, ratio 1.4006
die against release 1.1         79.9% of 65,143.6 um2
core (W x H)                    265.680 x 188.460 um (698 rows), 50,070.1 um2
cell area, scan flops counted   7,721.4 um2
banks                           25,137.0 um2
starting utilization            65.62%
=============================== ===================================================

Bank places
-----------

The banks keep the product's arrangement, because it follows the data flow
(section Floorplan). The rows own the
west, centre and east thirds. Each row has a mirrored pair in one tier and a
single bank in the other, with the pairs of rows 0 and 2 in the south tier.
The north tier is flipped so that its control pins face the middle band, and it
sits up to 48 nm below the core edge so that its pins land on M4 tracks.

======= ===== ====================== ===========
Bank    Tier  x (um)                 Orientation
======= ===== ====================== ===========
0,0     south 2.160 to 35.410        MY
0,1     south 65.410 to 98.660       R0
1,2     south 98.660 to 131.910      MY
2,0     south 171.340 to 204.590     MY
2,1     south 234.590 to 267.840     R0
0,2     north 2.160 to 35.410        R180
1,0     north 103.375 to 136.625     R180
1,1     north 166.625 to 199.875     MX
2,2     north 234.590 to 267.840     MX
======= ===== ====================== ===========

The south tier runs from y 2.160 to 86.160 um and the north tier from 106.584
to 190.584 um.

Middle band
-----------

Two tiers of 84 um banks take 168 um of the 188.46 um core, so the band can be
at most 20.46 um high whatever the settings are. With the tiers as placed it is
20.42 um between bank edges, and 16.42 um of rows (y 88.160 to 104.584 um)
inside the 2 um halos. The product has 43.4 and 39.4 um. The band holds 425 M4
tracks, against 903 in the product, for the pass-through stages, the taps, the
broadcast and the commit stage.

South gap and row 1's north pair
--------------------------------

Along the south tier, row 0's pair (96.5 um with its 30 um channel), row 1's
single bank (33.25 um) and row 2's pair take 226.25 um of the 265.68 um core
width. The 39.43 um left over lie between row 1's single bank and row 2's pair
(x 131.91 to 171.34 um) and form the south gap, against about 71 um in the
product. The gap holds the register port, the scan pins and the pin edge of row
1's single bank, which faces east into it.

In the product, row 1's north channel lies wholly over the south gap, so row
1's word buses drop straight from one tier to the other on the vertical layers
(M3 in the channels, M5 and M7 over the banks). Those crossings are the busiest
places of the layout. If the north pair were centred in the compact die, its
channel would run from 120.0 to 150.0 um and overlap the gap by only 18.1 um,
and the rest of the crossing nets would have to jog east through the band
(design review, CD-1). A shift of at least 11.9 um east puts the channel wholly
over the gap. The script centres the pair on the gap, so the channel runs from
136.625 to 166.625 um (centre 151.625 um, 16.6 um east of the die centre at
135.0 um) and keeps 4.7 um from either end of the gap.

Density at the pin-edge mouths
------------------------------

Global placement keeps the product's target density of 0.45, except in four
areas where the band meets the mouths of the north tier's pin edges. There the
cells are held at most 30% dense:

============================== ====================== ====================
Area                           x (um)                 y (um)
============================== ====================== ====================
row 1's crossing, west part    131.91 to 146.62       86.16 to 116.58
row 1's crossing, east part    156.62 to 171.34       86.16 to 116.58
beside bank 0,2's pin edge     35.41 to 45.41         86.16 to 116.58
beside bank 2,2's pin edge     224.59 to 234.59       86.16 to 116.58
============================== ====================== ====================

Each area reaches 10 um into the channel or band from a pin edge or an end of
the south gap, and 10 um above the lower edge of the north tier. The middle of
row 1's channel mouth keeps the normal target. The ends of the north pin edges
carry the banks' clock, address and enable pins, and the band's traffic between
the thirds passes them. The first global route of the floorplan without caps
overflowed on 51 gcell edges at the corner of bank 1,0's pin edge, where the
band meets the channel mouth (run record Compact derivative). The caps are
removed once global placement ends, because legalization and its checks would
count a capped area as blocked although taps and end caps stand in it.

Pins
----

The pins are placed explicitly from the banks as placed, on tracks, and each
edge keeps the product's order, which the script reads from the low-power
build's pin file. Each group is centred in the span that its edge leaves free,
2 um inside the banks' edges. The pin shapes are the product's, 0.024 x
0.084 um on M5 and 0.084 x 0.024 um on M4, each ending on the die edge.

The descriptor buses set the pitch. At the product's 0.192 um the 97 pins of a
bus would need 96 x 0.192 = 18.4 um, more than the band's 16.42 um of rows.
They therefore go at 0.144 um, three M4 tracks, and take 13.8 um. Bit i of
``desc_in_data`` and ``desc_out_data`` still stands at the same height on the
west and east edges.

======= ====== ===== ========= ======================== ====================================================
Edge    Layer  Pins  Pitch     Span (um)                Room (um)
======= ====== ===== ========= ======================== ====================================================
west    M4     97    0.144 um  y 89.436 to 103.260      band rows, y 88.160 to 104.584 (16.42)
east    M4     97    0.144 um  y 89.436 to 103.260      band rows, y 88.160 to 104.584 (16.42)
south   M5     94    0.192 um  x 142.716 to 160.572     south gap, x 133.910 to 169.340 (35.43)
north   M5     50    0.192 um  x 146.940 to 156.348     mouth of row 1's north channel, x 138.625 to 164.625 (26.0)
======= ====== ===== ========= ======================== ====================================================

``clk_core`` keeps its place in A1's order, the 73rd of the 94 south pins from
the west, and so enters on M5 at x 156.540 um. In A1 it sits on the track
nearest the centre of the south edge (150.972 um), with 72 south pins west of
it. Moved to the centre of the compact die it would sit about 1.08 um into the
south span, where only five pins fit west of it (design review, CD-2). The
report pins move with the mouth of row 1's north channel.

Power grid and feed points
--------------------------

The grid keeps the product's strap widths and pitches, so the M6 and M7 shares
are as in the product (section Strap share). The strap-share check measures
them on the derivative's final layout.

The feed points are the chip's 40 um lattice at its fixed phase (section Feed
points), cut to the new outline. The die holds 35 VDD points (x 18 to 258 um in
seven columns, y 20 to 180 um in five rows) and 28 VSS points (x 14 to 254 um
in seven columns, y 35 to 155 um in four rows), against 40 of each in the
product. The configuration lists them as the grid stage writes them
(``build/compact/pnr/power_sources.toml``), and ``make compact-power-sources``
compares the two lists. ``make compact-power-sources-bad`` must see the
comparison fail with A1's feed points.

Spare cells
-----------

The derivative is a tapeout database too, so it carries revision A0's spare
array under A0's rules, unchanged (section Spare-cell array of revision A0).
The spare step puts one cluster of 18 cells into every 30 um bin that holds
standard-cell area, after global placement, with the spare flops on the
ungated ``clk_core`` tree and in the chains of their strips. The core makes 9
by 7 bins, and the step's query finds 51 of the 63 with standard-cell area, so
the array has 51 clusters and 918 cells. The plan estimated about 45 clusters
from the core outside the banks. The count is higher because, as in A0, a bin
that a channel only touches counts too. ``make compact-spares`` reports the
count by kind, the clusters and the reach of each kind.

Clock tree and bank gates
-------------------------

The tree step, the bank gates, the decode gates and the bank lead are those of
the low-power build (section Low-power build at 1.0 GHz). Each bank gate's
clock pin hangs three buffer stages above the nearest leaf buffer.
``make compact-bank-clocks`` reports the lead and the worst hold slack at the
SRAM inputs of each bank at FF.

Floorplan check
---------------

``make compact-check-floorplan`` runs the project's floorplan check
(``scripts/check_floorplan.py``) on the derivative's placement with its
``--slot``, ``--utilization`` and ``--pin-order`` options. Besides the banks,
keep-outs and chains that it checks on every layout, it requires:

* the die to be the one that the slot gives, and to fit the slot's width,
  height and area,
* a ratio of 1.4 within 0.01,
* a starting utilization of 65.6% within one point,
* every pin on its side, in the product's order along each edge,
* the descriptor pins on M4 0.144 um apart inside the band, bit i of both
  buses at one height,
* row 1's north channel over the south gap, and the south and report pins
  inside their spans at least 0.192 um apart.

``make compact-check-floorplan-bad`` must see the check fail on two copies of
the placement, one with two descriptor pins swapped and one with a die a row
taller.
