Design review
=============

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each finding
below gives its failing case, its severity, the fix now in
:doc:`specification` or the reason for none, and the test or run that covers
it. The cases R1 to R11 were found later: R1 to R6 in a second review of the fixed
plan, R7 in the first synthesis and R8 to R11 in failing bench runs. The cases C1
to C7 come from the review of the first full sign-off pass and the runs after
it, A1 to A10 from the review of the change in :doc:`top_architecture`, and E1
to E6 and S1 to S9 from the reviews of :doc:`top_engine_state` and
:doc:`top_shared_engine`, H1 to H8 from the review of the project as a
hand-off after commit e678bc0, and X1 to X9 from the review of the functional
ECO of release 1.1.

Bench runs are named by their ``+test=`` argument and described in the
specification's Verification section. The status column tells whether the
covering test or run exists in the repository. It is updated when the bench and
the runs land.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - O1
     - Four ports send back-to-back 101-byte bursts. Closing a one-byte word at
       each burst end needs 104 datapath slots per 101 cycles, and a 32-word
       ingress FIFO overflows after about 4,300 cycles.
     - serious
     - The ingress packer fills words across burst ends with burst marks on
       each lane, and closes a short word only after its port has been idle for
       as many cycles as the word lacks bytes.
     - workload, back-to-back bursts of every length modulo 4 on all 16 ports,
       no loss
     - workload run passes, bench on commit 1c2904c
   * - O2
     - A burst ends 10 bytes into a frame, before its R-TAG, and another ONU's
       frames follow on the port. The head can neither wait in the packer for a
       GTC frame nor be dropped.
     - serious
     - The head is sent east at its fragment end under its own leg's stream as
       an undecided frame. The continuation that completes the sequence goes on
       with it, or ends it with ``pbm_abort`` if the sequence is not new.
     - heads, heads cut at every offset up to 21 on one leg and on both, new
       and duplicate
     - heads run passes, bench on commit 1c2904c
   * - O3
     - Nine ONUs of one pair each end their allocation in mid-frame. Eight
       open-frame entries per pair cannot hold nine frames for a GTC frame, and
       the ninth ONU loses every frame.
     - serious
     - Each stream's open frame is kept in its history SRAM entry. The flop
       table holds only the frames in flight.
     - workload, at least 32 ONUs per pair fragmenting at every allocation end
     - workload run passes, bench on commit 1c2904c
   * - O4
     - The first frame of a burst with one VLAN tag. With realignment, the word
       that carries the sequence waited for byte 23 and completed with byte 26,
       which left no latency margin.
     - serious
     - Payload words keep their arrival lanes, and the latency budget counts
       the input and packer registers (25 + 9 + 8 + 2 cycles).
     - latency, all four lane alignments with and without a VLAN tag,
       ``FIGURE max_latency_cycles`` at most 44
     - latency run passes, max_latency_cycles 42, bench on commit 1c2904c
   * - O5
     - One leg of a Type-C pair serves ONU X then Y and the other Y then X. With
       71-byte frames on every pair the east needs 1.05 words per cycle, and a
       256-word FIFO fills after about 4,900 cycles.
     - serious
     - None within the fixed memories and east width. The specification derives
       the offset that the design absorbs (see R5), and beyond it frames end
       with ``pbm_abort`` and are counted.
     - workload at the derived offset, no loss. Workload beyond it, aborts
       counted and no corrupted frame.
     - workload run passes at D = 70 cycles and counts 42 cuts at 2D, bench on commit 1c2904c (see R5)
   * - O6
     - A continuation after a 10-byte first fragment starts at frame offset 10,
       which only the context read gives, but the realignment came before that
       read.
     - minor
     - No realignment in the partition (O4).
     - heads, continuations after first fragments of every length modulo 4
     - heads run passes, bench on commit 1c2904c
   * - E1
     - LOS for 20 cycles, then a burst at line rate from cycle 40. A 256-cycle
       context sweep brings 54 words into a 32-word FIFO, and a ``frag_ready``
       stall for a history sweep leaves 64 words in each FIFO that never drain.
     - serious
     - A generation number per port with a background scrub clears the
       contexts, history entries are cleared the same way, and only the line
       reset sweeps, while no port takes bytes.
     - faults, LOS and LOF of 1 to 20 cycles followed at once by line-rate
       bursts, no loss on the other ports
     - faults run passes, bench on commit 1c2904c
   * - E2
     - Leg 0 is the source of a 1,000-byte frame, its bytes 300 to 320 arrive
       corrupted, LOS rises at byte 400, and leg 1 ends the frame with its own
       good FCS. The corrupted frame is delivered as good.
     - serious
     - The top keeps a CRC of the delivered bytes while a copy of the frame is
       in flight, and a frame that changed source takes its verdict from that
       CRC.
     - faults, corrupted bytes before LOS, frame ends with ``pbm_abort``
     - faults run passes, bench on commit 1c2904c
   * - E3
     - An ONU powers off after a first fragment and its port raises no fault.
       The frame stays open without end.
     - serious
     - Open frames are kept per stream (O3), and a background scrub ends frames
       older than the programmed age with ``pbm_abort``.
     - age, a stream silent after a first fragment is aborted at the age limit
     - age run passes, bench on commit 1c2904c
   * - E4
     - ``pbm_ready`` is low for 300 cycles under load. Stream X's next word
       cannot enter the full FIFO, and its frame is left with neither end nor
       abort.
     - serious
     - The FIFO keeps one word free for each port, so the abort word always
       has room.
     - backpressure, ``pbm_ready`` low for 300 and 3,000 cycles, every cut
       frame closed by an abort word in stream order
     - backpressure run passes, bench on commit 1c2904c
   * - E5
     - A frame longer than 16,384 bytes wraps the byte count, and the
       16,384th byte is seen only after earlier bytes have left.
     - minor
     - The frame ends with ``pbm_abort`` at that byte, its sequence is released
       and the rest of that copy is dropped.
     - errors, a 16,400-byte frame
     - errors run passes, bench on commit 1c2904c
   * - E6
     - Both legs of a Type-B pair lose signal and leg 1 recovers first.
       Switching only at a fault's edge leaves the pair on leg 0.
     - minor
     - With automatic switching on, the pair moves whenever the active leg has
       a fault and the other has none.
     - typeb, that sequence
     - typeb run passes, bench on commit 1c2904c
   * - E7
     - A fabric reset during a register write can change the address or data
       that the line side is about to use. Not traced in full.
     - minor
     - The fabric side's address and data holding registers are not reset, so
       the write takes effect whole or not at all.
     - resets, a fabric reset in each cycle of a write's handshake
     - resets run passes, bench on commit 1c2904c
   * - B1
     - At ``INGRESS_DEPTH`` 32 the FIFOs alone take 0.32 mm² of the 0.45 mm²
       that the first partition outline held at 62%.
     - serious
     - An area budget per level (0.36 mm² per partition), with
       ``INGRESS_DEPTH`` chosen at the first synthesis among the depths at
       which the die fits 7 mm².
     - first synthesis report, cells and area of each level
     - partition synthesis reports, runs/partition_sizing.rst
   * - B2
     - The side FIFO (4,864 flops), a 64-entry open-frame table and the packers
       took 86% of the top's capacity, and bytes 16 to 25 of a tagged frame had
       no storage.
     - serious
     - The flop table holds only frames in flight (O3), the packers hold the
       head, and the top's budget of 0.64 mm² names the side FIFO's storage as
       the first lever.
     - first synthesis report, area
     - open: the top synthesizes to 1.610 mm² at commit c416855 and does not place in 7 mm²; it is laid out on a die of 8.30 mm² (R7, runs/top_first_routed.rst)
   * - B3
     - No two top SRAMs fit side by side in 1,070 um, and four 540 um
       partitions with 30 um channels exceed a 2,236 um die.
     - serious
     - The top SRAMs stack in one column, partitions are about 535 um tall with
       channels of at most 25 um, and the outline comes from a trial macro
       placement.
     - trial macro placement, held by the floorplan check
     - floorplan check in CI; the partitions' channels are 25 um
   * - B4
     - SRAM data inputs need up to 1.05 ns of hold at the slow corner. With a
       flop clock-to-output of 0.33 ns each data pin needed two delay cells,
       2.6% of cell area.
     - serious
     - SRAM clock pins 0.3 to 0.4 ns ahead of the mean flop arrival, flops
       within about 0.15 ns of it, at most one delay cell per address and data
       pin, and the bit mask tied high.
     - flat clock figures and hold-buffer area after the first clock tree
     - measured on the final layouts of run top_726eabd (runs/signoff_acfe765.rst): flat skew 0.624 ns, hold buffers 1.01% of the top's cell area and 0.44% of the partition's; four history SRAMs and two output FIFO SRAMs lead by 0.428 to 0.453 ns
   * - B5
     - The partition datapath had no spare throughput, so the short words of O1
       and the sweep stalls of E1 overflowed it.
     - serious
     - As O1 and E1.
     - workload, faults
     - workload and faults runs pass, bench on commit 1c2904c
   * - B6
     - The IR-drop split between the levels summed to 3.0%, and the limit is
       under 3%.
     - minor
     - 1.0% in a partition and 1.9% in the top.
     - signoff ir at both levels
     - not measured: ir needs the top's layout and the partition's workload activity
   * - B7
     - The fast corners of the cells (−40 °C) and the SRAMs (−55 °C) differ.
     - minor
     - The fast hold corner pairs the cells at −40 °C with the SRAMs' −55 °C
       views, and hold figures involving an SRAM are marked as estimates.
     - corners check
     - corners check passes in the partition's sign-off
   * - B8
     - Untagged 65-byte frames passed from both legs of all 16 ports need 1.14
       east words per cycle.
     - minor
     - Untagged frames are passed from one selected leg of a pair only.
     - workload, untagged frames on both legs
     - workload run passes with untagged frames on both legs, bench on commit 1c2904c

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Both legs carry the same bursts, leg 1 one cycle behind leg 0. The round
       robin sometimes serves leg 1's word for the same bytes first, so the
       source moves on almost every word and each move flushes a short word.
       A frame then takes up to four times its east words, and the packers
       overflow without any schedule offset.
     - serious
     - The source moves to the joined copy only when the source is between
       fragments or its copy was closed by a fault, so a copy that merely runs
       ahead passes nothing. The arbiter writes the old source's flush word
       before any word of the new source.
     - workload, legs 0 to 8 cycles apart, east words per frame as for one
       unprotected copy
     - workload run passes, bench on commit 1c2904c
   * - R2
     - Leg 0 delivers the first fragment of a frame with corrupted bytes, both
       first fragments end, and leg 1's second fragment arrives first and
       becomes the source. No copy was in flight, so the delivered CRC was
       dropped, and leg 1's good FCS passes the corrupted frame.
     - serious
     - At each fragment start the partition reads the partner leg's context for
       the same index and sends its saved CRC and byte count with the word
       (``partner_crc``, ``partner_count``, ``partner_valid``). When the saved
       count equals the delivered count the top restarts the delivered CRC from
       it. Otherwise the source does not move and the frame waits for its
       source's next fragment, which is listed as a limit.
     - errors, corrupted bytes in a first fragment and a change of source at
       the next fragment
     - errors and faults runs pass, bench on commit 1c2904c
   * - R3
     - Leg 0 leads leg 1 by two frames. A 10-cycle LOS on leg 0 aborts frame n,
       which has no open copy on leg 1, and releases its sequence. Leg 0
       recovers and its frame n+1 is delivered, then leg 1's copy of n arrives
       unmarked and is delivered after n+1.
     - serious
     - The leg whose copy was released or closed by a fault is held. A new
       copy on a held leg is taken only if it carries the sequence after the
       recovery sequence, and other new copies are discarded unmarked for the
       other leg to deliver. The hold ends when the held leg opens a frame or
       the other leg has a fault.
     - faults, short LOS on the leading leg with the other leg one and two
       frames behind
     - faults run passes, bench on commit 1c2904c
   * - R4
     - Leg 0's copy of frame n has a bad FCS and leg 1's good copy arrives 100
       cycles later. Leg 0's copy was decided new and marked, and ends with
       ``pbm_abort``. Leg 1's copy is then a duplicate and discarded, so the
       frame is lost while a good copy reached the block.
     - serious
     - A frame that ends with ``pbm_abort`` on a bad verdict releases its
       sequence, so that the other leg's copy is delivered whole. A good copy
       already joined and in flight cannot be, and that case is listed as a
       limit.
     - errors, a bad FCS on one leg with the other leg 0 to 2 frames behind
     - errors run passes, bench on commit 1c2904c
   * - R5
     - Every Type-C pair swaps its legs' schedules with 65-byte frames. All 16
       ports bring new frames, 1.14 words per cycle, while the arbiter and the
       east take one. The FIFO is written no faster than it is read and stays
       nearly empty, the excess fills the packers, and frames are cut after
       about one frame time instead of the thousands of cycles that O5
       expected the FIFO to absorb.
     - serious
     - None within the fixed east width and memories. The whole FIFO ahead of
       the arbiter would still give only 1,680 cycles. The specification states
       the permitted offset, 70 cycles (one frame time, from the packers' two
       queued words), as an open point, and beyond it frames end with
       ``pbm_abort`` and are counted.
     - workload at 70 cycles with no loss, and at 140 cycles with counted
       aborts. The backpressure run covers the FIFO's own role.
     - workload run passes, bench on commit 1c2904c
   * - R6
     - An ONU is registered again and restarts its R-TAG sequence at 0 while
       its stream's recovery sequence is 20,000. Sequences up to 19,984 fall
       16 or more behind it and are rogue, so about 20,000 frames are discarded
       before the stream delivers again.
     - serious
     - The history scrub makes a stream's history not valid when it has taken
       no new sequence for the recovery timeout (``AGE_LIMIT[11:8]`` ticks), so
       the next copy is taken as new. Software can clear a stream at once with
       ``HISTORY_CLEAR``.
     - age, a sequence restart delivered again after the timeout. The
       registers run covers ``HISTORY_CLEAR``.
     - age run passes, commit 2bd1afa
   * - R7
     - The top's first synthesis came to 0.905 mm² of cells outside the
       engines (11,679 flops before scan: packers 5,176, side FIFO 4,096),
       while the top region holds about 0.62 mm² and the engines will take 0.2
       to 0.35 mm² of it.
     - serious
     - A change of the plan. The output FIFO uses 128 rows of its SRAMs and the
       side FIFO 128 rows of flops, because the arbiter and not the FIFO limits
       offset legs (R5), so the FIFO's depth serves only ``pbm_ready`` stalls.
       The packers are to hold a frame's head in the port's filling word plus
       an extension for 25 bytes and to share the words that wait for the
       arbiter per engine. Each engine's cut reports wait in a ring that the
       arbiter keeps from filling, so no report is lost.
     - Synthesis of the top with the engines as black boxes. workload, no loss
       at D = 70 cycles. backpressure, stalls of 300 and 3,000 cycles.
     - open: the packers were not shared per engine (R8), and the top
       outside the engines is 0.976 mm² at commit c416855
   * - R8
     - 65-byte frames in 70-cycle allocations end on eight or more ports within
       three cycles. Each two-word packer then holds the frame's last full word
       and its short last word, the next head arrives about four cycles later,
       and the arbiter grants one word a cycle, so later packers cut the new
       heads even with the legs in step (188 cuts at offsets of 0 to 56
       cycles, 564 at 112).
     - serious
     - Each packer queues two complete words ahead of the arbiter beside the
       word being filled. A pool shared per engine needs the same storage,
       because the ports end frames together. This costs 0.176 mm², which
       the die cannot hold (R7).
     - workload at D with no packer cut
     - workload run passes, bench on commit 1c2904c
   * - R9
     - Under a 3,000-cycle ``pbm_ready`` stall up to 292 frames are open east,
       more than the FIFO's 128 rows, so a reserve of one row per port cannot
       give every cut frame its abort, and a packer that keeps one waiting
       abort loses the second.
     - serious
     - A frame whose later word finds the FIFO full is owed its abort, kept
       in the FIFO SRAMs' spare rows 128 to 255 (1,024 entries) and sent in
       order after the rows written before it. No new frame is taken while
       1,024 frames are open east or owed an abort.
     - backpressure, every cut frame closed by one abort in stream order
     - backpressure run passes, bench on commit 1c2904c
   * - R10
     - Two frames of one stream are cut during a stall. Each release holds its
       source leg, so both legs are held, no copy of the next sequence is on its
       way, and the stream drops every frame until the recovery timeout.
     - serious
     - A release holds its source leg only while the other leg's copy has not
       joined the frame, and a hold that would leave both legs held lifts both.
     - backpressure; the message model checks that both legs are never held
     - backpressure run passes, bench on commit 1c2904c
   * - R11
     - A port sees 80 fault pulses two cycles apart. Each advances its context
       generation, which wraps onto stale entries faster than the scrub can
       rewrite them, so the port holds and drops its next six frames.
     - serious
     - A fault advances the generation only if the port started a fragment or
       wrote a context since the last step.
     - faults, 80 pulses two cycles apart followed by frames on that port
     - faults run passes, bench on commit 1c2904c

Review of the first sign-off pass
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - C1
     - The top synthesizes to 1.617 mm² and 18,693 flops. At 62% beside
       partitions at 62%, a 7 mm² die holds 0.44 mm², so the die is 9.14 mm²
       and the top's utilization 71%.
     - serious
     - None yet. The budget by unit is derived in the specification (Budget
       for the 7 mm² die). Every large store of the top (packers, engines,
       side FIFO) must shrink, which needs a change of the architecture with
       its own review. The partitions are laid out on their final outline at
       64.7%, within their die-area goal of 1.15 mm². One such change is
       written and reviewed (`Review of the top architecture for the 7 mm²
       die`_), and comes to about 1.39 mm², so it also misses the budget. It
       is not built.
     - layout check on the final layouts (``layout_targets``)
     - open, listed: the top at 73.4% on a die of 9.137 mm² (layouts of
       commit b5ff158)
   * - C2
     - The partition drops every framer byte presented in the cycle after one
       with ``frag_ready`` low, and loses the words in flight behind it, so the
       partition-to-top port is not the valid/ready port that the
       requirements give.
     - serious
     - The ingress takes bytes in every cycle outside the sweep. The select and
       header stages hold on a gated clock while the output buffer of five
       words lacks room for the words behind it, and the context and check
       stages never stall. A skid FIFO that overflows behind a long low
       ``frag_ready`` counts each lost word in ``INGRESS_OVERFLOW`` and closes
       the cut fragment with an error.
     - partition bench: traffic, skid, drain, backpressure and overflow, in
       the partition's own sign-off bench
     - fixed in commit 8d9eb42; every run passes in the partition's sign-off
       bench
   * - C3
     - A fault of both legs of a pair, then new frames on leg 1 within about
       560 cycles. Leg 1's closing pass waits for leg 0's and then closes the
       copies that leg 1 opened after its own fault, so those frames are lost.
     - serious
     - The closing passes are mended so that a copy opened after its leg's
       fault is not closed by that fault's pass (the two-leg closing round,
       commit 8796660, and the Murphi model of the closing pass).
     - fault_restart, now a part of the faults run
     - fixed; passes in sign-off's bench
   * - C4
     - ``signoff run --release`` counts no extra bench. The partition's own
       bench is the top's, with which its mutants are 80% and 80%, under the
       bar of 26 of 30.
     - moderate
     - The partition bench is the partition's own sign-off bench, and the
       top's bench runs in the top's sign-off only (commits 4e10215 and
       e148aea).
     - partition sign-off run with its own bench: 28 of 30 and 18 of 20
       mutants caught
     - fixed
   * - C5
     - Placement repaired against the platform's copy of the 1P SRAM view,
       whose output capacitance limit is 6.4e-14 pF, while global route, ECO
       and sign-off read the kit's. Placement could not size the read paths
       and missed setup by 0.027 ns, which only later repairs closed.
     - moderate
     - Every stage reads the kit's views. The top's SRAM column and a 50 um
       band west of it are placed to 30% density, which took the top's
       global-route overflow on the new outline from 53 to 4 tracks. Less
       routing capacity held back then took it from 6 tracks, after the
       engine's closing round, to one.
     - runs in ``runs/top_kit_views.rst`` and ``runs/top_grt_overflow.rst``
     - fixed; since the flow of commit eb60b7b the top's global route ends
       without overflow
   * - C6
     - The flat timing check of release 1.0 missed setup by 0.153 ns on two
       line-rate scan outputs that the top's own sign-off met. The flow
       extracted with the platform's via resistances, a tenth of the kit's,
       and wrote the partition's views from the nominal extraction at every
       corner, so the slow view of such a path was 0.33 ns short.
     - serious
     - Extraction restores the technology LEF's via resistances and times
       each corner on the capacitance spread that sign-off applies, and each
       view is written from its corner's SPEF (commit f45f736).
     - flat timing check (``flat_timing``), ``runs/extraction_vias.rst``
     - fixed; flat setup +0.144 ns on the layouts of commit d526bb8
   * - C7
     - With the new extraction the top's registers came out 0.2 ns behind
       the partitions' registers, whose clock pins the tree balances by their
       views, and the flat skew was 0.790 ns against 0.70 ns.
     - moderate
     - The partitions' clock pins are asked 0.2 ns later than their views'
       balance (commit d526bb8).
     - flat timing check, ``runs/extraction_vias.rst``
     - fixed; flat skew 0.626 ns on the layouts of commit d526bb8

Review of the top architecture for the 7 mm² die
------------------------------------------------

The change was reviewed from the requirements and the changed specification
alone. It is not built, so no test covers it yet, and its status is that of the
plan. Case A1 also applies to the present top, and its row names the run that
covers it there. The review confirmed the conclusion, that the engines alone
take 0.61 mm², so the 0.40 mm² budget is not reachable with every function kept.
With the fixes below the change comes to about 1.39 mm² with timing, a die of
about 4074 x 2230 um (9.09 mm²) at 62%, against the present top's 1.658 mm².

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - A1
     - The source of frame F1 moves to leg 1, and F1's tail waits in port 1's
       ring during a 100-cycle ``pbm_ready`` stall. Leg 0's copy of the next
       frame F2 on the same east stream is released on port 0 without a mark,
       and the round robin sends F2's ``pbm_start`` between F1's words.
     - serious
     - A port that opens a frame's first segment takes a mark on the partner
       port while the partner holds an unread segment of the same east
       stream, and so does a zero-byte abort segment. The present packers
       order only the words of one frame across the pair, so the same case
       with up to three queued words is open there too.
     - source_move, in the bench runs check: a source move at leg 0's
       fragment end or at a cut of its burst, tails of 1 to 3 words, the
       next frame on leg 0 right behind, stalls of 1 to 100 cycles
     - plan fixed. The present RTL fails source_move on commit 28fd383. Port
       0's packer sets the next frame's wait when its head arrives and counts
       port 1's queued words, not the tail bytes still in port 1's
       accumulator, so the next frame started east before the frame's last
       word (testbench notes, Source moves). The packers of commit 27c9d53
       follow the fix. A held head counts the partner's words of its stream
       again when it is released, and the count includes an open accumulator.
       The source_move run covers the case and passes on commit 27c9d53 with
       ``tb/run.sh`` in 0.9 s.
   * - A2
     - A ring of 56 rows with 6-bit pointers reads full as empty: a frame whose
       last 56 rows wrap the write row onto the read row is sent without its
       last 224 bytes and without abort.
     - serious
     - Pointers with a wrap bit.
     - a run that fills one port's ring in a stall (to write)
     - plan fixed
   * - A3
     - With 1,517-byte frames on all four ports a store writes 1,520 rows in
       1,522 cycles and reads as many, which leaves two read cycles for the
       first-word checks of owed aborts after a stall, so a held head fills
       its ring and is cut with ``pbm_ready`` high.
     - moderate
     - Occupancy restated as about 100%; the checks read a small table of
       owed streams in flops.
     - workload with long frames after a stall (to write)
     - plan fixed
   * - A4
     - The 16-row reserve is per store while rows belong to per-port rings: a
       port's ring full and its frame cut, the next frame's first word is
       taken with no row and later gets an abort without a start.
     - moderate
     - A first-word test per port.
     - backpressure with one long frame (to write)
     - plan fixed
   * - A5
     - An owed-abort bit set by a masked write in the cycle that a held head
       on the same stream is checked and released, so the new frame starts
       before the old one's abort.
     - moderate
     - The check at release, with the pending bit-set forwarded.
     - backpressure (to write)
     - plan fixed
   * - A6
     - With one read register and reads issued only when the staging word is
       free, a word takes 6 to 7 cycles and the east carries about 0.7 words a
       cycle, so 65-byte frames on all ports are cut after 350 to 420 cycles.
     - moderate
     - Reads issued ahead, with a row that cannot land read again.
     - workload at the offset D (to write)
     - plan fixed
   * - A7
     - A mid-frame byte becomes the worst byte at about 41 cycles.
     - minor
     - Latency restated, within 44.
     - latency
     - plan fixed
   * - A8
     - The listed state per store is 1,070 to 1,110 flops against the
       prototype's 988, and the open segment needs its mark field.
     - minor
     - Area recounted.
     - unit synthesis
     - plan fixed
   * - A9
     - The absorbed offset is about 1,000 cycles, not 1,120.
     - minor
     - Restated.
     - workload at long offsets (to write)
     - plan fixed
   * - A10
     - Slips in the text and the change list (write-port load of the bit-sets,
       a full last row, a buffer for a cut word's bit-set, the omitted
       Memories, latency and counter changes).
     - minor
     - Corrected.
     - none
     - plan fixed

Review of the top architecture with the engine state in SRAM
------------------------------------------------------------

The organization with the engine state in SRAM was reviewed from the
requirements and its specification chapters alone, with small cycle models of
the stated rules written for the review (not kept). It is not built, so no
test covers it, and the fixes are stated here and in the chapter's Review
section but not carried into its figures. The review confirmed the area
conclusion and its arithmetic. With the fixes of E1 and E2 the top comes to
about 1.33 to 1.37 mm², so the budget and the 7 mm² die stay missed. Case E5
also applies to the top architecture for the 7 mm² die, on which this
organization builds.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - E1
     - A scrub visit that misses the lines now needs a free line. With pair 1
       of engine 0 carrying 1,517-byte single-fragment frames on both legs,
       pair 0's closing round after an LOS on port 0 gets 3 to 5 visits per
       1,000 cycles and takes 57,000 to 92,000 cycles instead of about 530.
       Leg 1's later frames of a stream that the round has not reached are
       discarded meanwhile and lost.
     - serious
     - A visit that changes nothing finishes without a line, visits of a pair
       that the round neither closes nor ages are skipped without a read, and
       one task read register is kept per engine (about 0.003 mm²).
     - faults with the other pair carrying long single-fragment frames (to
       write)
     - fix stated, not built
   * - E2
     - With the boundary register gone, the path from a partition's register
       to the history SRAMs runs about 1.03 mm to the macro column, and after
       the early SRAM clock and launch skew leaves 0.11 to 0.46 ns for the
       run along the macro, negative if the hold cells stay at the pins.
     - moderate
     - A budget from the real distance, checked on a trial placement, and the
       boundary register kept if it is negative (0.026 mm², one cycle).
     - trial placement (to run)
     - fix stated, not built
   * - E3
     - Loading the read data into a line pulls the lines to their macros,
       while the update stage's loop through each line already misses by
       0.33 to 0.47 ns in the layout estimate, for a saving of 0.0077 mm² an
       engine.
     - moderate
     - Not adopted until one placed engine with its two macros closes both
       paths; else the read registers stay.
     - trial placement (to run)
     - fix stated, not built
   * - E4
     - The bench runs of the two engine changes used the present top with its
       packers, not the stores, the lost frames of the first version were not
       traced, and the models' hand runs have no scrub visits.
     - moderate
     - The losses traced, scrub visits added to the model runs, and the bench
       run on the new top before its RTL is frozen.
     - faults, models (to run)
     - fix stated, not built
   * - E5
     - At frame ends a store's write port takes second rows ahead of a
       port's waiting row (ends on ports 0, 2 and 3 in cycles 183 to 186),
       and port 1's next row in cycle 187 finds its pending row taken, with
       no stall possible. About 7% of random phase sets at 65 bytes.
     - moderate
     - The oldest pending row is written ahead of the current word's row,
       which waits in its own port's entry. No overflow in the review's model
       over 600 phase sets at each length from 65 to 81, 129 and 1,517 bytes.
     - workload with 65- to 81-byte frames (to write)
     - fix stated, not built
   * - E6
     - The latency table gives the engine 3 cycles, where its pipeline has 4.
     - minor
     - Table restated with the lookup stage; the measured 41 against 42
       cycles stands.
     - latency
     - fix stated, not built

Review of the top architecture with shared recovery datapaths
-------------------------------------------------------------

The organization with shared recovery datapaths was reviewed from the
requirements and its specification chapters alone, with a cycle model of the
ring writer written for the review (not kept). It is not built, so no test
covers it, and the fixes are stated here and in the chapter's Review section
but not carried into its figures. The review confirmed the area conclusion and
its arithmetic. The fixes of S1 and S3 add area, and S4 shows that the shared
engines save nothing, so a corrected version misses the budget by more than
the chapter states.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - S1
     - New 65-byte frames on all 16 ports keep the two-port SRAMs' write ports
       97% busy. A closing word whose last byte is not in lane 0 makes two
       rows, and finds a port's earlier row still waiting (port 0's row for
       SRAM 2 made in cycle 96 waits through cycles 97 to 99 behind ports 5,
       7 and 10). The third row cuts a good frame. In the review's model this
       happened in 50 of 50 runs at 65 bytes and 46 of 50 at 1,518 bytes, and
       with the legs in step on source ports.
     - serious
     - Write buffering sized from a bound, not a sampled model: about six
       pending rows a port, or write queues of about 18 rows an SRAM, some
       1,900 to 2,600 flops (0.16 to 0.23 mm²). The offset D and throughput
       restated afterwards.
     - a bound or an exhaustive model of the aligned-pointer case (to write)
     - fix stated, not built
   * - S2
     - A frame F1 whose source moved to port 1 ends there with a zero-byte
       abort segment, every row of F1 already read. F2 on the same east
       stream, released on port 0, takes port 1's write pointer as its mark,
       which is already reached, so F2's start can leave before F1's abort.
     - serious
     - Marks by segment (a segment serial per port, released when the
       partner's matching segment retires), or a ring row for a zero-byte
       abort. The bitmap's row flag set in the cut's own cycle and forwarded
       into the release compare.
     - source_move with a cut end word (to write)
     - fix stated, not built
   * - S3
     - First words refused at the rings are reported with no throttle. Ports
       0 to 7 each bringing a 1-byte first fragment every 6 cycles during a
       stall fill the 16-entry report queue within 48 cycles, and a lost
       report commits a head that the ring dropped.
     - serious
     - Each lane reads its ports' registered first-word flags and drops a
       refused head itself, and the cuts left, one a frame, size the queue
       and the pair filter.
     - backpressure with short first fragments (to write)
     - fix stated, not built
   * - S4
     - Two shared engines come to 0.613 mm² against 0.609 mm² for four, and
       add same-cycle paths between lanes about 560 um apart (0.5 ns of wire)
       on a stage with 0.007 ns of slack. Closing rounds take about 512 cycles
       more, and the minimum ``AGE_TICK`` rises to 1,024.
     - moderate
     - Four engines kept, each with its own task lane, walker, cut queue and
       sweep, and only the rings taken.
     - unit synthesis
     - fix stated, not built
   * - S5
     - No outcome is given for a later word or a flush that needs a segment
       entry while a port's entries are all taken in a stall.
     - moderate
     - The word's frame cut (abort on its newest segment, else the bitmap),
       and a flush with no free entry kept in the open entry.
     - backpressure (to write)
     - fix stated, not built
   * - S6
     - A bitmap read and a bit write to the same SRAM row in one cycle,
       whose result the macro's data sheet does not give.
     - minor
     - The write held for a cycle.
     - none
     - fix stated, not built
   * - S7
     - The reader's loop from the write pointer misses the clock by 0.59 ns.
     - minor
     - A registered pointer one cycle old, one cycle on mid-frame words
       (latency 37 to 38 cycles).
     - unit synthesis
     - fix stated, not built
   * - S8, S9
     - The offset D figures disagree (9 words are 36 rows, not 31), and two
       flop counts are taken twice.
     - minor
     - Restated after S1, and the tables aligned.
     - none
     - fix stated, not built

State on release 1.0
--------------------

Release 1.0 is commit 2561a6c. Its run of ``make signoff`` from a clean
checkout (``runs/release_1.0.rst``) gives each case the state below. Where a
case is covered by a bench run, the run passed in that run's bench check, on
the RTL and in the gate-level simulation of the netlists: the top's twelve runs
and the partition's ten. The runs ``fault_restart``, ``short_frames``,
``closing_pass`` and ``packer_ends`` that some rows name are parts of the
faults, backpressure and recovery runs (testbench notes, Runs in parts).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Cases
     - State on commit 2561a6c
   * - O1 to O6, E1 to E7, B5, B8, R1 to R6, R8 to R11, C2, C3
     - Their runs pass, with the workload at the offset D and the latency at
       42 cycles against 44.
   * - B1, B3, B7
     - The synthesis reports and the floorplan check stand as before, and the
       corners check passes at both levels.
   * - B2, C1, R7
     - Open and listed: the top synthesizes to 1.658 mm² against the 0.40 mm²
       that the 7 mm² die holds at 62%. The top is laid out at 73.4% on
       9.137 mm², and the partition at 64.7%.
   * - B4
     - Measured: insertion delay at most 2.584 ns, skew 0.558 ns over both
       levels, partition-to-top hold +0.230 ns at the fast corner, hold
       buffers 1.28% and 1.30% of cell area. The SRAM clock leads are
       0.432 ns in the partitions and up to 0.436 ns in the top, over the
       plan's 0.4 ns (``doc/clock_figures.rst``).
   * - B6
     - Measured: static IR drop 0.057% in the partition and 0.116% in the top.
   * - C4
     - Fixed: the partition passes ``signoff run --release`` with its own
       bench (28 of 30 and 18 of 20 mutants).
   * - C5
     - Fixed for the views. The top's global route ends one track over, and
       detailed routing starts from it.
   * - A1
     - Not covered in the release run. The extra bench run ``source_move``,
       written after the release, fails on the release RTL (the row of A1).
   * - A2 to A10
     - The reorganized top is not built, so these cases stay with its plan.

The flat timing check of the release run also missed setup by 0.153 ns on the
line-rate scan outputs of chains 3 and 7 in functional mode. That miss is
listed, with its cause, in the release run's record.

State on commit 5d58832
-----------------------

The sign-off runs on commit 5d58832 (``runs/signoff_5d58832.rst``), on the
layouts of the flow of commit d526bb8, change the state of these cases. The
others stand as on release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Cases
     - State on commit 5d58832
   * - A1
     - Fixed in commit 27c9d53. The ``source_move`` run passes, with the
       workload's seeds 2 to 8, in the project's bench runs check.
   * - B2, C1, R7
     - Open and listed: the top is laid out at 73.9% on 9.137 mm², and the
       partition at 64.8%.
   * - B4
     - Measured: insertion delay at most 2.638 ns, skew 0.626 ns over both
       levels, partition-to-top hold +0.295 ns at the fast corner, hold
       buffers 1.44% and 1.93% of cell area. The SRAM clock leads are
       0.432 ns in the partitions and 0.338 to 0.441 ns in the top, eight top
       pins over the plan's 0.4 ns (``doc/clock_figures.rst``).
   * - C5
     - Fixed: the top's global route ends without overflow.
   * - C6, C7
     - Fixed: flat timing meets setup by 0.144 ns and the skew limit by
       0.074 ns.

State on commit 0219191
-----------------------

``make signoff`` from a clean checkout of commit 0219191
(``runs/signoff_0219191.rst``), on the layouts of commit 4c16ea0, changes the
state of these cases. The others stand as on commit 5d58832.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Cases
     - State on commit 0219191
   * - B2, C1, R7
     - Open and listed. The top synthesizes to 1.594 mm² at high effort and is
       laid out at 71.9% on 9.137 mm², and the partition at 64.8%. Three
       reorganizations of the top were estimated and reviewed (A1 to A10, E1
       to E6, S1 to S9). The best comes to about 1.33 mm² and a die of about
       8.94 mm², since the four engines alone take more than the 0.40 mm²
       budget, so none was built.
   * - B4
     - Measured: insertion delay at most 2.484 ns, skew 0.607 ns over both
       levels, partition-to-top hold +0.326 ns at the fast corner, hold
       buffers 1.44% and 1.87% of cell area. The SRAM clock leads are
       0.432 ns in the partitions and 0.302 to 0.416 ns in the top, seven top
       pins over the plan's 0.4 ns (``doc/clock_figures.rst``).
   * - C6, C7
     - Flat timing meets setup by 0.090 ns and the skew limit by 0.093 ns.
       The least flat hold slack is +0.003 ns, on the ``pbm_data`` outputs.

State on release 1.1
--------------------

Release 1.1 (``runs/release_1.1.rst``), ``make signoff`` from a clean
checkout of commit dc20da6, changes the state of these cases. The others stand
as on commit 0219191.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Cases
     - State on release 1.1
   * - B2, C1, R7
     - Open and listed for the die alone: 9.542 mm² against 7 mm². The outline
       gives the top 62% at 1.4:1 (H1, H2), and the layout check measures
       62.4% in the top, 64.1% in the partition and 1.403:1.
   * - B4
     - Measured: insertion delay at most 2.446 ns, skew 0.578 ns over both
       levels, partition-to-top hold +0.274 ns at the fast corner, hold
       buffers 1.21% and 0.77% of cell area. The SRAM clock leads are 0.301
       to 0.303 ns in the partitions and 0.289 to 0.436 ns in the top, within
       the corrected window of 0.25 to 0.45 ns (H4).
   * - C6, C7
     - Flat timing meets setup by 0.079 ns and the skew limit by 0.122 ns.
       The least flat hold slack is +0.065 ns, on a scan shift path, and the
       outputs hold by at least +0.357 ns (H3).

Review of the hand-off
----------------------

The project at commit e678bc0 was read as a block owner reads a hand-off: the
README, ``tb/pending``, the sign-off records, the constraints of both levels,
the specification's floorplan and budget sections and the layout pictures.
The cases below were found, and their fixes are in release 1.1
(``runs/release_1.1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - H1
     - The pending row for the aspect gave its cause as the die widened for
       the top's logic. The cause was the partitions' height: they kept the
       535 um of the 7 mm² plan, the column of four fixed the die at 2230 um,
       and every mm² beyond the plan went into the width (1.837:1).
     - moderate
     - The die split chooses the partitions' height for 1.4:1 (partitions
       1809.60 x 631.26 um, die 3658.56 x 2608.20 um), after two outlines were
       placed and globally routed (``runs/outline_study.rst``).
     - layout and floorplan checks of release 1.1
     - fixed: 1.403:1
   * - H2
     - The top's outline was widened only as far as the top would route, to
       71.9%, although the die misses 7 mm² in any case and the requirements
       ask 62% with the outline fixed at freeze. No rows were left for the
       changes after a release.
     - moderate
     - The die split sizes the top region for 62% and the partition for
       64.7%, within its die-area goal.
     - layout check of release 1.1
     - fixed: top 62.4%, partition 64.1%
   * - H3
     - The least flat hold slack was +0.003 ns, on the ``pbm_data`` outputs,
       whose outside budget is 0.0 ns, so the chip's integrator had no margin
       at that interface.
     - serious
     - A margin of 0.1 ns is planned on the outputs and on the paths between
       the levels (specification, Hold margins). The repair keeps 0.2 ns more
       on the outputs, and the flat timing check reports each class of path
       against its margin.
     - flat timing of release 1.1
     - fixed: least flat hold slack at the fast corner +0.357 ns on the outputs, +0.274 ns from partition to top and +0.171 ns from top to partition, against 0.1 ns
   * - H4
     - 23 of the 32 SRAM clock pins led the flops by more than the plan's
       0.4 ns, up to 0.433 ns. The plan's window of 0.1 ns is narrower than
       the spread that the trees build.
     - moderate
     - ``clk_line`` enters on the east edge at mid-height, the requests were
       set again, and the window was corrected to 0.25 to 0.45 ns from the
       SRAMs' hold times and the skew limit (specification, Clocks).
     - clock figures of release 1.1 (``doc/clock_figures.rst``)
     - fixed: 0.289 to 0.436 ns in the top and 0.301 to 0.303 ns in the partitions, all 32 within the window
   * - H5
     - The top's static IR drop halved between the runs on commits 5d58832 and
       0219191 (0.180% to 0.088%), and no change to the grid was named.
     - minor
     - The input that changed is the current map. Activity, the partitions'
       power (48.125 mW each) and the grid above Metal1 (64,910 resistors) are
       the same in both runs. The worst node of each run is the west end of a
       VSS rail that starts at the partitions' east halo and reaches its first
       via stack about 80 um east, and the drop there comes from the cells on
       that stretch of rail. The earlier layout had a clock buffer and more
       cells there (113.7 uA on the worst rail against 34.3 uA). In the earlier
       run about 1.14 mV of the 2.163 mV was a step across one slice of rail
       that the analysis models as a resistor 0.01 um wide, so that figure
       overstates the drop, and the later one (1.051 mV) does not have such a
       step at its worst node. Both are far under the 1.9% budget, so the grid
       was not changed.
     - sign-off's IR analysis of release 1.1
     - explained: 0.101% in release 1.1 (VDD, 1.21 mV, at a clock buffer in the same strip east of the partitions)
   * - H6
     - The specification's ``INGRESS_DEPTH`` table read "pending" in every
       measured column, although the partition sizing run had the figures,
       and the depth was judged against the die alone.
     - minor
     - The table is filled from the sizing run, and the choice of depth 12 is
       stated against the cell estimates of the requirements as well.
     - ``runs/partition_sizing.rst``, sign-off's size check of release 1.1
     - fixed
   * - H7
     - The constraints set no clock transition limit, so no check judged clock
       slew (0.178 ns at worst, at a history SRAM clock pin at the slow corner).
     - moderate
     - ``set_max_transition 0.25 -clock_path`` at both levels and in both
       modes (specification, Clocks).
     - sign-off's electrical check and flat timing of release 1.1
     - fixed: worst clock slew 0.225 ns at the slow corner, at an output FIFO SRAM's clock pin
   * - H8
     - On the 1.4:1 outline the top's hold buffers came to 2.23% of its cell
       area against the 2% limit, three quarters of them on scan inputs.
     - moderate
     - The repairs keep 0.05 ns on the shift paths and 0.1 ns on every other
       path (specification, Hold margins).
     - layout check of release 1.1
     - fixed: top 0.77%, partition 1.21%


Review of the functional ECO
----------------------------

The ECO patch of release 1.1 (functional ECO chapter, as of commit 1c2e31c) was reviewed
from the specification and the patch alone, by working the three framing
cases and their neighbours through the patched packers cycle by cycle, with a
pair-level cycle model written for the review (not kept). The model drives
one pair block from both the release RTL and the patched RTL, with an arbiter
that grants a cycle ahead and can refuse or owe a word. The cases X1 to X4
were found on the first version of the patch and are fixed in it, X5 and X6
come from the runs of the two open cases, X7 to X9 are observations of those
runs that were not followed up, and X10 was found by reading the first
version while the lost abort was studied. The third to fifth versions (``runs/eco_framing.rst``) were not
reviewed again. They passed the same bench runs, and the review's model
was not run on them, since their pair block has other ports.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - X1
     - The source of F0 moves to port 1's leg, and F0's last word is still
       queued in port 1's packer. The stream's next frame F1 opens on port
       0, waits there for F0's word, and moves to port 1, whose packer is full
       and cuts it with F1's abort kept. The first patch held every queued
       word of the kept abort's stream behind the abort, so F0's word waited
       for the abort, the abort for F1's words and F1's words for F0's word,
       and both ports of the pair stopped for good. Release 1.1 delivers the
       case in order.
     - serious
     - The words of the stream queued before the abort was kept leave as
       before. The stream's next frame, whose first word is the only word of
       the stream that can reach that packer after the cut, is cut there and
       dropped whole.
     - run move_cut_twice; the review's model on the second version
     - fixed
   * - X2
     - Port 1's packer holds F0's words and F1's start, and port 0's packer
       keeps F1's abort. The FIFO refuses or owes F0's word, and the purge of
       the stream a cycle later dropped F1's kept abort, since it compared
       the stream only. F1 then went east and was never closed. Release 1.1
       fails the same way.
     - serious
     - A purge drops the kept abort only where the other packer finds no start
       of the stream that came before the abort (``purge_start_ahead``).
     - the review's model; no run from the ports was built, because a
       ``pbm_ready`` stall does not stop the grants that empty port 1's
       packer
     - fixed, run missing
   * - X3
     - An end or abort word without bytes from the engine (a closing pass,
       the age limit) reaches a full packer that holds no word of its frame.
       Release 1.1 cut it and kept nothing, so the frame stayed open east.
     - serious
     - The end is kept like the abort of a cut later word.
     - the review's model; the run built for it from the ports did not reach
       the case, because the engine's close of an undecided head carried the
       next frame's first bytes
     - fixed, run missing
   * - X4
     - A kept abort that waits for the other packer's words did not make that
       packer urgent, and a packer was served first while its abort could not
       yet leave.
     - minor
     - ``waiting`` includes a kept abort that waits for the other packer, and
       ``critical`` a kept abort that is offered.
     - reading of the patch
     - fixed
   * - X5
     - A frame cut at a packer with its abort kept can leave the pair's
       filter by two later cuts (the third cut case). Its later words then
       always reach east after the abort, where release 1.1 often let them
       through inside the frame before its late abort.
     - minor
     - Part of the third cut case, which the patch leaves open.
     - run third_cut
     - open
   * - X6
     - The kept abort now holds its packer's one slot until it has left
       east, also while it waits for the other packer, where release 1.1
       freed the slot when the abort entered the accumulator. A second cut in
       that time loses its abort.
     - minor
     - Part of the lost abort case, which the patch leaves open.
     - run lost_abort
     - open
   * - X7
     - With f1's tail split over two engine words, the first one cut with a
       report to the engine, f2's copy on leg 0 was not committed although its
       sequence came 5 to 9 cycles after the tail, and f2's leg 1 copy was then
       cut at the full packer. The late cut report may meet f2's undecided
       head on the same stream.
     - unknown
     - Not analysed.
     - an early form of run move_cut on release 1.1
     - open
   * - X8
     - A packer that cuts a word puts the abort on its newest queued word of
       the same stream. If that word is an earlier frame's and not yet its
       end, the abort would end the earlier frame.
     - unknown
     - Not analysed; inferred from the RTL, no run builds it.
     - none
     - open
   * - X9
     - When the engine closes an undecided head with a word that also holds
       the next frame's first bytes and the packer has room, those bytes are
       placed in the closed frame's last word (aborted frames of 14 and 16
       bytes). The bench does not judge the bytes of an aborted frame.
     - unknown
     - Not analysed.
     - the run built for X3, not kept
     - open
   * - X10
     - A frame's youngest word in a packer is the older queued word, and the
       newest is another frame's. A later word of the frame that is cut there
       kept its abort, which the first version of the patch sent ahead of the
       queue, so the frame's last word left after its abort.
     - serious
     - The end goes on the older queued word, as on the newest, and an abort
       is kept only where no word of the frame is left in the packer.
     - reading of the patch; no run builds it
     - fixed, run missing
