Top architecture for the 7 mm² die
==================================

In this organization of ``ure_top`` the four two-port output SRAMs become four
engine stores, one for each recovery engine. Each store holds the bytes of its
four ports in rings of SRAM rows, written once and in place, and the east side
reads each word out of its ring when the word is complete. The sixteen port
packers with their queued words, the side FIFO and the output FIFO of 128-bit
rows are replaced by these stores and a small east merge. The partitions, the
engines' protocol, the history SRAMs, the registers and the AHB slave are
unchanged. What is seen at ``pbm_*`` is unchanged, except for the figures of
the rule that drops or aborts frames while ``pbm_ready`` is low and the
latency's margin (`Changes to the interface and the specification`_).

The specification's Floorplan chapter (Budget for the 7 mm² die) gives the top
at most 0.40 mm² of synthesized cells with about 4,600 flops. The top of commit
cdd2e69 synthesizes to 1.658 mm² with 18,841 flops. With this change the top
comes to about 1.39 mm² with about 14,300 flops (`Area`_), so the budget is not
met (`Conclusion`_).

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function in the new top
   * - Partition boundary
     - Registers on the top side of every partition signal, as now.
   * - Recovery engine, one a partition
     - As now. The history SRAMs, the lines, the slots and the task lane are
       unchanged, and the engine still sends at most one word a cycle on
       ``pack_*`` to one of its four ports. Its cut reports come straight
       from its store through one register. Its lists of owed aborts stay
       idle, since the store keeps every owed abort in its bitmap.
   * - Pair cut filter, one a pair
     - Drops the engine's later words of the last two frames that were cut, as
       now.
   * - Engine store, one a partition
     - Places each port's bytes in an aligned 32-bit carry, writes each full or
       closing row into the port's ring in the engine's two-port SRAM with the
       bit mask, keeps the port's segments, reads complete words ahead into a
       staging word and a waiting word, and keeps the owed aborts of its
       streams as a bitmap in the same SRAM.
   * - East merge
     - Takes one waiting word a cycle from the four stores in round robin into
       the east register, while ``pbm_ready`` allows.
   * - Registers and counters, AHB slave
     - As now.

Engine store
~~~~~~~~~~~~

Store e serves engine e and ports 4e to 4e+3, and uses one
``RM_IHPSG13_2P_256x32_c2_bm_bist``. Its rows are shared as below.

.. list-table::
   :header-rows: 1

   * - Rows
     - Use
   * - 0 to 55
     - Ring of port 4e, 224 bytes
   * - 56 to 111
     - Ring of port 4e+1
   * - 112 to 167
     - Ring of port 4e+2
   * - 168 to 223
     - Ring of port 4e+3
   * - 224 to 255
     - Owed bitmap, one bit for each of the engine's 1,024 east streams
       ({pair, opener leg, index}), bit s mod 32 of row 224 + s/32

A port's bytes are kept in frame order in its ring, four to a row, lane 0 of
each row first. A segment is a run of one frame's bytes on one port that leaves
east without a break. It starts on a fresh row, and it is closed by the frame's
end, by a change of stream on the port, by a change of source (the old source's
flush), or by an undecided head's flush. A word of a segment is the next 16
bytes, or the rest of a closed segment, so it is 1 to 4 whole rows and its
bytes start at lane 0. The stream and the start, end and abort flags are kept
once for each segment, in flops, and not for each word.

A ring pointer is a row of the ring and a lap bit that changes each time the
row wraps from 55 to 0. A full ring (same row, laps differ) is therefore told
apart from an empty one (same row and lap), and a closed segment whose last
rows fill the ring is not taken as empty.

Each port keeps the state below. Data fields are not reset, since the valid and
count fields say which of them hold data.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - carry, carry count
     - 32 + 2
     - The aligned row being filled, up to 3 bytes held between words
   * - pending row
     - 32 + 6 + 1
     - A full row that waits for the write port, its row number and valid
   * - write pointer, read pointer
     - 7 + 7
     - Ring pointers, each a row and a lap bit
   * - open segment
     - 9 + 7 + 4 + 8
     - Stream, first pointer, the start, held, valid and owed flags, and the
       partner mark with its valid flag
   * - closed segments
     - 2 x 31
     - Stream, end pointer with the bytes of its last row (7 + 2), start,
       end, abort, dead and owed flags, and the partner mark with its valid
       flag
   * - segment order
     - 1 + 2
     - Oldest closed segment and their count
   * - waiting abort
     - 9 + 1
     - The abort of a cut frame that has no segment left, as the packer keeps
       one now
   * - first word allowed
     - 1
     - Registered room test for a frame's first word
   * - Total
     - 191
     -

A segment waits for the bytes of its east stream that the partner port of the
pair still holds. When a segment opens, and when a held head is released, its
stream is compared with those of the partner's two closed segments and its
open segment. If one of them matches, the segment records a mark: the
partner's write pointer, or the first pointer of the partner's held head if it
has one, below which a rewind cannot go. The segment's words are read only
once the partner has read every row before the mark, and the mark's valid flag
then clears, so the mark is never compared on a later lap. The rule holds for a
segment that continues the other leg's frame, for the first segment of the
stream's next frame, and for a zero-byte abort segment. A frame's bytes, its
end and the next frame's start on the same stream therefore leave in the order
in which they reached the store, as the packers' wait counts give now.

A head is held in the ring until its decision. At ``pack_commit`` the held
flag clears, and at ``pack_drop`` the write pointer goes back to the segment's
first row, which is possible because a held head is always the port's newest
segment.

A frame's first word is taken only while its port's ring has at least 7 rows
free, enough for a head of 25 bytes, and the port has a free segment entry.
Each port registers this test in its own flag. A first word that fails it drops
its frame whole, and the pair's filter drops the frame's later words, so a
refused first word is never taken as a later word.

Write port
~~~~~~~~~~

The engine's word is placed behind its port's carry by one shared rotation,
since only one port takes a word in a cycle. When the carry and the word's
bytes fill a row, the row is written, and a closing word writes its partial row
with only its bytes enabled. A word that fills one row and closes a second writes both,
the second in the next cycle from a second write register. A full row that
finds the write port taken waits as its port's pending row. The write register
holds the address, the data, four byte enables and a bit index, and the 32-bit
mask is decoded from them at the macro's pins.

Bits of the owed bitmap are set and cleared one at a time through a bitmap
buffer of four entries, each a bitmap row, a bit index and a set or clear. A
set comes from a cut word, which need not have completed a row and then has no
write cycle of its own, and a clear from the scan or a check. An entry is
written in a cycle that no row takes. When all four entries are held, the
oldest takes the write port ahead of the rows, and the row it displaces waits
as its port's pending row. A set enters the buffer, and its bitmap row's flag
(`Read port and staging`_) is set, at the end of the cycle of its cut, before
the engine's next word.

Every row is written once, where it stays until it is read, and no row is
copied. A copy from packing rows into separate FIFO rows would need two writes
for each row, and the write port has no such room (`Write and read rates`_).

Read port and staging
~~~~~~~~~~~~~~~~~~~~~

The read port reads one row a cycle. The read data come 5.25 ns after the clock
at the slow corner and go into a 32-bit read register beside the macro, so a
row read in cycle x reaches its lane group of the 128-bit staging word in
cycle x+2. The reader chooses among the four ports in round robin a port whose
oldest segment has a whole word of rows written, or is closed, and is neither
held nor waiting for its partner's mark. A word of 16 bytes is read once a
later byte of its segment is in the ring or the segment is closed, so that an
end never needs a word of its own. A word's last row may come from the write
register in the cycle it is written.

Reads are issued ahead. The reader starts a word's reads while the staging word
still holds the word before it. A row lands in its lane group of the staging
word when that word is free, and otherwise in one of two skid rows beside the
read register, from which it moves into the staging word when the word before
has moved on. A read is issued only when its row will have a place when it
lands. A complete staging word moves to the waiting word, from which the east
merge takes it, so a store moves a word of four rows every 4 cycles while the
east takes its words. When no port is readable, the reader fills the staging
word with the first 16 bytes of a held head, and gives it up and reads the head
again later if another port becomes readable first.

One flop for each of the 32 bitmap rows tells whether the row holds a set bit.
Every bitmap read is combined, as it arrives, with the entries of the bitmap
buffer and with the bitmap writes of the two cycles before, so a bit set or
cleared while the read is in flight, or still waiting in the buffer, is seen as
it will be.

A frame's first segment is checked against its stream's bit when it is
released, at its first word or, for a held head, at ``pack_commit``. The check
is made only when the row's flag is set, and its read takes the next read
cycle ahead of the data reads, so it holds the segment about 3 cycles. If the
bit is set, the segment takes its owed flag, the reader sends a word with
``pbm_end`` and ``pbm_abort`` and no bytes on the stream ahead of the
segment's first word, and the bit's clear enters the buffer. The scan reads
only rows whose flag is set, in read cycles that the reader and the checks
leave. For the first set bit of a row it sends a word with ``pbm_end`` and
``pbm_abort`` and no bytes through the staging word and puts the bit's clear
in the buffer, and a row left with no set bit clears its flag. No abort is
therefore sent twice. While the read port is busy the scan waits, and each
owed abort still goes ahead of its stream's next frame by the check.

East merge
~~~~~~~~~~

The merge takes one of the four waiting words a cycle in round robin and loads
the east register, whose word is held unchanged while ``pbm_ready`` is low. The
byte enables are decoded from a registered 5-bit count, and ``pbm_stream`` is
{engine, pair bit, opener leg, index}.

What moves into the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Store
     - Now
     - In this organization
   * - Packers' queued words
     - 16 x 2 x 128 flops
     - Rings in the four two-port SRAMs
   * - Packers' accumulators
     - 16 x 128 flops
     - Rings, with a 32-bit carry and a 32-bit pending row a port
   * - Output FIFO words
     - Rows 0 to 127 of the two-port SRAMs
     - Rings
   * - Side FIFO
     - 128 x 16 flops
     - Two closed segments and one open segment a port, in flops
   * - Owed aborts
     - 1,024 entries in rows 128 to 255
     - Bitmap in rows 224 to 255 of each store
   * - Engine lines, slots, partner contexts
     - Flops
     - Flops (`Levers judged`_)

The eight history SRAMs take nothing more. Each entry uses all 64 bits, all 256
entries are streams, and the single port is shared by the fragment starts, the
write-backs and the tasks.

Write and read rates
--------------------

A segment of B bytes takes ceil(B/4) rows, because it starts on a fresh row. Its
bytes come in at least one fragment, and each fragment costs its port 5 cycles
of GEM header, so the segment takes at least B + 5 cycles. A port therefore
writes at most (B + 3) / (4B + 20) rows a cycle. The rate is below 1/4 and
rises with B, so four ports of new frames keep the write port busy about 100%
of the time.

.. list-table::
   :header-rows: 1

   * - Frames on all four ports
     - Rows written a frame time
     - Write port
   * - 65 bytes
     - 68 in 70 cycles
     - 97%
   * - 1,517 bytes
     - 1,520 in 1,522 cycles
     - 99.87%

A flush, a head's rewind or an abort adds no row beyond its segment's count.
The free cycles drain the pending rows, the second write register and the
bitmap buffer.

The reader reads the rows of the words that the east takes, and one bitmap row
for each checked first segment, so over a long run it is as busy as the write
port, about 100% with large frames on all four ports. With reads issued ahead a
store moves 0.25 words of 16 bytes a cycle, as much as its four ports bring in
4 bytes a cycle. While the store owes aborts each new frame may add a check
read, so with 1,517-byte frames on all four ports the store reads up to 1,524
rows in 1,522 cycles and its backlog grows by up to 2 rows a frame time. A
backlog held in one store drains at one row a cycle less its write rate,
whatever the other stores hold.

Latency
-------

The top's part of the 44-cycle figure keeps its 8 cycles for a frame's first
word.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Top stage
     - Cycles
   * - Boundary register
     - 1
   * - History SRAM read, address then data register
     - 2
   * - Decision and open-frame update
     - 1
   * - Store, the released head word into the waiting word
     - 1
   * - East merge into the east register
     - 1
   * - Unallocated
     - 2
   * - Total
     - 8

The latest byte of a first word is byte 0 of a frame with one VLAN tag. Its
word (bytes 0 to 15) is in the ring two port words before the decision word
(bytes 20 to 23), so the staging word holds it when the decision comes,
without contention. A word whose last row is written in the cycle of its
decision takes that row from the write register. An untagged frame is decided
on the word of bytes 12 to 15, whose last row then passes the write register,
so byte 0 takes 2 cycles more in the store. The unallocated cycles cover them,
and byte 15 comes 6 cycles before byte 21 besides. Byte 0 of a frame with one VLAN tag therefore reaches
``pbm_data`` in 40 cycles.

A mid-frame word is read only once the next byte of its segment is in the ring,
and its rows are read one a cycle after that, so it leaves about 5 cycles later
than a packer's word does now. A mid-frame byte then reaches ``pbm_data`` in
about 41 cycles and is the worst byte, and the 44-cycle figure holds with 3
cycles of margin. A first segment checked against an owed bit leaves about 3
cycles later, which happens only while its store owes aborts from a time when
``pbm_ready`` was low.

Levers judged
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Lever
     - Taken
     - Reason
   * - Packing words in the output SRAMs
     - yes
     - One macro per engine, each row written once in place. A copy into FIFO
       rows needs a second write a row, beyond the write port.
   * - Side bits in SRAM rows
     - no
     - A side row for each 65-byte frame's five words adds 5 writes to its 17
       rows, 88 writes in 70 cycles for four ports. Segment fields in flops
       replace the per-word side bits instead.
   * - Owed aborts in the same rows
     - yes
     - A bitmap of 1,024 bits a store has a bit for every east stream of the
       engine, so no count of open frames and no batches are needed.
   * - Engine data in one narrow FIFO
     - no
     - The stages move in every cycle and have no load multiplexers, so a
       4-word FIFO holds the same 128 bits and adds pointers.
   * - Smaller open-frame table
     - no
     - Moving the history half of the lines to the SRAM needs a read at each
       decision and frame end, which the shared single port has no room for.
       Two lines a pair save 0.018 mm² an engine, but the workload run then
       finds no free line for a fragment start.
   * - Time-shared slot CRCs and partner seeds
     - no
     - The engine already has one CRC unit. Each of the four legs may carry
       another stream at once, so four slot values and one partner context a
       pair are kept.
   * - One SRAM read register an engine
     - no
     - Saves 0.003 mm² an engine, but a task could then read only in a cycle
       without a fragment start of either pair. The task-lane model would have
       to be run again.
   * - Cut ring merged into the engine's queue
     - yes
     - Only the engine's own word can be cut, one a cycle, so the ring's depth
       is not needed for the rate. The engine's queue of eight stays as it is.
       The present ring also holds reports while that queue is full, and the
       report register must then hold its report and stop the store's next
       cut, which this estimate does not cover.
   * - Counters with one shared adder
     - no
     - Up to 16 events a cycle over 16 cycles between visits need a pending
       count of 9 bits for each counter, 144 flops, about what the 15 adders
       cost.
   * - Narrower registers
     - no
     - All fields are the interface's.

Area
----

The present units were synthesized alone from the RTL of commit 580ec53 by the
project's synthesis script, without timing and without their SRAMs, as the run
record Where the top's area goes did. The boundary, the engine store and the
east merge were written as prototype units for this estimate, not kept in the
repository and not simulated, and were synthesized the same way on the scripts
of that commit. The prototype store holds the carries, pending rows, ring
pointers, segments, write and read registers, the staging and waiting words,
the reader and the bitmap scan, and synthesizes to 988 flops. The state of the
store as planned above is counted below, 1,424 flops a store. The 436 flops
more than the prototype are counted at the prototype's 84.5 um² a flop, logic
included. The control logic that the prototype lacks (the held-head fill, the
write-register bypass, the reads issued ahead, the mark compares, the zero-byte
aborts, the purge of an open segment, the bitmap checks with their forwarding
and the bitmap clear after reset) is counted as 20% of the prototype's area,
with its state in the count. The same sum for the present top's units is
1.596 mm², against 1.658 mm² for the top of commit cdd2e69 synthesized whole
with timing, so the new top with timing is taken as 4% over its sum.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Store state
     - Flops
     - Section
   * - Ports, 4 x 191
     - 764
     - `Engine store`_
   * - Write register and second write register
     - 96
     - `Write port`_
   * - Bitmap buffer, 4 entries of 12 bits
     - 48
     - `Write port`_
   * - Bitmap row flags
     - 32
     - `Read port and staging`_
   * - Read register and the tags of the rows in flight
     - 42
     - `Read port and staging`_
   * - Skid rows, 2 x (32 + 3)
     - 70
     - `Read port and staging`_
   * - Staging word, with the fields of the next word
     - 179
     - `Read port and staging`_
   * - Waiting word
     - 147
     - `Read port and staging`_
   * - Reader, scan and check
     - 46
     - `Read port and staging`_
   * - Total
     - 1,424
     -

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Unit
     - Flops
     - mm²
     - Basis
   * - Partition boundary, 4
     - 668
     - 0.033
     - Prototype, synthesized
   * - Recovery engines, 4
     - 6,296
     - 0.610
     - Present RTL, 0.1526 mm² each
   * - Cut report registers, 4
     - 44
     - 0.002
     - Counted
   * - Pair cut filters, 8
     - 328
     - 0.036
     - Present pair less its two packers
   * - Engine stores, 4
     - 3,952
     - 0.334
     - Prototype, 0.0834 mm² each
   * - Store state not in the prototype
     - 1,744
     - 0.147
     - Counted, 4 x 436 flops at 84.5 um²
   * - Store control not in the prototype
     - in the row above
     - 0.067
     - Counted, 20% of the prototype
   * - East merge and east register
     - 157
     - 0.013
     - Prototype, synthesized
   * - Registers and counters
     - 1,023
     - 0.088
     - Present RTL
   * - AHB slave, reset tree, synchronizers
     - 115
     - 0.008
     - Present RTL
   * - Sum of the units
     - 14,327
     - 1.338
     -
   * - Top synthesized with timing, estimate
     - about 14,300
     - 1.39
     - Sum plus 4%
   * - Budget for 7 mm² at 62%
     - about 4,600
     - 0.40
     - Specification
   * - Top of commit cdd2e69
     - 18,841
     - 1.658
     - Specification

With timing at 6.43 ns and 1.0 ns of input and output delay, the prototype store
synthesizes to 0.0842 mm² and meets the clock by 0.04 ns in synthesis's layout
estimate, and one engine to 0.1580 mm², met by 0.004 ns. The reads issued
ahead, the marks and the bitmap forwarding are not in that prototype. The four
store SRAMs now take their bit mask from the logic, 128 more SRAM pins in all,
whose hold cells take about 0.002 mm².

The change removes about 0.27 mm² and about 4,550 flops. The packers' 7,376
flops, the output path's 2,573 with the side FIFO and the cut rings' 500 go,
and the stores, the merge and the cut registers bring back about 5,900. A store
needs 1,424 flops because the single read port needs a staging word, a waiting
word and two skid rows (396 flops with the next word's fields), the carries and
pending rows hold up to 7 bytes a port, the write port needs two registers
beside the macro, and each segment keeps its stream, its pointers with their
lap bits and its partner mark.

Laid out by the specification's rule (scan twins and 15.2% for the clock tree
and repair), the top of 1.39 mm² with 14,327 flops needs 1.81 mm² of rows at
100% and 2.92 mm² at 62%. The budget's top region has 0.847 mm² of rows, so the
region must grow by about 935 um of full-height rows, which makes the die about
4074 x 2230 um (9.09 mm²), against 4097.28 x 2230 um now.

Worked cases
------------

East throughput at frame ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All 16 ports bring new 65-byte frames, each pair's legs offset by the
specification's D of 70 cycles, so that the east demand is 80 words in 70
cycles (1.143 words a cycle).

#. Each frame takes 17 rows of its port's ring, 16 whole rows and one row of 1
   byte, and 5 east words. Each store writes 68 rows in 70 cycles.
#. All 16 ports end frames within a few cycles. Every full row is already in the
   ring and the last row of each frame is one write, so the frame ends make no
   burst at the write port. Now each packer must send two words at once, 32
   words at the arbiter.
#. The east takes 70 words in 70 cycles, 17.5 words from each store in round
   robin. Each store reads 59.5 rows for them, 85% of its read port, with its
   reads issued ahead, so it assembles its next word while the last one waits
   and the east register is loaded in every cycle while all four stores have
   words.
#. The 10 words of excess in each frame time stay in the rings, 0.625 words a
   port, about 2.1 rows.
#. A port cuts a frame only when a frame end finds two closed segments still
   waiting. With the end words of the frame that is ending, this happens once
   the backlog reaches about 9 words a port, after 14 to 15 frame times, so the
   offset that the stores absorb is about 1,000 cycles. A port then holds about
   31 of its 56 rows, so the first-word test of 7 free rows does not bind
   first.
#. In the next D cycles the legs bring only duplicates, and the backlog leaves
   at one word a cycle.

With 8-byte GEM frames that alternate two streams on a port, every fragment is a
segment of one word, and a port holds three of them as a packer does now. The
limit for such traffic is therefore as it is now.

pbm_ready low for 3,000 cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pbm_ready`` falls while traffic runs at the specification's offset, with up to
292 frames open east, as in the workload run on commit 2c4dbe5.

#. The east register holds its word, and the waiting and staging words fill.
   The readers stop.
#. The rings fill at up to 68 rows in 70 cycles for each store, and at about
   half that with the duplicates removed. After two or three frame times each
   port holds two closed segments and an open one.
#. A frame whose first word then finds no free segment entry on its port, or
   fewer than 7 free rows in its port's ring, is dropped whole, however many
   rows the store's other rings have free. It is counted in
   ``FIFO_FULL_ABORTS`` and reported to the engine, and its later words are
   dropped by the pair's filter.
#. A later word of a frame that finds no room cuts its frame. If the frame has a
   segment that the reader has not finished in either ring of the pair, the
   newest of them takes ``pbm_end`` and ``pbm_abort``. If not, the frame's bit
   is set through the bitmap buffer. Each of the 292 frames has its own bit,
   and a store has a bit for every stream that can have a frame open east, so
   no abort is lost however long the stall is.
#. Each cut reaches the engine's cut queue of eight through one register. Only
   the engine's own word can be cut, so at most one cut a cycle arrives, as from
   the cut ring now. A report that finds the queue full waits in the register
   (`Levers judged`_).
#. At cycle 3,000 ``pbm_ready`` rises. The merge takes one waiting word a cycle,
   the readers resume, and each store drains at one row a cycle less its write
   rate. The bitmap scan sends the owed aborts in the read cycles that the
   readers and the checks leave. A new frame of a stream whose bitmap row holds
   a set bit is checked when it is released, with the next read cycle, and has
   its abort sent ahead of it, so a head waits about 3 cycles for its check and
   its port's ring does not fill behind it.

Next frame behind a moved source
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Frame F1 of stream 7 of pair 0 is opened by leg 0, and its source moves to
leg 1 mid-frame. ``pbm_ready`` is low, so F1's last 38 rows wait in port 1's
ring when F1 ends.

#. Leg 0's copy of the next frame F2 of the stream is held in port 0's ring
   until its decision.
#. At its release the segment's stream is compared with port 1's segments.
   F1's last segment matches, so F2's segment records port 1's write pointer
   as its mark.
#. The reader takes F2's first word only after port 1 has read F1's last rows,
   so F2's ``pbm_start`` comes after F1's ``pbm_end``, however the round robin
   turns between the ports.

Leg fault mid-frame and double fault
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Leg 0 (port 2k) supplies a 1,000-byte frame and leg 1 (port 2k+1) has joined it
with a CRC. Leg 0 has LOS at byte 400.

#. The fault word closes leg 0's fragment, the source moves to leg 1, and the
   engine flushes port 2k. Bytes 396 to 399 fill a whole row, already written,
   so the carry is empty, the flush writes nothing, and the segment S0 closes
   without an end.
#. Leg 1's next word covers the delivered count of 400 bytes and opens segment
   S1 on port 2k+1. S0 has the same stream, so S1 records port 2k's write
   pointer as its mark.
#. The reader takes S1's words only after port 2k has read every row before
   the mark, which is the end of S0 or later, so bytes 0 to 399 leave before
   byte 400.
#. Leg 1 ends the frame and S1 closes with ``pbm_end``, with ``pbm_abort`` if
   the delivered-byte CRC is bad.

Without leg 1's copy in flight the engine ends the frame with ``pack_abort`` on
port 2k instead. S0 takes the end and abort if it is still in the ring.
Otherwise the abort is a segment of no bytes, which needs a segment entry and
no row and takes a mark on port 2k+1 as any segment does, or the frame's owed
bit if port 2k has no free entry. A head of leg 0 held in the ring is dropped
by its rewind.

When leg 1 faults too, 100 cycles later, the closing rounds send at most one
abort a visit, each a ``pack_abort`` word on the port of the copy that it ends.
Each is placed as above, behind the frame's own segments and behind the other
port's earlier segments of the frame by the mark. A zero-byte abort writes no
row. An abort that finds no free segment entry becomes an owed bit, one entry
of the bitmap buffer and one write, and the cut queue sees nothing new.

Limits
~~~~~~

#. A 16,400-byte frame passes its ring as the reader empties it. The ring
   pointers wrap with their lap bits, and a segment keeps its end pointer and
   not a length, so a segment has no length limit. The engine ends the frame
   at byte 16,384 with ``pack_abort`` on the word that holds byte 16,383,
   after its bytes, and the open segment closes with ``pbm_end`` and
   ``pbm_abort``.
#. A stream goes silent after a first fragment. Its port's next fragment of
   another stream closes the segment, which writes its partial row, so no
   bytes of the silent frame stay in a carry. After ``AGE_LIMIT[3:0]`` ticks the
   scrub ends it with ``pack_abort``, which marks its segment if it is still in
   the ring, or goes as a zero-byte segment or an owed bit.
#. A head is at most 25 bytes, which is 7 rows held in the ring, and a first
   word is taken only while its port's ring has 7 rows free. A dropped head
   gives them back by its rewind.

Line reset mid-traffic
~~~~~~~~~~~~~~~~~~~~~~

#. ``rst_line_n`` falls. The stores' pointers, segment counts, owed counts,
   bitmap row flags, bitmap buffer entries and valid flags clear at once, and
   the SRAM enables go low. The rows keep their contents, to which no pointer
   refers.
#. The reset tree releases every leaf 4 or 5 edges after ``rst_line_n`` rises,
   and the 256-cycle sweep starts. In its first 32 cycles each store writes
   zeros into its 32 bitmap rows, while no byte is taken and the write port is
   idle. The rings need no clearing.
#. Frames open at the packet buffer manager get no end word, as the interface
   gives. No east word is sent until the sweep ends.

Changes to the interface and the specification
----------------------------------------------

The function of every unit is kept. These figures would change and must be
restated before RTL is written.

- A frame's first word is dropped whole when its port's ring has fewer than 7
  of its 56 rows free or its port has no free segment entry, in place of 16 of
  the FIFO's 128 rows. The conditions of 1,024 open frames and of two batches
  of owed aborts no longer apply, and the limit of 1,024 open frames goes. The
  description of ``FIFO_FULL_ABORTS`` in the interface's register table, which
  names these conditions, changes with them, as do the specification's Limits.
- The offset D that the top absorbs with 65-byte frames becomes about 1,000
  cycles. The half-frame offset of 9,720 cycles is still not absorbed.
- A backlog held in one store drains at no more than one row a cycle less that
  store's write rate.
- The specification's Memories section ties the bit mask high. The four
  two-port SRAMs take it from their store's write register instead.
- In the specification's Latency section the top's stages for the packer, the
  output arbiter and the east register through the FIFO bypass become the
  store and the east merge (`Latency`_). The worst byte becomes a mid-frame
  byte at about 41 cycles, and the margin 3 cycles.

Conclusion
----------

0.40 mm² is not reachable with every function kept. With this change the top
comes to about 1.39 mm² synthesized with about 14,300 flops, 0.27 mm² less
than now and three and a half times the budget. The four engines alone take
0.61 mm² without timing, one and a half times the budget, and the levers on the engine that keep
its function (`Levers judged`_) give less than 0.01 mm² each. The four stores
take 0.55 mm² with their control, more than the budget, because the single
read and write port of each SRAM still needs a staging word, a waiting word,
skid rows, carries and write registers in flops, and each segment its pointers
and mark. The registers and counters, the boundary, the filters, the east merge
and the AHB slave add 0.18 mm². At 62% this top needs a die of about
4074 x 2230 um (9.09 mm²).

Not run: simulation of the prototypes or of the top, the models, synthesis of
the whole new top, the die split, floorplan and layout. The store state and
control not written in the prototype and the cut report registers are counted,
not synthesized.
