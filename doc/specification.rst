Specification
=============

Mangrove-URE receives the upstream GEM fragments of 16 GPON ports, reassembles
and checks their Ethernet frames, removes the second copy of each frame that a
protected pair carries, and hands the surviving frames to the packet buffer
manager in 128-bit words. The datapath runs on ``clk_line`` at 155.52 MHz, the
upstream byte rate of one port. The registers are reached over AHB-Lite on
``clk_fabric`` at 100 MHz, which is asynchronous to it.

The subsystem is built in IHP SG13G2 as four identical hardened partitions and a
top level. What is seen at the ports and registers is given in :doc:`interface`,
and the recovery protocol with its models in :doc:`recovery`.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Level
     - Module
     - Contents
   * - Partition
     - ``ure_partition``, instances ``u_partition_0`` to ``u_partition_3``
     - Four ports on one 32-bit datapath: ingress packers and skid FIFOs, GEM
       delineation, context read-modify-write, CRC and R-TAG check, fragment
       output. Four context SRAMs.
   * - Top
     - ``ure_top``
     - Four recovery engines, 16 port packers, the output arbiter and FIFO, the
       east register, the AHB-Lite slave, the register file and counters. Eight
       history SRAMs and four output FIFO SRAMs.

Port p (0 to 15) belongs to partition p/4. Pair k (0 to 7) is port 2k (leg 0,
working) and port 2k+1 (leg 1, protect). Both legs of a pair therefore enter the
same partition, and partition p carries pairs 2p and 2p+1 to engine p of the top.

Normal operation
----------------

Each framer presents at most one byte per cycle and cannot be stalled. The
partition registers the bytes of its four ports, packs them into 32-bit words per
port and serves the ports in turn on its shared datapath. It finds the GEM
headers, corrects them, looks up the fragment's context by Port-ID, runs the
Ethernet CRC and finds the R-TAG. Each word leaves on ``frag_data`` with a
descriptor (``frag_desc``) that gives its port, Port-ID index, frame offset,
fragment and frame marks, the R-TAG sequence when it completes, and the FCS
verdict at the frame end.

In the top, engine p takes the words of partition p. A stream is a pair and a
Port-ID index. When a tagged frame's sequence is complete, the engine decides it
against the stream's history. A new sequence opens the stream's frame, and a
duplicate or rogue copy is discarded. The frame's words go to the packer of the
port that brought them, which builds 128-bit words in frame order. The output
arbiter writes one packer word per cycle into the output FIFO, and the east
register takes its word from the FIFO, or from the arbiter when the FIFO is
empty.

Each partition takes 4 bytes per cycle, one per port, so all 16 ports run at line
rate (19.9 Gb/s). Four ports at line rate fill a partition's datapath completely,
so no stage may add a word or a stall while traffic runs. The top takes up to 16
bytes per cycle. After duplicate removal a pair sends one port's rate east on
average, which is 8 ports' rate for the subsystem against an east capacity of 16
bytes per word.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Function
   * - Ingress
     - Input registers, a byte packer per port, and a skid FIFO per port of
       ``INGRESS_DEPTH`` words in clock-gated flops.
   * - Select
     - Round robin over the non-empty FIFOs, one word per cycle. Holds with the
       header stage while the output buffer has no room for the words behind
       it.
   * - Header
     - Delineation per port from the burst marks, GEM header extraction across
       word boundaries, HEC syndrome and correction of up to two bit errors, PLI
       and Port-ID decode.
   * - Context
     - Port-ID window check, read of the port's context SRAM at the header, write
       back at the fragment end, and a bypass when the port's next fragment uses
       the same entry. The partner leg's entry for the same index is read at the
       fragment start for the ``partner_*`` fields.
   * - Check
     - CRC-32 over 1 to 4 bytes per word, FCS residue check at the frame end,
       R-TAG parse at frame offset 12 or 16, frame byte count.
   * - Output
     - Descriptor assembly, and an output buffer of five words (the register
       that drives ``frag_*`` and four spare entries).

The ingress packer fills a port's words across burst boundaries and marks burst
start and end on each lane, so that a burst end does not make a short word. A
word that is short only because its port has gone idle is closed once the port
has been idle for as many cycles as the word lacks bytes. It then takes a slot
that the same port left free. Payload bytes stay in the lanes in which they
arrived and are not realigned, because the frame offset of a continuation is
known only after the context read.

The 64-bit context of a port and index holds the frame state, the byte count, the
running CRC, the R-TAG parse state and a generation number. A fault on a port,
or clearing its ``PORT_ENABLE`` bit, advances the port's generation, so that all
of its open contexts read as idle at once. A fault on a port that has started no fragment and written no context since
the generation last advanced leaves the generation as it is, because no entry
holds the current value, so a burst of fault pulses costs one step. A background
scrub rewrites stale entries in idle SRAM cycles before the generation can wrap.
A port whose next step would reach a generation that a stale entry may still
hold drops its fragments until the scrub's pass ends. That needs 63 faults, each
after a fragment start, within one pass of 256 entries. The SRAMs are cleared by a sweep only after the line reset,
while no port takes bytes. The top lowers ``frag_ready`` in reset and during
that sweep. In operation it lowers ``frag_ready`` only for the cycle after a
closing abort that goes out ahead of a fragment start's word (:doc:`recovery`,
Faults and Type-B), so the skid FIFOs absorb little more than the jitter of the
round robin, and the throughput does not depend on their depth.

A word is transferred on ``frag_*`` in each cycle in which ``frag_valid`` and
``frag_ready`` are both high, and it is held unchanged while ``frag_ready`` is
low. The ports take their bytes whatever ``frag_ready`` does. The context and
check stages cannot wait, because the context SRAM's read-modify-write is timed
to them, so every word that leaves the header stage reaches the output buffer
three cycles later. The select and header stages therefore run on a gated clock,
which moves them only while the output buffer has room for every word in the
check stage, the word leaving the header stage and one more, counting the word
that ``frag_ready`` takes in that cycle. With ``frag_ready`` high the buffer
holds one word and four more are on their way to it, so five entries keep the
datapath at one word per cycle, and the latency is the same as without the
buffer. While ``frag_ready`` is low the select and header stages stand still
and the skid FIFOs fill at their ports' rate. A skid FIFO holds
``INGRESS_DEPTH`` words, 48 cycles of its port at line rate.

Top
---

One recovery engine serves each partition and sees at most one word per cycle for
its two pairs. Its history SRAM holds, for each of a pair's 256 streams, the
recovery sequence, 16 history bits, a valid bit and the stream's open frame. The
open-frame table in flops holds the frames in flight: the fragment now passing on
each leg and the entries waiting to be written back. At each fragment start and
each decided sequence, the stream and sequence are compared with every entry of
the pair and the table is updated in the same cycle, so that the other leg's copy
in the next cycle already sees the result.

The copy that opens a frame is its source. A copy of the same sequence on the
other leg joins the frame, and each byte is taken from the copy that brings it
first. The source moves to the joined copy only when the source is between
fragments, when the source's port has a fault word on its way (from the rise of
LOS or LOF, or from an ingress overflow, until that port's fault word reaches
the top), or when its copy has been closed by a fault. In these cases the
joined copy takes over at its first word that covers the delivered count, which
may be its decision word. A copy that merely runs ahead of the source passes
nothing, which keeps legs that run nearly in step from moving the source on each
word. A joined copy whose decision word already reaches past the delivered bytes
while the source's fault word is on its way keeps its head until that fault word
has arrived, within its fragment and its first 43 bytes, and goes on from byte 0
under its own leg's stream if the source is closed meanwhile. When the source's
fault word finds the joined copy between fragments, the frame waits for that
copy's next fragment, which takes over from the delivered count. A frame ends
when either copy brings its last byte.

The top keeps a CRC-32 of the delivered bytes while a copy of the frame is in
flight, and a frame that changed source takes its verdict from that CRC.
Otherwise the verdict is the ending copy's FCS check. When both copies are
between fragments the top drops that CRC, except that the source's next
fragment takes it up again from its own slot where its port has started no
other fragment since. A joined copy in flight takes it from that slot as well,
so it can take over while the source waits between fragments. The joined copy's
next fragment may take over only if the top can restart the CRC from the
``partner_crc`` of that fragment's first word, which the partition reads from
the idle source's context and which must cover exactly the delivered bytes
(``partner_count`` equal to the delivered count).
Otherwise the source does not move and the frame waits for the source's next
fragment. At the source's fault word the top keeps the CRC for the joined copy
instead, in the pair's partner context with the stream's index, until that
copy's next fragment of the stream starts or the frame ends. The rules for
faults, undecided heads, aborts and releases are given in :doc:`recovery`.

Sixteen packers, one per port, build the east words. A packer places the
engine's bytes in an accumulator of one 128-bit word and keeps a queue of two
complete words that wait for the arbiter. A full word goes to the queue once a
later byte or the frame's end arrives, so that an end never needs a word of its
own. The queue takes a frame's last full word and its short last word together,
while the next frame's head fills the accumulator (see `Type-C schedule
offset`_). A packer holds a frame's head until the sequence is decided. A word
of another stream with bytes moves a held head from the accumulator into the
queue, where it stays held, and an end word of another stream without bytes goes
to the queue on its own and leaves the head in the accumulator. At most
21 bytes arrive before the partition word that completes a VLAN-tagged frame's
sequence (bytes 20 and 21), and that word brings up to 4 more, so the head is at
most 25 bytes, which the accumulator and one queued word hold. A word with bytes
that goes to one packer closes the other packer's open word of the same stream
in that cycle, so every move of a frame's source flushes the old source's
partial word first. Each word then waits until the other packer of the pair has
sent the words of its stream that were there before the word's first byte, so
that the frame's bytes stay in order. These are the other packer's queued words
and its accumulator, closed or still open, but not a head that it holds for a
decision. Once the other packer holds a newer word of the stream, a packer's
word of that stream takes no more bytes and no end of its frame. An end without
bytes then goes in a word of its own that waits in the same way, or is kept.
A held head counts the other packer's words of its stream again when it is
released. A new frame is committed only when no frame of its stream is open, so
by then the frame before it has ended, and what is left of it in the other
packer is in queued words or a closed accumulator. This keeps the frames of a
stream in order when a cut of the source's burst brings the next frame's head to
the old source's packer while the tail of the frame before it still arrives at
the other packer.

A word that finds the accumulator closed and both queued words taken cuts its
frame. Where that word is the frame's first, or a word of a head that the
packer still holds, nothing of the frame goes east and the held head is dropped
with it. A closed word of an earlier frame in the accumulator stays there and
leaves in its turn. Otherwise the abort goes on the frame's newest word in the packer, queued or in
the accumulator, or on the older queued word where that is the frame's
youngest. If no word of the frame is left there, the packer keeps the abort.
An end word without bytes that finds no room is kept in the same way. The kept
abort enters neither the accumulator nor the queue. The packer offers it to the
arbiter on its usual request, ahead of its queue, and marks the offer on a line
of its own (``kept_request``). The output path takes it on a grant line of its
own (``take_kept``) and writes it as a word with ``pbm_end`` and ``pbm_abort``
and no bytes. The offer is hidden in the cycle of its take, so that it is
granted once, and the queue leaves only on ``take``.

The kept abort is offered once the other packer has sent the words of its
stream that it held at the cut. A word of the stream that reaches the other
packer while the abort is kept is marked behind it and does not request until
the abort has left. The stream's next frame, if its first word comes to the
packer that keeps the abort, is cut there and dropped whole, because its words
could otherwise leave first. A FIFO cut of the stream drops the kept abort only
where the other packer holds no start of the stream ahead of the abort, since
the cut is otherwise of an older frame. A packer keeps one such abort. When a
frame's end finds the packer full while it keeps another stream's abort, the
abort is owed, and the engine sends it later or parks it in the stream's history
entry (:doc:`recovery`, Owed aborts).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Kept abort, each packer
     - Meaning
   * - ``pending_valid``, ``pending_stream[8:0]``
     - An abort is kept, and its stream.
   * - ``pending_wait[1:0]``
     - Words of the stream in the other packer at the cut that have not left.
   * - ``acc_behind``, ``entry_behind[1:0]``
     - The accumulator or queued word waits for the other packer's kept abort.
   * - ``kept_onehot[15:0]``, ``grant_kept`` (output path)
     - The grant of a kept abort, apart from ``grant_onehot``.

The arbiter serves first the packers that offer a kept abort or whose full
queue is about to stop the accumulator, then those with a full queue or a kept
abort, then the rest, in round robin. A packer whose words hold back such a
packer of its pair is served in the same class.

The output FIFO is 128 words deep. It is built from four two-port 256x32 SRAMs,
one 128-bit word per row in rows 0 to 127. The stream, the start, end and abort
flags and a full-word flag of each word sit in a 16-bit row of a side FIFO of
128 clock-gated flop rows, and a short word keeps its byte count in lane 15 of
its SRAM row. The arbiter writes at most one word per cycle and the east
register reads one while ``pbm_ready`` is high, so the FIFO fills only during
``pbm_ready`` stalls, and offset legs fill the packers instead (see `Type-C
schedule offset`_).

A frame's first word is taken while more than 16 rows are free, so that the
frames already open east keep the last rows in a stall. A frame whose first
word is refused is dropped whole. A later word that finds all 128 rows taken
ends its frame with an owed abort, a word with ``pbm_end`` and ``pbm_abort``
and no bytes. The owed aborts are kept in rows 128 to 255 of the SRAMs, two
16-bit entries in each macro word, 1,024 in all, in the order in which they
arise. They go east in batches. A batch goes after the rows written before its
last entry and before any row written after it, and a first word stored after a
batch closes it, so that the batch leaves ahead of any new frame on its
streams. Two batches are kept, and a first word that would close the second is
refused. A frame counts from its first word until its end or owed abort has
gone east, and no first word is taken while 1,024 frames count, so every owed
abort has an entry and none waits for a row, however long ``pbm_ready`` stays
low. A fixed reserve of rows cannot give that bound, because up to 292 frames
were open east at once in the workload run on commit 2c4dbe5, more than the
FIFO has rows.

Every granted word is written, into the SRAMs and the side row at the write
pointer, or while the FIFO is full into the next owed entry, whether it is
kept, bypassed, purged, refused or owed, so that the write enables come from
registers. Only the pointers and the fill follow those decisions, and an entry
that is not kept is written again by the next word. The first owed entry of a
macro word is written alone and again with the second. An owed abort joins its
batch a cycle after its grant, so that only registers feed the batches. The
side rows are read in four groups of 32. Each group registers its row in the
cycle of the SRAM read, and the group is chosen in the next cycle on the way
into the read register beside the SRAM data, so that no path crosses all 128
rows. An owed row gives up to eight east words from the read register, one a
cycle. ``pbm_ready`` reaches only the east register's load, the read register's
load and its count of owed entries, the SRAM read enable and the pointer, fill
and owed index registers, whose next values are prepared for both of its
values. The byte enables are decoded from a registered 5-bit byte count.

A frame cut by the FIFO or by a full packer is reported to its engine, one
report per cycle, except a frame whose end word found the FIFO full, which the
engine has already ended. A report names the stream, and marks the abort as owed
where the packer could not keep it. A cycle after a FIFO cut, the packers of the
pair mark the frame's queued words and accumulator dead, and dead words leave
without a grant. The engine drops the words of a stream whose cut waits in its
queue (:doc:`recovery`, Cuts from the output path). Before that, the pair drops
the engine's later words of the last two frames that its packers or the FIFO
cut, until a new frame starts on their stream. A cut reaches the engine's queue
3 cycles after a packer cut, or 3 cycles after the purge cycle of a FIFO cut,
and one cycle later for each report ahead of it in the ring. An owed abort from
the engine passes the filter.

Each engine's reports wait in a ring of 8 entries, which takes a FIFO cut and a
packer cut in the same cycle. The ring passes a report on only while the
engine's queue of eight cuts has room for it (``cut_ready``), so no report is
lost at a full queue. Packer cuts come at most one per cycle and leave one per
cycle while the engine takes them, so FIFO cuts and a full engine queue fill the
ring. The arbiter grants no word of an engine's pairs while that engine's ring
holds 2 or more reports. A FIFO cut reaches the ring 3 cycles after its grant,
so while the engine takes reports the ring holds at most 5 and none is lost.
Packer cuts are not held back, so a ring that a full engine queue holds back
can overflow (`Cases left open`_). Every cut or refused frame is counted once in
``FIFO_FULL_ABORTS``, and an owed abort that a packer refuses again is not
counted a second time. A frame that the engine drops whole because its stream's
cut waits or its abort is owed is not counted (:doc:`interface`, Counters).

The AHB-Lite slave and one side of a request and acknowledge handshake are the
only logic on ``clk_fabric``. The registers and counters are in the line domain.
The fabric side's address and data holding registers are not reset, so that a
transfer in flight at a fabric reset takes effect whole or not at all. They are
not reloaded in the first three ``clk_fabric`` edges of a fabric reset, while
the line side may still copy the request word.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 38 10 32

   * - Use
     - Macro
     - Count
     - Placement
   * - Port contexts
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 4 per partition
     - Inside the partition, pins facing the datapath.
   * - Stream history
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 8, one per pair
     - Top SRAM column, near the engine of their partition.
   * - Output FIFO
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 4
     - Top SRAM column at mid-height, near the east register.

Every SRAM sits behind a wrapper (``ure_sram_sp_256x64`` or
``ure_sram_tp_256x32``) with ``A_DLY`` tied high, the bit mask tied high so that
each write is a whole word, and the BIST pins tied inactive. The wrapper
disables the macro while ``scan_en`` is high. Read data comes 5.15 ns
(single-port) or 5.25 ns (two-port) after the clock at the slow corner, so it
goes straight into a register placed beside the macro.

Latency
-------

A payload byte reaches ``pbm_data`` within 44 cycles of the cycle in which its
framer presented it, when no other port contends for the partition datapath or
the output arbiter. The packet buffer manager sizes its cut-through holding to
this figure. The worst byte is the first byte of a frame with one VLAN tag,
because the packer holds it until the sequence in bytes 20 and 21 is decided.
Byte 0 is presented in cycle 0 and byte 21 in cycle 21. In the worst lane, byte
21 is lane 0 of its word, which is completed by byte 24 and is closed in the
packer in cycle 25.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Byte 21 arrives, is registered, and completes its ingress word in the worst lane
     - 25
   * - Partition, complete ingress word to ``frag_*``
     - 9 at most
   * - Top, ``frag_*`` to ``pbm_*``, with the decision and the FIFO bypass
     - 8 at most
   * - Margin
     - 2
   * - Total
     - 44

The stage budgets within the two levels are as follows. All words pass through the
same number of stages, and while ``frag_ready`` is high no stage stalls.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Level
     - Stage
     - Cycles
   * - Partition
     - Skid FIFO, from write to read when empty
     - 1
   * -
     - Select
     - 1
   * -
     - Header extraction and HEC correction
     - 2
   * -
     - Context SRAM read, address then data register
     - 2
   * -
     - CRC, FCS and R-TAG check
     - 2
   * -
     - Output register
     - 1
   * - Top
     - Boundary register
     - 1
   * -
     - History SRAM read, address then data register
     - 2
   * -
     - Decision and open-frame update
     - 1
   * -
     - Packer
     - 1
   * -
     - Output arbiter
     - 1
   * -
     - East register, through the FIFO bypass
     - 1
   * -
     - Unallocated
     - 1

The history read takes 2 cycles for all words, even though the entry is read at
the fragment start. A continuation that starts at frame offset 20 completes the
sequence in its first word, and the decision must then wait for the read.

Contention in the partition's select stage is not counted in the figure. The
round robin serves the three other ports before a port's next word, and a port
granted in either of the two previous cycles waits, so a port's words leave at
most once in three cycles. A word that finds an earlier word of its own port
waiting behind words of the three other ports (fragment ends and short words on
all four ports, ``frag_ready`` high) waits for those three words, the earlier
word and then one word of each other port again. It leaves up to 7 cycles later
than without contention, 17 cycles from its last byte's presentation to
``frag_*`` against 10. The latency run of the testbench prints ``FIGURE max_latency_cycles``,
which must be at most 44.

Type-C schedule offset
----------------------

A Type-C pair sends one port's rate east on average. When the legs serve the
pair's ONUs in a different order within the GTC frame, both legs bring new frames
for a while. The schedule offset D is the time between the arrivals of a frame's
two copies. In the worst pattern one leg serves ONU X for D cycles and then ONU
Y, and the other leg serves Y and then X, so that both legs bring new frames for D
cycles and only duplicates for the next D cycles. If all pairs do this at once,
all 16 ports bring new frames.

An L-byte frame takes L + 5 cycles on its port, with its GEM header, and
ceil(L/16) east words. The ratio of words to cycles is largest at L = 65, with 5
words per 70 cycles. With 16 ports that is 80 words per 70 cycles, or 1.143 words
per cycle.

.. list-table::
   :header-rows: 1

   * - Frame length (bytes)
     - East words per frame
     - Cycles per frame on a port
     - East words per cycle, 16 ports
     - Excess over one word per cycle
   * - 64
     - 4
     - 69
     - 0.928
     - none
   * - 65
     - 5
     - 70
     - 1.143
     - 0.143
   * - 81
     - 6
     - 86
     - 1.116
     - 0.116
   * - 129
     - 9
     - 134
     - 1.075
     - 0.075
   * - 1518
     - 95
     - 1523
     - 0.998
     - none

A frame whose length modulo 16 is 1 to 10 makes an excess. A fragment end adds at
most one short word, which raises the excess of fragmented traffic.

The bottleneck is the output arbiter, not the FIFO. The arbiter writes one word
per cycle into the FIFO and the east register reads one word per cycle while
``pbm_ready`` is high, so the FIFO does not fill. It absorbs only backpressure
from the packet buffer manager. The partitions and engines cannot stall, so the
only storage ahead of the arbiter is in the packers.

Frame ends set the limit. A packer that ends a frame has two words to send at
once, the frame's last full word and its short last word, and the next frame's
head reaches it about 4 cycles later. When all 16 ports end frames within a few
cycles, the arbiter needs up to 32 cycles for these words, so both queued words
of every packer are taken at a frame end while the accumulator takes the head.
In the body of a frame, 16 ports make one word per cycle, which is what the
arbiter sends, so the words of a frame end leave during the next frame time
only if that frame brings fewer words. With new frames on every port, the
arbiter is still behind by the excess of one frame time when the next frame
ends, 10 words with 65-byte frames (80 words in 70 cycles), and a packer whose
queue still holds one of them cuts the next head. The packers therefore absorb
new frames on both legs of all pairs for one frame time and no longer, which
with 65-byte frames on all ports and all pairs swapping their schedules gives

   D = 65 + 5 cycles = 70 cycles

A longer frame that makes an excess has a longer frame time and a larger D.
Beyond D a packer overflows, and its frame ends with ``pbm_abort`` and is
counted. The workload run on the RTL of commit a3f8958 swaps whole 70-cycle
allocations. It cut no frame with one allocation swapped, which the bench's
offsets from 70 to 139 cycles give. With its main phase run at an offset of 140
cycles (``+offset=140``), two allocations swapped, it cut 92 frames of 65 bytes.

A GTC frame lasts 125 us, which is 19,440 cycles, and a swap of half a frame is an
offset of 9,720 cycles. Even if the whole FIFO stood ahead of the bottleneck, its
128 words would hold the excess of about 13 frame times of 65-byte frames, about
900 cycles. The design does not absorb the offset of a GTC frame, and this is an
open point (see `Open points`_). The sustained workload runs at D = 70 cycles
with 65-byte frames and all pairs swapping.

Special cases
-------------

A fault (LOS or LOF) closes all copies on its leg. A frame whose copy on the
other leg is open goes on from that copy and loses nothing (`Top`_). A frame
with no open copy on the other leg ends with ``pbm_abort`` and its sequence is
released, so that the other leg's copy, if it has not started yet,
is delivered whole when it arrives. The leg whose copy
was released, or whose fault closed it, is then held, unless the other leg's
copy had already joined the frame. A new copy on a held leg is taken only if it
carries the sequence that follows the recovery sequence, and other new copies
are discarded unmarked for the other leg to deliver, so that the stream's frames
stay in sequence order. The hold ends when the held leg opens a frame, when the
other leg has a fault, or when a hold of the other leg would leave both legs
held, which lifts both.

A frame that ends with ``pbm_abort`` on a bad verdict also releases its sequence,
so that a good copy on the other leg that has not yet started is delivered
whole.

In a Type-B pair only the active leg's frames are taken. With automatic switching
on, the pair moves to the other leg when the active leg has a fault and the
other has none, behind the words that the active leg completed before the fault,
so those frames are delivered. Frames still open on the old leg then end with
``pbm_abort`` and are released, and the new leg is taken from its next first
fragment. A register write that makes a leg inactive ends that leg's open
frames in the same way.

A first fragment that ends before its sequence is known is sent east at its
fragment end under its own leg's stream, and the stream records an undecided open
frame. The continuation that completes the sequence continues the frame if the
sequence is new and that word is not cut, and ends it with ``pbm_abort``
otherwise.

A partition whose ``frag_ready`` stays low long enough fills a skid FIFO. Each
further word of that port is lost and counted on ``event_overflow``, one strobe
a word, which the top counts in ``INGRESS_OVERFLOW``. Once the FIFO has room
again the packer writes a fault word ahead of the port's next word. It acts as a
fault of the port. It closes the fragment that the loss cut (``frag_end`` and
``error``), the port's contexts read as idle, and the header stage waits for the
next burst start. The top closes the port's copies as for LOS or LOF, so a frame
cut by the loss ends with ``pbm_abort`` unless its copy on the other leg goes
on. A word that the packer completes in the cycle in which it writes the fault
word is also lost and counted.

A frame that reaches 16,384 bytes ends with ``pbm_abort``, its sequence is
released and the rest of that copy is dropped. A background scrub of the history
SRAM ends a frame that has been open for ``AGE_LIMIT[3:0]`` ticks with
``pbm_abort``, and makes a stream's history not valid when no frame has been
open for ``AGE_LIMIT[11:8]`` ticks (:doc:`recovery`, Scrub, gives both bounds).
The age tick comes every ``AGE_TICK`` line cycles.
A write of ``AGE_TICK`` restarts the tick's prescaler in the cycle
after the new value is held, so the first tick comes ``AGE_TICK`` + 1 cycles
after that, and a shorter value never waits out the count of the old one. Untagged frames are
passed from one selected leg of a pair, or discarded, as ``UNTAGGED`` selects.

Clocks
------

``clk_line`` enters on the east edge of the die at mid-height, between the two
output FIFO pairs of the SRAM column. The top builds one tree to its own flops
and SRAMs and to the clock pin of each partition, which is at the middle of the
partition's east edge. From the middle of the north edge, the entry of the first
outlines, the tree reached the SRAMs at the south end of the 2608 um tall column
only 0.21 ns ahead of the flops (``runs/outline_study.rst``). Each partition has
its own tree from that pin. ``clk_fabric`` drives only the AHB slave and the
fabric side of the handshake, near the north edge.

The framers and the packet buffer manager are built to an insertion delay of at
most 5.1 ns from the ``clk_line`` port to every flop and SRAM clock pin, and the
skew over all of them, across both levels, must be at most 0.7 ns. The SRAMs
sample their inputs late, with a hold time of about 1.05 ns and a negative setup
time at the slow corner. Their clock pins are therefore placed ahead of the flops.
The kit's tables reach 1.2 ns of hold on the data pins and 1.4 ns on the address
pins at the slowest input and clock slews, so the slews at the SRAM pins must be
kept short for the plan below to hold.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Target at the slow corner
   * - Mean flop arrival M, both levels
     - 4.4 ns or less
   * - Flop arrival
     - M ± 0.15 ns
   * - SRAM clock pin arrival
     - M − 0.45 ns to M − 0.25 ns
   * - Delay cells per SRAM address or data pin
     - 1 at most
   * - Hold buffer area
     - under 2% of cell area, per level

The latest flop arrives at M + 0.15 ns, plus 5% of late derate (0.22 ns at 4.4
ns), which is 4.77 ns and stays under the 5.1 ns limit. The earliest SRAM pin is
0.45 ns ahead of the mean and the latest flop 0.15 ns behind it, which makes a
skew of 0.6 ns and leaves 0.1 ns of the 0.7 ns limit for variation.

The lead L of an SRAM clock pin is bounded below by the SRAM's hold time at that
pin. The cell and SRAM figures below are read from the kit's Liberty tables at a
clock slew of about 0.1 ns and a light load. A flop that writes an SRAM input
has a clock-to-output of 0.33 ns at the slow corner, so with the flop 0.15 ns
early the data changes L + 0.18 ns after the SRAM clock, against a hold time of
1.05 ns plus 0.05 ns of uncertainty. One delay cell (``sg13g2_dlygate4sd3_1``,
0.6 to 0.7 ns at the slow corner with an SRAM pin as its load) and the wire
cover about 0.7 ns, so L must be at least 0.22 ns. At the fast corner the SRAM
hold time is at most 0.48 ns, the flop's clock-to-output about 0.15 ns and the
delay cell about 0.25 ns, so with about 0.03 ns of wire L must be at least 0.25
ns. The early clock also helps the read. Data that leaves the single-port SRAM
5.15 ns after its early clock leaves 0.9 to 1.0 ns for the wire to a register
beside the macro, after the register's setup time and the setup uncertainty.

The first plan gave the SRAM pins M − 0.4 ns to M − 0.3 ns, a window of 0.1 ns.
The trees spread the leads of one level over 0.1 to 0.16 ns, since each SRAM
pin has its own branch, and in the sign-off run of commit 0219191 23 of the 32
pins led by more than 0.4 ns. The window above is the one that the hold times
and the skew limit allow. In release 1.1 the leads are 0.289 to 0.436 ns in
the top and 0.301 to 0.303 ns in the partitions (:doc:`clock_figures`).

Clock transitions are limited to 0.25 ns on every clock path, in both modes and
at both levels (``set_max_transition -clock_path``). The trees' leaves aim at
about 0.1 ns, and the branches to the SRAM clock pins, which lead the flops,
reach about 0.18 ns at the slow corner. The SRAMs' setup and hold tables are
read above at a clock slew of about 0.1 ns, and their next entries lie at 0.19
and 0.35 ns, so a longer clock transition would move the SRAM figures that the
plan rests on.

Hold margins
~~~~~~~~~~~~

Every hold check is met at the fast corner with 0.05 ns of hold uncertainty.
Two classes of path keep a margin on top of that, because their other end is
timed outside the top's own analysis. The flat timing check reports the least
hold slack of each class against its margin (``make check-flat-timing``).

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Paths
     - Margin
     - Reason
   * - From registers to the top's outputs
     - 0.1 ns
     - The chip's receiving registers sit on their own trees, whose skew to
       this block's clock ports the outside budget of 0.0 ns does not cover.
   * - Between a partition and the top, both ways
     - 0.1 ns
     - The top's layout times the partitions through their views, and flat
       timing through their netlists and parasitics.
   * - From the top's inputs, and inside either level
     - none
     - The input budgets and the layout of each level cover them.

The layout's hold repair keeps 0.1 ns on every path of each level but the scan
shift paths (``HOLD_SLACK_MARGIN``), which includes the paths through the
partitions' views. On the top's outputs it keeps 0.2 ns more
(``OUTPUT_HOLD_AIM``), because the outputs' budgets count from the mean arrival
of the flops, and in flat timing the partitions' registers, half of the line
flops, move that mean later than the top's own (by about 0.16 ns on the layouts
of commit 4c16ea0, and by 0.03 ns at the slow corner in release 1.1). Shift paths from a
scan flop's output to the next scan input keep 0.05 ns
(``SCAN_HOLD_SLACK_MARGIN``). Those hops join neighbours on different clock
branches, and at 0.1 ns their buffers made three quarters of the top's hold
buffer area and took it to 2.23% of the cell area (``runs/outline_study.rst``).
In release 1.1 the hold buffers on the top's outputs take 3,986 um², 0.19% of
the top's cell area, of its 0.77% in all.

Partition timing views are written for one corner in each session, because a
session with several corners loaded gives all views the slow clock-to-output.
The top's tree takes the partition's clock latency from those views and delivers
each partition's clock pin at M less that latency. The four partitions are
identical, so the top pads the branch to partition 0, whose pin is nearest the
clock entry, to match partition 3.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
     - Use
   * - Slow
     - 1.08 V, 125 °C
     - 1.08 V, 125 °C
     - Setup and hold
   * - Typical
     - 1.20 V, 25 °C
     - 1.20 V, 25 °C
     - Power and clock slew
   * - Fast
     - 1.32 V, −40 °C
     - 1.32 V, −55 °C
     - Hold

The fast corner pairs the cells at −40 °C with the SRAMs' −55 °C views, which are
the only fast SRAM views in the kit. Hold figures at that corner that involve an
SRAM are estimates for that reason.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Both sides of each signal between a partition and the top are registered, so a
boundary path is one register's clock-to-output, the wire inside each level, the
wire between them, and the other register's setup time. The wire between them
runs from the partition's east edge past the top's SRAM column to the engine
logic, about 1 mm. No repeater can stand over an SRAM, so 1.0 ns is allowed for
that wire. Budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Term
     - ns
   * - Period
     - 6.43
   * - Wire between the levels
     - −1.00
   * - Left for the two sides
     - 5.43
   * - Each side, split evenly
     - 2.715

Each side's share holds its own part of the path, so the launching side's
clock-to-output and the setup uncertainty are counted inside the share of the
level whose timing sees them. The delay outside a partition port is the other
side's 2.715 ns and the wire, 3.715 ns, set at 3.7 ns in both directions. The
partition's constraints (``constraints/ure_partition.ports.sdc``) follow from
this split.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Partition ports
     - Delay, max
     - Delay, min
     - Partition's part
   * - ``frag_valid``, ``frag_data``, ``frag_desc``, ``sweep_busy``, ``event_*`` (output)
     - 3.7 ns
     - 0.0 ns
     - 2.73 ns from clock to pin, uncertainty included
   * - ``frag_ready``, ``cfg_port_enable``, ``cfg_window_base``, ``rst_line_n`` (input)
     - 3.7 ns
     - 0.1 ns
     - 2.73 ns from pin to register, setup and uncertainty included
   * - ``framer_*`` (input)
     - 3.0 ns
     - 0.1 ns
     - The specification's 2.9 ns at the top port and 0.1 ns of top buffer and wire

The minimum input delay of 0.1 ns is the clock-to-output of a flop at the fast
corner (0.12 ns) with no wire. Hold is repaired on the capturing side, so that
each level holds the repair that its timing run sees. Port registers are held
within 0.15 ns of the mean like the other flops, and two port registers can
still be up to 0.3 ns apart. The flat hold check across both levels covers that
difference.

Resets
------

Both resets are active low, asserted asynchronously and released synchronously in
their own domain. Assertion clears all flops of the domain at once, including the
pipelines and the synchronizers, and needs no clock. In test mode the
synchronizers are bypassed and the reset ports drive the flops directly.

The fabric reset is released through a two-stage reset synchronizer
(``ure_reset_sync``) that drives the AHB slave's few flops. The line reset
reaches several thousand flops spread over the whole top region, so the top
distributes it through a reset tree of registered copies (``ure_top_reset``). A
two-stage synchronizer feeds five region flops, one for each quadrant (a
partition with its engine and its two pairs) and one for the centre, and each
region flop feeds one leaf flop per consumer in its region. The synchronizer's
two flops are cleared by ``rst_line_n``, and the region and leaf flops by the
synchronizer's output, so that in functional mode the port reaches nothing but
the synchronizer. Each region and leaf flop takes its parent's value one cycle
later. Assertion therefore still reaches every flop at once without a clock,
while the release moves down one level per cycle and reaches all leaves in the
same cycle. In test mode ``rst_line_n`` clears the tree's flops directly, and
each leaf has a multiplexer that passes the port straight through. The
partitions take their leaf as ``rst_line_n``, already synchronized, and
distribute it further on their own.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Leaf
     - Flops that it resets
     - Reset pins
   * - ``partition_rst_n[p]``
     - Partition p, through its ``rst_line_n`` pin
     - 1
   * - ``engine_rst_n[p]``
     - Recovery engine p
     - 1,137
   * - ``pair_rst_n[k]``
     - The cut filter of pair k and the control state of its two packers
     - 38
   * - ``boundary_rst_n[p]``
     - The top's boundary flops of partition p, its ports' fault and event
       flops and engine p's cut report ring
     - 48
   * - ``output_rst_n``
     - Arbiter, FIFO pointers and fill, read pipeline and east register
     - 77
   * - ``regs_rst_n``
     - Registers, counters, age tick and the line side of the handshake
     - 919

The reset pin counts come from the project's synthesis script on the top's RTL
of commit 0b22f39, with the engines in and the partitions as boxes. Before that
commit, one net of the synchronizer reached 7,403 reset pins across the region.
Each leaf net is meant to be buffered beside its load and has a full line cycle
for its recovery checks. On the top's layout of commit 04755b8 the worst
recovery check of the tree met with +0.76 ns at the slow corner in sign-off.

Flops that hold only data are not reset, because a reset control flop says
whether they are valid. These are the packers' byte lanes and output word, their
streams, counts and word flags, the side FIFO rows, the FIFO's read pipeline
side bits, the partition boundary's data and descriptor, the cut filters' and
cut rings' streams, the granted port, and the register file's request copies,
response data and history clear stream. The kit has no flop without a reset
pin, so these flops are the same cells with the pin tied high. They take 1,363
reset pins off the line reset of the top's own logic, which leaves 1,492 there.
The project's reset check (:doc:`signoff`) simulates the RTL and the
synthesized netlists in four states and finds no control output unknown after
the reset.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Line reset release
     - ``clk_line`` edge after ``rst_line_n`` rises
   * - First synchronizer stage takes 1
     - 1st
   * - Second synchronizer stage takes 1
     - 2nd
   * - Region flops take 1
     - 3rd
   * - Leaves take 1, every region leaves reset
     - 4th
   * - First edge at which the regions' flops change state
     - 5th

An edge that comes within the recovery time of the rise may still see the
reset, which moves every step one edge later. The line domain therefore leaves
reset 4 or 5 edges after ``rst_line_n`` rises, two edges later than through the
synchronizer alone.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect when asserted alone
   * - ``rst_line_n``
     - Clears the datapath, the registers, the counters and all open frames.
       After it ends, the partitions sweep their context SRAMs and the engines
       their history SRAMs, 256 cycles in parallel. Until the sweep ends no
       framer byte is taken, ``frag_ready`` is low, no east word is sent and
       AHB accesses complete with ERROR. Frames that were open at the
       packet buffer manager get no end word.
   * - ``rst_fabric_n``
     - Clears the AHB slave's control state and the fabric side of the
       handshake. The configuration and counters stay. A write in flight takes
       effect whole or not at all. ``ahb_hreadyout`` is not reset and stays
       high while the bus is idle, and ``ahb_hresp`` stays low. After
       power-up ``ahb_hreadyout`` is high from the second ``clk_fabric`` edge
       of the reset, and ``ahb_hresp`` is low from the third. A transfer that
       starts in the two ``clk_fabric`` cycles after the release is held in
       wait states and carried out once the slave leaves reset. A transfer that
       starts earlier in the reset completes with an ERROR response after one
       wait state and has no
       effect. ``irq`` is low during the reset and follows ``IRQ_STATUS``
       again from the fourth rising edge of ``clk_fabric`` after
       ``rst_fabric_n`` rises.

The minimum lengths in :doc:`interface` (16 ``clk_line`` cycles and 4
``clk_fabric`` cycles, with the clocks running) cover the handshake between the
domains. A domain's request or acknowledge synchronizer leaves reset cleared, so
the other side must have returned to idle by then. Otherwise the domain would see
a stale request or acknowledge as a new one.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Line reset alone
     - ``clk_line`` cycles
   * - Pipelines, synchronizers and SRAM enables clear at assertion
     - 0
   * - Fabric side sees ``line_ready`` low through two stages, up to 3 ``clk_fabric`` cycles (30 ns)
     - 5
   * - Fabric side answers the pending access with ERROR and drops its request, 1 ``clk_fabric`` cycle (10 ns)
     - 2
   * - Clock gate latches take the reset enables, clock running
     - 1
   * - Needed
     - 8
   * - Specified
     - 16

The specified 16 cycles also cover a fabric clock down to 50 MHz, for which the
chain takes 14 cycles.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Fabric reset alone
     - ``clk_fabric`` cycles
   * - Request clears at assertion
     - 0
   * - Line side sees the request low through two stages, up to 3 ``clk_line`` cycles, and drops its acknowledge in the next (25.7 ns in all)
     - 3
   * - Clock gate latches take the reset enables, clock running
     - 1
   * - Specified
     - 4

When both resets are asserted together the longer one applies, which is 16
``clk_line`` cycles (103 ns). The minimum lengths count only from the assertion,
which the tree passes at once, so the tree does not change them. After the port
is released the fabric synchronizer holds its domain for two more cycles and the
line reset tree for four, which is margin. The 256-cycle sweep is not part of
the minimum length, because it runs after the release and keeps
``STATUS.line_ready`` low by itself. Since every leaf releases in the same cycle,
the partitions' context sweeps and the engines' history sweeps start together,
4 or 5 edges after ``rst_line_n`` rises, and end 256 cycles later.

Scan and test
-------------

Every flop is a scan flop. The flops are replaced by scan flops after the
floorplan and stitched by location after the first global placement, so that the
chains follow the placement. No chain mixes clocks.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Level
     - Domain
     - Chains
   * - 4p to 4p+3
     - Partition p
     - line
     - 4 per partition
   * - 16 to 22
     - Top
     - line
     - 7
   * - 23
     - Top
     - fabric
     - 1

Chains of one level and domain are balanced to within one flop. The fabric chain
holds only the AHB slave and its side of the handshake, and is shorter. In shift
mode both clock ports run at 25 MHz (40 ns). ``test_mode`` opens all clock gates
through the gate's scan enable and bypasses the reset synchronizers and the line
reset tree. The SRAMs are disabled while ``scan_en`` is high, so that shifting
does not write them. In capture the SRAM outputs are not controlled by the scan
data. ``scan_en`` is distributed by a separate buffer tree in each level.

In test mode the reset ports reach the flops through the bypasses, with no
synchronizer in the path, so a reset is an event of the tester and not of the
line. The tester holds ``rst_line_n`` and ``rst_fabric_n`` inactive while
``scan_en`` is high and changes them only between shifts, on its own cycle like
every other input. A reset pulse is therefore a capture event, and its release
has one shift period until the next clock edge. The shift-mode constraints time
both resets as inputs of their domains at the 40 ns period, with the input
delays of the line ports (3.2 ns) and of the AHB ports (5.0 ns), and keep their
recovery and removal checks. The one-period bound of functional mode applies only
where the synchronizers are in the path. The functional-mode reset tree
and its constraints are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Shift mode, slow corner unless noted
     - One line period from the port
     - Shift period, as inputs
   * - Recovery of the reset pins, worst
     - +0.71 ns
     - +30.65 ns
   * - Removal of the reset pins, worst
     - not checked
     - +0.41 ns (+0.19 ns at the fast corner)

The figures come from the static timer on the top's final layout of commit
28e3138 with 20% limit margins and sign-off's extraction, the partitions by their
timing views. The flat check of both levels on the top's layout of commit
04755b8 (``runs/signoff_af92b68.rst``) met setup and hold in shift mode with
+4.973 ns and +0.103 ns.

Floorplan
---------

The die is to be a landscape rectangle near 1.4:1 within 7 mm². The first
outline of about 3160 x 2236 um came to 7.07 mm², and the outline of
3135 x 2230 um (6.99 mm², 1.41:1) holds the partitions but not the top's logic
(see `Open points`_). The die is therefore 3658.56 x 2608.20 um (9.542 mm²,
1.403:1), with the top at 62% and the partitions at 64.7% of their rows. The
four partitions, 1809.60 x 631.26 um each, form a column on the west edge,
partition 0 at the north, with channels of 25 um between them. The column sets
the die's height, so the partitions' height sets the die's aspect, and their
width follows from their utilization (`Die split`_). The top region runs from
the partitions' east halo to the core's east edge, with the twelve SRAMs in a
column against that edge.

The channels between the SRAM pairs are closed on the east by the die's edge,
so their cells route out to the west only. Global placement fills the rows over
the SRAM column, and a band 50 um wide west of it, to 30% density at most. Filled like the open rows, the
channels' mouths overflowed by 397 tracks (run ``top_3720_c88b47f``).

A strip of rows 7.68 um wide runs down the west edge of the core, west of the
partitions' 5 um halos. It holds the buffers of the framer ports and the antenna
diodes of the partitions' framer pins, so that every framer net stays within a
few microns of the die edge. Global placement is kept out of the strip. It has
its own pair of 2 um TopMetal1 straps, because the pitch of the core's straps
leaves it without any.

Each partition takes its four framer streams on its west edge, port 0 at the
north, and has all its other pins on its east edge, with the clock pin in the
middle. Its four context SRAMs form a 2 x 2 block whose pin edges face a middle
band in which the datapath runs west to east. The north pair is placed in R0
with its pins on the south edge, and the south pair in MX. The block stands
near the east edge of the rows, with 95% of the room beside it on the west,
where the ingress FIFOs are. At a width of 1660 um, global routing left 15 to
1,356 tracks of overflow with 30% to 80% of that room on the west, and at most
3 tracks with 90% to 100%. At 631.26 um the partition is 96 um taller than its
first outline, so the band between the SRAM pairs is 384 um high and the room
beside the block 210 um wide.

The twelve top SRAMs are 700 to 785 um wide, so they stack in one column against
the east edge of the core, in R0 or MX. The partitions' east pins then face the
top's logic with no SRAM between them. With the column on the west side of the
region every net between a partition and the top had to pass the column through
its channels, and global routing overflowed there. The SRAMs stand in six pairs
whose pin edges face each other across a logic channel. From north to south the
column holds the history SRAMs of pairs 0 to 3, the four output FIFO SRAMs, and
the history SRAMs of pairs 4 to 7, so that each engine is near its partition and
the FIFO is near the east pins at mid-height. The rows that snapping leaves below
the column go to the channels one row at a time, the output FIFO's first, so the
column ends on the core's south edge. Cells placed in the 30 um of rows that had
been left there were cut off from the logic, and they made most of the overflow
of the top's first layout (7,114 tracks, against 107 without them). The history
channels are 172.3 um and the FIFO channels 176.8 and 173.0 um high. The AHB
slave and the register file sit at the north of the top region.

.. list-table::
   :header-rows: 1

   * - Pins of ``ure_top``
     - Edge
   * - ``framer_*``
     - West, level with the framer pins of each partition
   * - ``pbm_*``
     - East, in the channels of the two output FIFO pairs, half in each
   * - ``clk_line``
     - East, between the two output FIFO pairs
   * - ``ahb_*``, ``irq``, ``clk_fabric``, ``rst_fabric_n``, ``rst_line_n``
     - North, between the partition column and the SRAM column
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - South, between the partition column and the SRAM column

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit 67fed3c. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit. Five followed up to
release 1.1: the partition's valid/ready handshake (commit 8d9eb42, the partition
bench's drain and overflow runs), the engine's two-leg closing round (commit
8796660, the top bench's ``fault_restart``), the depth of the partition's output
buffer (commit 3e9f394), the end with abort of an untagged continuation on the leg
that may not pass it (commit 1a6b530, the workload run with seeds 2, 6 and 8), and
the packers' wait counts when a cut moves a frame's source to the other leg
(commit 27c9d53, the top bench's ``source_move``). Release 1.2 adds the packers'
frame order at a source move (commit 05c8cce) and the repairs of the faults that
verification of release 1.1 found in both levels. The outline below is the one on
which both levels route and meet timing on the RTL of release 1.1. Since the top's
logic does not fit 7 mm² (`Budget for the 7 mm² die`_), the outline is the one
that 62% gives: the top at 62% and the partitions, within their die-area goal, at
64.7%, with the die at 1.4:1. It leaves the top's rows free for the changes that
follow a release. Two outlines, at 1.4:1 and 1.3:1, were placed and globally
routed, and the 1.4:1 outline was chosen for its clean global routes
(``runs/outline_study.rst``). The earlier outline of 4097.28 x 2230 um kept the
partitions at the 535 um of the 7 mm² plan, so the column fixed the die's height
and the top's extra area went into its width (1.837:1), and it widened the top
only as far as it would route (71.9%). The utilization figures come from the
layout check of release 1.6 (``runs/release_1.6.rst``).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Top
     - Partition
   * - Die
     - 3658.56 x 2608.20 um (9.542 mm², 1.403:1)
     - 1809.60 x 631.26 um (1.142 mm²)
   * - Core, 688 and 165 rows of 3.78 um
     - 3638.40 x 2600.64 um, from (10.08, 3.78) um
     - 1800.00 x 623.70 um, from (4.80, 3.78) um
   * - Channels
     - 25 um between the partitions, a 7.68 um row strip west of them
     - none
   * - SRAM halos
     - 10 um on the pin edge, 5 um elsewhere
     - 10 um on the pin edge, 5 um elsewhere
   * - Utilization at the final layout
     - 76.0%, over the 65% that 62% within 3 points allows
     - 64.0%

Utilization and area
~~~~~~~~~~~~~~~~~~~~

Utilization is standard-cell area over the rows less the SRAM footprints with
their halos. It must be 62% in each partition and in the top. A scan flop
(``sg13g2_sdfrbpq_1``) is 64 um², so the flops decide the area.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - mm²
   * - Die limit
     - 7.00
   * - 28 SRAMs with halos of 10 um on the pin edge and 5 um elsewhere
     - −2.98
   * - Channels between the partitions (three of 25 x 2040 um, rounded up)
     - −0.16
   * - Rows
     - 3.86
   * - At 62%
     - 2.39
   * - Less 15% for the clock tree and repair, synthesized cells
     - 2.08

A single-port SRAM with its halos takes 794.5 x 133.8 um (0.106 mm²) and a
two-port one 712.8 x 152.0 um (0.108 mm²). The same count for each level gives
its budget.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Synthesized cell area
     - First estimate
   * - Partition, each
     - 0.36 mm²
     - 0.32 mm² at depth 12 (FIFO 0.12 mm²), 0.52 mm² at depth 32 (FIFO 0.32 mm²)
   * - Top
     - 0.64 mm²
     - 0.88 mm² (side FIFO 0.37, packers with their head bytes 0.26, the rest 0.25)

The budgets come from the first outline counted to its edges. A partition of
2040 x 535 um less its four SRAMs leaves 0.666 mm² of rows, which holds 0.36 mm²
of synthesized cells. A top region of 1100 x 2236 um less its twelve SRAMs leaves
1.176 mm² of rows, which holds 0.63 mm², and the top's 0.64 mm² is the die total
less the four partitions. The outline of 3135 x 2230 um holds less, and the
levels as synthesized need far more, so the die is shared as below.

The first synthesis must report area as well as cells. Against its first
estimate the top must find about 0.30 mm², first in the side FIFO's storage and
in the packers' head holding. The outline is derived from the first full pass and
a trial macro placement, and is fixed at RTL freeze.

The top's region holds about 0.62 mm² of synthesized cells at 62%, and the
engines will take 0.2 to 0.35 mm² of it, so the rest of the top must come to at
most 0.50 mm². The figures below come from the project's synthesis script on the
top's RTL, with the partitions and the engines as black boxes. Area is that of
the standard cells, without the four output FIFO SRAMs, and flops are counted
before scan replacement.

.. list-table::
   :header-rows: 1

   * - Top outside the engines
     - Cells
     - Flops
     - Area (mm²)
   * - Two-word packers, 256-row side FIFO
     - 46,665
     - 11,680
     - 0.907
   * - 128-row output and side FIFO
     - 42,222
     - 9,629
     - 0.780
   * - Cut report rings of 8 entries
     - 43,553
     - 9,865
     - 0.800
   * - Line reset tree, data flops without reset
     - 42,194
     - 9,892
     - 0.785
   * - Owed aborts in the FIFO's upper rows, no reserve (commit 8978458)
     - 43,159
     - 10,042
     - 0.800
   * - Two queued words per packer, paths shortened (commit a3f8958)
     - 50,702
     - 12,577
     - 0.976

The last row adds the 27 flops of the line reset tree. Its area is smaller only
because synthesis no longer sizes gates up for the path from ``rst_line_n`` to a
partition's reset pin, which these runs time against a default budget, as the
boxes have no timing views. With the partition's timing view that path met
before the tree too, with 0.08 to 0.26 ns of slack, and has 0.5 ns or more after
it. Where the partition has its view and each engine output switches like a
register's, the same two RTL versions give 41,648 and 41,883 cells, 0.777 and
0.782 mm², so the tree and the unreset flops cost about 0.005 mm².

In the first of these runs the packers held 5,176 flops, the side FIFO 4,096,
the registers and counters 1,021, the partition boundary 674, the output path
372, the cut queues 264 and the AHB slave 76. The side FIFO is now 2,048 flops.

The last two rows come from the same script on the commits named, against 42,040
cells, 9,932 flops and 0.785 mm² on commit 2c4dbe5 before them. With each module
kept whole, the packers went from 4,928 to 7,376 flops and from 0.421 to 0.608
mm², the pairs' filters from 248 to 328 flops (0.028 to 0.035 mm²), and the
output path without its SRAMs and side FIFO from 342 to 459 flops (0.047 to
0.061 mm²). The side FIFO (2,114 flops, 0.130 mm²) and the cut report rings (500
flops, 0.042 mm²) are unchanged.

The third word of each packer is the storage that one frame end on all ports
needs at once. Without it the packers cut heads even with the legs in step, as
the workload run did at offsets of 0 to 56 cycles. A pool of waiting words
shared per engine, with the head held in a 9-byte extension of each port's
filling word, was planned instead. It does not save storage here, because the
four ports of an engine end their frames within a few cycles of each other in
the workload run, so the pool would need four words per engine, and its order
across ports and shared byte steering would come on top. An extension of a few
bytes in place of the third word holds the next head only until the arbiter has
sent one of the two frame-end words, up to about 16 cycles when all ports end
together, so by this count it would need about 16 bytes. Choosing among the 32
queued words in the arbiter, instead of choosing each packer's head word in the
packer, gave 7,957 um² more on the RTL of commit a3f8958.

Die split
~~~~~~~~~

Both levels cannot reach 62% inside 7 mm², and at the RTL of commit c416855 the
cells of both levels need 103% of the die's free rows, so no split lets both
levels be laid out. The partition meets its own budget and routes at 83.5%, so
its width is chosen for that utilization and the top takes the rest of the die.
Each level's cell area once laid out is its synthesized area, plus the scan twin
of each flop (14.52 um² more for ``sg13g2_sdfrbpq_1`` than for
``sg13g2_dfrbpq_1``), plus 15.2% of the synthesized area for the clock tree,
buffers and repair. That share was measured on the partition run
``partition_final`` (0.316 mm² synthesized with 4,353 flops, 0.427 mm² on the
final layout). A partition's free rows are its core rows, (W − 9.6) um wide for a
width W and 525.42 um high in a 535 um outline, less its four SRAMs with their
halos. The top's free rows are the
port strip and the region east of the partition column, less its twelve SRAMs
with their halos. ``make die-split`` runs ``flow/die_split.py`` on both synthesis
reports, prints the figures and writes the width to ``flow/die_split.mk``, which
the partition's flow reads. The partition is then rebuilt, since the top places
it by its views. With ``DIE_SPLIT_OPTIONS`` empty the script shares the die at
equal utilization instead.

The table gives the split of the RTL of commit c416855, run ``die_split_c416855``
in ``runs/runs.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, each
     - Top
   * - Synthesized cell area (mm²)
     - 0.316
     - 1.610
   * - Flops
     - 4,357
     - 18,693
   * - Scan twins (mm²)
     - 0.063
     - 0.272
   * - Clock tree, buffers and repair (mm²)
     - 0.048
     - 0.245
   * - Planned cell area (mm²)
     - 0.427
     - 2.128
   * - Free rows (mm²)
     - 0.512
     - 1.676
   * - Planned utilization
     - 83.5%
     - 127.0%

The partitions are 1768.80 um wide, and the top region runs from x = 1801.56 um
to the core's east edge at 3124.80 um. The context SRAM block with its halos
takes 1589.44 um of a partition's core, so a partition can be no narrower than
1599.36 um. At equal utilization both levels would be planned at 102.5%, and
global placement of the top stops at 113.6% of its rows before scan and the
tree. The earlier splits routed neither level cleanly: at 94% to 96% (commits
28e3138 and the engines of 2c99d8c with the two-word packers) the partition's
global routes overflowed by 1 to 3 tracks and the top's by 58 to 3,798 tracks.
The top must lose about 0.4 mm² of its 1.610 mm² at synthesis to be laid out at
95% beside partitions at 83.5%, and far more to reach 62%.

Since release 1.1 the split sizes each level for its own utilization and the
die for its aspect (``--partition-utilization 64.7 --top-utilization 62
--aspect 1.4``). For each partition height, in whole rows, it finds the
partition's width for 64.7% and the top region's width for 62%, and makes the
die as tall as the column of four partitions and three channels over the core
margins. It keeps the height whose die comes nearest 1.4:1 and writes both
outlines to ``flow/die_split.mk``. The top is synthesized against the
partition's timing views, so its area moves a little with the partition's
outline: 1.594 mm² beside partitions 535 um tall and 1.613 mm² beside the
present ones. The split below was run on the synthesis of commit 4705dac, and
running it again on its own result gives the same outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, each
     - Top
   * - Synthesized cell area (mm²)
     - 0.339
     - 1.613
   * - Flops
     - 4,762
     - 18,841
   * - Scan twins (mm²)
     - 0.069
     - 0.274
   * - Clock tree, buffers and repair (mm²)
     - 0.052
     - 0.245
   * - Planned cell area (mm²)
     - 0.459
     - 2.132
   * - Free rows (mm²)
     - 0.710
     - 3.440
   * - Planned utilization
     - 64.7%
     - 62.0%
   * - Outline (um)
     - 1809.60 x 631.26
     - die 3658.56 x 2608.20, region from x = 1842.36 to 3648.48

Budget for the 7 mm² die
~~~~~~~~~~~~~~~~~~~~~~~~

The budget was set with the partitions at the 535 um of the first plan. Their
column then sets the die's height at 2230 um, so a 7 mm² die is 3139 um
wide (1.41:1). The partitions keep their outline of 2146.08 x 535 um, at 64.7%
of their rows with 0.459 mm² of cells once laid out. The top region then runs
from x = 2178.84 um to the core's east edge at 3128.64 um, and with the port
strip it leaves 0.847 mm² of rows beside and between the twelve SRAMs. At 62%
that holds 0.528 mm² of cells once laid out. With the growth of `Die split`_,
the top must synthesize to at most 0.40 mm² with about 4,600 flops.
``flow/die_split.py`` gives these figures with ``--partition-utilization 64.7
--top-region-width 992.92 --top-planned 0.40 4600`` (62.3% for the top).

The units below were synthesized alone on the RTL of commit e96fa07
(``runs/top_area_inventory.rst``). The top as a whole synthesizes to 1.658 mm²
with 18,841 flops on the RTL of commit cdd2e69, after the engine's two-leg
closing round (about 0.008 mm² an engine).

.. list-table::
   :header-rows: 1

   * - Top unit
     - Flops
     - Synthesized (mm²)
   * - 16 packers
     - 7,376
     - 0.594
   * - 4 recovery engines
     - 6,136
     - 0.593
   * - Output arbiter, FIFO control and side FIFO
     - 2,573
     - 0.188
   * - Registers and counters
     - 1,002
     - 0.087
   * - Cut queues and pair logic
     - 820
     - 0.072
   * - Top as synthesized, commit cdd2e69
     - 18,841
     - 1.658
   * - Budget for 7 mm² at 62%
     - about 4,600
     - 0.40

The budget is 24% of the present top, so every large unit must shrink, and the
packers and the side FIFO must leave flops for SRAM rows or shared storage.
Three such organizations were written and estimated unit by unit from
prototypes synthesized alone, and none was built:

.. list-table::
   :header-rows: 1

   * - Organization
     - Top, synthesized (mm²)
     - Die at 62% (um)
   * - Top architecture for the 7 mm² die (engine stores)
     - about 1.39
     - about 4074 x 2230
   * - Top architecture with the engine state in SRAM
     - about 1.33
     - about 4011 x 2230
   * - Top architecture with shared recovery datapaths
     - about 1.38
     - about 4051 x 2230

Each misses the budget by more than three times. Every word of both legs must
pass an engine's update stage in the cycle in which it arrives, and the four
engines' lanes alone take 0.56 to 0.58 mm². The stores that absorb the offset D
and the contention at frame ends take about 0.55 mm² more in each. The best of
the three would save about 0.2 mm² of the die and is not worth a new RTL on its
own, so the top keeps its present organization. Synthesized at high effort,
the present top is 1.594 mm² (commit 4c16ea0), and since it misses 7 mm² in any
case its outline is the one that 62% gives (`Outline at RTL freeze`_).

INGRESS_DEPTH
~~~~~~~~~~~~~

``INGRESS_DEPTH`` of ``ure_partition`` was planned at 32 and may lie from 12 to
48. It is set to 12. The requirements estimate the subsystem at about 126,000
cells as placed and each partition at about 24,000. The depth was first judged
by area alone. By the first estimates each word of depth costs about 0.01 mm² on
top of 0.20 mm² of other logic, so only depths up to 16 fit the partition's
budget of 0.36 mm², and up to 14 the 0.348 mm² that its first outline holds. The
partition sizing run (``runs/partition_sizing.rst``) synthesized the RTL of
commit 73611de with the depth overridden, with the results below. Depth 48 was
not synthesized, since depth 32 already needs 95.6% of the first outline's rows.

.. list-table::
   :header-rows: 1

   * - Depth
     - Estimated area (mm²)
     - Synthesized cells
     - Synthesized area (mm²)
     - With scan flops (mm²)
     - Rows of the 2040 x 535 um outline
   * - 12
     - 0.32
     - 14,925
     - 0.307
     - 0.367
     - 56.1%
   * - 16
     - 0.36
     - 16,347
     - 0.349
     - 0.419
     - 64.1%
   * - 24
     - 0.44
     - 19,247
     - 0.434
     - 0.525
     - 80.3%
   * - 32
     - 0.52
     - 21,854
     - 0.514
     - 0.625
     - 95.6%
   * - 48
     - 0.68
     - not synthesized
     - not synthesized
     - not synthesized
     - not synthesized

Against the cell estimates the choice holds as well. The final layouts of
release 1.1 place 21,400 standard cells in each partition and 119,646 in the
top, fill and decap cells aside, so 205,246 in the subsystem
(``runs/release_1.1.rst``). The partition is 11% under its estimate of 24,000
cells, and the subsystem is 63% over its estimate because of the top (`Budget
for the 7 mm² die`_). Each word of depth adds about 355 synthesized cells to
each of the four partitions, so a depth of 16 would bring the partitions
within about 5% of their estimate and take the subsystem about 5,700 cells
further from its own.

Power
-----

The supply is a single VDD and VSS at 1.2 V. Each partition routes its signals on
Metal1 to Metal5. Its cell rails on Metal1 join vertical TopMetal1 straps, which
are the partition's supply pins, and horizontal Metal5 straps cross its SRAMs'
Metal4 supply pins and join TopMetal1. The top routes its signals up to
TopMetal1. TopMetal2 carries power only, in horizontal straps over the whole die
that join the top's TopMetal1 straps and the partitions' TopMetal1 pins where they
cross.

The static IR drop of the two levels adds up. It is shared as 1.0% of the supply
inside a partition and 1.9% in the top, so that the sum of 2.9% stays under the
limit of 3%. TopMetal2 lines wider than 5 um must keep 5 um apart wherever they
run side by side for more than 50 um (the kit's rule TM2.bR), in straps and rings
alike. The project checks this on the final layout.

Verification
------------

The top-level testbench is self-checking and written from this specification and
:doc:`interface`. It tests each partition where it stands. Each run is selected
by ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Traffic and checks
   * - workload
     - All 16 ports at one byte per cycle for a sustained window, Type-C pairs
       swapping their schedules at the offset D of this specification,
       back-to-back bursts of all lengths modulo 4, at least 32 ONUs per pair
       fragmenting at each allocation end. Variants run legs 0 to 8 cycles
       apart, untagged frames on both legs, and an offset of 2D, at which
       aborts are counted and no corrupted frame is delivered.
       Prints ``FIGURE line_bytes_per_cycle`` and ``FIGURE
       partition_bytes_per_cycle``, which count the bytes that the scoreboard
       accounts for, delivered or removed as duplicates. It also gives the
       activity for power.
   * - latency
     - Single frames without contention, all four lane alignments, with and
       without a VLAN tag. Prints ``FIGURE max_latency_cycles``.
   * - faults
     - LOS and LOF of 1 to 20 cycles on either leg, followed at once by bursts
       at line rate, with corrupted bytes before the fault, and with the other
       leg one and two frames behind.
   * - typeb
     - Type-B pairs with manual and automatic switching.
   * - heads
     - First fragments cut at each offset up to 21, on one leg and both, new
       and duplicate, and their continuations.
   * - errors
     - HEC errors, a bad FCS on one leg with the other leg 0 to 2 frames
       behind, a corrupted first fragment followed by a change of source at the
       next fragment, window misses, a 16,400-byte frame.
   * - backpressure
     - ``pbm_ready`` low for 300 and 3,000 cycles under load.
   * - age
     - Streams that go silent after a first fragment, and sequence restarts.
   * - registers
     - All registers and counters, ``HISTORY_CLEAR``, accesses meeting counter
       events.
   * - resets
     - Each reset alone and both together at their minimum length, in
       mid-traffic, from a random start state, in each cycle of a register
       transfer, with an access in the first cycle after each reset ends.

Limits
------

The design does not do the following.

* It recognizes the R-TAG only at frame offset 12, or 16 after one VLAN tag. A
  frame with the R-TAG deeper is handled as untagged.
* It keeps a history of 16 sequences per stream. A copy 16 or more sequences
  behind the recovery sequence is discarded as rogue.
* It keeps one open frame per stream. A copy of any other sequence that
  arrives while its stream has an open frame is discarded unmarked. A newer one
  relies on the other leg. An older one that is not yet marked is lost when its
  other copy has already ended, as when a fault on one leg aborted that copy and
  the other leg, delayed by a fault of its own, brings it only after the next
  frame has opened.
* It sends at most one east word per cycle, and the packers absorb a larger
  demand for about one frame time. A Type-C schedule offset larger than the D
  derived above, or short fragments that alternate streams on most ports at
  once, overflow the packers, and the frames cut there end with ``pbm_abort``
  and are counted in ``FIFO_FULL_ABORTS``. With 8-byte GEM frames alternating
  two streams on 15 ports, the demand is 1.13 words per cycle. A heavier
  overload cuts more frames. A frame whose first word finds no room is cut
  there and sends nothing east, and every frame that has started east ends
  with exactly one ``pbm_end`` before its stream's next start, as far as the
  conditions given in `Cases left open`_ allow.
* When both legs of a pair fault at different times, a stream whose fragment
  start the first fault's close reached before the second fault is not closed
  for the second leg. A frame of that leg left open there ends with
  ``pbm_abort`` at the age limit, and may hold the stream's next frames until
  then.
* A frame whose good copy on the other leg is already joined and in flight when
  the bad copy ends it is lost, because that copy cannot be delivered whole.
* A joined copy carries a frame on after a cut of its source only from a word
  that covers the delivered count, or from byte 0 with a head that it still
  holds. The cut ends the frame with ``pbm_abort`` where every word of the
  joined copy starts beyond the count while the cut is on its way, as when the
  copy runs ahead of the source by a word or more, or by less than a word with
  its words starting one to three bytes after the source's. It does so too where
  a held join's fragment ends before the source's fault word arrives.
* While fault words are on their way on both legs of a pair, the copy whose cut
  came first takes the frame back from the other only with its ``frame_end``
  word. Where that copy is whole and the other copy's cut comes within its last
  three bytes, the delivered count can lie in a word of the whole copy before
  its ``frame_end`` word, and the frame ends with ``pbm_abort``.
* The engine takes a port's next fault word after a rise of LOS or LOF as the
  word of that fault. An overflow fault word queued ahead of the LOS or LOF
  word therefore switches a Type-B pair at the overflow word.
* A fault closes on its own word the frame that the port's last fragment left
  open. The leg's closing pass ends a frame that an earlier fragment of the leg
  left open between fragments. Where the stream's next fragment start on that
  leg comes ahead of the pass's walker, the abort goes out ahead of that word,
  which is held back until a cycle without an east word (:doc:`recovery`, Faults
  and Type-B). A fault after a GEM header and before its first payload
  byte closes the copy on the fault word, unless the port was disabled in
  mid-fragment and has started no fragment since (`Cases left open`_).
* It keeps the old marks of up to nine open jumps of the recovery sequence in
  each pair that open on a stream with a sequence from R-15 to R-1 not
  delivered, each for as long as its jump is open. A further such jump that
  opens while nine are open keeps no marks, and it marks every sequence from
  R-15 to R-1 if it ends with abort (:doc:`recovery`, Limits).
* A frame whose source is between fragments does not move to the other leg
  unless the delivered-byte CRC can be restarted from the partner context. It
  waits for the source's next fragment, or for the age limit, even when the
  other leg brings the rest of the frame first.
* It takes untagged frames from one leg of a pair only.
* It drops a new frame whole while 1,024 frames are open east or owed an abort.
* It carries frames of up to 16,383 bytes.
* It keeps a window of 256 Port-IDs per port. ``PORT_ENABLE`` and
  ``WINDOW_BASE`` must not change while the port carries traffic.
* It has no backpressure to the framers. Bytes presented during a line reset and
  its sweep are lost.
* A partition holds ``INGRESS_DEPTH`` words of each port in its skid FIFO
  while ``frag_ready`` is low, and a longer low overflows the FIFO. It sends at
  most one word in each cycle with ``frag_ready`` high, and a port at most one
  word in three cycles in which the select stage moves, so traffic that needs
  more than that fills the FIFOs as well. The top lowers ``frag_ready`` in
  reset and the sweep, when no port takes bytes, and for one cycle after each
  closing abort that goes out ahead of a fragment start's word.
* It has no memory BIST and no error detection in the SRAMs. The BIST pins are
  tied inactive, so the arrays are tested only by traffic.
* The AHB slave takes 32-bit transfers only.

Open points
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Point
     - Case and consequence
   * - Type-C offset
     - The arbiter writes one word per cycle, so the output FIFO does not absorb
       offset legs. The design permits D = 70 cycles, one frame time, with all
       pairs swapping and 65-byte frames, against up to 9,720 cycles for a swap
       of half a GTC frame. Each further frame time of new frames on all ports
       needs about 10 more words ahead of the arbiter, or a wider east
       interface. A frame cut at a full packer is counted in
       ``FIFO_FULL_ABORTS``. The workload run's own phase at 2D, an offset of
       140 cycles with its mixed traffic, cuts 42 frames, and every one of
       them is delivered from the other leg.
   * - Top area
     - The first outline of 3160 x 2236 um was 7.07 mm², over the die limit. The
       outline of 3135 x 2230 um holds the partitions, but the top synthesizes to
       1.610 mm² against its budget of 0.64 mm² (see `Utilization and area`_),
       and its placement there stopped at 113.6% of its rows. Unit by unit the
       packers take 0.594 mm², the four engines 0.593 mm², the output path with
       its side FIFO 0.188 mm² and the registers 0.087 mm²
       (``runs/top_area_inventory.rst``). No single store gives the 0.4 mm² that
       the 7 mm² die needs, and the large ones carry functions that bench runs
       depend on. Three changes of the architecture were estimated, and the
       best comes to about 1.33 mm² (`Budget for the 7 mm² die`_), since the
       engines alone take more than the budget. The die is 3658.56 x 2608.20 um
       (9.54 mm²), the outline that gives the top 62% at 1.4:1.
   * - Cut frames
     - The engine drops the words of a stream whose cut waits in its queue,
       and each pair's filter covers the cycles before the cut reaches that
       queue. An abort that a full packer cannot keep is owed, and the engine
       sends it or keeps it in the stream's history entry. The conditions
       under which these rules are not proven are in `Cases left open`_. The
       owed aborts of the FIFO are bounded by the count of open frames and
       cannot be lost. A cut releases its frame and holds the
       source leg unless the other leg's copy has joined, and a hold that
       would leave both legs held lifts both (:doc:`recovery`, Ordering and
       holds). Two frames of one stream cut one after the other therefore
       leave neither leg held, and the stream's next frame is taken from the
       leg that brings it first, which may fill a history hole out of order.
       The backpressure run, with two frames of one stream cut in its
       3,000-cycle stall, loses no frame on the RTL of commit f01c62d and
       later.
   * - Top hold buffers
     - One delay cell on each address, data and enable pin of the twelve top
       SRAMs is 800 cells of 16.3 um², which is 0.013 mm² or 1.8% of the top's
       cell area at its budget. That leaves about 0.2% for the hold repair of
       the partition boundaries and the scan paths.
   * - Packer head
     - The packer holds up to 25 head bytes (bytes 0 to 24) at the decision,
       one more than the 24 of the first area estimate. The accumulator and one
       queued word cover it.

Cases left open
~~~~~~~~~~~~~~~

The design does not rule out the cases below, each under the condition given.

The pair's filter covers a cut frame's words for the cycles before its cut
reaches the engine's queue, and it keeps two frames. A pair can take a FIFO cut
and a packer cut in the same cycle, so two more cuts of the pair within that
window can evict the first frame's entry while its words still come, and those
words then pass into a packer and break the east framing.

A cut that finds no history line goes to the back of the engine's queue. If
all eight queued cuts lack a line, the queue does not move and the ring holds
the reports behind them. Nothing stops new packer cuts meanwhile, so the ring
can overflow, which the simulation flags, and the frames of the reports held in
the ring are covered only by the pair's filter. In the bench's
overload_open_frames run the engine's queue filled to eight cuts on three
engines and one ring held reports for 61 cycles, and no report was lost.

An owed abort waits as a report in the ring or in the engine's queue between
the packer's cut and the cut task's commit. Once the report is in the queue the
stream's words are dropped, but a next frame of the stream decided while the
report is still in the ring can leave east ahead of the abort. A packer's kept
abort waits for the frame's older words in the partner packer, and a FIFO cut of
those words drops it. The engine's list of owed aborts has no such guard, so if
the frame's older words in the partner packer are cut by the FIFO after the
owed report, the engine's abort is a second end of the frame. This needs the
frame's source to have moved legs, and no bench run has met it.

Three history lines per pair rest on the rate of fragment starts. A task that
writes into a free line needs a second free one, as a fill does, so tasks alone
cannot take the last free line. The pipeline model still finds a fragment start
with no free line on four streams when a port's starts are 2 or 3 cycles apart,
and whether queued GEM frames of 1 to 3 bytes bring starts that close was not
checked. A fragment start that finds no free line is dropped, which the
simulation flags (:doc:`recovery`, Model checking).

The engine keeps for each port whether a fragment is open, so that the fault
word of a fragment cut after its GEM header closes the copy. That flag is not
cleared when the port is disabled in mid-fragment. Until the port's next
fragment start, such a fault word is then taken as a continuation, and its frame
is left to the closing pass.
