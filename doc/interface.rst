===============================
Cactus-HCD interface
===============================

This document gives what is seen at the ports and registers of ``cactus_hcd``,
closely enough to verify the block from its ports alone. The design behind the
ports is in the Cactus-HCD specification.

The low-power build ``cactus_hcd_lp`` (Cactus-HCD specification, section
Low-power build at 1.0 GHz) behaves at every port exactly as release 1.2 does,
cycle by cycle, for the same inputs, and its register map is release 1.2's.
Its clock gates change nothing that is described here, so this document holds
for it as written. So does revision A0 ``cactus_hcd_a0``, which has the
low-power build's RTL. Revision A1 ``cactus_hcd_a1`` adds RISE_ONLY in bit 16
of THRESHOLD (section Rise-only reports) and behaves as A0 at every port while
the bit is clear. The compact derivative ``cactus_hcd_compact`` has A1's RTL
and behaves as A1 at every port, with its pins at other places (section Pin
places of the compact derivative).

Cycles are counted in rising edges of the port's clock. "Edge n" is the edge at
which a signal is sampled, and a flop output that changes at edge n is seen by
the receiver at edge n + 1.

Ports
=====

Ports are listed in the order of the module header. Every output comes straight
from a flop, and no combinational path runs from any input to any output.

=================== ===== ====== ============ ====== ================================================
Port                Dir   Width  Clock        Edge   Meaning
=================== ===== ====== ============ ====== ================================================
``clk_core``        in    1                   south  core clock, 1.0 ns (833 ps in the 1.2 GHz grade, 10 ns in shift)
``rst_core_n``      in    1      async        south  core reset, active low
``clk_reg``         in    1                   south  register clock, 10 ns, asynchronous
``rst_reg_n``       in    1      async        south  register-port reset, active low
``desc_in_valid``   in    1      clk_core     west   descriptor present
``desc_in_data``    in    96     clk_core     west   descriptor, key in bits 63:40
``desc_out_valid``  out   1      clk_core     east   descriptor present, three cycles later
``desc_out_data``   out   96     clk_core     east   descriptor, unchanged
``rpt_valid``       out   1      clk_core     north  report present
``rpt_data``        out   48     clk_core     north  report word
``rpt_ready``       in    1      clk_core     north  receiver takes the report
``reg_req``         in    1      clk_reg      south  access request
``reg_write``       in    1      clk_reg      south  1 for a write, 0 for a read
``reg_addr``        in    4      clk_reg      south  register address
``reg_wdata``       in    32     clk_reg      south  write data
``reg_ack``         out   1      clk_reg      south  access done
``reg_rdata``       out   32     clk_reg      south  read data, valid while ``reg_ack`` is high
``scan_en``         in    1      (shift)      south  scan shift enable, low in func
``scan_in``         in    9      (shift)      south  scan chain inputs
``scan_out``        out   9      (shift)      south  scan chain outputs
=================== ===== ====== ============ ====== ================================================

``scan_en`` must be held low in func. If it rises while the clocks run at their
functional periods, the state of the block is undefined from that edge on, and
both resets must be applied for at least their minimum length after it has
fallen again. The outputs are not defined until the resets act, and the block
then starts as after power-up. ``desc_out_data`` is defined only while
``desc_out_valid`` is high.

Pin places of the compact derivative
------------------------------------

The compact derivative has a die of 270.000 x 192.780 um (Cactus-HCD
specification, section Compact derivative). Its pins stand on the same edges
and layers as A1's, with the same shapes, and in A1's order along each edge,
but at the places below. Positions are pin centres, along the edge, from the
lower left corner of the die.

======= ====== ===== ========= ======================== =====================================================
Edge    Layer  Pins  Pitch     Span (um)                Note
======= ====== ===== ========= ======================== =====================================================
west    M4     97    0.144 um  y 89.436 to 103.260      bit i at the height of the same bit on the east edge
east    M4     97    0.144 um  y 89.436 to 103.260
south   M5     94    0.192 um  x 142.716 to 160.572     ``clk_core`` at x 156.540 um
north   M5     50    0.192 um  x 146.940 to 156.348
======= ====== ===== ========= ======================== =====================================================

The descriptor pins stand three M4 tracks apart, against 0.192 um in A1. In A1
``clk_core`` sits at x 150.972 um, on the track nearest the centre of its
south edge. In the derivative it keeps its place in A1's order and so lies
21.54 um east of the centre of the edge.

Descriptor stream
=================

The stream has a valid signal and no back-pressure. ``desc_in_valid`` and
``desc_in_data`` are sampled at every edge of ``clk_core``. A descriptor sampled
at edge n is driven on ``desc_out_valid`` and ``desc_out_data`` from edge n + 2,
so the neighbour samples it at edge n + 3. The latency is exactly three cycles
and does not depend on traffic, epochs or decodes.

The sender must leave at least one cycle without a descriptor after each
descriptor. A descriptor is counted into the sketch when epochs are running
(the init pass has ended) and the slot before it was not counted. A descriptor
in the slot right after a counted one breaks the contract:

* it is forwarded east unchanged, like every other descriptor,
* it is not counted,
* STATUS bit 0 is set and CONTRACT_BREAKS steps by one.

The slot after an uncounted descriptor counts again. A burst of back-to-back
descriptors is therefore counted alternately, the first, third, fifth and so
on. Descriptors that arrive during the init pass are forwarded but neither
counted nor recorded as breaks.

Epoch lengths are counted in ``clk_core`` cycles. Epoch 0 starts in the first
cycle after the init pass, and each later epoch starts exactly EPOCH_LEN cycles
after the one before. A descriptor in the first slot of an epoch belongs to the new
epoch.

Reports
=======

Reports use a valid and ready handshake on ``clk_core``. A report is taken at an
edge where ``rpt_valid`` and ``rpt_ready`` are both high. Once ``rpt_valid`` is
high, it and ``rpt_data`` hold their values until the report is taken.
While ``rpt_valid`` is low, ``rpt_data`` is undefined, may change in any cycle
and must not be sampled.
``rpt_ready`` may be raised or dropped in any cycle, whether or not a report is
present, and it reaches no output in the same cycle. With ``rpt_ready`` held
high the block can deliver one report per cycle.

======= ===============================================================
Bits    Field
======= ===============================================================
23:0    key
39:24   change, two's complement (accumulate minus forecast)
47:40   low eight bits of the number of the epoch whose change this is
======= ===============================================================

The decode that runs in epoch e reports the change of epoch e - 1 against
epoch e - 2, so its reports carry e - 1. The first decode after a core reset,
in epoch 1, reports nothing, and the first reports carry epoch 1. A key is
reported when the magnitude of its change is at least THRESHOLD, the magnitude
of 0x8000 being 32,768. In a decode that started with RISE_ONLY set, a key
whose change is negative is not reported (section Rise-only reports). The
order of the reports within one decode is free.

A decode ends when no bucket reads as pure. Keys that are left then stay in
buckets that hold several keys, which happens often above about 550 changed
keys and rarely below. They are not reported, whatever their change, and no
status bit marks them.

Registers
=========

The register port uses a four-phase request and acknowledge on ``clk_reg``. The
registers sit in the core domain and are reset by the core reset only.
``clk_reg`` may be stopped while ``reg_req`` and ``reg_ack`` are low.

======= ================= ======= ============= =====================================================
Addr    Name              Access  Reset value   Fields
======= ================= ======= ============= =====================================================
0x0     THRESHOLD         RW      0x0000_0100   [15:0] report threshold, unsigned,
                                                [16] RISE_ONLY (revision A1)
0x1     EPOCH_LEN         RW      0x0000_4000   [16:0] epoch length in cycles, 16,384 to 65,536
0x2     STATUS            RW1C    0x0000_0000   [0] contract break, [1] decode budget reached,
                                                [2] alias (see Alias)
0x3     EPOCH_COUNT       RO      0x0000_0000   [15:0] number of the current epoch
0x4     DESC_COUNTED      RO      0x0000_0000   [15:0] descriptors counted in the last complete epoch
0x5     DECODE_CYCLES     RO      0x0000_0000   [15:0] cycles of the last decode, from start to end
0x6     DECODE_PEELS      RO      0x0000_0000   [15:0] keys committed by the last decode
0x7     DECODE_REPORTS    RO      0x0000_0000   [15:0] reports written by the last decode
0x8     CONTRACT_BREAKS   RO      0x0000_0000   [15:0] contract breaks since reset,
                                                saturating at 0xFFFF
0x9     STATE             RO      0x0000_0001   [0] init pass busy, [1] decode busy, [2] clear busy,
                                                [3] reports enabled, [5:4] accumulate copy index
0xA-F   none              none    0x0000_0000   read as 0, writes ignored
======= ================= ======= ============= =====================================================

Bits not listed read as 0 and ignore writes. ``reg_rdata[31:17]`` is always 0.

* THRESHOLD ignores ``reg_wdata[31:17]``, and a read returns bits 16:0 as
  written. The value, RISE_ONLY included, is sampled when a decode starts.
  On revision A0 and earlier builds THRESHOLD ignores ``reg_wdata[31:16]`` and
  bit 16 reads 0.
* EPOCH_LEN compares all 32 bits of ``reg_wdata``. A value below 16,384 is
  written as 16,384, and a value above 65,536 as 65,536. The register reads
  back the value it holds.
* STATUS bits are sticky. Writing 1 to a bit clears it, and writing 0 leaves it.
  An event in the same cycle as the clearing write wins, so the bit stays set.
* EPOCH_COUNT counts from 0, which is epoch 0 after the init pass, and wraps at
  16 bits. DESC_COUNTED loads at every epoch boundary.
* DECODE_CYCLES, DECODE_PEELS and DECODE_REPORTS load together when a decode
  ends, whether by the end rule or by its budget. After a budget stop
  DECODE_CYCLES also counts the few cycles that the last subtraction needs to
  finish.
* The STATE reset value is the one seen during the init pass that follows a core
  reset. Bit 1 is set from the decode start for DECODE_CYCLES cycles, and bit
  2 for the 257 cycles that follow. Bit 3 is set at the start of epoch 2 after
  a core reset, and a decode that starts while it is set writes reports.

No read has a side effect, and a write that is carried out twice leaves the
same state as one.

Register handshake
------------------

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` set, and holds all four stable until it sees ``reg_ack`` high.
2. The block starts the access at the first edge of ``clk_reg`` that sees
   ``reg_req`` high while ``reg_ack`` is low and the previous access has
   finished on the core side.
3. With ``clk_core`` running at 1 GHz, or at 1.2 GHz in the faster grade,
   ``reg_ack`` rises at the third ``clk_reg`` edge after the start, or at the
   fourth when a synchronizer resolves late. For a read, ``reg_rdata`` is valid
   from the same edge. For a write, the register holds the new value before
   ``reg_ack`` rises, and ``reg_rdata`` is not defined.
4. The host drops ``reg_req``. ``reg_ack`` falls at the first edge that sees
   ``reg_req`` low. ``reg_rdata`` keeps its value until the next access
   completes.
5. The host may raise ``reg_req`` again in any cycle after ``reg_ack`` has
   fallen. The block starts the next access when the core side has seen the
   request fall, at the earliest six edges after the previous start.

A host that drops ``reg_req`` before ``reg_ack`` rises withdraws the request.
The access may still be carried out in the core, and it is never acknowledged.
A withdrawn access that is carried out uses the ``reg_write``, ``reg_addr`` and
``reg_wdata`` sampled at its start, and a withdrawn read may load
``reg_rdata``. A withdrawn access that a core reset cuts may be carried out
after the reset. Once ``reg_req`` is low, the host may change the other inputs.
A request that the host raises while a withdrawn access is still in flight
starts once that access has finished on the core side (step 2), and is
acknowledged as in step 3.

Resets
======

Each reset pin must stay low for at least 40 ns with both clocks running. A
pin is sampled by a two-flop synchronizer, so a reset acts at the third edge of
its own clock after the pin falls and is released at the third edge after it
rises. A pin that changes close to an edge can add one edge to either count.

Core reset
----------

From the third ``clk_core`` edge after ``rst_core_n`` falls, until the reset is
released:

* ``desc_out_valid`` and ``rpt_valid`` are low,
* descriptors at ``desc_in`` are dropped and not forwarded,
* descriptors already in the three stages are dropped,
* reports in the FIFO are lost,
* no register access is carried out, and none is acknowledged unless its
  acknowledge had left the core before the reset acted,
* every register returns to its reset value.

The first descriptor accepted after the reset is the one sampled at the third
edge after ``rst_core_n`` rises, and it appears at ``desc_out`` two edges
later. The init pass then runs for 256 cycles, during which descriptors are
forwarded but not counted and registers can be read and written. The clk_reg
side of the register port is not reset.

Register reset
--------------

From the third ``clk_reg`` edge after ``rst_reg_n`` falls, until the reset is
released, ``reg_ack`` is low and ``reg_req`` is ignored. The core sees the
request fall and finishes its side of the handshake. The registers, the
descriptor stream, the sketch and the reports carry on unchanged. The first
access is started at the third ``clk_reg`` edge after ``rst_reg_n`` rises,
provided the core side has finished the access that the reset cut.

Where requests meet
===================

The following cases are where two requests meet on one address or resource.
Each has a defined outcome, or the order is stated to be free.

Two peels on one bank
---------------------

Every committed key is pushed into the peel queue of every row, and each row
drains its queue in order through its own bank port. Two peels therefore never
reach one bank in the same cycle. Peels that reach one bucket one after the
other give the same word in either order, because subtraction commutes. A
candidate read whose bucket a peel writes before the candidate commits is
dropped and read again later. The set of reports of a decode is independent of
this order, except where a change is a multiple of 1024 or a bucket reads pure
for a mixed key (see Alias below). It is not visible at the ports apart from
the report order, which is free.

From release 1.2 a peel that finds its bucket empty writes nothing, so with a
mixed key the order can matter. Suppose bucket b of row s holds the real key
X alone, and the mixed key D, found in another row, also hashes to b in row s.
If X is peeled first, b becomes empty, D's peel there writes nothing and D is
reported once. If D is peeled first, b holds X - D, and X's peel then leaves
-D, which reads pure for D, so D is reported a second time. STATUS bit 2 is
set in both orders.

Reports stalled during a decode
-------------------------------

The FIFO holds 16 reports and the output register one more. When both are full,
a candidate that needs a report waits, and the decode slows down without losing
a report. Its row reads no new candidates meanwhile but goes on with its peels,
and candidates of the other rows that need no report can still commit. If the
stall lasts until
the decode reaches its budget, the waiting and uncommitted candidates are
discarded, STATUS bit 1 is set, and the keys not yet committed are not reported
for that decode. Reports already in the FIFO are delivered later. Reports of
one decode may still be waiting when the next decode starts, and their epoch
field tells them apart. A core reset empties the FIFO.

Two reports in one decode
-------------------------

A decode reports a key at most once. Two different keys are reported in a free
order, at most one report per cycle. There are two exceptions. A change that is
a multiple of 1024 can make the same key appear twice or with a wrong change.
A bucket that the row hash takes as pure although it holds several keys can
yield a mixed key, which is not in the traffic. From release 1.2 no key is
reported more than three times in one decode, once from each row, and a mixed
key that comes from one such bucket at most twice (once with the bucket's
change and once with its negation). When the mixed key's buckets in the other
rows are empty, it is reported once. The decode then ends by its end rule. In
release 1.1 such a key could be reported again and again, with alternating
sign, until the decode budget stopped the decode (Cactus-HCD specification,
sections Empty buckets and the finder's bucket, and Limits of the decoder).

THRESHOLD written during an epoch or a decode
---------------------------------------------

THRESHOLD is sampled when a decode starts. The block starts every decode, and
samples THRESHOLD, at the 519th ``clk_core`` edge after the edge that samples
the first slot of its epoch, at every depth and at both grades. A write during
a decode acts from the next decode, and a write between decodes acts from the
next one. The running decode never mixes two thresholds. RISE_ONLY is sampled
with bits 15:0, so a decode is either rise-only from its start to its end or
not at all.

Rise-only reports
-----------------

From revision A1, bit 16 of THRESHOLD is RISE_ONLY (reset 0, read and write).
It loads only on a write to THRESHOLD, so a write of 0x10000 to EPOCH_LEN
leaves it clear. While the value sampled at the start of a decode is set, a
pure key whose change is negative (bit 15 of the change set) is peeled as
before and counted in DECODE_PEELS, but it is not reported and not counted in
DECODE_REPORTS. It also needs no report slot, so it is peeled while the report
FIFO is full. The magnitude test against bits 15:0 is unchanged.

The sign is the one that the sketch gives. A falling key that shares a bucket
with a larger rise can read as a rise and be reported, and a small rise beside
a larger fall can read as a fall and be dropped. For example +1,024 and -3 in
one row 0 bucket give a report of the falling key with +1,021 when row 0 reads
that bucket first (Cactus-HCD specification, section Functional ECO 2:
rise-only reports).

EPOCH_LEN written during an epoch or a decode
---------------------------------------------

EPOCH_LEN is sampled when an epoch starts. The epoch in progress keeps its
length, and the first epoch that starts after the write has been carried out
takes the new one. Every epoch that starts after ``reg_ack`` rises therefore
has the new length, and an epoch that starts between the write and
``reg_ack`` may already have it. A decode is not affected.

A reset that cuts a register access
-----------------------------------

A core reset during an access has one of two outcomes:

* If the core's acknowledge had already reached the clk_reg side, the access
  completes with ``reg_ack``. A read returns the data from before the reset. A
  write was carried out before the reset and has then been undone by it.
* Otherwise the access waits and is carried out after the core reset is
  released, on the registers as they are after the reset. A read returns
  post-reset values and a write takes effect.

Which outcome a cut access has depends on the phase of the reset against the
handshake, so the host must write THRESHOLD and EPOCH_LEN again after every
core reset. A core reset can be recognized by EPOCH_COUNT starting again from 0
and by STATE bit 0.

A register reset during an access ends it without an acknowledge. If the core
had already carried it out, a write has taken effect. The host must repeat the
access after the register reset, which is harmless because reads have no side
effect and writes can run twice. A stale acknowledge from the cut access holds
off the next access until the core side has finished.

When both resets are asserted together, every access in progress is lost and
the registers return to their reset values.

A descriptor that breaks the one-in-two-cycles contract
-------------------------------------------------------

The descriptor is forwarded but not counted, STATUS bit 0 is set and
CONTRACT_BREAKS steps, as the section Descriptor stream gives. The counts of the
sketch and the report sets then miss that descriptor.

Alias
-----

STATUS bit 2 is set in two ways.

* A candidate read returns a word whose count is not zero while its low ten
  bits and every bit sum are zero. A key changed by a nonzero multiple of 1024
  leaves such a word.
* From release 1.2, a peel finds its bucket in some row empty (all 256 bits
  zero) and writes nothing there. Either the key being peeled is a mixed key
  that is not in that bucket, or the keys of that bucket cancel exactly (for
  example two keys at +5 and two at -5 whose bits balance).

Reports of that decode may then be missing, repeated or carry a wrong change.
The bit does not mark every wrong report. A mixed key whose buckets in the
other rows hold keys that are never peeled is reported once, with the bit
clear. The Cactus-HCD specification, section Limits of the decoder, describes
the cases.

A status event and a clearing write
-----------------------------------

An event that sets a STATUS bit in the same cycle as a write of 1 to that bit
wins, and the bit stays set.
