Top architecture with shared recovery datapaths
===============================================

In this organization of ``ure_top`` the four recovery engines become two shared
engines, one for partitions 0 and 1 and one for partitions 2 and 3. Each shared
engine has one word lane for each of its partitions and one set of the units
that do not follow the word rate: the task lane's issue, the scrub walker, the
cut queue and the reset sweep. The lanes write their bytes straight into rings
of the four two-port SRAMs, one ring for each port, and the east side reads a
complete 128-bit word out of the four SRAMs in one cycle. The sixteen packers,
the side FIFO, the output FIFO, the output arbiter and the top's cut report
rings are removed. The partitions, the history SRAMs, the recovery protocol,
the registers and the AHB slave are unchanged.

The specification's Floorplan chapter (Budget for the 7 mm² die) gives the top
at most 0.40 mm² of synthesized cells with about 4,600 flops. This organization
comes to about 1.38 mm² with about 13,100 flops (`Area`_), so neither the budget
nor the 7 mm² die is met (`Conclusion`_). The RTL read for this study is that of
commit 2f769d0, whose top and engine files are those of commit 27c9d53.

Word rates into the engines
---------------------------

A partition's select stage moves one ingress word a cycle, and the header
stage turns each ingress word into at most one word of one fragment's payload.
The partition therefore sends at most one word on ``frag_*`` a cycle, and an
engine sees at most one word a cycle for its two pairs. Each ``frag_data`` word
carries 1 to 4 bytes (``DESC_LANES``), in the lanes in which they arrived, so a
fragment's first and last words are often short. A fragment carries at least
one payload byte behind its 5-byte GEM header, so a port starts a fragment at
most once in 6 cycles.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Rate, four ports of a partition at line rate
     - 65-byte frames
     - 1,518-byte frames
     - Worst case
   * - Words into the engine lane, a cycle
     - 0.97
     - 1.00
     - 1
   * - Bytes a word, mean
     - 3.8
     - 4.0
     - 1 to 4
   * - Fragment starts, a cycle
     - 0.057
     - 0.003
     - 0.67 (1-byte GEM frames)
   * - Words passed east, legs in step, a cycle
     - 0.49
     - 0.50
     - 1 (legs offset by D or more)

Every word, including the copies that are dropped as duplicates, passes the
lookup and update stages, because the update stage moves the delivered count,
the slot CRC, the coverage and the copy states with each word. The update stage
is the engine's critical path (the engine of commit 2f769d0 meets 6.43 ns by
0.007 ns in synthesis's layout estimate), so it decides one word a cycle and
no more.

A time-shared engine of the present width therefore cannot serve more than one
partition. One engine for two partitions must decide 2 words a cycle, and one
engine for all four 4 words a cycle. The units inside the engine that could be
shared instead were checked against the same rates.

- The CRC unit runs over every passing word and over every undecided head's
  word, so one unit a partition is needed in every cycle.
- The entry lines are held per pair, and each lane's lookup compares its word
  with its own pair's lines in the same cycle as the other lane. A pool of lines
  across pairs needs as many compare ports as lanes and saves at most two of
  the 12 lines of two partitions (`Variants judged`_).
- The fragment starts alone, which need the history read and a line, reach 0.67
  a cycle for each partition with 1-byte GEM frames, 1.33 a cycle for two.

What does follow a slower rate is the task lane (cuts, history clears and
scrub visits, at most one a cycle), the cut queue, the scrub walker and the
reset sweep. The variant carried through is therefore one engine for two
partitions with two word lanes, which share these units. One engine for all
four partitions is not chosen, because its task lane would merge into the
update stage of lanes whose history SRAMs lie at both ends of the SRAM column,
more than 1.5 mm apart, in the cycle of the update, and its scrub pass would
take 2,048 visits.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function in the new top
   * - Partition boundary
     - Registers on the top side of every partition signal, as now.
   * - Shared engine, one for two partitions (``u_engine_north`` for partitions
       0 and 1, ``u_engine_south`` for 2 and 3)
     - Two word lanes, each the present engine's pipeline for one partition's
       two pairs with their history SRAMs, entry lines, slots, partner
       contexts and Type-B switch. One task issue, scrub walker over four
       pairs, cut queue of 16 and reset sweep. Each lane sends at most one word
       a cycle with the present ``pack_*`` fields.
   * - Pair cut filter, one a pair
     - Drops the lane's later words of the last two frames that were cut, as
       now.
   * - Ring writer
     - Places each lane word behind its port's carry, keeps up to two complete
       rows a port waiting, and writes one row a cycle into each of the four
       two-port SRAMs. Writes the owed-abort bitmap's bits.
   * - Ring reader and east register
     - Keeps each port's segments, chooses one port a cycle whose oldest
       segment has a complete word, reads the word's rows from the four SRAMs
       at once into the read register, and turns them into the east register.
       Sends the owed aborts and reports cut frames to the lanes.
   * - Registers and counters, AHB slave, reset tree
     - As now, with the leaves of the reset tree taken by the new units.

Shared engine
-------------

A lane is the present ``ure_engine_recovery`` less the units listed below. It
keeps its input stage, the read registers of its two history SRAMs, the three
entry lines of each pair, the four slots with their CRCs, the two partner
contexts, the lookup and update stages with their views, the closing-round
state of its two pairs, the packer word and the counter events. Its words
reach ``pack_*`` four cycles after ``frag_*``, as now, and its history SRAMs
stay beside it in the column, pairs 0 to 3 in the north half and pairs 4 to 7
in the south half.

The shared unit issues one task a cycle for the four pairs. A cut, then a
history clear, then a scrub visit is issued when the SRAM of its pair is not
taken by a fragment start or a write-back of the lane that owns the pair. The
task's stage registers carry its pair, and its update goes to the lane of that
pair, where it is merged into the word update as now. A task cancelled by
either lane cancels the task behind it too, whichever lane that task belongs
to, and the shared unit issues again from the first task that has not
finished.

The scrub walker visits the 1,024 entries of the four pairs in turn, one pair
after the other for each index, so each pair's entry is visited every fourth
visit. A round of a closing pass is therefore 1,024 visits, in which each pair
has its 256, and the pair's ``close_left`` and ``both_left`` count its own
visits as now. Cut reports arrive from the ring reader, at most one a lane and
cycle.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Shared unit state
     - Flops
     - Now
   * - Reset sweep counter, for the four history SRAMs at once
     - 9
     - 9 an engine
   * - Cut queue, 16 entries of {pair, leg, index}, with its two pointers
     - 186
     - 8 entries an engine
   * - Scrub walker: issue and done pointers (10 + 10), visits left in the
       pass and in its ageing part (11 + 11), pass, tick and clear flags
     - 45
     - 41 an engine
   * - Closing requests and pass flags of four pairs
     - 8
     - 8 an engine
   * - Task stages, two of {kind, pair, leg, index}
     - 28
     - in each lane
   * - Clear acknowledge
     - 1
     - 1 an engine
   * - Total
     - 277
     -

The cut queue has 16 entries, because the reports of two lanes arrive in it
directly, with no ring ahead of it that could hold the output. In the present
top each engine has its queue of eight and a ring of eight beside the output
arbiter. A port can have two reports outstanding in a short time: a cut of its
open frame and the refusal of its next first word, at least 6 cycles later.
The 16 entries hold both for all eight ports of the engine.

East rings
----------

The four ``RM_IHPSG13_2P_256x32_c2_bm_bist`` stay in the middle of the SRAM
column and are read as one 128-bit memory, as the output FIFO is now, where SRAM
i holds lane group i of every row. They are written one 32-bit row at a time,
each SRAM through its own write port, with the bit mask driven from the write
register (`Write side`_).

Each port has a ring of 56 rows, four bytes to a row, lane 0 first. Ring row k
of port q, for k from 0 to 55, is held in SRAM (k + q mod 4 + q div 4) mod 4 at
address 14q + k div 4. Four consecutive ring rows are therefore in four
different SRAMs, and a word of up to 16 bytes that starts on any ring row is
read in one cycle. The offset by q mod 4 and q div 4 spreads the ports of one
partition, and the ports with the same local number in the four partitions,
over the four SRAMs.

A segment is a run of one frame's bytes on one port that leaves east without a
break, as in the organization of the chapter Top architecture for the 7 mm²
die. It starts on the port's next ring row, whatever SRAM that row is in, and is
closed by the frame's end, a change of stream on the port, a change of source
(the old source's flush) or an undecided head's flush. A segment's last row may
be partly filled, and the next segment starts on the row after it. A word of a
segment is its next 4 rows, or the rest of a closed segment, so its bytes start
at lane 0 of the east word.

Rows are not aligned to east words. With lane group i always in SRAM i, as the
output FIFO has it, every east word would write SRAM 0, and with new 65-byte
frames on all 16 ports that is 80 writes in 70 cycles on one write port, which
no queue can absorb.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - SRAM
     - Rows
     - Use
   * - Two-port 0 to 3
     - 0 to 223
     - Rings, 14 rows of each port in each SRAM (56 rows, 224 bytes a port)
   * - Two-port 0 to 3
     - 224 to 255
     - Owed-abort bitmap, 4 x 32 rows of 32 bits, bit (s mod 32) of row 224 + (s div 32) mod 32 of SRAM s div 1,024 for east stream s
   * - History, 8
     - 0 to 255
     - One entry per stream of the pair, as now

The history SRAMs have no spare row or bit. The engine's ``entry_t`` uses all
64 bits, and the Port-ID index has 8 bits, so all 256 rows are streams. The
single port is shared by the fragment starts, the write-backs and the tasks. In
the two-port SRAMs the present RTL uses rows 0 to 127 for the FIFO's words and
rows 128 to 255 for 1,024 owed aborts of 16 bits, two to a word, with the bit
mask tied high. This organization uses every row and every bit of them, and
the bit mask.

Write side
~~~~~~~~~~

A lane's word is shifted to lane 0 by its first valid lane and placed behind
its port's carry, once a lane, since a lane brings one word a cycle. When the
carry and the word fill a row, the row becomes one of the port's two pending
rows, and the remaining bytes stay in the carry. A word that closes its segment
also moves the carry's partial row to a pending row, so a closing word can make
two rows at once, the second with its byte count.

Each SRAM's write port takes one pending row a cycle from the ports whose row
maps to it. Ports with both pending rows taken are served first, the others in
round robin. The write register beside each macro holds the address, the data,
and either the row's byte count or a bitmap bit index, and the 32-bit mask is
decoded from it at the macro's pins.

A port whose third row completes while both pending rows still wait cuts its
frame, as a full ring does (`pbm_ready low for 3,000 cycles`_). A cycle model of
the write side, kept outside the repository, played 16 ports at line rate with
new frames on every port, so that nothing is removed as a duplicate, for 164
runs of 6,000 cycles. The runs had equal frames of 64 to 1,517 bytes on all
ports, aligned and at random phases, and 150 mixes of 64 to 1,517 bytes on
random phases. No port needed a third pending row, and at most 21 rows waited
in all. The longest wait was 16 cycles, and the mean 1.6 cycles. Served oldest
first instead, the longest wait was 9 cycles but one port needed a third row.
Without the offset by q div 4, one run with 65-byte frames on the ports with
local number 0 and 1,517-byte frames on the others needed a third row. The model
is not a proof, and the bench must show it at the specification's offset.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Ring writer state
     - Flops
     - Section
   * - Carries, 16 x (32 + 2)
     - 544
     - `Write side`_
   * - Pending rows, 16 x 2 x (32 data + 2 count + 6 row + valid)
     - 1,312
     - `Write side`_
   * - Write pointers, 16 x (6 + lap bit)
     - 112
     - `Write side`_
   * - Write registers, 4 x (enable, address 8, data 32, count 2, bitmap flag and bit 6)
     - 196
     - `Write side`_
   * - Round-robin masks, 4 x 16
     - 64
     - `Write side`_
   * - Bitmap buffer, 4 x (row 7, bit 5, set, valid) and its two pointers
     - 60
     - `Owed aborts`_
   * - Total
     - 2,288
     -

A ring pointer is a row and a lap bit that changes where the row wraps from 55
to 0, so that a full ring is told apart from an empty one.

Read side
~~~~~~~~~

Each port keeps its segments in flops: one open segment and two closed ones,
oldest first. Data fields are not reset, since the valid flags and counts say
which of them hold data.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Port field
     - Bits
     - Meaning
   * - open segment
     - 28
     - Valid, stream, first row, start, held and owed flags, partner mark
       with its valid flag
   * - closed segments
     - 2 x 31
     - Stream, end row, bytes of its last row, start, end, abort, dead and
       owed flags, partner mark with its valid flag
   * - segment order
     - 1 + 2
     - Oldest closed segment and their count
   * - read pointer
     - 7
     - Next ring row to read, with its lap bit
   * - first word allowed
     - 1
     - Registered room test for a frame's first word
   * - waiting abort
     - 10
     - The abort of a cut frame that has no segment left, with its stream
   * - Total
     - 111
     -

A segment waits for the bytes of its east stream that the partner port of the
pair still holds, by the partner mark of the chapter Top architecture for the
7 mm² die: when a segment opens, and when a held head is released, its stream
is compared with the partner port's segments, and a match records the partner's
write pointer, or the first row of the partner's held head. The segment's words
are read only once the partner's read pointer has reached the mark. The frames
of a stream therefore leave in the order in which their bytes reached the
rings, as the packers' wait counts give now.

The reader chooses in round robin one port a cycle whose oldest segment is
neither held nor waiting for its mark, and has a complete word: five rows
written, or four rows and a later byte in the carry, or any rows left in a
closed segment, or none in a closed segment that ends with an abort. It sends
the word's rows to the four SRAMs at once, each with its own address, in the
address register beside each macro. The read data come 5.25 ns after the clock
at the slow corner into the 128-bit read register beside the macros, and in the
next cycle the east register takes them, turned by (k + q mod 4 + q div 4) mod 4
row places, with its byte count, ``pbm_stream``, and the start, end and abort
flags. A held head is released at ``pack_commit`` and rewound at ``pack_drop``,
which sets the port's write pointer back to the segment's first row, since a
held head is always the port's newest segment.

``pbm_ready`` reaches only the east register's load, the read register's load,
the SRAM read enables and the reader's pointer updates, whose next values are
prepared for both of its values, as in the present output path. A read is issued
only when its data will find the read register free. The east register is
loaded in every cycle while any port has a complete word and ``pbm_ready`` is
high.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Ring reader state
     - Flops
     - Section
   * - Ports, 16 x 111
     - 1,776
     - `Read side`_
   * - Round-robin mask
     - 16
     - `Read side`_
   * - Bitmap row flags
     - 128
     - `Owed aborts`_
   * - Cut reports to the lanes, 4 x (valid, leg, stream 9)
     - 44
     - `Read side`_
   * - Bitmap requests to the writer
     - 14
     - `Owed aborts`_
   * - Read enables and addresses, 4 x 9
     - 36
     - `Read side`_
   * - Address stage tags
     - 35
     - `Read side`_
   * - Read register with its tags
     - 159
     - `Read side`_
   * - East register, with count, stream and flags
     - 149
     - `Read side`_
   * - Total
     - 2,357
     -

Owed aborts
~~~~~~~~~~~

Rows 224 to 255 of the four SRAMs hold one bit for each of the 4,096 values of
``pbm_stream``. A frame cut while none of its words is left in either ring of
its pair, and with no free segment entry on its port, sets its stream's bit.
Sets and clears go through the ring writer's bitmap buffer of four entries,
which writes in a cycle in which no pending row takes that SRAM, or ahead of
the rows when all four entries are held. One flag for each of the 128 bitmap
rows tells whether the row holds a set bit.

A bitmap row is read alone in one SRAM, so the read takes a cycle in which no
word is read. A frame's first segment whose stream's row flag is set is checked
when it is released, with the next read cycle. If the bit is set, an abort word
with ``pbm_end`` and ``pbm_abort`` and no bytes goes east ahead of the segment's
first word, and the bit's clear enters the buffer. The scan reads flagged rows
in cycles in which no port has a complete word, sends an abort word for the
first set bit, clears it, and clears the row's flag with the last bit. A
bitmap read is combined, as it arrives, with the buffer's entries and the two
bitmap writes before it, so a bit set or cleared while the read is in flight is
seen as it will be. No abort is therefore sent twice, and every owed abort goes
east ahead of its stream's next frame.

Port rates
----------

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - SRAM
     - Needed
     - Available
   * - History, single port, each
     - Fragment starts, write-backs and tasks of its pair, as now. A task is
       issued for any of the four pairs of its engine.
     - One access a cycle
   * - Two-port, write, four together
     - 3.89 rows a cycle with new 65-byte frames on all 16 ports (16 x 17 rows
       in 70 cycles), 3.99 with 1,518-byte frames, and about half that with the
       legs in step. Bitmap writes come only after cuts.
     - Four writes a cycle, one a macro
   * - Two-port, read, four together
     - One east word a cycle at most, all four macros in the same cycle. A
       bitmap check or scan step reads one macro and takes a word's cycle.
     - Four reads a cycle, one a macro

A row of a frame is written once and read once. The write ports are 97% busy
with new 65-byte frames on all 16 ports, and the pending rows absorb the cycles
in which more rows map to one SRAM than it takes (`Write side`_). The read ports
are used for one word a cycle, so while new frames run on all ports the east
register is loaded in every cycle.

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
   * - Reader, the released head's read addresses
     - 1
   * - Read register beside the macros
     - 1
   * - East register
     - 1
   * - Unallocated
     - 1
   * - Total
     - 8

The worst byte is still byte 0 of a frame with one VLAN tag. Its word (bytes 0
to 15) is complete in the ring when the decision word (bytes 20 to 23) leaves
the lane, because the word of bytes 12 to 15 left the lane two port words, at
least 8 cycles, before it, and a row without contention is written in the
second cycle after its word. At ``pack_commit`` the reader issues the head's
reads in the next cycle, and the byte reaches ``pbm_data`` three cycles after
the decision, as through the packer, the arbiter and the FIFO bypass now.

A mid-frame word leaves once its fourth row is written and a later byte is in
the carry, which is the packer's rule, and then takes the pending row, the
write, the read and the east register, two cycles more than now. A mid-frame
byte then reaches ``pbm_data`` in about 37 cycles. With new frames on all ports
a row may wait for its write port, 1.6 cycles on average and up to 16 cycles in
the cycle model, which the latency figure does not count, as it does not count
the arbiter's contention now.

Worked cases
------------

East throughput at frame ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All 16 ports bring new 65-byte frames, each pair's legs offset by the
specification's D of 70 cycles, so that the east demand is 80 words in 70
cycles.

#. Each frame takes 17 rows, 16 full and one with 1 byte, and 5 east words.
   The lanes pass 272 rows in 70 cycles, 97% of the four write ports.
#. All 16 ports end frames within a few cycles. The last row of each frame is
   one pending row, and the next frame's head starts on the next ring row, so
   the frame ends make no burst at the write ports. Now each packer must send
   two words at once, 32 words at the arbiter.
#. The reader takes one word a cycle from any port that has one, 70 words in
   70 cycles, and the east register is loaded in every cycle.
#. The 10 words of excess in each frame time stay in the rings, 0.625 words a
   port.
#. A port cuts a frame only when its frame end finds two closed segments still
   waiting, once its backlog reaches about 9 words, after 14 to 15 frame times.
   The offset that the rings absorb is therefore about 1,000 cycles. A port then
   holds about 31 of its 56 rows, so the first-word test of 7 free rows does not
   bind first.
#. In the next D cycles the legs bring only duplicates, the write ports are
   about half busy, and the backlog leaves at up to one word a cycle.

With 8-byte GEM frames that alternate two streams on a port, every fragment is a
segment of one word, and a port holds three of them, as a packer does now. The
limit for such traffic is as it is now.

Offset D
~~~~~~~~

With 65-byte frames on all ports and all pairs swapping their schedules, the
offset absorbed goes from D = 70 cycles now to about 1,000 cycles, the time in
which the excess of 0.143 words a cycle fills two closed segments a port. A
longer frame with an excess has a longer frame time and a smaller excess, so
its D is larger. The half-frame offset of 9,720 cycles is still not absorbed.

pbm_ready low for 3,000 cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pbm_ready`` falls while traffic runs at the specification's offset, with up to
292 frames open east, as in the workload run on commit 2c4dbe5.

#. The east register holds its word and the reader stops issuing.
#. The rings fill at up to 3.89 rows a cycle, and at about half that with the
   duplicates removed. After two or three frame times each port holds two
   closed segments and an open one.
#. A frame whose first word finds no free segment entry on its port, or fewer
   than 7 free rows in its ring, is dropped whole. The reader reports it to the
   lane's engine, it is counted in ``FIFO_FULL_ABORTS``, and the pair's filter
   drops its later words.
#. A later word that finds its ring full, or both pending rows of its port
   taken, cuts its frame. The newest segment of the frame in either ring of the
   pair takes ``pbm_end`` and ``pbm_abort``. If the frame has none left, it
   takes a segment of no bytes, or its stream's bitmap bit where the port has no
   free entry. Each of the 292 frames has its own bit, so no abort is lost
   however long the stall is.
#. Each cut reaches the engine's cut queue through one register, at most one a
   lane and cycle, so at most two a cycle for the queue of 16.
#. At cycle 3,000 ``pbm_ready`` rises and the reader takes one word a cycle.
   The scan sends the owed aborts in the cycles in which no port has a word,
   and a new frame of a stream whose row flag is set is checked at its release,
   which holds it about 3 cycles.

Next frame behind a moved source
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Frame F1 of stream 7 of pair 0 is opened by leg 0, and its source moves to leg 1
mid-frame. ``pbm_ready`` is low, so F1's last 38 rows wait in port 1's ring when
F1 ends.

#. Leg 0's copy of the next frame F2 of the stream is held in port 0's ring
   until its decision.
#. At its release its stream is compared with port 1's segments. F1's last
   segment matches, so F2's segment records port 1's write pointer as its mark.
#. The reader takes F2's first word only after port 1's read pointer has reached
   the mark, so F2's ``pbm_start`` comes after F1's ``pbm_end``, however the
   round robin turns.

Leg fault mid-frame and double fault
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Leg 0 (port 2k) supplies a 1,000-byte frame and leg 1 (port 2k+1) has joined it
with a CRC. Leg 0 has LOS at byte 400.

#. The fault word closes leg 0's fragment, the source moves to leg 1, and the
   lane flushes port 2k. Bytes 396 to 399 completed a row, so the carry is
   empty, the flush makes no row, and segment S0 closes without an end.
#. Leg 1's next word covers the delivered count of 400 bytes and opens segment
   S1 on port 2k+1, which records port 2k's write pointer as its mark.
#. The reader takes S1's words only after port 2k has read S0, so bytes 0 to
   399 leave before byte 400.
#. Leg 1 ends the frame and S1 closes with ``pbm_end``, with ``pbm_abort`` if
   the delivered-byte CRC is bad.

Without leg 1's copy in flight the lane ends the frame with ``pack_abort`` on
port 2k. S0 takes the end and abort if it is still in the ring, and otherwise the
abort is a segment of no bytes, or the frame's bitmap bit. A head of leg 0 held
in the ring is dropped by its rewind. When leg 1 faults too, 100 cycles later,
the pair's closing round sends at most one abort a visit, each placed in the
same way behind the frame's own segments and behind the partner port's by the
mark. The round now takes 1,024 visits of the shared walker instead of 512, so
the last of these aborts may come about 500 cycles later than now.

Limits
~~~~~~

#. A 16,400-byte frame passes its ring as the reader empties it. A segment
   keeps its end row and not a length, so it has no length limit. The lane ends
   the frame at byte 16,384 with ``pack_abort`` on the word that holds byte
   16,383, after its bytes, and the open segment closes with ``pbm_end`` and
   ``pbm_abort``.
#. A stream goes silent after a first fragment. Its port's next fragment of
   another stream closes the segment and moves the carry's bytes into a pending
   row, so no byte of the silent frame stays in a carry. After
   ``AGE_LIMIT[3:0]`` ticks the scrub ends it with ``pack_abort``, which marks
   its segment if it is still in the ring, or goes as a segment of no bytes or
   a bitmap bit. A scrub pass now visits 1,024 entries, so the age limits, which
   are lower bounds, count ticks of passes that take twice as long as now.
#. A head is at most 25 bytes, which is 7 rows held in the ring, and a first
   word is taken only while its ring has 7 rows free. A dropped head gives them
   back by its rewind.

Line reset mid-traffic
~~~~~~~~~~~~~~~~~~~~~~

#. ``rst_line_n`` falls. The pending rows' valid flags, the carries' counts,
   the ring pointers, the segment flags and counts, the row flags, the bitmap
   buffer and the read pipeline's valid flags clear at once, and the SRAM
   enables go low. The rows keep their contents, which no pointer refers to.
#. The reset tree releases every leaf 4 or 5 edges after ``rst_line_n`` rises,
   and the 256-cycle sweeps start. Each shared engine sweeps its four history
   SRAMs together with one counter. In the first 32 cycles the ring writer writes
   zeros into rows 224 to 255 of the four two-port SRAMs, while no byte is taken.
   The rings need no clearing.
#. Frames open at the packet buffer manager get no end word, as the interface
   gives, and no east word is sent until the sweeps end.

Models to update
----------------

The messages between the engine and the output path (``pack_head``,
``pack_commit``, ``pack_drop``, ``pack_flush`` and the cut reports) keep their
meaning, so the message model ``recovery_messages`` needs no change. A cut
report may now wait longer before the task lane applies it, which the model's
free interleaving of cuts already covers.

The pipeline model ``engine_pipeline`` and its task variant
``engine_pipeline_tasks`` must be brought to the shared task lane before any RTL.
A task is issued in a cycle in which its own pair's SRAM is free, as the model
allows now, but a task cancelled in one lane now also cancels the task behind
it in the other lane, and a task of one lane may be issued between two tasks of
the other. The ``closing_pass`` model's rules do not change, since a round still
visits each of its pair's 256 entries once. The walker's index is now taken from
bits 9 to 2 of the scrub pointer, with the pair in bits 1 and 0, which the model
should be run again to confirm.

Changes to the interface and the specification
----------------------------------------------

The function of every unit is kept. These figures change and must be restated
before RTL is written.

- ``AGE_TICK`` must be at least 1,024, since a scrub pass of a shared engine
  visits 1,024 entries. The interface's register table gives 512 now.
- A frame's first word is dropped whole when its ring has fewer than 7 of its
  56 rows free or its port has no free segment entry, and a later word cuts its
  frame when its ring is full or its port's two pending rows are taken. The
  conditions of the FIFO's 16 free rows, of 1,024 open frames and of two
  batches of owed aborts go, and the specification's limit of 1,024 open frames
  with them. The description of ``FIFO_FULL_ABORTS`` changes accordingly.
- The offset D absorbed with 65-byte frames becomes about 1,000 cycles.
- The specification's Memories section ties the bit mask high. The two-port
  SRAMs take it from the ring writer's write registers, and the history SRAMs
  keep it tied.
- The specification's Top chapter describes one engine for each partition, the
  packers, the arbiter, the output and side FIFOs and the cut report rings. It
  becomes two shared engines, the ring writer and the ring reader.
- In the specification's Latency section the packer, output arbiter and FIFO
  bypass stages become the reader, the read register and the east register.
- The reset tree's leaves ``engine_rst_n`` and ``pair_rst_n`` follow the new
  units, and ``output_rst_n`` resets the ring writer and reader.
- A fault's closing round and a scrub pass take 1,024 visits instead of 512.

Variants judged
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Variant
     - Taken
     - Reason
   * - One time-shared engine of the present width for two or four partitions
     - no
     - It must decide 2 or 4 words a cycle, and the update stage decides one.
   * - One engine for two partitions with two word lanes
     - yes
     - Keeps the rate. Shares the task issue, walker, cut queue and sweep,
       which follow slower rates.
   * - One engine for four partitions with four word lanes
     - no
     - The task update would merge into lanes at both ends of the SRAM column
       in one cycle, and a scrub pass would take 2,048 visits, for 0.01 mm² at
       most.
   * - One CRC unit for two partitions
     - no
     - Every passing and every undecided word needs the CRC in its own cycle.
   * - A pool of entry lines across the four pairs of a shared engine
     - no
     - Both lanes compare with the pool in the same cycle, so it needs two
       compare ports. Two legs in flight on each of four pairs take 8 lines,
       and write-backs drain in four SRAMs at once, so at most two of the 12
       lines could go, 0.016 mm², with the pipeline model to run again on a
       protocol that it does not cover now.
   * - Slot CRCs and partner contexts in two-port SRAM rows
     - no
     - They change with every word of a lane, a read and a write a word, while
       the rings already take 97% of the write ports with new frames on all
       ports.
   * - Segment records in ring rows
     - no
     - One more write a frame makes 18 writes for a 65-byte frame, 4.11 a cycle
       with new frames on all ports, against 4.
   * - Word-aligned rows, lane group i in SRAM i
     - no
     - SRAM 0 would take a write for every east word, 1.14 a cycle at the
       specification's D.
   * - Each partition's rings in one SRAM, words read over four cycles
     - no
     - The organization of the chapter Top architecture for the 7 mm² die. It
       needs a staging word, a waiting word and two skid rows for each SRAM,
       1,584 flops, where the striped rings need 1,312 flops of pending rows.
   * - One pending row a port with an overflow pool for each SRAM
     - no
     - At most 21 rows waited at once in the cycle model, so a pool saves
       about 280 flops, but each pool takes rows from four lanes in a cycle and
       adds a choice of its own.

Area
----

The units were synthesized alone from the RTL of commit 2f769d0 with the
project's synthesis script (``tools/synth.tcl``), two threads, the slow Liberty of the cells and of
both SRAMs, the technology LEF and no black boxes. Each unit was run twice:
with an empty constraints file, so without timing, as the run record Where the
top's area goes did, and with a unit constraints file of its own that creates a
6.43 ns clock on ``clk`` with 0.19 ns setup and 0.05 ns hold uncertainty, sets
1.0 ns of input and output delay on every port but ``clk`` and ``rst_n``, and
sets ``scan_en`` and ``test_mode`` to 0. Areas are of the standard cells,
without SRAMs, and flops are counted before scan replacement.

The shared engine's unit, the ring writer, the ring reader and the partition
boundary were written as prototype units for this estimate, not kept in the
repository and not simulated. The prototype writer holds everything in its
state table (2,288 flops). The prototype reader holds the segments, the reader,
the read pipeline, the east register, the row flags and the scan, and
synthesizes to 2,033 flops against 2,357 planned, because fields that it does
not yet use (a segment's first row, the last row's byte count) are removed. The
324 flops more are counted at the prototype's area a flop with logic (95.7 um²).
The prototype shared unit has a cut queue of 8 (187 flops), and the 90 flops of
the queue of 16 are counted at its area a flop (88.5 um²).

The control that the prototypes lack is counted as a share of their area: 10%
of the writer for the service order of full ports, the rewind's clearing of
pending rows and the bitmap clear after reset, and 20% of the reader for the
held-head release and rewind, the mark compares across laps, the zero-byte
aborts, the purge of a cut segment, the bitmap checks with their forwarding and
the waiting aborts.

A lane is the present engine less its units that the shared unit takes: the cut
queue (92 flops), the scrub walker's pointers and counts (41) and the reset
sweep (10). Their area, 11,200 um², is taken from the register-group table of
the chapter Sequence recovery (Pipeline), measured on commit a6b6fd6, with the
walker at 41 of the 58 flops of its group. The lane keeps its task stages and
its merge, so the two task stages of the shared unit are counted twice, about
0.002 mm² an engine.

.. list-table::
   :header-rows: 1
   :widths: 36 10 12 12 30

   * - Unit
     - Flops
     - mm², no timing
     - mm², 6.43 ns
     - Basis
   * - Partition boundary, 4
     - 668
     - 0.033
     - 0.033
     - Prototype, synthesized
   * - Engine lanes, 4
     - 5,724
     - 0.564
     - 0.587
     - Present engine (0.1522 and 0.1581 mm²) less 0.0112 mm² each
   * - Shared engine units, 2
     - 374
     - 0.033
     - 0.033
     - Prototype, synthesized (0.0165 mm² each)
   * - Cut queue entries not in the prototype, 2 x 8
     - 180
     - 0.016
     - 0.016
     - Counted, 90 flops an engine at 88.5 um²
   * - Pair cut filters, 8
     - 328
     - 0.033
     - 0.033
     - Where the top's area goes, commit e96fa07
   * - Ring writer
     - 2,288
     - 0.259
     - 0.250
     - Prototype, synthesized
   * - Ring writer control not in the prototype
     - in the row above
     - 0.026
     - 0.025
     - Counted, 10% of the prototype
   * - Ring reader and east register
     - 2,033
     - 0.195
     - 0.200
     - Prototype, synthesized
   * - Ring reader state not in the prototype
     - 324
     - 0.031
     - 0.032
     - Counted, at 95.7 um² (98.6 um² timed) a flop
   * - Ring reader control not in the prototype
     - in the row above
     - 0.039
     - 0.040
     - Counted, 20% of the prototype
   * - Hold cells on the two-port SRAMs' bit-mask pins
     - 0
     - 0.002
     - 0.002
     - Counted, as in Top architecture for the 7 mm² die
   * - Registers and counters
     - 1,023
     - 0.088
     - 0.089
     - Present RTL, synthesized
   * - AHB slave, reset tree, synchronizers
     - 117
     - 0.008
     - 0.008
     - Present RTL, synthesized
   * - Sum of the units
     - 13,059
     - 1.326
     - 1.349
     -
   * - Top synthesized with timing, estimate
     - about 13,100
     - 1.38
     -
     - Sum without timing plus 4%
   * - Budget for 7 mm² at 62%
     - about 4,600
     - 0.40
     -
     - Specification
   * - Top of commit cdd2e69
     - 18,841
     - 1.658
     -
     - Specification

The estimate for the whole top adds 4% to the sum without timing, the ratio of
the top of commit cdd2e69 synthesized whole with timing (1.658 mm²) to the sum
of its units alone (1.596 mm²) in the chapter Top architecture for the 7 mm²
die. The sum of the units synthesized with timing is 1.349 mm², within that.
Every timed unit meets 6.43 ns by synthesis's layout estimate: the present
engine by 0.007 ns, the ring writer by 0.03 ns, the ring reader by 0.04 ns and
the shared unit by 0.70 ns. The reader's latest path runs from the row flags
to the read addresses. Its path report at the port delays misses by 0.59 ns
from ``write_pointer``, which comes from the writer's registers in the top.

.. list-table::
   :header-rows: 1

   * - Run, commit 2f769d0
     - Cells
     - Flops
     - um², no timing
     - um², 6.43 ns
   * - ``ure_engine_recovery``, with its two SRAMs in the cell count
     - 9,321 / 9,931
     - 1,574
     - 152,215
     - 158,062
   * - Prototype shared engine unit
     - 1,009 / 1,014
     - 187
     - 16,545
     - 16,512
   * - Prototype ring writer
     - 17,900 / 17,747
     - 2,288
     - 258,918
     - 250,307
   * - Prototype ring reader and east register
     - 12,506 / 13,255
     - 2,033
     - 194,552
     - 200,471
   * - Prototype partition boundary
     - 697 / 697
     - 668
     - 32,957
     - 32,957
   * - ``ure_top_regs``
     - 5,213 / 5,130
     - 1,023
     - 88,383
     - 88,875
   * - ``ure_top_ahb``, ``ure_top_reset``, ``ure_reset_sync``, ``ure_sync``
     - 350
     - 117
     - 7,949
     - not run

Against the present top the change removes the packers' 7,376 flops, the output
path's 2,573 with the side FIFO, the cut rings' 500 and four copies of the
shared units, and adds the writer, the reader and the larger cut queues. It
saves about 0.28 mm² and 5,800 flops. Sharing the engines saves nothing: two
shared engines come to 0.613 mm² without timing against 0.609 mm² for four
present engines, because every partition keeps its lane, and the units that can
be shared are 7% of an engine, less than the cut queue that two lanes need. The
rings cost 0.55 mm² with their control, about as much as the stores of the
chapter Top architecture for the 7 mm² die, because the write ports are shared
by all 16 ports. The staging words that one-cycle reads remove come back as
pending rows that wait for a free write port.

Laid out by the specification's rule, the top of 1.38 mm² with 13,059 flops
adds 0.190 mm² of scan twins (14.52 um² a flop) and 0.210 mm² for the clock
tree, buffers and repair (15.2%), 1.78 mm² in all. At 62% that needs 2.87 mm² of
rows. The budget's top region has 0.847 mm² of rows beside and between the
twelve SRAMs, so the region must grow by about 912 um of full-height rows
(2.219 mm² of rows a millimetre), which makes the die about 4051 x 2230 um
(9.03 mm², 1.82:1), against 4097.28 x 2230 um now. The same rule gives 0.528 mm²
laid out for the budget's 0.40 mm² with 4,600 flops.

Conclusion
----------

The budget is not met, and neither is the 7 mm² die. The top comes to about
1.38 mm² synthesized with about 13,100 flops, 0.28 mm² less than now and 3.45
times the budget of 0.40 mm², and needs a die of about 4051 x 2230 um
(9.03 mm²) at 62%. This is no better than the organization of the chapter Top
architecture for the 7 mm² die (1.39 mm²).

The word rate limits it. Each partition brings up to one word a cycle, and the
engine's update stage decides one, so four word lanes remain whatever is shared,
and the lanes alone take 0.56 mm², 1.4 times the budget. Only the task issue,
the walker, the cut queue and the sweep follow a slower rate, and sharing them
is offset by the cut queue that two lanes need. The engine state that a lane
touches every cycle (lines, slots, partner contexts) has no SRAM port to move
to, since the history SRAMs use all of their rows, bits and cycles and the
two-port SRAMs' write ports are 97% busy with the rings. The rings themselves
remove the packers and the FIFOs but keep about 4,700 flops of carries,
pending rows, segments and read pipeline.

Not run: simulation of the prototypes, of the shared engine or of the top, the
Murphi models, synthesis of the whole new top, the die split, floorplan and
layout. The lane's area is the present engine's less counted groups, and the
state and control missing from the prototypes are counted, not synthesized. The
write side's pending rows rest on a cycle model, not on a proof or a bench run.

Review
------

The design review of this organization (Design review, Review of the top
architecture with shared recovery datapaths) found nine faults, S1 to S9.
Their fixes are stated there and not yet carried into this chapter:

- Two pending rows a port do not hold the rows of frame ends at 97% write
  occupancy, so good frames are cut. About six rows a port, or queues of
  about 18 rows an SRAM, are needed (S1, 0.16 to 0.23 mm²), and the offset D
  is restated after that.
- Marks order segments, not rows, so that a zero-byte abort cannot be
  overtaken by the next frame of its stream (S2).
- Refused first words are dropped by their lane without a cut report, and the
  report queue is sized from one cut a frame (S3).
- The engines stay four, each with its own task lane, walker, cut queue and
  sweep, since sharing saves nothing (S4).
- A word or flush that finds no free segment entry cuts its frame (S5).

With the fix of S1 the top comes to about 1.54 to 1.61 mm², more than the
other two organizations, and the conclusion above stands.
