Sequence recovery
=================

Each partition's words pass through one recovery engine (``ure_engine_recovery``,
instances ``u_engine_0`` to ``u_engine_3``), which serves the partition's two
pairs. The engine decides each tagged frame's sequence against the stream's
history, keeps the stream's open frame, chooses which copy supplies each byte,
and sends the bytes to the port packers. It never stalls ``frag_*`` in
operation. ``frag_ready`` is low only in reset and in the 256-cycle sweep that
clears both history SRAMs after it.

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
leaves the history as it was, which releases its sequence with no restore step.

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
     - Bit k-1 marks R-k as delivered, for k = 1 to 15.
   * - spare
     - 32
     - Written 0.
   * - delta
     - 37:33
     - 0 when no frame is open. 1 to 15: the open sequence is R+delta. 17 to 31: the open sequence is R-(delta-16).
   * - count
     - 51:38
     - Delivered byte count of the open frame.
   * - copy
     - 55:52
     - State of each leg's copy, leg 0 in bits 53:52 (`Copy states`_).
   * - source
     - 56
     - Leg whose copy supplies the open frame now.
   * - opener
     - 57
     - Leg whose copy opened the open frame, used in ``pack_stream``.
   * - held
     - 59:58
     - One bit per leg: the leg's copies are taken only with sequence R+1 (`Ordering and holds`_).
   * - age
     - 63:60
     - Age ticks, saturating at 15 (`Scrub`_).

A sequence that is more than 15 ahead of R moves R to 15 below it at the decision
and clears the history, so that the offset fits. If that frame is then aborted,
the skipped sequences below the new R count as rogue.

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
   * - A frame is open and S is its sequence
     - The copy joins as a member. Its head is dropped (``pack_drop``).
   * - No frame is open and S is new
     - The frame opens with this copy as source and opener. The head and the word go out (``pack_commit``).
   * - S is a duplicate or rogue
     - The copy is dropped and counted.
   * - A frame with another sequence is open, or S is new but the leg is held and S is not R+1
     - The copy is dropped unmarked, and its leg is held.

A decision word never passes bytes as a join, even when some of its bytes lie
beyond the delivered count. The joined copy supplies the frame only from a later
word that covers the count.

Undecided heads
~~~~~~~~~~~~~~~

A head fragment that ends before its sequence is known goes east at once
(``pack_head`` with ``pack_flush``) under its own leg's stream, and the leg's copy
becomes undecided. Its continuation words all pass under that stream. The word
that completes its sequence then decides it: if no frame is open and S is new, the
undecided copy opens the stream's frame and goes on; if the open frame has the
same sequence, the copy's east frame ends with ``pack_abort`` and the copy joins
as a member; otherwise its east frame ends with ``pack_abort`` and the copy is
dropped. An undecided head does not block the stream, so the other leg can open a
frame meanwhile. A held leg, or a leg that is the opener of the open frame, sends
no undecided head: the head is dropped and the leg is held.

Untagged frames
~~~~~~~~~~~~~~~

An untagged copy passes only from the leg that ``UNTAGGED`` selects for the pair,
and only while no open frame of the stream was opened by that leg. It is then an
undecided copy that never decides, and it ends with ``pack_end``, or with
``pack_abort`` if its FCS is bad. Otherwise it is dropped and counted in
``UNTAGGED_DISCARDED``. Untagged frames do not touch the history.

Source and delivered count
--------------------------

A word of a member copy passes exactly its bytes beyond the delivered count, and
only if its first byte is at or below the count (it covers the count). The word
passes if its copy is the source, or if the source is not in flight on this
stream and a delivered-byte CRC is available. In the second case its copy becomes
the source. The old source's packer was flushed at its fragment end or fault
word, so the frame's bytes stay in order across ports.

The source is therefore kept for its whole passing fragment, however the two
copies drift. When both legs run nearly in step (lanes two apart), the joined copy
leads the source by less than one ingress word, its leading bytes are not passed,
and the source delivers them a cycle later. When the source stops at its fragment
end, the joined copy takes over from the delivered count if its next word covers
the count. If the joined copy is already ahead of the count, it cannot supply the
frame, and the frame waits for the source's next fragment.

Delivered-byte CRC
~~~~~~~~~~~~~~~~~~

The engine keeps a CRC-32 of the delivered bytes while a copy of the stream is in
flight, in the leg slots of the in-flight table. It is seeded with all ones at the
opening copy's ``frame_start`` word and carried across a change of source while
the other copy is in flight. When no copy is in flight, the entry is written back
without it.

A copy that starts a fragment while the frame is open, the source is idle and a
member, and the copy is not the source, latches the descriptor's partner fields
(the source's saved context). If it later takes over and no CRC is in flight, the
CRC is seeded from ``partner_crc`` when ``partner_valid`` is set and
``partner_count`` equals the delivered count. Without a valid CRC the source does
not change. The frame then waits for its source, and ends with ``pack_abort`` if
the source faults. A latched partner context is discarded when its frame closes.

The verdict of a frame is the residue of the delivered-byte CRC when one is in
flight at the frame end, and the ending copy's ``fcs_good`` otherwise.

Frame end and release
---------------------

A frame ends when a passing word brings ``frame_end``. A good verdict commits the
sequence: R moves to S with the history shifted, or S's history bit is marked. A
bad verdict ends the frame with ``pack_abort``. Every ``pack_abort`` of an open
frame (bad verdict, age limit, cut, 16,384 bytes, fault) releases the frame: the
history is left unchanged, every member copy is dropped, and in a Type-C pair the
source leg is held. The other leg's copy of the released sequence, if it has not
started, is then delivered whole when it arrives.

A word whose bytes reach offset 16,384 ends the frame with ``pack_abort``, counts
``OVERSIZE``, releases the frame and drops the rest of that copy.

Ordering and holds
~~~~~~~~~~~~~~~~~~

A held leg's copies are taken only when their sequence is R+1, which lifts the
hold. Other new copies of a held leg are dropped unmarked. A leg becomes held in a
Type-C pair when:

- a frame it supplied is released;
- it faults (every valid entry of the pair, in the closing pass);
- one of its new copies is dropped unmarked, or one of its undecided heads is dropped.

A hold is lifted when the other leg faults (in the closing pass) or when the
recovery timeout invalidates the entry. Type-B pairs have no holds, because the
other leg is never taken.

Without holds, a leg that lost or was refused a frame could deliver a later one
first, and the other leg's copy of the missing frame would then be taken as a
history hole (for example 103, 100, 101, 102). The holds keep sequence order while
at most one hold is lifted by a fault. After a lift, a hole may still be filled
out of order, as IEEE 802.1CB vector recovery does.

Faults and Type-B
-----------------

A fault word (or a rising ``port_fault``) starts a closing pass of its leg over
every entry of the pair. The fault word itself closes the fragment that it cut:
if that copy was the source, the frame continues from the other copy when it is
in flight with a CRC, and otherwise ends with ``pack_abort`` and is released. The
closing pass ends each undecided copy of the leg with ``pack_abort``, ends and
releases each frame whose source is that leg, sets the leg's copies to none,
holds the leg and lifts the other leg's hold. It runs in idle SRAM cycles, one leg
per pass.

In a Type-B pair the inactive leg's words are discarded. With automatic switching
on, the engine writes ``ACTIVE_LEG`` (``active_leg_write``) whenever the active
leg has a fault and the other has none, and counts ``TYPEB_SWITCHES``. The old
leg's frames end through its closing pass, and the new leg is taken from its next
``frame_start``.

A cut from the output path (``cut_valid``) releases the frame of ``cut_stream``
like an abort, without a packer word, because the output path has already ended
it east.

Scrub
-----

Every age tick requests a pass over both SRAMs, one entry per idle SRAM cycle,
with one scrub, clear or cut read in flight at a time. An entry with a frame open
or an undecided copy counts its age against ``AGE_LIMIT`` and is ended with
``pack_abort`` (and released) when it reaches it, counting ``AGE_EXPIRED``. An
entry with no frame open counts its age as the IEEE 802.1CB recovery timeout, and
the scrub clears its valid bit and holds when it reaches the timeout. The age is
cleared at each accepted sequence and at each frame end. An entry that is in
flight when the scrub reaches it is tried again. Age therefore counts passes
started by ticks, and a pass may take longer than a tick under a heavy load of
short fragments, so the limits are lower bounds.

``HISTORY_CLEAR`` is applied the same way, in an idle SRAM cycle after any
decision already in the pipeline, and clears valid and holds but not the open
frame.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Work
   * - input
     - Registers the word and descriptor. A ``frag_start`` word reads its pair's SRAM in this cycle. A free cycle drains a write-back or issues a scrub, clear or cut read.
   * - read
     - The SRAM's read data is registered beside the macro at the end of this cycle. The partner fields of a ``frag_start`` word are latched into its leg's slot.
   * - decide
     - Resolves the entry (newest first: a slot of the pair with the same index, the write-back buffer, the write of the previous cycle, the SRAM data), decides, updates every slot of the pair that holds the stream, and appends the entry to the write-back buffer at a fragment end.
   * - output
     - Registers the packer word and the event strobes.

A word reaches ``pack_*`` four cycles after ``frag_*``. Each pair has a
two-entry write-back buffer that coalesces writes of one entry. Reads take the
SRAM port first, so writes wait for a cycle without a ``frag_start`` of that pair.

A synthesis of one engine alone at the slow corner (1.08 V, 125 °C, no layout)
gave 10,915 cells of 0.172 mm², with 1,666 registers, besides the two SRAMs. The
four engines therefore exceed the top's cell budget by themselves, and the
decide stage misses the 6.43 ns clock by an estimated 2.65 ns (from the stage
register through the entry resolution and classification to the slot update).
The slots' full entry copies, the write-back buffers and the decide stage are the
work that remains (`Limits`_).

Model checking
--------------

The protocol was checked in two Murphi models before the engine's logic was
written. ``make -C model model`` runs both; they take about half a minute.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Model
     - Scope
     - Result
   * - ``recovery_messages``
     - One stream, two legs, four frames of four bytes with the sequence in byte 2, history of 3, any split into fragments, one fault, one corrupted byte, any interleaving of the legs.
     - No error, 793,693 states, 4 s (with two faults: 1,870,073 states, 30 s).
   * - ``engine_pipeline``
     - One pair, two streams, SRAM read latency, leg slots, two-entry write-back buffer with the previous-cycle bypass, scrub read-modify-write, fragment starts of a port at least 3 cycles apart.
     - No error, 1,884,929 states, 8 s (starts 2 cycles apart: 1,504,769 states, 33 s).

The message model checks ownership (an open frame's source is a member copy; an
east stream is open exactly while its frame is), data (every delivered byte is the
sent frame's byte at its offset, and a frame ending without abort is whole and
uncorrupted), no duplicate, sequence order while no hold has been lifted by a
fault, no good frame lost when no leg faults and no byte is corrupted, and that
no state is stuck. The pipeline model checks that every decision and scrub sees
the newest entry and that the write-back buffer never overflows.

The models leave out sequence wrap, the recovery timeout and age limit, Type-B,
untagged frames, cuts and oversize frames, and more than one stream in the
message model. The Murphi clean-leg property (``CHECK_CLEAN_LEG``) is off, because
it fails (`Limits`_).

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

Limits
------

These are known weaknesses of the protocol as built.

- The source's fault while the other copy is open but between fragments ends the frame with ``pack_abort``. No CRC survives, because the partition invalidates the faulted port's context, so a good copy is lost.
- A frame that changed source and then had no copy in flight is seeded from the new partner's own context at the next change of source. Corruption in bytes delivered from the other copy before that time is not caught.
- When the lagging leg is the source of an open frame, the leading leg's newer copies are refused meanwhile, and a fault of the lagging leg then loses them (clean-leg counterexample below).
- Two faults in a short time can lift a hold and let a history hole be filled out of order.
- A held leg in a pair whose other leg has stopped carrying the stream is released only by the recovery timeout.
- A fault closing pass must reach an entry before the faulted leg returns with a copy of that stream. The pass runs in idle SRAM cycles.
- One cut waits at a time. A second cut before the first is applied is lost, and the simulation flags it.
- A scrub or cut of an entry in flight is retried until the entry is idle, so a cut frame's later words may still reach the packer, which drops them.
- The engine misses the line clock and the area budget as synthesized (`Pipeline`_). Only a directed smoke test has been simulated (five frames on two legs, one after the other and word by word in step, all delivered once); the cases below have not been run.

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
   * - two_faults_order (listed miss)
     - Leg 0's frame N is aborted; leg 1 faults (lifting leg 0's hold); leg 0 brings N+2; leg 1 returns with N.
     - Sequence order wants N dropped or first; the engine fills the hole after N+2.
   * - oversize
     - A 16,400-byte frame on leg 0, its copy on leg 1.
     - ``pbm_abort`` at byte 16,384, ``OVERSIZE`` counted, no later frame of the stream lost.
   * - age_and_timeout
     - A stream goes silent after a first fragment; later a stream stays idle past the recovery timeout.
     - The frame ends with ``pbm_abort`` after ``AGE_LIMIT`` ticks; then any sequence is taken as new.
   * - write_back_pressure
     - 1-byte GEM frames on both ports of a pair at line rate, each on a different index.
     - No simulation error for the write-back buffer, and every frame delivered.
