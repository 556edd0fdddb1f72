Sequence recovery
=================

Each partition's words pass through one recovery engine (``ure_engine_recovery``,
instances ``u_engine_0`` to ``u_engine_3``), which serves the partition's two
pairs. The engine decides each tagged frame's sequence against the stream's
history, keeps the stream's open frame, chooses which copy supplies each byte,
and sends the bytes to the port packers. ``frag_ready`` is low in reset and in
the 256-cycle sweep that clears both history SRAMs after it. In operation it is
low only for one cycle after a closing abort that goes out ahead of a fragment
start's word (`Faults and Type-B`_).

Streams and copies
------------------

A stream is a pair and a Port-ID index. A copy is one leg's instance of a frame,
from its ``frame_start`` word to its ``frame_end`` word, possibly in several
fragments with other streams' fragments between them. Each leg carries at most
one fragment at a time, so at most two streams of a pair are in flight at once.

A stream has at most one open frame. The copy whose sequence is decided new opens
it and is its source. The other leg's copy of the same sequence joins it as a
member. A frame leaves east under ``{pair, opening leg, index}``.

History entry
-------------

Each pair's history SRAM holds one 64-bit entry per stream. The open sequence is
kept as an offset from the recovery sequence, and the recovery sequence and
history change only when a frame ends without abort. An aborted frame therefore
leaves R and the history as they were, which releases its sequence with no
restore step. An aborted jump is the exception, because its distance takes the
place of the marks while it is open (below).

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Field
     - Bits
     - Meaning
   * - valid
     - 0
     - The recovery sequence and history are valid.
   * - recovery
     - 16:1
     - Recovery sequence R, the last sequence delivered. R itself counts as marked.
   * - history
     - 31:17
     - Bit k-1 marks R-k as delivered, for k = 1 to 15. While delta is 16, the distance of the open sequence from R.
   * - pass
     - 32
     - Close mark, read against the pair's parity and the walker's position (`Faults and Type-B`_). Written 0 by the reset sweep.
   * - delta
     - 37:33
     - 0 when no frame is open. 1 to 15: the open sequence is R+delta. 16: a jump. The open sequence is R plus the history field. 17 to 31: the open sequence is R-(delta-16).
   * - count
     - 51:38
     - Delivered byte count of the open frame. With no frame open, a set bit 51 (count bit 13) marks an abort owed east under the opener. Bit 46 is then set where a further entry of the pair owes an abort on the same port, and bits 45:38 give that entry's index (`Owed aborts`_). Also with no frame open, bits 50:47 hold the age at which a copy last became undecided (`Scrub`_).
   * - copy
     - 55:52
     - State of each leg's copy, leg 0 in bits 53:52 (`Copy states`_).
   * - source
     - 56
     - Leg whose copy supplies the open frame now.
   * - opener
     - 57
     - Leg whose copy opened the open frame, used in ``pack_stream``. With an owed abort, the leg whose stream the abort ends.
   * - held
     - 59:58
     - One bit per leg: the leg's copies are taken only with sequence R+1 (`Ordering and holds`_).
   * - age
     - 63:60
     - Age ticks, counted up to the limit in use (`Scrub`_).

A sequence that is more than 15 ahead of R, or any sequence on an entry that is
not valid, opens with delta 16. R stays as it was and the history field holds
the distance. The commit sets R to the sequence with no other sequence marked.
An abort leaves R as it was and puts back the marks that the entry held when
the jump opened.

Each pair keeps those marks in nine sets of the registers below. A jump that
opens on a valid entry whose marks have at least one hole takes the set that
``kept_next`` points to. A jump on an entry without a hole needs none, since
every sequence from R-15 to R-1 is then marked and an abort sets all the marks.
Every write that leaves the entry without its jump frees the set that still names
its stream, which covers the commit and every abort (bad verdict, age limit, cut,
closing pass, 16,384 bytes, fault), as well as a ``HISTORY_CLEAR`` of the entry.
While a jump is open, other copies are classified against R with the marks that
its abort would leave.

The set under the pointer is loaded at every decision word of the pair, so that
its clock gate does not wait for the decision. The pointer therefore rests only
on a free set. After a take it moves to the next free set in turn, and while
every set holds an open jump it points to none until one is freed. A set keeps
its marks for as long as its jump is open, however many other jumps open and
end in the pair meanwhile. This matters because a late copy of a hole can be decided long
after the jump opened. Its head comes from the other leg within the leg offset,
but its sequence can come in a later GEM frame, hundreds of cycles later. A jump
that opens while all nine sets hold open jumps keeps no marks, and its abort
marks every sequence from R-15 to R-1 (`Limits`_).

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Register
     - Bits
     - Meaning
   * - ``kept_valid``
     - 1
     - The set holds the marks of an open jump.
   * - ``kept_index``
     - 8
     - Index of the jump's stream.
   * - ``kept_marks``
     - 15
     - The entry's history field before the jump opened.
   * - ``kept_next``
     - 9
     - One per pair, one-hot, or zero while every set holds an open jump. The free set that the pair's next jump with a hole takes.

Copy states
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - State
     - Meaning
   * - none
     - The leg has no copy of this stream open.
   * - member
     - The leg's copy belongs to the open frame and may supply its bytes.
   * - drop
     - The rest of the leg's copy is discarded, up to its ``frame_end``.
   * - undecided
     - The leg's copy is sent east on its own stream with no recovery: a head whose sequence is not known yet, or an untagged frame that is passed.

Decision
--------

A copy's head words are sent to the packer with ``pack_head`` and held there
until the word with ``seq_valid`` or ``untagged``. The sequence S is classified
as in the interface specification (Streams and sequence recovery), and then:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - The word that completes the sequence also ends the fragment with ``error``
     - The copy neither opens nor joins. A held head is dropped (``pack_drop``), and a new copy's leg is held as for a dropped new copy.
   * - A frame is open and S is its sequence
     - The copy joins as a member. Its head is dropped (``pack_drop``).
   * - No frame is open and S is new
     - The frame opens with this copy as source and opener. The head and the word go out (``pack_commit``).
   * - S is a duplicate or rogue
     - The copy is dropped and counted.
   * - A frame with another sequence is open, or S is new but the leg is held and S is not R+1
     - The copy is dropped unmarked, and its leg is held.
   * - The output path cut the head in the packer before the decision
     - The copy is dropped, unmarked and not held (``pack_drop``).

A decision word that covers the delivered count takes over as any later word of
a joined copy does (`Source and delivered count`_), with the delivered-byte CRC
of the source's slot, or of the partner context while the source is idle and its
slot holds no CRC of this frame. It
carries ``pack_drop`` with the lanes beyond the count. The packer drops the head
that it holds and places those bytes under the frame's stream, so the head and
the take-over need one packer word. No other ``pack_drop`` carries lanes.

Where the source's cut is already on its way and the decision word reaches past
the count, or covers it without a CRC, the copy joins as a member but its head
stays held (``pack_head``), with the slot still deciding. Each later word of the
copy is held with the head while the cut is still on its way, up to byte 43 and
not past the copy's fragment end, which keeps the head within the packer's
accumulator and queue. If the source's close comes first, the copy's next word commits the
head (``pack_commit``) and the copy supplies the frame from byte 0. Otherwise the
first word that is not held drops the head and the copy goes on as a joined
copy.

Undecided heads
~~~~~~~~~~~~~~~

A head fragment that ends before its sequence is known goes east at once
(``pack_head`` with ``pack_flush``) under its own leg's stream, and the leg's copy
becomes undecided. Its continuation words all pass under that stream. The word
that completes its sequence then decides it. If no frame is open and S is new, the
undecided copy opens the stream's frame and goes on, unless that word is cut, when
its east frame ends with ``pack_abort`` and the copy is dropped. If the open frame
has the same sequence, the copy's east frame ends with ``pack_abort`` and the copy
joins as a member, or is dropped if the word is cut. Otherwise its east frame ends
with ``pack_abort`` and the copy is dropped. An undecided head does not block the
stream, so the other leg can open a frame meanwhile. A held leg, or a leg that is
the opener of the open frame, sends no undecided head: the head is dropped and the
leg is held.

Untagged frames
~~~~~~~~~~~~~~~

An untagged copy passes only from the leg that ``UNTAGGED`` selects for the pair,
and only while no open frame of the stream was opened by that leg. It is then an
undecided copy that never decides, and it ends with ``pack_end``, or with
``pack_abort`` if its FCS is bad or it is cut. On the other leg the copy is
dropped and counted in ``UNTAGGED_DISCARDED``. A head that ended before its R-TAG
position was sent east as an undecided copy on either leg, so the word that
carries ``untagged`` ends that copy's east frame with ``pack_abort`` on a leg that
may not pass it, counts it, and the rest of the copy is dropped. An undecided copy
that reaches its ``frame_end`` without a sequence is then an untagged frame of the
selected leg, and its end word is judged by ``fcs_good`` alone. Untagged frames do
not touch the history.

Source and delivered count
--------------------------

A word of a member copy passes exactly its bytes beyond the delivered count, and
only if its first byte is at or below the count (it covers the count). The word
passes if its copy is the source, or if a delivered-byte CRC is available and the
source is not in flight on this stream or its port has a fault word on its way.
In the second case its copy becomes the source. The packers close the old
source's open word of the frame when the new source's bytes arrive, and keep the
frame's bytes in order across ports (:doc:`specification`, Top).

The source is therefore kept for its whole passing fragment, however the two
copies drift, unless its port has a fault. When both legs run nearly in step
(lanes two apart), the joined copy leads the source by less than one ingress
word, its leading bytes are not passed, and the source delivers them a cycle
later. When the source stops at its fragment end, the joined copy takes over
from the delivered count if its next word covers the count. If the joined copy
is already ahead of the count, it cannot supply the frame, and the frame waits
for the source's next fragment.

A port's fault word follows the words that the port completed before the fault,
about the partition's latency after the cause reaches the engine. A fault word
counts as on its way from the rise of LOS or LOF at the boundary, or from the
port's ``event_overflow`` strobe, until that port's fault word arrives.
The fault level alone is not enough, since a fault shorter than the partition's
latency ends before the fault word. In that time the joined copy takes over at
its first word that covers the count, so a copy that runs nearly in step loses
none of the bytes beyond the count, whatever the fault's length. The source's
words that arrive after that pass nothing.

Where fault words are on their way on both legs of the pair, only the copy
whose cut came last (``cut_last``, one bit per pair) takes over, and the other
copy takes the frame back only with its ``frame_end`` word. The source
therefore changes at most twice, and the frame leaves in full packer words.
Without this rule two copies in step would take the frame from each other on
nearly every word, and each change closes the other packer's open word.

When the source's copy is closed (its fault word, a cut or an inactive leg)
while the other copy's join is held, the source's east frame ends with
``pack_abort`` and the entry stays open with the held copy as opener and source,
so the frame goes on under that leg's stream.

When the source's fault word finds the other copy joined and between fragments,
with a CRC in the source's slot and the pair's partner context free, the other
copy becomes the source and the frame stays open. The engine saves the slot's
CRC and the delivered count in the partner context, marked with the stream's
index (``partner_saved``, ``partner_index``), and the copy's next fragment of
the stream takes them as its CRC. Its words below the count pass nothing, and
its word that covers the count passes the bytes from the count on. While the
context is saved, no other fragment start of the pair takes the partition's
partner fields.

A word of the source that starts beyond the count, or that brings the copy's
``frame_end`` without covering the count, shows that the copy can never supply
the frame, and the copy is closed on that word as a cut copy is (`Faults and
Type-B`_). With the other copy out of flight, the frame ends with ``pack_abort``
there and is released. A copy reaches this where it had already passed the count
when it became the source at the other copy's fault word, or at a close that
found it between fragments.

Delivered-byte CRC
~~~~~~~~~~~~~~~~~~

The engine keeps a CRC-32 of the delivered bytes while a copy of the stream is in
flight, in the leg slots of the in-flight table. It is seeded with all ones at the
opening copy's ``frame_start`` word and carried across a change of source while
the other copy is in flight. An undecided copy runs it over all its bytes, so
that a frame that it opens has one from its decision word on. The source's next
fragment takes the CRC from its own slot where its port's last fragment was of
the same stream. Only member copies of the open frame share it: a
refused or dropped copy of the same stream in flight on the other leg keeps its
own head CRC in its slot and never overwrites the source's. A copy that joins,
whether at its decision or as an undecided copy that turns out to carry the open
sequence, takes the CRC from the source's slot when the source is in flight, and
the partner seed otherwise. While the source waits between fragments of the
stream and its port has started no other fragment since, its slot still holds
the CRC at the delivered count. A deciding copy, or a member copy without a CRC
of its own, then takes it from there and can take over at a word that covers the
count. When no copy is in flight, the entry is written back without it.

A copy that starts a fragment while the frame is open, the source is idle and a
member, and the copy is not the source, may take the descriptor's partner fields
(the source's saved context) as its CRC when no CRC is in flight and
``partner_count`` equals the delivered count. A member copy takes them at once. A
new copy, whose head is still undecided, keeps them until its join, which shows
that both copies belong to the same frame, and takes them then if the count still
matches. The partner context is kept per pair for one copy at a time, and is
discarded when its copy's fragment ends, when the count moves or when its frame
closes. A context saved at the source's fault word (`Source and delivered
count`_) lives until the copy's next fragment of its stream starts or the frame
no longer waits for that copy. Without a valid CRC the source does not change.
The frame then waits for its source, and ends with ``pack_abort`` if the source
faults.

The verdict of a frame is the residue of the delivered-byte CRC when one is in
flight at the frame end, and the ending copy's ``fcs_good`` otherwise.

Frame end and release
---------------------

A frame ends when a passing word brings ``frame_end``. A good verdict commits the
sequence: R moves to S with the history shifted, or S's history bit is marked. A
bad verdict ends the frame with ``pack_abort``. Every ``pack_abort`` of an open
frame (bad verdict, age limit, cut, 16,384 bytes, fault, a source past the
count, a leg made inactive) releases the frame: R and the history are left as
they were, except after a jump that kept no marks (`History entry`_), every member copy is dropped, and in a Type-C
pair the source leg is held unless the other leg's copy has joined (`Ordering and
holds`_). The other leg's copy of the released sequence, if it has not started, is
then delivered whole when it arrives.

A word whose bytes reach offset 16,384 ends the frame with ``pack_abort``, counts
``OVERSIZE``, releases the frame and drops the rest of that copy. The partition
cuts such a copy on the word that holds byte 16,383 (``frag_end`` with ``error``),
and that word still passes its bytes up to the count before the abort, so the
cut is counted as oversize and not taken as a fault of the source.

Ordering and holds
~~~~~~~~~~~~~~~~~~

A held leg's copies are taken only when their sequence is R+1, which lifts the
hold. Other new copies of a held leg are dropped unmarked. A hold keeps order only
while the other leg's copy of the sequence that the held leg gave up can still
arrive, so a hold is set only where that copy may still come. In a Type-C pair a
leg becomes held when:

- a frame it supplied is released, unless the other leg's copy is a member of the
  frame, because that copy is dropped with the release and will not come again;
- it faults: on the entry of the fragment that the fault word cuts, and in the
  closing pass on every entry that is valid or where the leg had a copy;
- one of its new copies is dropped unmarked, or one of its undecided heads is dropped.

A hold that would leave both legs of a stream held lifts both instead. Let leg A
be held for a sequence a that it gave up, so that its next copies carry
sequences above a, and leg B for a sequence b. A's hold keeps order only if B's
copy of a can still come, which needs B to be at or below a, and B has passed b,
so b < a. B's hold likewise needs a < b. At most one of the two holds therefore
waits for a copy that can still come, and with both legs held and R+1 gone on
both, the stream would take nothing until the recovery timeout. The engine does
not keep a and b, so it cannot tell which hold is the useful one, and it lifts
both. Order is then given up for that stream as after a lift by a fault (`Limits`_).

A hold is lifted when the other leg faults (by that leg's fault word on its own
entry, and by its closing pass everywhere), when a hold of the other leg would
leave both held, or when the recovery timeout invalidates the entry. A fault
therefore does not hold its leg on an entry that is not valid and where it had
no copy: such a stream has no sequence to keep order against, and a hold there
would refuse the leg's first frames of the stream until the recovery timeout.
Type-B pairs have no holds, because the other leg is never taken.

Without holds, a leg that lost or was refused a frame could deliver a later one
first, and the other leg's copy of the missing frame would then be taken as a
history hole (for example 103, 100, 101, 102). The holds keep sequence order while
no hold has been lifted by a fault or by the two-hold rule. After a lift, a hole
may still be filled out of order, as IEEE 802.1CB vector recovery does.

A copy that a leg loses without a fault, for example in a burst dropped after an
uncorrectable header, sets no hold, because the engine never sees it. When the
other leg runs behind, the leading leg's next frame (R+2) is delivered, and the
lagging leg's copy of the lost frame, which is R-1 and unmarked, is then new and
delivered after it (for example sequence 1259 after 1260), as IEEE 802.1CB
vector recovery also takes it.

For example, the bench's backpressure run cuts two frames of one stream in the
output path during a long ``pbm_ready`` stall. Under the earlier rule each cut
held its source leg, both legs ended up held with R+1 gone on both, and every
later frame of the stream was dropped until the recovery timeout. Under the rule
above no stream is left with both legs held, and the stream's next frame is delivered.
The run does not show which of the two parts of the rule applied.

These rules are settled as follows. The history rule stays as the interface
specification gives it: an unmarked sequence from R-15 to R is new, as in IEEE
802.1CB, so a hole is filled when a copy of it arrives. Frames of one stream leave
in sequence order, except after a hold has been lifted by the other leg's fault, by
the two-hold rule or by the recovery timeout. The lift rule stays as above, and
holds apply to Type-C pairs only.

Faults and Type-B
-----------------

A fault word asks for a closing pass of its leg over every entry of the pair, and
so does a write of ``PAIR_MODE`` or ``ACTIVE_LEG`` that makes the leg inactive.
A LOS or LOF gets no fault word when its port is disabled as it rises (every
port is disabled after a line reset), or is disabled before the word leaves the
partition. The engine keeps a copy of
``cfg_port_enable`` registered as the partition registers it, and such a fault
asks for the pass at once and is taken from its level.
The fault word itself closes the fragment that it cut: if that copy was the
source, the frame continues from the other copy when it is in flight and the
source's slot holds a CRC, which the other copy's slot takes with the fault word,
or waits for the other copy's next fragment when that
copy is joined and between fragments (`Source and delivered count`_), and
otherwise ends with ``pack_abort`` and is released.
The other copy then supplies the frame from its next word that covers the count,
or ends it as in `Source and delivered count`_. A head still held in the packer
is dropped with ``pack_drop``. The closing pass ends each undecided copy of
the leg with ``pack_abort``, ends and releases each frame whose source is that
leg, sets the leg's copies to none, holds the leg as above and lifts the other
leg's hold.

A fragment cut after its GEM header and before its first payload byte has sent
no word, so its fault word (``frag_end`` and ``error``, without ``frag_start``)
is the first word of the fragment that the engine sees. The engine keeps for
each port whether a fragment is open (``fragment_open``), and reads the pair's
SRAM for every fault word with ``frag_end``. A fault word with ``frag_end`` on a
port with no fragment open is looked up as a fragment start. It finds or takes
the stream's line, takes the port's slot and releases it, and closes the copy as
above, so the frame goes on from the other leg's copy or ends with one
``pack_abort``. It takes no partner context and makes no inline close of the
closing pass, which reaches the entry later.

The engine also keeps for each port the index of the stream whose frame the
port's last fragment left open between fragments (``left_open``). It is set by a
fragment end without ``frame_end`` or ``error``, and cleared by the port's next
fragment start or fault word. It is also cleared when that frame or the leg's
copy ends in another way: by a task (release, age limit, recovery timeout, cut
of the leg's copy, or the closing pass for the leg) or by a word of the other leg
that ends the frame or closes the leg there. A fault word between
fragments on a port with such an index is looked up there as the fault word of a
cut fragment, so the frame goes on from the other copy or ends with
``pack_abort`` on the fault word. The stream's next fragment start on that leg
then finds no frame of the leg to end, and its copy is taken as usual. A frame
that an earlier fragment of the leg left open is ended by the closing pass, at
the walker's visit or at the stream's next fragment start on that leg, as below.

A closing request joins the scrub pass at once, whether a pass is running or
not. The pair's parity flips, and the pass goes on for a whole round of 512
visits from where it joined, which is 256 visits of the pair's own entries. The
pair counts these visits, so that its round ends on its own count. Each entry
that the round visits and that does not hold the parity in its ``pass`` field is
closed for the leg and takes the parity. At the end of the round every entry of
the pair holds the parity.

A second request for the leg that the round is closing, from a second fault or
from the write of an automatic switch after the fault word, flips the parity again
and starts a new round of 256 visits from where the walker stands. Behind the
walker every entry holds the old parity, and the new round closes it again. Ahead
of the walker, up to the end of the old round (``again_left``), an entry that the
old round had still to close now holds the new parity, and one that a fragment
start has closed holds the old one. Both tests read the parity inverted there:
the walker closes an entry that holds the new parity and marks every entry it
visits, and a fragment start closes such an entry and marks it with the old
parity. An entry ahead that a fragment start closed between the two faults
therefore looks closed, and the walker leaves it. Where the leg still has a frame
or an undecided copy there from before its second fault, the leg's next frame
start on that stream closes the leg first and leaves the mark as it is. A legal
frame start never finds a frame of its own leg open, so this closes nothing that
the leg opened after the fault. The rule holds until the round ends
(``close_twice``). A further request for the same leg before ``again_left`` has
run out is taken into the running round.

A request for the pair's other leg while the round runs starts that leg's own
round at once. The parity flips again, the second leg's round counts 256 visits
from where the walker stands, and the rest of the first leg's round closes both
legs. In that part, an entry ahead of the walker still holds the parity only if
nothing has closed it since the first fault, because the two flips give back the
value that it held then. The walker closes such an entry for both legs, the first
leg first, and marks it. An entry ahead that holds the other value was closed at
a fragment start, and the walker only marks it. Behind the walker every entry is
closed for the first leg, and one that does not hold the parity is closed for the
second leg alone. Once the first leg's visits are done, the round closes the
second leg alone up to its end. Each entry is so closed once for each faulted leg
after that leg's fault, by the walker or at a fragment start, and the pass never
closes a copy that a leg opened after its own fault, whatever the other leg's
round is doing. Requests of both legs in the same cycle flip the parity twice and
start a round that closes both legs on all 256 entries. Where a round that a
second fault of the first leg restarted has ``again_left`` visits left, the parity
is read inverted there as above, for both legs. A request of either leg while
both legs close is taken into the running round.

A fragment start on an entry that the round has not closed yet closes it first
and marks it, so that the walker leaves it alone later. The mark is the parity,
or the other value ahead of the walker while both legs close. The copy always
closes its own leg where the round closes it. If that close has to end a frame or
an undecided copy, the abort goes out first and the new copy's word waits in the
spill queue (`Pipeline`_). ``frag_ready`` is low for the cycle after each such
abort, so that a cycle without a word comes under load. The word then offered at
the boundary register is still taken, and the gap reaches the update stage six
cycles after the abort. No such fragment start loses its copy, however closely
they follow each other on the engine's four ports. The fragment start closes the
other leg only where that leg needs no abort, which lifts its own hold before its
decision, and otherwise it leaves the entry to the walker. A walker's visit sends
at most one abort. Where both legs need one, the first leg's copy is ended and the
second leg's copy is left for the age limit.

Each pair keeps the round's state below. The walker's index for the pair is
taken from the scrub pointer of the next visit to finish, and an entry is ahead of
the walker when its index lies less than ``both_left`` entries beyond it, modulo
256.

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Register
     - Bits
     - Meaning
   * - ``pass_parity``
     - 1
     - The pair's parity.
   * - ``pass_close_leg``
     - 1
     - The leg that the round closes, the first leg while both legs close.
   * - ``close_left``
     - 9
     - Visits of the pair's entries left in the round, 0 when no leg is closing.
   * - ``both_left``
     - 9
     - Visits left in which the round closes both legs.
   * - ``again_left``
     - 9
     - Visits left in which the parity is read inverted, after a second request for the round's leg.
   * - ``close_twice``
     - 1
     - The round was restarted by a second request for its leg.

For example, the bench's fault_restart run faults all four ports of partition 0
in one cycle, and 20 cycles later each port starts a frame of a new stream whose
rest comes 2,000 cycles later. Both legs of each pair request in the same cycle,
and each new frame's first fragment closes its entry for both legs before it
opens. Under the earlier rule the second leg's round began about 560 cycles later
with a new parity, took leg 1's new entries for ones that it had still to close,
and ended the frames that leg 1 had opened, so two frames were lost.

In a Type-B pair the inactive leg's words are discarded. With automatic switching
on, the engine writes ``ACTIVE_LEG`` (``active_leg_write``) when the fault word of
a LOS or LOF on the active leg arrives, or later while that fault lasts, if the
other leg has no fault, so the words that the old leg completed before its fault
are taken first. A fault without a fault word switches the pair as soon as it is
taken. Each such write of a pair counts one in ``TYPEB_SWITCHES``. The
old leg's frames end through its closing pass, and the new leg is taken from its
next ``frame_start``. A copy in flight on a leg that becomes inactive is closed at
its next word as a cut copy is, without moving its frame to the other leg.

Cuts from the output path
-------------------------

A cut from the output path (``cut_valid``) releases the frame of ``cut_stream``
like an abort, without a packer word, because the output path has already ended
it east. An undecided copy of the cut leg is dropped. A cut that finds the leg's
copy still deciding its head marks the slot, and the head is dropped at its
decision, because the packer has dropped the held head with the cut. Cuts wait
in a queue of eight and run in the task lane (`Pipeline`_), ahead of the other
tasks. The most that the bench's workload and backpressure runs put in the queue
at once is three, counting the cuts in the lane.

While a stream's cut waits in the queue, the engine drops every word and every
task abort but an owed one that it would send to the packers on the cut leg's
east stream. The queue's entries, and the ones written in that cycle, are
compared with the word in the lookup stage, and the drop is made as the word is
registered for the packer. A frame whose first word comes while its stream's cut waits is
therefore dropped whole, and it is not counted in ``FIFO_FULL_ABORTS``.

A cut whose stream is in no line, or that would write into a free line while no
second line is free, cannot be applied in that cycle. It leaves the lane and is
written again at the back of the queue one cycle later, so it stays in the
queue until it is applied, and no task waits behind it. The order of cuts in
the queue is therefore the order of arrival only until one of them goes to the
back.

A cut applied in the write of a word update on its line (`Pipeline`_) applies
to a frame that an undecided copy's decision opens in that update, because that
copy's words are already east. It leaves alone a frame that the update ended and
one that a held head's commit opened.

The top's cut ring passes a report on only while the engine's queue has room
for it after the report already on its way (``cut_ready``, the count of queued
cuts plus an arriving report below eight), and holds its reports otherwise, so
no report is lost while the queue is full.

Owed aborts
~~~~~~~~~~~

A packer keeps one abort of a cut frame that has no word left in it. When a
frame's end finds the packer full while it keeps another stream's abort, the
packer cannot keep the second abort, and the report of that cut carries it as
owed (``cut_owed``, bit 10 of the ring's 11-bit entries). The cut task sends
the abort at once, as a word without bytes under the cut leg's stream, if that
port's packer has a free kept abort and no word for the port is in the engine's
output register. Otherwise it parks the abort in the stream's history entry
(`History entry`_).

The entries that owe an abort on one port form a list. The engine keeps the
first entry of each port's list in a register (four 9-bit heads, one a port,
each a valid bit and an index), and each entry links the next in its count
field. A parked abort becomes the first entry of its port's list. An owed-abort
task pops the first entry of a port's list when that port's packer has a free
kept abort and no word for the port is in the engine's output register, sends
the abort as a word without bytes (``pack_owed``) and clears the entry's mark.
The lane issues a pop after the cuts and before clears and scrubs, and not while
another pop or a cut that carries an owed abort is in the lane, since either may
change the list's head.

An entry that holds an open frame or an abort owed under the other leg cannot
park one, so the cut task sends the abort anyway. A packer that refuses an owed
abort reports it again as an owed cut, which is not counted a second time in
``FIFO_FULL_ABORTS``. An owed abort passes the pair's filter, which still holds
its frame's stream. A cut or pop that carries an owed abort is not merged into a
word update of its line, and cancels in that cycle instead.

An entry that owes an abort takes no new frame until the abort has gone. A new
copy of the leg under which the abort is owed is dropped at its first word,
unmarked and without a hold. A new copy of the other leg is dropped as one that
meets another open frame (`Decision`_). Neither is counted in
``FIFO_FULL_ABORTS``.

Scrub
-----

The scrub walker visits the 512 entries of both SRAMs one per task slot, the
pairs in turn, so that visit p of a lap is of pair p mod 2 and index p/2. An age
tick requests an ageing round of 512 visits. The round begins only with the
walker at the start of its lap (visit 0), so every ageing round visits the
entries in the same order, and an idle walker that stands elsewhere first walks
there without ageing. The round also waits for a guard counter, which is loaded
with ``AGE_TICK`` at the last visit of the previous ageing round and at a write
of ``AGE_TICK``, and counts down once a cycle until it is below 512. Ticks that
come before the round begins merge into one request. A round added by a closing
request does not age, and an ageing round that a closing request joins ages only
its own 512 visits.

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Register
     - Bits
     - Meaning
   * - ``age_request``
     - 1
     - A tick has come since the last ageing round began.
   * - ``age_wait``
     - 24
     - Guard counter. An ageing round may begin while it is below 512.
   * - ``age_left``
     - 10
     - Ageing visits left in the running round.

The task lane finishes at most one visit a cycle. Visit p of an ageing round
therefore comes at least 511 - p cycles before that round's last visit, and the
next round's visit p at least p cycles after its first visit, which comes at
least ``AGE_TICK`` - 510 cycles after that last visit. Two ageing visits of an
entry are thus more than ``AGE_TICK`` cycles apart, whatever stalls or closing
rounds come between them.

An entry with a frame open or an undecided copy counts its age against
``AGE_LIMIT[3:0]``. The first visit after the age is cleared can come at once,
so the entry is ended at the first visit that finds its age already at the limit, which is visit ``AGE_LIMIT[3:0]`` + 1. Its frame then
ends with ``pack_abort`` and is released, or its undecided copy ends with
``pack_abort``, and ``AGE_EXPIRED`` counts it.

A visit's abort, at the age limit or in a closing round, goes only to a port
whose packer has an empty queue and no word for it in the engine's output
register. Otherwise the visit cancels and is issued again. Visits come one a
cycle, the pairs in turn, and a packer's queue of two leaves at most one word
every other cycle, so the aborts of nearby entries would otherwise fill it and
cut a frame in flight on that port.

An entry with no frame open counts its age as the IEEE 802.1CB recovery timeout,
also while a dropped or undecided copy is in flight. The scrub clears its valid
bit and its holds at the first visit that finds the age at ``AGE_LIMIT[11:8]``,
and its copy states too where no copy is undecided. The age is cleared when a
sequence opens a frame and at each frame end, with or without abort, so only a
frame restarts the timeout. A copy that becomes undecided with no frame open
keeps the age of that moment in count bits 12:9, and its own age is the
difference, taken modulo 16, since the age runs on past 15 while the copy
waits. A second undecided copy restarts that difference for both. With a frame
open, an undecided copy ages with the frame.

A frame is therefore ended no sooner than ``AGE_LIMIT[3:0]`` ticks after its age
was cleared, and a history is made not valid no sooner than ``AGE_LIMIT[11:8]``
ticks after its last frame ended. Both are lower bounds only. Ageing can lag its
ticks, since a round waits for the walker's return to the start of its lap and
for the guard, and takes longer than 512 cycles where closing rounds or a load
of fragment starts and write-backs take task slots, or where a visit's abort
waits for its packer. A frame can then stay open longer than its limit.

``HISTORY_CLEAR`` runs in the task lane too. It clears valid and holds but not
the open frame, and a decision on the stream in the same cycle is applied first.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Work
   * - input
     - A ``frag_start`` word, or a fault word with ``frag_end`` or on a port whose last fragment left a frame open, reads its pair's SRAM straight from ``frag_*``. Otherwise the pair's SRAM writes back a line, or a task reads its entry. The word and the task are registered.
   * - read
     - The SRAM's read data is registered beside the macro at the end of this cycle, with nothing after it. The word's and the task's indexes are compared with the pair's lines, and a continuation's slot is read, for the next stage.
   * - lookup
     - Finds the stream's line, or loads a free line from the read data. A fragment start, or a fault word on a port with no fragment open that closes a fragment, takes its slot. Compares the stream with the cuts waiting in the queue. Classifies the sequence twice: against the entry as seen, with the marks that an abort would leave while a jump is open, and against the entry after a commit of its open frame. Works out the lanes beyond the count, as seen and as the previous word leaves it, the CRC value that a frame-end word needs on entry (run back from the residue over its lanes), the partner seed and the inline close.
   * - update
     - Reads the entry from its line, which holds every earlier update. If the previous update or a task in the previous cycle was on the same line, takes the classification and lanes that match it. Decides, writes the line and the slots, and registers the packer word, dropped while the stream's cut waits, and the event strobes.

A word reaches ``pack_*`` four cycles after ``frag_*``. The lookup stage cannot see
the update of the same cycle, so it records whether that update is on its line,
and the update stage, which knows what that update did (a commit, an opening or a
count change), picks the matching view. The other leg's copy in
the next cycle therefore sees the decision without a second classification in
the update stage. The lanes, the coverage of the count, the frame-end CRC value
and the match with the open sequence depend only on whether that update opened a
frame or passed bytes, which is known early enough, so they are picked as they
are registered and only one of each is kept.

A fragment start whose close sends an abort (`Faults and Type-B`_) needs two
words in one cycle. With the spill queue empty, the abort goes to ``pack_*`` and
the start's own word is placed in the queue. While the queue holds words, its
head goes to ``pack_*`` in every cycle, and each word of the update stage joins
the tail, with the abort of its close ahead of it where it has one. Words keep
their order, and the queue shrinks in each cycle in which the update sends
nothing. A cut that reaches the cut queue while words or aborts of its stream
wait in the spill queue drops them, as it drops the word in the update stage.

The spill queue has three entries, each with a word and a flag for the abort
that goes out ahead of it. Each closing abort adds one word to the engine's
output, and the gap that it asks for reaches the update stage six cycles later,
so the words and aborts waiting at the end of a cycle are no more than the
closing aborts among the update stage's last six cycles. With n entries waiting,
the oldest was loaded at least n-1 cycles earlier and the aborts of the entries
after it still wait, so at least n of those closing aborts fall in the at most
7-n cycles up to the oldest entry's, which gives n ≤ 3. The simulation flags a
load into a full queue.

Cuts, owed-abort pops, history clears and scrub visits are tasks, which run in a
lane of their own beside the words, so that none of them waits for a cycle
without a word. The lane issues them in that order of priority. A task reads its
pair's SRAM in any cycle that no fragment start or write-back of that pair
takes, and two cycles later updates its entry. If the entry is in a line, the
task updates the line. A cut or clear on the line that the word update writes in
the same cycle is applied after that update, in the same write, and a cut there
leaves alone a frame that this update ended or that a held head's commit opened
(`Cuts from the output path`_). A scrub visit that only ages, closes without an
abort or marks the entry is patched into that write the same way, and keeps an
age that the update has just cleared. If the entry is not in a line, a task that
changes it loads a free line from the read data and leaves the write to the
write-back. A task that writes into a free line, loaded or hit, takes that line
as a fill does, so it does so only while another line stays free for a fragment
start.

A task cancels itself, and the task behind it, when it needs an abort word in a
cycle in which the word update sends one, sends a closing abort or the spill
queue holds a word, when a scrub visit on the word's line cannot be patched,
when a scrub visit's abort finds its packer busy (`Scrub`_), when an owed abort
meets a word update of its line or a pop finds its packer without room, or when
no second free line is left. The lane then issues again from the first task
that has not finished, one cycle later. A cut that cannot go on cancels no task
behind it, and goes to the back of the queue instead (`Cuts from the output path`_).
The word lookup in the cycle of a task's update records whether the task was on
its line and whether it invalidated or released the entry or closed it for a
fault, and the update stage then takes the view of an entry that is not valid,
seeds no partner CRC, or leaves the inline close out.

Each pair has three entry lines in flops, shared by both legs, the tasks and the
write-back. A fragment start finds its stream's line or takes a free one, and
both legs of a stream use the same line. A task and a word never load a line of
the same pair in one cycle, since each needs the SRAM read two cycles before. A line is written back when no slot refers to it, in a
cycle without a read of that pair, and then stays as a clean copy until it is
taken again, which covers a read issued before the write. A line is free when it
is clean, no slot refers to it and the update stage is not on it. The per-leg
slots keep only the line number, the head state and the running CRC. Each line,
each slot's CRC, each pair's partner context and each entry of the cut queue loads
through a clock gate of its own (``ure_clock_gate``) in place of a load multiplexer, and
``test_mode`` holds the gates open.

The frame-end verdict compares the CRC input with the value from the lookup
stage, so the update does not wait for the CRC. Both outcomes of a frame end are
built, and the verdict picks one as the last step before the line register.

Synthesis of one engine alone (slow corner, 1.08 V, 125 °C, 0.19 ns setup
uncertainty, 5% derate, technology LEF, without the two SRAMs):

.. list-table::
   :header-rows: 1

   * - Design
     - Cells
     - Registers
     - Area (mm²)
     - Slack at 6.43 ns
   * - Slots with entry copies, write-back buffers
     - 10,934
     - 1,671
     - 0.173
     - -3.29 ns
   * - Entry lines, split decide
     - 9,105
     - 1,473
     - 0.148
     - met; also met at a 5.93 ns period (0.153 mm²)
   * - Task lane beside the words, cut queue of eight
     - 11,327
     - 1,582
     - 0.173
     - met; at a 5.93 ns period missed by 0.001 ns (0.177 mm²)
   * - The same RTL (commit 2c4dbe5), run as below
     - 11,023
     - 1,582
     - 0.169
     - met by 0.02 ns; at 5.93 ns met by 0.00 ns (0.172 mm²)
   * - Clock gates on the lines, slot CRCs, partner contexts and cut queue, one lookup view where the choice is known (commit a6b6fd6)
     - 9,484
     - 1,537
     - 0.153
     - met by 0.05 ns; at 5.93 ns met by 0.04 ns (0.155 mm²)
   * - Holds set only where the other copy can come, two-hold rule (commit f01c62d)
     - 9,463
     - 1,537
     - 0.153 (153,193 µm², 80 µm² more)
     - met by 0.03 ns
   * - The same RTL (commit ef15e31), run again
     - 9,342
     - 1,537
     - 0.151 (150,865 µm²)
     - met by 0.005 ns
   * - Two-leg closing round
     - 10,041
     - 1,574
     - 0.159 (159,154 µm², 8,289 µm² more)
     - met by 0.02 ns

Synthesis aims at the clock it is given, so the margin was found by synthesizing
at 5.93 ns. The cell counts include the two SRAMs and the areas do not. The task
lane costs 0.025 mm²: the lane's registers and the cut queue (109 registers), the
task update with its line port, and the merge of cuts, clears and scrub visits
into the word update, which sits on the update stage's critical path and makes
synthesis size it up.

The last five rows come from ``tools/synth.tcl`` with the engine as its top, the
slow Liberty of the cells and of the 256x64 SRAM, 4 threads, and a clock of
6.43 ns on ``clk`` with 1.0 ns of input and output delay on every port and
``scan_en`` and ``test_mode`` at 0. Their slack is the layout estimate that
synthesis reports for the clock. Its path report, which times wires from the
area alone, shows -0.33 ns before, on the scrub pointer, and -0.37 ns after, on
the CRC into the slots. The top synthesized with each engine (the flow's
``synth`` stage, 4 threads, with the partition's abstract of the last partition
layout) gives 1.469 mm² and 1.412 mm² of cells outside its macros, and meets
6.43 ns by 0.11 ns and 0.09 ns.

The hold rule of commit f01c62d adds 80 µm² and leaves 0.03 ns of the estimate's
margin, against 0.05 ns for the engine of commit c416855 in the same run. Its path
report shows -0.47 ns, on the scrub lane's issue register, against -0.37 ns. This
is within the spread of synthesis itself: two rewrites of the same two-hold
function gave 153,128 µm² (met by 0.004 ns) and 154,306 µm² (met by 0.06 ns). The
top was not synthesized again with this engine.

The two-leg closing round adds 37 registers: the two pairs' counts of the round's
visits and of its two-leg part (36), less the two closing flags that the counts
replace, and three more stage registers for the legs that an inline close takes and its
mark. Most of the logic it adds is the second close of an entry, in the walker's
update and in the word's inline close, and the compare of a fragment start's index
with the walker's. Its latest path ends on the two-leg count. The top was not
synthesized again with this engine.

The area of commit a6b6fd6 by register group is below, against commit 2c4dbe5.
A group's area is its registers and clock gates, and the logic whose outputs
reach only its registers; logic shared by several groups is split evenly among
them. The forward CRC unit (0.008 mm², found by synthesizing without it) counts
mostly with the slots, and the CRC run back from the residue (0.002 mm²) with the
stage registers.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Before (µm²)
     - After (µm²)
   * - Entry lines: entries, indexes, valid and dirty bits
     - 444
     - 51,600
     - 47,200
   * - Stage registers: words of stages 1 to 3, line compares, lookup views, lanes, frame-end CRC value
     - 392, now 347
     - 36,400
     - 33,100
   * - Slots and their CRCs
     - 152
     - 25,900
     - 21,100
   * - Partner fields in stages 1 and 2, partner contexts
     - 193
     - 15,200
     - 13,300
   * - Packer word and counter events
     - 73
     - 8,100
     - 7,600
   * - Cut queue
     - 92
     - 7,900
     - 6,500
   * - SRAM read registers
     - 128
     - 6,300
     - 6,300
   * - Scrub and closing passes
     - 58
     - 5,800
     - 5,700
   * - SRAM ports: write-back data and addresses
     - 0
     - 5,300
     - 5,400
   * - Task lane
     - 37
     - 5,400
     - 5,900
   * - Reset sweep and Type-B switch
     - 13
     - 900
     - 900
   * - Total
     - 1,582, now 1,537
     - 168,800
     - 153,100

The gates remove the load multiplexer of 684 register bits. The slots' gates
alone saved 0.005 mm², because they also let synthesis drop the hold path that
was folded into the CRC's multiplexers. The other cuts keep one copy where the
lookup stage held two views and the choice between them is known as they are
registered. Every change keeps the engine's words equal
cycle by cycle, so the protocol that the models check is unchanged.

These did not reduce the area:

- The history entry has no spare bit (64 of 64 are used), so no register moved
  into it.
- The kit has no flop without a reset. A register without one is the same
  ``sg13g2_dfrbpq_1`` (49 µm²) with its reset tied off, so the resets stay.
- Each leg of a pair can carry a frame or head of another stream at once, so the
  four slot CRCs are all needed. The member copies of one frame already share
  one value.
- The word reaches ``pack_*`` four cycles after ``frag_*``, and the SRAM gives its
  read data 5.2 ns after the clock, so the data needs its four registers (stages
  1 to 3 and ``pack_data``) and each pair its read register.
- The comparators are as wide as the values they compare (sequences modulo
  2^16, 14-bit counts, 8-bit indexes).
- A CRC unit that folds the register into the data and runs one fixed four-byte
  map is 0.0004 mm² smaller in the engine but larger on its own, and was not kept.

These would reduce it further but change what the engine does, and were
measured only:

- Two lines per pair save 0.018 mm², but the workload run then finds no free
  line for a fragment start, as the pipeline model predicts (`Model checking`_).
- A cut queue of four saves 0.002 to 0.004 mm², but the top's cut ring can pass
  five reports in consecutive cycles, so reports would wait in the ring more
  often, where only the pair's filter covers their frames.
- One SRAM read register for both pairs saves 0.003 mm², but a task could then
  read only in a cycle without a fragment start of either pair.

The area stays above the budget (`Limits`_). The entry lines take 0.047 mm², and
the stage, read and packer registers, which the latency fixes, about as much
with their logic, so reaching 0.085 mm² needs another organization of the entry
state, such as fewer lines beside a write-back buffer with fewer ports, with the
pipeline model run again.

Model checking
--------------

The protocol was checked in two Murphi models before the engine's logic was
written, and both were brought up to the engine as built, the task lane included.
``make -C model model`` runs four checks, about twelve minutes on four threads.
The figures of ``recovery_messages`` are from its run on commit f01c62d, and the
closing-pass model was added with the two-leg round. The pipeline model now has
the rule that a task which writes into a free line that it hits takes the line
as a fill does, and needs a second free line. Its two checks were built by the
model's make targets and each run on four threads with a limit of 600 s.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Model
     - Scope
     - Result
   * - ``recovery_messages``
     - One stream, two legs, four frames of four bytes with the sequence in byte 2, history of 3, any split into fragments, one fault, one corrupted byte, two cuts from the output path (of the open frame, an undecided copy or a deciding head), any interleaving of the legs.
     - No error, 21,195,366 states, 100 s.
   * - ``engine_pipeline``
     - One pair, three streams, three lines, the SRAM read at the input, the read-ahead line compare and slot, the lookup with allocation, the update on the line, write-back of unreferenced lines, fragment starts of a port at least 2 cycles apart, no task.
     - No error, 7,003,884 states, 294 s.
   * - ``engine_pipeline_tasks``
     - As above on two streams and two lines, with a task of any entry issued in any cycle that no fragment start or write-back takes, its compare a cycle ahead, its update in its line merged after the word update of the same line, or in a free line, hit or loaded, while another stays free, and its cancel; made from the same file.
     - No error, 4,875,687 states, 235 s.
   * - ``closing_pass``
     - One pair's closing rounds over three entries, at the level of entries: the walker, which also moves with no round running, the marks, a fragment start of either leg on any entry, with a copy that needs an abort or not, the end of any copy, and two faults of either leg at any time.
     - No error, 6,195,873 states, 59 s. With three faults, run by hand: no error, 67,882,461 states, 654 s.

The message model checks ownership (an open frame's source is a member copy; an
east stream is open exactly while its frame is), data (every delivered byte is the
sent frame's byte at its offset, and a frame ending without abort is whole and
uncorrupted), no duplicate, sequence order while order has not been given up, no good frame
lost other than a cut one while no leg faults, no byte is corrupted and order has
not been given up, that both legs of the stream are never held, and that no state
is stuck. Order counts as given up where a fault lifts a hold or holds nothing on
a stream that is not valid, where the two-hold rule lifts both holds, and where a
cut drops a head or an undecided copy (`Ordering and holds`_, `Limits`_). The
model therefore checks that the release rule for a joined copy keeps order, and
that the two-hold rule leaves no stream stuck, but not the order after a lift. With the
two-hold rule taken out, the model fails the never-both-held check after 784
states, and without that check the no-loss check after 7,513,545 states, on two
cuts that leave both legs held and drop the later frames, as in the backpressure
run. The
pipeline model checks that the update stage and every task always find the newest
entry, that the lookup sees the newest entry except for the writes of the update
stage and of a task in the same cycle and flags exactly those, that the
read-ahead compares of words and tasks agree with the lines, that a task and a
word never load a line in one cycle, that a stream never has two lines, and that
a fragment start always finds a line.

The closing-pass model checks that the pass never closes a copy that its leg
opened after its latest fault, that a fragment start never meets a stale copy of
its own leg, and that at the end of a round no stale copy is left and every entry
holds the parity. The copies that the limits leave (`Limits`_) are flagged where
the rule leaves them and are exempt: a stale copy at a second fault of the
round's own leg or on an entry ahead that was closed before the second fault, the
second abort of a visit, and a copy opened where the other leg needed an abort.
With the mark ahead of the walker set to the parity, as a single-leg round marks,
the model fails after 528 states: leg 1 faults, leg 0 faults, leg 0 opens a copy
on an entry ahead of the walker, and the walker closes it. The holds, the frames
and the pipeline are left out, since the other two models cover them.

With three streams and no task every stream fits a line, so the line count is
not tested by the ``engine_pipeline`` check, and with two streams and two lines
neither is it, since a task takes a line only while two are free. Runs outside
the committed configuration, on four streams without tasks, found a fragment
start with no free line with two lines, or with three lines and starts of a
port 2 or 3 cycles apart (counterexamples, in about 1 s). With three lines and
starts 4 cycles apart no error was found before a 280 s time-out. That run is
not a proof, and no run of this kind covers tasks together with three lines, so
the line count rests on the rate of fragment starts (`Limits`_).

The models leave out sequence wrap, jumps of more than 15, the recovery timeout
and age limit, Type-B, untagged frames and oversize frames, cuts in the pipeline
model, a cut report that arrives after its frame has ended, and more than one
stream in the message model. The pipeline model checks where a task's update
lands, not what it does to the entry, and its tasks cancel only for want of a free
line. A cancelled task issues again in the lane's order, where the engine sends a
cut to the back of its queue, and owed aborts are not modelled. Nor are the
take-over from a source whose fault word is on its way, the held join, the
close of a source that has run past the delivered count, each port's record of
the frame that its last fragment left open, the spill queue, the scrub's
wait for an empty packer queue, or a fault taken from its level on a disabled
port. The Murphi clean-leg property (``CHECK_CLEAN_LEG``) is off, because it
fails (`Limits`_).

Decisions that the models forced
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Counterexample
     - Decision
   * - An undecided head continued from its own leg took a CRC seeded from the other leg and passed its own corrupted byte 0.
     - Only a copy that is not the source takes the partner seed.
   * - A leg faulted before its frame was decided, recovered two frames later, and its newer frame was delivered before the other leg's older one.
     - A fault holds the leg on every entry, valid or not.
   * - A newer copy refused while another frame was open let its leg overtake.
     - A refused new copy or a dropped undecided head holds its leg.
   * - A joining copy took over with no CRC and the frame was aborted, losing a good frame.
     - Without a valid CRC the source does not change, and the frame waits for it.
   * - A partner context latched for the previous frame matched the delivered count of the next one by chance and seeded a wrong CRC.
     - The partner context is qualified when latched and discarded when its frame closes.
   * - A stale undecided head of the lagging leg blocked the leading leg's next frame, which was then lost to a fault of the lagging leg.
     - Undecided heads are per leg and do not block the stream.
   * - A source leg's fault with the other copy in flight and a CRC left the frame with a faulted source.
     - The source moves to the other copy at the fault.
   * - A copy of an older frame started a fragment while the newer frame's source was idle, took the source's context as the frame's CRC because the counts matched by chance, and a good frame was aborted.
     - A copy takes the partner seed at a fragment start only as a member of the open frame; a new copy takes it at its join.
   * - A first frame on a stream that was not valid was released, which held its leg, and the leg's fault then cleared that hold, so that its later frame went ahead of the other leg's copy of the first.
     - A fault adds its hold to one that the leg has already.
   * - Two cuts released frames of both legs, each holding its source leg, and with R+1 gone on both legs every later frame was lost.
     - A release does not hold its source when the other leg's copy has joined, and a hold that would leave both legs held lifts both.
   * - A cut of a leg's undecided head held nothing, and the leg's next frame went ahead of the other leg's copy of the cut one.
     - Listed in `Limits`_; the model counts such a cut as giving up order.
   * - Leg 1 faulted, then leg 0, and leg 0 opened a copy on an entry ahead of the walker that its fragment start had closed and marked with the parity; the walker then closed that copy.
     - Ahead of the walker, while both legs close, a fragment start marks the entry with the other value.

Limits
------

These are known weaknesses of the protocol and of the engine as built.

- The source's fault word keeps the delivered-byte CRC for a joined copy between fragments only where the source's slot holds one and the pair's partner context is free, since the partition invalidates the faulted port's context. Otherwise the frame ends with ``pack_abort``, as does a frame that an earlier fragment of the source left open, which the closing pass ends, so a good copy is lost.
- A frame that changed source and then had no copy in flight is seeded from the new partner's own context at the next change of source. Corruption in bytes delivered from the other copy before that time is not caught.
- The partner seed is taken when a member copy starts a fragment or a new copy joins. A copy whose counts only match later, after the source has come back, cannot take over without a CRC.
- When the lagging leg is the source of an open frame, the leading leg's newer copies are refused meanwhile, and a fault of the lagging leg then loses them (clean-leg counterexample below).
- Two faults in a short time can lift a hold and let a history hole be filled out of order.
- A hold that would leave both legs held lifts both. Where one of the two still waited for a copy that can come, that copy may then fill a history hole out of order. The engine keeps no per-leg sequence of a hold, and the entry has no spare bit for one, so it cannot keep the useful hold alone.
- A member copy that has reached its ``frame_end`` without passing is set to none, so a later release of its frame no longer sees that it joined and holds the source leg. The hold then waits for a copy that will not come. The leg's next copy with sequence R+1, a hold of the other leg or a fault lifts it.
- A cut of a head before its decision, or of an undecided copy, drops the copy without holding its leg. The leg may then deliver a later frame ahead of the other leg's copy of the cut one, which fills the hole out of order. The message model found this once cuts were added to it, and counts such a cut as giving up order.
- A fault holds its leg only on entries that are valid or where it had a copy. On a stream that is not valid and that the faulted leg had not started, the leg may therefore deliver a later frame ahead of an older one that the other leg brings afterwards, which fills the hole out of order. The message model counts this as giving up order, as a lifted hold does.
- A held leg in a pair whose other leg has stopped carrying the stream is released only by the recovery timeout.
- A pair keeps the marks of at most nine open jumps on entries with holes. A further such jump that opens while nine are open keeps no marks, and if it ends with abort a late copy of one of its holes is discarded as a duplicate.
- When the second leg faults while a round closes the first, an entry ahead of the walker that a fragment start closed for the first leg before the second fault holds the value that marks a close of both legs, and the entry has no spare bit to tell the two apart. The second leg is not closed there: a frame that it supplies or an undecided copy of it waits for the age limit, and it is not held. The walker's visit still lifts the first leg's hold there, as the second fault asks.
- A walker's visit that finds both legs in need of an abort ends the first leg's copy only, and the second leg's copy waits for the age limit.
- A fragment start of a faulted leg on an entry where the other faulted leg still needs an abort does not close the entry, and the walker's later close of both legs also ends the copy that the fragment start opened.
- A closing request of either leg while the round closes both legs is taken into the running round. Entries behind the walker are not closed again for that leg, so a copy that the leg opened there before its new fault waits for the age limit, and a hold of the other leg set there stays.
- After a second fault of the leg that the round closes, an entry ahead of the walker that a fragment start closed between the two faults holds the same mark as one closed after the second fault, and the entry has no spare bit to tell the two apart. The walker does not close the leg there. A frame or undecided copy that the leg opened there before its second fault ends at the leg's next frame start on that stream while the round runs, and otherwise waits for the age limit. The other leg's fragment starts do not close it. A third request for the leg before the end of the first round's part is taken into the running round.
- A task needs an SRAM cycle of its pair that no fragment start or write-back takes, a task that writes into a free line needs a second free line, a task's abort needs a cycle in which the word update sends nothing and the spill queue is empty, and a scrub visit's abort also needs a packer with an empty queue. A cancelled task costs three cycles, and a cut that cannot go on waits for its turn again at the back of the queue. Under a load that leaves none of these for long, tasks wait, and ageing counts slower.
- Eight cuts can wait, counting the ones in the task lane, and the top's ring holds further reports while the queue is full. If all eight queued cuts find no line, the queue does not move and nothing stops new packer cuts, so the ring can overflow. The simulation flags a report lost there, and no counter records it (:doc:`specification`, Cases left open).
- A cut report names only the stream and whether its abort is owed. A report that reaches the queue after its frame has ended and the same leg has opened the stream's next frame releases that next frame, and the frame is then left open east.
- An owed abort waits as a report in the ring or the queue until its cut task commits, and a next frame of the stream decided while the report is still in the ring can leave east ahead of the abort. The list of owed aborts does not check, as a packer's kept abort does, that no older words of the frame wait in the partner packer, so a FIFO cut of such words after the owed report makes the engine's abort a second end of the frame (:doc:`specification`, Cases left open).
- Three lines per pair are not proven. A task that writes into a free line needs a second free one, as a fill does, but on four streams the pipeline model finds a fragment start with no free line when a port's starts are 2 or 3 cycles apart, even without tasks (`Model checking`_), and whether queued GEM frames of 1 to 3 bytes bring starts that close was not checked. A fragment start that finds no free line is dropped as an orphan, and the simulation flags it. In 20 seeds of the bench's overload_stalls run and 10 of overload_interleaved it flagged none.
- The engine does not clear ``fragment_open`` when a port is disabled in mid-fragment. Until the port's next fragment start, a fault word that closes a fragment cut after its GEM header is then taken as a continuation, and its frame is left to the closing pass.
- One engine synthesizes to 0.159 mm² of cells without its SRAMs, against a budget of 0.085 mm² (`Pipeline`_).

Bench runs
~~~~~~~~~~

Before the task lane, a unit bench of one engine, kept outside the repository,
drove the previous engine and this one with the same random traffic: two pairs, three streams each,
frames of 64 to 140 bytes on both legs in random fragments, with copies dropped
and bytes corrupted at random, and the partner fields that the partition would
give. Without cuts, clears and scrubs the packer words were equal cycle by cycle on seven of eight
seeds. Where they differed, this engine delivered the same or more frames: the
previous one lost a write that was coalesced into its write-back buffer in a
draining cycle, and it seeded the CRC only at a take-over. A scoreboard rebuilt
the east frames from the packer words and checked that no frame is delivered
twice, none out of sequence order and none with a bad FCS, also with age ticks,
with faults and cuts at random, and with both legs in lockstep. Over 80 runs
(20 seeds in each of four modes) no frame was delivered twice or out of order. Two
runs delivered one frame with a bad FCS each: one without faults, in which the
previous engine delivered the same frame word for word, and one with faults and
cuts. Both are open; they look like the second limit above but have not been
traced. A frame left open on one leg was ended with ``pack_abort`` and counted in
``AGE_EXPIRED`` after three ticks. The cases of the test plan below have not been
run as directed tests.

The top-level bench (``tb/run.sh``, the simulator that sign-off uses) passes all
twelve runs on the engine of commit f01c62d. On commit c416855, eleven passed and
backpressure failed, as below.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Run
     - Result
     - Cause of a failure
   * - workload, latency, faults, typeb, heads, errors, age, registers, resets, recovery, replay
     - pass
     -
   * - backpressure (commit c416855)
     - fail
     - Frame 159 (pair 2, index 49) is lost after the 3,000-cycle ``pbm_ready`` stall. The two frames of its stream before it were cut by the output path, and each cut held its source leg, so both legs were held with R+1 gone on both (`Ordering and holds`_).
   * - backpressure (commit f01c62d)
     - pass
     - 480 frames sent, 311 delivered, 134 aborted, no frame lost.

With the two-leg closing round, ``tb/run.sh`` passes all twelve runs and
``fault_restart`` and ``short_frames``, with the bench's default seed and with
``+seed=2``, except ``workload`` with ``+seed=2``, which fails with the same two
lines on the engine of commit ef15e31:

.. code-block:: text

   frame 249 (pair 4 index 47 seq 24402) delivered twice
   frame 249 (pair 4 index 47 seq 24402) opened by leg 1, which may not carry it

That run has no fault, so no closing round runs in it, and its cause has not been
traced. A first version of the two-leg round, whose marking visits did not lift
the first leg's hold, failed ``faults``: it lost frames 596 and 600 of the run's
``generation_wrap`` part, because the entries that leg 1's fragment starts had
closed ahead of the walker kept leg 1's hold after leg 0's fault.

On the RTL of commit 8b75425, run with ``+verilator+error+limit+100000``,
``tb/run.sh`` passes the twelve runs and the bench's directed runs, third_cut,
lost_abort, cut_after_header and the three overload runs among them. Seeds 2 to
6 of the overload runs, workload, faults and backpressure pass as well.

The comparison below was made on the engines of commits a6b6fd6 and 2c4dbe5,
before the output path's packer and FIFO changes.

To compare two engines, an extra module bound into ``ure_engine_recovery``,
kept outside the repository, wrote every cycle's packer word, counter events,
``clear_done`` and ``active_leg_write`` of each engine in all twelve runs. The
files of commit a6b6fd6 and of commit 2c4dbe5 are equal, 183,418 lines of words
and events in all, and so are the runs' last lines. The project's four-state
simulator (``tools/bench_sim.sh``) gives the same results for both engines, nine
runs passing and the same three failing, and no longer warns of the task lane's
signals used ahead of their declarations.

Test plan
---------

Each case below is a bench test derived from a counterexample or a rule above.
Frames are tagged with one VLAN tag unless stated, legs of one Type-C pair.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Test
     - Stimulus
     - Expected
   * - partner_seed_source
     - Leg 0 sends a head of 10 bytes with byte 0 corrupted, then its continuation. Leg 1 sends the same frame complete, good, starting after leg 0's head.
     - Leg 0's east frame ends with ``pbm_abort``; no frame is delivered with the corrupted byte.
   * - fault_before_decision
     - Leg 0 leads by two frames. Leg 0 faults inside frame N's first 10 bytes and returns at frame N+2. Leg 1 brings N and N+1 later.
     - Frames N, N+1, N+2 are delivered in order.
   * - refused_copy_hold
     - Leg 1 leads by one frame while leg 0 supplies a long frame N. Leg 1 brings N+1 and N+2 during it.
     - N+1 and N+2 are delivered after N, in order.
   * - takeover_without_crc
     - Leg 1 opens frame N with an undecided 1-word head, continues it in a second fragment and stops. Leg 0 brings N complete.
     - Frame N is delivered whole, from leg 1's next fragment.
   * - stale_partner_seed
     - Frames N and N+1 of equal length, each split at the same offset on leg 0, with leg 1 starting N+1 while N is still open.
     - Both delivered good.
   * - undecided_does_not_block
     - Leg 1 lags by two frames and sends an undecided head of an old frame. Leg 0 brings a new frame; leg 1 then faults.
     - Leg 0's frame is delivered; leg 1's east head ends with ``pbm_abort``.
   * - fault_with_copy_in_flight
     - Leg 0 supplies a 1,000-byte frame; leg 1's copy is in flight behind it; leg 0 gets LOS at byte 400.
     - The frame is delivered whole from leg 1.
   * - corrupted_before_fault
     - As above, with leg 0's bytes 300 to 320 corrupted.
     - The frame ends with ``pbm_abort`` (delivered-byte CRC).
   * - release_and_hold
     - Leg 0 supplies N with a bad FCS, leg 0 then brings N+3; leg 1 lags and brings N, N+1, N+2.
     - N (from leg 1), N+1, N+2, N+3 in order; no 103, 100, 101, 102 pattern.
   * - clean_leg_miss (listed miss)
     - Leg 0 lags and supplies frame N; leg 1 leads and brings N+1 and N+2 during N; leg 0 faults before N+1.
     - The specification's no-loss rule wants N+1 and N+2; the engine loses them (`Limits`_).
   * - two_faults_order
     - Leg 0's frame N is aborted; leg 1 faults (lifting leg 0's hold); leg 0 brings N+2; leg 1 returns with N.
     - N is dropped if its copy completes the sequence while N+2 is open (one open frame per stream), and is delivered after N+2 otherwise.
   * - oversize
     - A 16,400-byte frame on leg 0, its copy on leg 1.
     - ``pbm_abort`` at byte 16,384, ``OVERSIZE`` counted, no later frame of the stream lost.
   * - age_and_timeout
     - A stream goes silent after a first fragment; later a stream stays idle past the recovery timeout.
     - The frame ends with ``pbm_abort`` after ``AGE_LIMIT`` ticks; then any sequence is taken as new.
   * - write_back_pressure
     - 1-byte GEM frames on both ports of a pair at line rate, each on a different index.
     - No simulation error for a missing history line, and every frame delivered.
   * - two_leg_close_staggered
     - Both legs of a pair each send a first fragment of an old frame. Leg 0 faults, leg 1 faults 100 cycles later, and 20 cycles after that each leg starts a frame of a new stream whose rest comes 2,000 cycles later.
     - Each old frame ends with one ``pbm_abort``; both new frames are delivered.
   * - two_leg_close_ahead
     - As above, with the new streams' indexes just ahead of the walker at leg 1's fault, and leg 0's new frame started after leg 1's fault.
     - Leg 0's new frame is delivered (the closing-pass model's counterexample).
