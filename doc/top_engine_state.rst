Top architecture with the engine state in SRAM
==============================================

This organization of ``ure_top`` keeps the four engine stores of the chapter
Top architecture for the 7 mm² die, which replace the packers, the side FIFO
and the output FIFO, and keeps one recovery engine for each partition with
its protocol. It then asks of every store of the engine whether it can live
in a row of a top SRAM, or be shared, while the engine takes one word a cycle.
None of it can move into an SRAM. The history SRAMs and the engine stores
have no spare row or bit, and the state is read and written at the word rate
or one cycle after it is loaded, which neither kind of macro allows
(`Where the engine state can go`_).

Two changes are kept. The history read data goes straight into a free entry
line of the pair, so the two 64-bit read registers go (`Read data into the
lines`_). The partition's word is registered once, in the engine's first
stage, so the top's boundary register of ``frag_valid``, ``frag_data`` and
``frag_desc`` goes, and the engine reads its history SRAM straight from the
partition's output register (`Word registered once`_). Two ways to share
more of the state were written as prototypes and are not kept (`Shared
state not kept`_).

The specification's Floorplan chapter (Budget for the 7 mm² die) gives the top
at most 0.40 mm² of synthesized cells with about 4,600 flops. With these
changes the top comes to about 1.33 mm² with about 13,250 flops (`Area`_), against
about 1.39 mm² for the engine stores alone and 1.658 mm² for the top of commit
cdd2e69. The budget is not met (`Conclusion`_).

The RTL read for this chapter is that of commit 2f769d0, on which the engine
was last changed by commit 1a6b530 and the top by commit 27c9d53.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function in the new top
   * - Partition boundary
     - Registers on the top side of ``frag_ready``, ``sweep_busy``, the fault
       levels and the event strobes, as now. ``frag_valid``, ``frag_data``
       and ``frag_desc`` go to the engine without a register.
   * - Recovery engine, one a partition
     - A fragment start reads the pair's history SRAM from the partition's
       pins, and the word is registered in the first stage. The read data is
       loaded into a free line of the pair in the next cycle. The lookup, the
       update, the slots, the task lane and the word on ``pack_*`` are as
       now.
   * - Pair cut filter, engine store, east merge
     - As in Top architecture for the 7 mm² die.
   * - Registers and counters, AHB slave
     - As now.

Engine
------

Where the engine state can go
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine of commit 2f769d0 holds 1,574 flops when synthesized alone. Its
large stores, how often each is read and written, and where each can go at
one word a cycle are given below.

.. list-table::
   :header-rows: 1
   :widths: 20 8 30 42

   * - State
     - Flops
     - Access
     - Place at one word a cycle
   * - Entry lines with indexes, valid and dirty bits
     - 444
     - Read at the lookup and written at the update of every word of a
       stream, and read again by the next word one cycle later
     - Flops. An SRAM entry would need a read and a write for each word, up
       to 4 accesses in 3 cycles on one pair, and a read takes 2 cycles where
       the next word needs the update after 1.
   * - History SRAM read registers
     - 128
     - One load for each SRAM read
     - Into the lines (`Read data into the lines`_).
   * - Slot CRCs and their valid bits
     - 132
     - Read and written by every word of the slot's port, both slots written
       in one cycle when the copies of a frame share the value
     - Flops. One read and one write a word is the whole of a two-port
       SRAM, and the shared value needs two writes in a cycle.
   * - Partner contexts
     - 96
     - Loaded at the lookup of a fragment start, read at its update in the
       next cycle and by later joins of the leg
     - Flops. The update reads the value one cycle after it is loaded.
   * - Stage words, stages 1 to 3
     - 258
     - Every cycle, 32 data and 54 descriptor bits each
     - Flops (`Stage registers`_).
   * - Partner fields, stages 1 and 2
     - 94
     - Every cycle
     - Flops. Fragment starts of one pair can follow in consecutive cycles,
       so two are in flight.
   * - Frame-end CRC value
     - 32
     - Every word
     - Flops. The verdict from the forward CRC unit misses the clock
       (`Shared state not kept`_).
   * - Cut queue
     - 92
     - One write for each cut, one read for each cut task
     - Flops. Rows of the store are all used, and a cut that waited for a
       read cycle would let more of its frame's words pass the pair's filter
       of two.

The history SRAMs have no spare row or width. The history entry uses all 64
bits of a row, the Port-ID index of 8 bits addresses all 256 rows, and the
reset sweep writes every row. The engine stores have none either. Rows 0 to
223 are the four port rings and rows 224 to 255 the owed bitmap, and a row's
32 bits are 4 data bytes. A row could only be taken from a ring, which
shortens the offset D that the store absorbs.

The history half of an entry (the recovery sequence and the 15 history bits,
31 bits) is read only at a decision and written only at a frame end, so it
could leave the lines. It would then need a read for a decision that a
continuation makes, a write with the bit mask at each frame end, and for each
pair a buffer of two such writes, forwarded to the reads in flight while they
wait for the port. The buffers take about 160 flops against the 186 that
leave the six lines, so this was not kept.

One pool of lines for both pairs was not kept either. Each pair writes its
lines back through its own port, so both pairs can need their three lines at
once, and the hand runs of the pipeline model (Sequence recovery, Model
checking) find a fragment start without a free line with two lines a pair.

Stage registers
~~~~~~~~~~~~~~~

Every one of the 54 descriptor bits is read by the update stage, so no stage
can carry fewer, and the stages move in every cycle without load
multiplexers. The data is read in the lookup (the frame-end CRC value) and in
the update (the CRC and ``pack_data``). A word enters and one leaves in every
cycle, so three words of data are in flight whatever holds them. A FIFO of
three 32-bit entries synthesizes to 8,495 µm² with 98 flops, against 4,710 µm²
for the three stage fields, because every entry needs a load multiplexer and
each reader a 3-to-1 multiplexer. A two-port SRAM would make a 3-cycle delay
line with exactly one write and one read a cycle, but the engine store's
ports are taken by the rings (`Port rates`_).

The first stage's data bits are not cleared between words, since only the
valid bit says whether the stage holds one.

Read data into the lines
~~~~~~~~~~~~~~~~~~~~~~~~

The fragment start's line is chosen in the read stage, the cycle in which the
macro drives its read data, instead of in the lookup. The word's index is
compared with the pair's lines, and on a miss a free line is loaded from the
macro's output at the end of the cycle through its clock gate. The lookup
then takes the entry from its line in every case, and takes the line number
and the search from registers. The search (a fragment start that is not a
fault word, on a Type-C pair or the active leg) is decided only in the read
stage, so that a Type-B switch between the two stages cannot leave a
searching fragment start without a line. With the search decided in both
stages, the ``typeb`` run stopped on a fragment start without a line, and it
passes with the search decided once.

A line is free at the read stage when no slot refers to it, neither the
lookup, the update nor the task update of that cycle is on it, and it is
clean or is the line that the pair writes back in that cycle. The write-back
takes the line's old contents at the same edge at which the line takes the
read data, so the line that the present lookup would find clean one cycle
later is already free. Without this rule the line is chosen a cycle before
the present lookup would choose it, and the ``workload``, ``typeb`` and
``backpressure`` runs stopped on a fragment start with no free line, at a
cycle in which all three lines of the pair were taken by two lines waiting
for their write-back and the lookup's line while one of them was being
written back.
That version, with tasks held to cycles in which all three lines were free,
also lost frames in the ``faults`` run, which were not traced and which the
kept version does not lose.

The compares now see the lines of the same cycle. A line can change between
the compare and the load only by another load on the same pair, and that
needs a read of the pair in the same cycle, which the single port excludes.
The compares made a cycle ahead and their corrections for the allocations of
the cycle before (the word's and the task's) therefore go.

A task takes its line the same way in its own read stage, while another line
stays free for a fragment start, and otherwise cancels itself at its update.
Since the read data is no longer kept, a scrub visit that would change
nothing also needs a line, so on a pair whose two slots are both in use its
visits wait for a fragment end, as the visits that change an entry do now.

The macro's read data reaches the line's D input through the line's input
multiplexer. With the slow Liberty of the cells and of the 256x64 SRAM, the
read data arrives 5.17 ns after the clock and the line's setup leaves 0.56 ns
of slack without wires, against 0.89 ns into the present read register.
Synthesized at 5.93 ns, the present engine still meets the clock, and this
one misses it by 0.007 ns on that path, so the engine's margin at 6.43 ns is
about 0.5 ns and the read data sets it. The six lines must therefore be
placed beside their macros, while the update writes them from across the
engine logic (`Conclusion`_).

The present top with this engine and the change of `Word registered once`_
passes all twelve runs of the top bench, and ``workload``, ``faults``,
``typeb`` and ``backpressure`` with seeds 2 to 8 as well. No fragment start
in these runs found its read stage without a free line.

Shared state not kept
~~~~~~~~~~~~~~~~~~~~~

Two more changes were written from the engine of commit 2f769d0, synthesized
alone, and run in the top bench in place of the present engine, with the
boundary change (`Area`_ gives the settings).

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Change
     - Flops
     - µm² saved
     - Result
   * - Verdict from the forward CRC unit, with the read data into the lines
     - −169
     - 12,332
     - Misses 6.43 ns by 0.56 ns in synthesis's layout estimate
   * - One read register for both pairs, in place of the read data into the
       lines
     - −63
     - 3,336
     - ``faults`` loses two frames that the present engine delivers. The
       other eleven runs pass.

Verdict from the forward CRC unit
   The engine has one forward CRC unit, shared by the four slots and the
   heads, and the value run back from the residue over the frame-end word's
   lanes in the lookup. The verdict can be taken as ``crc_out`` equal to the
   residue, the same test, which saves the run-back logic and its 32-bit
   register, 4,233 µm² beyond the read data into the lines. It puts the CRC
   unit, the 32-bit compare and the choice of the line's two outcomes in one
   cycle, and the engine then misses the clock.

One read register for both pairs
   Each cycle at most one of the two macros is read, and the register takes
   that macro's data through a 2-to-1 multiplexer. A task then issues only in
   a cycle without a fragment start of either pair, where it now waits only
   for one of its own pair. The read data keeps 0.64 ns of slack into the
   register without wires, and at 5.93 ns the engine misses the clock by
   0.03 ns on that path. In the ``faults`` run two frames of 150 bytes that
   leg 0 brought whole are lost at line cycle 23,793. The cause was not
   traced. The closing rounds and scrub visits run later than in the present
   engine, and the ``engine_pipeline_tasks`` model, whose tasks issue in any
   cycle that no fragment start of their pair takes, would have to be changed
   and run again before the change could be judged. It saves less than the
   read data into the lines in any case.

Word registered once
~~~~~~~~~~~~~~~~~~~~

The top's boundary register and the engine's first stage hold the same word
one cycle apart. In this organization the history SRAM's address and enable,
the task issue and the first stage are driven from the partition's output
register across the channel, and the boundary keeps only ``ready`` and its
status registers. A word is taken when ``frag_valid`` and the registered
``ready`` are both high, as the partition sees it, so the handshake is
unchanged.

The partition's side of the budget is unchanged (2.73 ns from the clock to its
pin, uncertainty included, and 1.0 ns of wire), which leaves the top 2.7 ns
for its logic and the setup of the macro and the first stage. Synthesized
with 3.73 ns of input delay on ``frag_valid``, ``frag_data`` and
``frag_desc``, both the present engine and the engine with the read data in
its lines meet 6.43 ns. Their netlists leave 0.66 ns and 1.01 ns of slack
without wires at the SRAM pins, and 0.34 ns and 0.46 ns at the worst
register (the scrub issue pointer through the task issue, and a line's index
through the read stage's choice). The wire from the
partition's east pins to the history SRAMs at the core's east edge is the
1.0 ns of the budget, with repeaters, since no SRAM stands between them.

The present top with this change alone passes all twelve runs of the top
bench, and ``latency`` gives ``max_latency_cycles`` 41 against 42 on the
present top, with the read data into the lines as well.

State of the new units
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Registers
     - Now
     - New
     - Change
   * - Boundary, word and its descriptor, ``frag_valid`` (4 x 133)
     - 532
     - 0
     - −532
   * - Boundary, ``ready``, ``sweep_busy``, fault levels and rises, event
       strobes (4 x 34)
     - 136
     - 136
     -
   * - Engine, history SRAM read registers
     - 128
     - 0
     - −128
   * - Engine, line compares a cycle ahead of the lookup, with their
       corrections
     - 5
     - 0
     - −5
   * - Engine, lookup's allocation of the cycle before
     - 1
     - 0
     - −1
   * - Engine, task line compares, with their corrections
     - 9
     - 0
     - −9
   * - Engine, line found at the read stage, its number, the search
     - 0
     - 4
     - +4
   * - Engine, task line taken at its read stage, its number
     - 0
     - 3
     - +3
   * - Engine, other registers
     - 1,431
     - 1,431
     -
   * - Recovery engine, each, as synthesized
     - 1,574
     - 1,438
     - −136

Port rates
----------

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - SRAM
     - Per cycle
     - Use
   * - History, one a pair (``RM_IHPSG13_1P_256x64_c2_bm_bist``)
     - One access
     - As now: a read for each fragment start, a write-back for each line,
       and task reads in the other cycles. With 8-byte GEM fragments on both
       legs a pair reads and writes back 4 times in 13 cycles, 31%, and
       65-byte frames take about 6%. Moving the lines would add a read and a
       write for each word, up to 4 accesses in 3 cycles.
   * - Engine store, one an engine (``RM_IHPSG13_2P_256x32_c2_bm_bist``)
     - One read and one write
     - As in Top architecture for the 7 mm² die: writes in 97% of cycles with
       65-byte frames on all four ports and 99.87% with 1,517-byte frames,
       and reads as much, with up to 2 rows of backlog a frame time while
       aborts are owed. The slot CRCs alone would need a read and a write for
       each word, and a data delay line one of each in every cycle.

The read-stage load takes no access of its own, since it takes the data of
the read that the fragment start or the task has issued, and the write-back
whose line it takes keeps its cycle.

Latency
-------

The word reaches the history SRAM and the first stage one cycle earlier, so
the top's part for a frame's first word falls from the 8 cycles of Top
architecture for the 7 mm² die to 7, and every later stage keeps its cycles.
The worst byte there is a mid-frame byte at about 41 cycles, which becomes
about 40, and the margin against the 44-cycle goal rises from 3 to 4 cycles.

Worked cases
------------

The engine's decisions are those of the present engine as long as every
fragment start finds a line, one cycle earlier, so the words, their order and
their stream fields reach the stores as there and the cases of Top
architecture for the 7 mm² die hold as written. What the two changes add to
each is below.

East throughput at frame ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All 16 ports bring new 65-byte frames, each pair's legs offset by the
specification's D of 70 cycles. Each engine sends at most one word a cycle,
and the stores write 68 rows in 70 cycles, load the east register in every
cycle while all four have words, and keep the excess of 10 words a frame time
in the rings. The boundary change moves every word one cycle earlier and
leaves the rates as they are. When the four ports of an engine end their
frames within a few cycles, each ending fragment's line is written back in a
cycle without a read of its pair, and the leg's next fragment start takes that
line in the same cycle or finds the third line free.

Offset D
~~~~~~~~

The stores are unchanged, so the offset that the top absorbs with 65-byte
frames on all ports is about 1,000 cycles, and the half-frame offset of 9,720
cycles is still not absorbed.

Leg fault mid-frame and double fault
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fault reaches the engine as a fault word on ``frag_*`` and as a fault level
through the boundary's register. The fault word now reaches the update stage
one cycle earlier than now, while the level keeps its register. The engine
takes its closing request from either, and a second request of the same leg
within the round is absorbed, so the round starts as now. The round's visits
are tasks. A visit on an entry held in a line updates the line, and a visit
on another entry loads a free line at its read stage while a second one
stays free. The faulted leg has no slot, so at most one line of the pair is
referenced and the round proceeds. The ``faults`` run passes with both
changes.

pbm_ready low for 3,000 cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine never waits for the east side, so the stall is met by the stores.
Each cut reaches the engine's queue of eight through one register, and the
cut task takes a line at its read stage or updates the line that holds its
entry. The ``backpressure`` run passes with both changes.

Limits
~~~~~~

#. A fragment start that finds no free line at its read stage is dropped as
   an orphan, as one that finds none in the lookup is now. With the
   write-back's line counted as free, a line is free at the read stage
   exactly when the present lookup would find it free a cycle later, except
   that a scrub visit now holds a line for two cycles even where it changes
   nothing. The margin of three lines for fragment starts at least 4 cycles
   apart must therefore be checked again in the pipeline models.
#. A 16,384-byte frame, a stream that goes silent after a first fragment and a
   25-byte head are handled by the engine and the stores as now.

Line reset mid-traffic
~~~~~~~~~~~~~~~~~~~~~~

#. ``rst_line_n`` falls. The lines' valid and dirty bits, the slots and the
   boundary's ``ready`` clear, so no word is taken and no line is loaded.
#. During the 256-cycle sweep the SRAMs write zeros, ``ready`` stays low, and
   the first stage holds no valid word, so the read stage loads nothing.
#. ``frag_valid`` reaches the engine without a register, but a word is taken
   only with the top's registered ``ready``, so a partition released from
   reset at another edge of the reset tree sends nothing before the sweep
   ends. The ``resets`` run passes with the change.

Changes to the interface and the specification
----------------------------------------------

The function of every unit is kept. These must be restated before RTL is
written.

- Partition port budgets: ``frag_valid``, ``frag_data`` and ``frag_desc`` are
  no longer registered on the top side. The partition's output delay of 3.7 ns
  stays, and the top captures these signals in the engine's first stage and
  at the history SRAMs' pins within the rest of the period. Hold at those
  pins is repaired on the top's side, and the flat hold check covers the path.
- Latency: the boundary register leaves the top's stages (`Latency`_).
- Memories: the history SRAMs' read data goes into the pair's lines, placed
  beside the macro, instead of one read register.
- Sequence recovery, Pipeline: the read stage decides the search, finds or
  loads the fragment start's line and a task's line, and counts the line
  written back in that cycle as free. The lookup takes the entry from its
  line.

The ``engine_pipeline`` model and the ``engine_pipeline_tasks`` model made
from the same file must be brought up to the read-stage load before the
engine's RTL changes, and run again with the hand runs of four streams. The
line is chosen at the read stage, the compares lose their corrections, the
write-back's line counts as free, and a task takes its line at its read stage
and cancels without one. ``recovery_messages`` and ``closing_pass`` stand,
since no message, decision or round changes, and the boundary change moves
the whole pipeline by a cycle without changing it.

Area
----

The present engine, the prototypes and the boundary were synthesized alone by
the project's synthesis script of commit 2f769d0, with the slow Liberty of the
cells (1.08 V, 125 °C), the technology LEF, two threads and the script's
register policy. A unit alone takes its own SDC, since the level's SDC names
the top's ports. For area the SDC has no clock and the SRAM wrapper is a black
box, as the run record Where the top's area goes did. For timing it has
6.43 ns on ``clk`` with 0.19 ns of setup uncertainty, 1.0 ns of input and
output delay (3.73 ns on ``frag_*`` where the table says so), ``scan_en`` and
``test_mode`` at 0, and the slow Liberty of the 256x64 SRAM, whose area is
taken out. Slack without wires was read from the netlists by static timing
with the same libraries. The prototypes were run in the top bench, built as
sign-off builds it with Verilator, with a 6.43 ns period and seed 1 (seeds 2
to 8 where named), on copies of the RTL of commit 2f769d0 with the present
packers and output FIFO, and the present top was run alike. They are not kept
in the repository.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 34

   * - Engine, synthesized alone
     - Flops
     - µm²
     - Timing, layout estimate
   * - Present engine, no clock
     - 1,574
     - 151,916
     -
   * - Present engine, 6.43 ns
     - 1,574
     - 158,062
     - met by 0.007 ns
   * - Present engine, 6.43 ns, 3.73 ns on ``frag_*``
     - 1,574
     - 161,533
     - met by 0.002 ns
   * - Present engine, 5.93 ns, 3.73 ns on ``frag_*``
     - 1,574
     - 163,494
     - met by 0.006 ns
   * - Read data into the lines, no clock
     - 1,438
     - 144,238
     -
   * - Read data into the lines, 6.43 ns, 3.73 ns on ``frag_*``
     - 1,438
     - 147,811
     - met by 0.02 ns
   * - Read data into the lines, 5.93 ns, 3.73 ns on ``frag_*``
     - 1,438
     - 150,774
     - missed by 0.007 ns, from the macro's read data into a line
   * - Read data into the lines, first version, no clock
     - 1,437
     - 143,817
     -
   * - First version and the verdict from the forward CRC, no clock
     - 1,405
     - 139,584
     -
   * - First version and the verdict from the forward CRC, 6.43 ns
     - 1,405
     - 152,544
     - missed by 0.56 ns
   * - One read register for both pairs, no clock
     - 1,511
     - 148,580
     -
   * - One read register for both pairs, 6.43 ns, 3.73 ns on ``frag_*``
     - 1,511
     - 156,345
     - met by 0.01 ns
   * - One read register for both pairs, 5.93 ns, 3.73 ns on ``frag_*``
     - 1,511
     - 159,720
     - missed by 0.03 ns, from the macro's read data
   * - Boundary without the word, four partitions, no clock
     - 136
     - 7,033
     -

The engine stores, the east merge, the cut report registers and the pair
filters are taken from the Area section of Top architecture for the 7 mm²
die, prototype and counted state alike, and the registers, counters and AHB
slave from the same section. The sum is raised by 4% for the top synthesized
whole with timing, as that section derives.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Unit
     - Flops
     - mm²
     - Basis
   * - Partition boundary, 4
     - 136
     - 0.007
     - Prototype, synthesized
   * - Recovery engines, 4
     - 5,752
     - 0.577
     - Prototype, 0.1442 mm² each
   * - Cut report registers, 4
     - 44
     - 0.002
     - Counted in Top architecture for the 7 mm² die
   * - Pair cut filters, 8
     - 328
     - 0.036
     - Present pair less its two packers
   * - Engine stores, 4
     - 3,952
     - 0.334
     - That chapter's prototype, 0.0834 mm² each
   * - Store state not in that prototype
     - 1,744
     - 0.147
     - Counted there, 4 x 436 flops at 84.5 µm²
   * - Store control not in that prototype
     - in the row above
     - 0.067
     - Counted there, 20% of the prototype
   * - East merge and east register
     - 157
     - 0.013
     - That chapter's prototype
   * - Registers and counters
     - 1,023
     - 0.088
     - Present RTL
   * - AHB slave, reset tree, synchronizers
     - 115
     - 0.008
     - Present RTL
   * - Sum of the units
     - 13,251
     - 1.279
     -
   * - Top synthesized with timing, estimate
     - about 13,250
     - 1.33
     - Sum plus 4%
   * - Top architecture for the 7 mm² die
     - about 14,300
     - 1.39
     - That chapter
   * - Budget for 7 mm² at 62%
     - about 4,600
     - 0.40
     - Specification
   * - Top of commit cdd2e69
     - 18,841
     - 1.658
     - Specification

The first version of the read data into the lines is the one that left the
write-back's line and the Type-B search out (`Read data into the lines`_), and
the verdict from the forward CRC was written on it.

Against the engine stores alone the changes remove 0.059 mm² and 1,076 flops.
The boundary gives 0.026 mm² and 532 flops, and each engine 0.0077 mm² and
136 flops. The other 0.003 mm² is the present engine itself, which
synthesizes 0.0007 mm² smaller on commit 2f769d0 than on commit 580ec53, from
which that chapter took it. The engine keeps 0.144 mm², because its lines,
slot CRCs, partner contexts, stage words with their partner fields and CRC
value, and cut queue (1,148 of its 1,438 flops) are read and written at the
word rate, or one cycle after they are loaded.

Laid out by the specification's rule (scan twins and 15.2% for the clock tree
and repair), the top of 1.33 mm² with 13,251 flops needs 1.72 mm² of rows at
100% and 2.78 mm² at 62%. The budget's top region has 0.847 mm² of rows, so it
must grow by about 872 um of full-height rows, which makes the die about
4011 x 2230 um (8.94 mm², 1.80:1), against 4074 x 2230 um for the engine stores
alone and 4097.28 x 2230 um now.

Conclusion
----------

The budget is not met, nor is the 7 mm² die. The top comes to about 1.33 mm²
synthesized with about 13,250 flops, 0.93 mm² over the budget of 0.40 mm² and
3.3 times it, and needs a die of about 4011 x 2230 um (8.94 mm²) at 62%.

The engines limit it. Four engines take 0.577 mm² without timing, more than
the whole budget, and none of their state can move into an SRAM at one word a
cycle. The history SRAMs have no spare row or bit, their single port cannot
take a read and a write for each word, and an update that the next word needs
one cycle later cannot wait for a read of two. The engine stores' rows and
both ports are taken by the rings and the bitmap. Of the ways to share the
state, the read data into the lines holds and saves 0.0077 mm² an engine, one
read register for both pairs loses frames in the ``faults`` run, and the
verdict from the forward CRC unit misses the clock. The word registered once
saves 0.026 mm² and a cycle of latency. The stores take another 0.548 mm²
with their control, so the top would stay over the budget even without its
engines.

The read-stage load puts the six lines beside their macros, with 0.56 ns of
slack before wires on the read data and about 0.5 ns in synthesis's layout
estimate, while the update stage writes them from across the engine. Whether
both fit must be seen in placement.

Not run: the models, simulation of the new top with its engine stores,
synthesis of the whole new top, the die split, floorplan and layout, and
the eight bench runs not named above with seeds other than 1. The
store figures are those of Top architecture for the 7 mm² die and were not
synthesized again, and the history-half buffers and the line pool were
counted, not synthesized. The lost frames of the shared read register were
not traced.

Review
------

The design review of this organization (Design review, Review of the top
architecture with the engine state in SRAM) found six faults, E1 to E6. Their
fixes are stated there and not yet carried into this chapter:

- Scrub visits that change nothing finish without a line, and one task read
  register stays in each engine (E1, about 0.003 mm² an engine).
- The boundary register stays unless a trial placement shows the path from
  the partition to the history SRAMs met (E2, 0.026 mm² and one cycle).
- The read data go into the lines only if a placed engine closes both the
  read path and the update loop (E3).
- The stores write a port's oldest pending row ahead of the current word's
  row (E5), and the latency table counts the engine's four stages (E6).

With these the top comes to about 1.33 to 1.37 mm², and the conclusion above
stands.
