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
the rule that drops or aborts frames while ``pbm_ready`` is low (`Changes to
the interface and the specification`_).

The specification's Floorplan chapter (Budget for the 7 mm² die) gives the top
at most 0.40 mm² of synthesized cells with about 4,600 flops. The top of commit
cdd2e69 synthesizes to 1.658 mm² with 18,841 flops. With this change the top
comes to about 1.24 mm² with about 13,000 flops (`Area`_), so the budget is not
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
       from its store through one register.
   * - Pair cut filter, one a pair
     - Drops the engine's later words of the last two frames that were cut, as
       now.
   * - Engine store, one a partition
     - Places each port's bytes in an aligned 32-bit carry, writes each full or
       closing row into the port's ring in the engine's two-port SRAM with the
       bit mask, keeps the port's segments, reads complete words into a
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
   * - write row, read row
     - 6 + 6
     - Ring pointers
   * - open segment
     - 9 + 6 + 3
     - Stream, first row, and the start, held and valid flags
   * - closed segments
     - 2 x 28
     - Stream, end pointer, start, end, abort and dead flags, and the
       partner's mark to wait for
   * - waiting abort
     - 9 + 1
     - The abort of a cut frame that has no segment left, as the packer keeps
       one now

A segment of one leg that continues the frame of the other leg records that
port's write row when it opens. Its words are read only once the other
port's read row has reached that mark, so the bytes of a frame that changed
source leave in order, as the packers' wait counts give now. A head is held in
the ring until its decision. At ``pack_commit`` the held flag clears, and at
``pack_drop`` the write row goes back to the segment's first row, which is
possible because a held head is always the port's newest segment.

Write port
~~~~~~~~~~

The engine's word is placed behind its port's carry by one shared rotation, since
only one port takes a word in a cycle. When the carry and the word's bytes fill
a row, the row is written, and a closing word writes its partial row with only
its bytes enabled. A word that fills one row and closes a second writes both,
the second in the next cycle from a second write register. A full row that
finds the write port taken waits as its port's pending row. The write register
holds the address, the data, four byte enables and a bit index, and the 32-bit
mask is decoded from them at the macro's pins. An owed abort is one write of a
single bit.

Every row is written once, where it stays until it is read, and no row is
copied. A copy from packing rows into separate FIFO rows would need two writes
for each row, and the write port has no such room (`Write and read rates`_).

Read port and staging
~~~~~~~~~~~~~~~~~~~~~

The read port reads one row a cycle. The read data come 5.25 ns after the clock
at the slow corner and go into a 32-bit read register beside the macro. In the
next cycle the row goes into its lane group of a 128-bit staging word. The
reader chooses among the four ports in round robin a port whose oldest segment
has a whole word of rows written, or is closed, and is neither held nor waiting
for its partner. A word of 16 bytes is read once a later byte of its segment
is in the ring or the segment is closed, so that an end never needs a word of
its own. A word's last row may come from the write register in the cycle it is
written, which keeps a mid-frame word's latency as it is now. A complete
staging word moves to the waiting word, from which the east merge
takes it, so that the store assembles its next word while the last one waits.
When no port is readable, the reader fills the staging word with the first
16 bytes of a held head, and gives it up and reads the head again later if
another port becomes readable first.

The owed bitmap is read only in cycles that the reader leaves free. A scan
finds the first set bit of a row, sends a word with ``pbm_end`` and
``pbm_abort`` and no bytes through the staging word, and clears the bit with a
masked write. While the store owes any abort, a first word on a stream is
checked against its bit before its head is released, with one read of the
stream's row. If the bit is set, its abort goes ahead of the new frame's
segment and the bit is cleared. The scan
and the check use the same read port, and a clear is written before the next
read of that row, so no abort is sent twice.

East merge
~~~~~~~~~~

The merge takes one of the four waiting words a cycle in round robin and loads
the east register, whose word is held unchanged while ``pbm_ready`` is low. The
byte enables are decoded from a registered 5-bit count, and ``pbm_stream`` is
{engine, pair bit, opener leg, index}. The merge also registers for each store
whether a first word may be taken, which is the case while more than 16 of its
224 ring rows are free.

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
writes at most (B + 3) / (4B + 20) rows a cycle, which is below 1/4 for
every B, and the four ports of an engine write fewer than one row a cycle. A
flush, a head's rewind or an abort adds no row beyond its segment's count. The
write port is busiest with 65-byte frames on all four ports, 17 rows in 70
cycles each, 68 of 70 cycles (97%). The 3% left drains the pending rows and the
second write register.

The reader reads only the rows of the words that the east takes, so it is busy
at most as much as the write port over a long run. An engine assembles a full
word in 4 cycles, which is 0.25 words of 16 bytes a cycle, as much as its four
ports can bring in 4 bytes a cycle. A store therefore never falls behind its own
ports, but a backlog held in one store drains at one row a cycle less its write
rate, whatever the other stores hold.

Latency
-------

The top's part of the 44-cycle figure keeps its 8 cycles.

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

The worst byte is byte 0 of a frame with one VLAN tag. Its word (bytes 0 to 15)
is in the ring two port words before the decision word (bytes 20 to 23), so the
staging word holds it when the decision comes, without contention. A word whose
last row is written in the cycle of its decision takes that row from the write
register. An untagged frame is decided on the word of bytes 12 to 15, whose
last row then passes the write register, so byte 0 takes 2 cycles more in the
store. The unallocated cycles cover them, and byte 15 comes 6 cycles before
byte 21 besides.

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
       has no use. The engine's queue of eight stays as it is.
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
of that commit. The prototype store holds the carries, pending rows, ring pointers, segments, write and read
registers, the staging and waiting words, the reader and the bitmap scan. Its
control for the held-head fill, the write-register bypass, the end marks and
zero-byte aborts, the purge of an open segment, the first-word bit check and the
bitmap clear after reset is not written, and is counted as 20% more than the
prototype. The same sum for the present top's units is 1.596 mm², against
1.658 mm² for the top of commit cdd2e69 synthesized whole with timing, so the
new top with timing is taken as 4% over its sum.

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
   * - Store control not in the prototype
     - about 400
     - 0.067
     - Counted, 20% of the stores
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
     - about 13,000
     - 1.192
     -
   * - Top synthesized with timing, estimate
     - about 13,000
     - 1.24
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
estimate, and one engine to 0.1580 mm², met by 0.004 ns. The four store SRAMs
now take their bit mask from the logic, 128 more SRAM pins in all, whose hold
cells take about 0.002 mm².

The change removes 0.42 mm² and about 5,900 flops. The packers' 7,376 flops,
the output path's 2,573 with the side FIFO and the cut rings' 500 go, and the
stores, the merge and the cut registers bring back about 4,550. A store keeps 988
flops in its prototype because the single read port needs a staging word and a
waiting word (300 flops), the carries and pending rows hold up to 7 bytes a
port, and the write port needs two registers beside the macro.

Laid out by the specification's rule (scan twins and 15.2% for the clock tree
and repair), the top of 1.24 mm² needs 1.62 mm² of rows at 100% and 2.61 mm² at
62%. The budget's top region has 0.847 mm² of rows, so the region must grow by
about 794 um of full-height rows, which makes the die about 3933 x 2230 um
(8.77 mm²), against 4097.28 x 2230 um now.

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
   robin. Each store reads 59.5 rows for them, 85% of its read port, and
   assembles its next word while the last one waits, so the east register is
   loaded in every cycle while all four stores have words.
#. The 10 words of excess in each frame time stay in the rings, 0.625 words a
   port, about 2.1 rows.
#. A port cuts a frame only when a frame end finds two closed segments still
   waiting, which is a backlog of 10 words. That takes 16 frame times, so the
   offset that the stores absorb is about 16 x 70 = 1,120 cycles. Each store
   then holds about 4 x 36 rows, so the rule of 16 free rows does not bind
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
#. A frame whose first word then finds no free segment on its port, or 16 or
   fewer free ring rows in its store, is dropped whole. It is counted in
   ``FIFO_FULL_ABORTS`` and reported to the engine.
#. A later word of a frame that finds no room cuts its frame. If the frame has a
   segment in the ring, that segment takes ``pbm_end`` and ``pbm_abort``. If
   not, the frame's bit is set in its store's bitmap by one masked write in the
   write slot that the word would have used. Each of the 292 frames has its
   own bit, and a store has a bit for every stream that can have a frame open
   east, so no abort is lost however long the stall is.
#. Each cut reaches the engine's cut queue of eight through one register. Only
   the engine's own word can be cut, so at most one cut a cycle arrives, as from
   the cut ring now.
#. At cycle 3,000 ``pbm_ready`` rises. The merge takes one waiting word a cycle,
   the readers resume, and each store drains at one row a cycle less its write
   rate. The bitmap scan sends the owed aborts in the read cycles that the
   readers leave, and a new frame of an owed stream has its abort sent ahead of
   it by the first-word check.

Leg fault mid-frame and double fault
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Leg 0 (port 2k) supplies a 1,000-byte frame and leg 1 (port 2k+1) has joined it
with a CRC. Leg 0 has LOS at byte 400.

#. The fault word closes leg 0's fragment, the source moves to leg 1, and the
   engine flushes port 2k. Its carry (bytes 396 to 399) is written as a
   partial row with its bytes enabled, and the segment S0 closes without an
   end.
#. Leg 1's next word covers the delivered count of 400 bytes and opens segment
   S1 on port 2k+1, which records port 2k's write row as its mark.
#. The reader takes S1's words only after port 2k's read row has passed the
   end of S0, so bytes 0 to 399 leave before byte 400.
#. Leg 1 ends the frame and S1 closes with ``pbm_end``, with ``pbm_abort`` if
   the delivered-byte CRC is bad.

Without leg 1's copy in flight the engine ends the frame with ``pack_abort`` on
port 2k instead. S0 takes the end and abort if it is still in the ring.
Otherwise the abort is a segment of no bytes, which needs a segment entry and
no row, or the frame's owed bit if port 2k has no free entry. A head of leg 0
held in the ring is dropped by its rewind.

When leg 1 faults too, 100 cycles later, the closing rounds send at most one
abort a visit, each a ``pack_abort`` word on the port of the copy that it ends.
Each is placed as above, behind the frame's own segments and behind the other
port's earlier segments of the frame by the mark. A zero-byte abort writes no
row, so the rounds do not load the write port, and the cut queue sees nothing
new.

Limits
~~~~~~

#. A 16,400-byte frame passes its ring as the reader empties it. The ring
   pointers wrap, and a segment keeps its end pointer and not a length, so a
   segment has no length limit. The engine ends the frame at byte 16,384 with
   ``pack_abort`` on the word that holds byte 16,383, after its bytes, and the
   open segment closes with ``pbm_end`` and ``pbm_abort``.
#. A stream goes silent after a first fragment. Its port's next fragment of
   another stream closes the segment, which writes its partial row, so no
   bytes of the silent frame stay in a carry. After ``AGE_LIMIT[3:0]`` ticks the
   scrub ends it with ``pack_abort``, which marks its segment if it is still in
   the ring, or goes as a zero-byte segment or an owed bit.
#. A head is at most 25 bytes, which is 7 rows held in the ring. A dropped head
   gives them back by its rewind.

Line reset mid-traffic
~~~~~~~~~~~~~~~~~~~~~~

#. ``rst_line_n`` falls. The stores' pointers, segment counts, owed counts and
   valid flags clear at once, and the SRAM enables go low. The rows keep their
   contents, to which no pointer refers.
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

- A frame's first word is dropped whole when its store has 16 or fewer of its
  224 ring rows free or its port has no free segment, in place of 16 of the
  FIFO's 128 rows. The conditions of 1,024 open frames and of two batches of
  owed aborts no longer apply, and the limit of 1,024 open frames goes.
- The offset D that the top absorbs with 65-byte frames becomes about 1,120
  cycles. The half-frame offset of 9,720 cycles is still not absorbed.
- A backlog held in one store drains at no more than one row a cycle less that
  store's write rate.

Conclusion
----------

0.40 mm² is not reachable with every function kept. With this change the top
comes to about 1.24 mm² synthesized with about 13,000 flops, 0.42 mm² less than
now and three times the budget. The four engines alone take 0.61 mm² without
timing, one and a half times the budget, and the levers on the engine that keep
its function (`Levers judged`_) give less than 0.01 mm² each. The four stores
take 0.40 mm² with their control, as much as the budget, because the single
read and write port of each SRAM still needs a staging word, a waiting word,
carries and write registers in flops. The registers and counters, the boundary,
the filters, the east merge and the AHB slave add 0.18 mm². At 62% this top
needs a die of about
3933 x 2230 um (8.77 mm²).

Not run: simulation of the prototypes or of the top, the models, synthesis of
the whole new top, the die split, floorplan and layout. The store control not
written in the prototype and the cut report registers are counted, not
synthesized.
