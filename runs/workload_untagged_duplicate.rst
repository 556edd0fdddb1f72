The workload run's duplicate of an untagged frame on pair 4
============================================================

``tb/run.sh workload`` with ``+seed=2`` fails on the RTL of commit cdd2e69
with::

   ERROR 95984000 ns line cycle 14928: frame 249 (pair 4 index 47 seq 24402) delivered twice
   ERROR 95984000 ns line cycle 14928: frame 249 (pair 4 index 47 seq 24402) opened by leg 1, which may not carry it

Frame 249 is an untagged frame. Pair 4 carries one frame in ten without an
R-TAG and passes them from leg 0 (``UNTAGGED`` = 0x0010). The sequence in the
message is the stream's next sequence, which the bench stores in every frame
record; an untagged frame has none, and the frame never reached the history.
The duplicate is not a second decision on a sequence. The history, the holds,
the scrub and the pipeline's views play no part in it.

Cause
-----

The frame's first fragment ends at byte 11 on both legs, before the
EtherType at byte 12, so the partition has not yet found whether the frame
carries an R-TAG. The engine sends such a head east at its fragment end under
its own leg's stream (``pack_head`` with ``pack_flush``), and the copy becomes
undecided, on leg 1 as on leg 0. The continuation comes in the ONU's next
allocation. Its word at offset 14 carries ``untagged`` (a VLAN tag at 12,
EtherType 0x88B5 at 16). In the branch for an undecided copy's continuation
the engine looks only at ``seq_valid`` and at ``frame_end`` or ``error``, so
the ``untagged`` word passes its bytes like any other. The end word does not
carry ``untagged`` (the partition sets it on the word where the absence is
known, or on the end word only when the frame ends before the R-TAG
position), so the end is judged by ``fcs_good`` alone and leg 1's copy ends
with ``pack_end``. Leg 0 is the selected leg and its copy is delivered
correctly; leg 1's copy is delivered as well, under leg 1's stream.

The recovery chapter states the wrong premise under Untagged frames: "An
undecided copy that reaches its frame_end without a sequence can only be such
a frame" (one that is passed). A copy of the leg that ``UNTAGGED`` does not
select, whose head ended before byte 14 (18 with a VLAN tag), also reaches it.

Trace
-----

A scratch copy of the engine under ``build/`` printed every update-stage word
of partition 2, pair 0 (pair 4), index 47. Fields: leg, fragment and frame
start and end, offset, lanes, ``seq_valid``, ``untagged``, ``fcs_good``, the
entry as resolved (R, delta, copy states leg 1 then leg 0 with 0 none, 2 drop
and 3 undecided, held), and the packer word; the lines below are condensed from
the printed ones, with the written copy states after the arrow::

   56703000 leg0 fs1 gs1 off0  ln1100          | R24401 d0 cp20 held00 | out s1 h1
   56780000 leg0 fe1     off10 ln0011          | R24401 d0 cp20        | out h1 fl1      -> cp23
   56941000 leg1 fs1 gs1 off0  ln1100          | R24401 d0 cp03        | out s1 h1
   57018000 leg1 fe1     off10 ln0011          | R24401 d0 cp03        | out h1 fl1      -> cp33
   93585000 leg0         off14 ln1111 un1      | R24401 d0 cp33        | out ln1111
   93823000 leg1         off14 ln1111 un1      | R24401 d0 cp33        | out ln1111      (ignored)
   95720000 leg0 fe1 ge1 off346 ln0011 fcs1    | R24401 d0 cp33        | out e1 a0 leg0  -> cp30
   95958000 leg1 fe1 ge1 off346 ln0011 fcs1    | R24401 d0 cp30        | out e1 a0 leg1  -> cp00

No frame is open at any point (delta 0), R stays at 24401 (the tagged frame
before it, committed by leg 0 at 56677000), and no task touched the entry
between the heads and the ends except ageing visits.

Seeds 6 and 8 fail the same way, with frame 248 (pair 4, index 112) and
frame 251 (pair 4, index 77). The same trace on those indexes shows both legs'
heads ending before the R-TAG position (after byte 13, the VLAN EtherType, in
seed 6, and after byte 0 in seed 8),
``untagged`` on a continuation word of leg 1's undecided copy, and leg 1's
copy ending with ``pack_end``.

Design fault or limit
---------------------

A design fault. The interface specification discards untagged frames of the
leg that ``UNTAGGED`` does not select and counts them in
``UNTAGGED_DISCARDED``, and the specification's Limits say that the design
takes untagged frames from one leg of a pair only. Neither lists an
exception for frames whose head ends early. The counter also misses these
frames today, since it counts only on an end word that carries ``untagged``.

Fix
---

In ``rtl/ure_engine_recovery.sv``, the branch for a continuation of an
undecided copy ends the copy's east frame with abort when a word carries
``untagged`` and the leg may not pass it, counts it, and drops the rest::

   @@ -1347,6 +1347,13 @@
                if (stage3.frame_end && (updated.copy[work_leg] == COPY_DROP)) begin
                  updated.copy[work_leg] = COPY_NONE;
                end
   +          end else if (stage3.untagged && !untagged_allowed) begin
   +            // a head sent east before its R-TAG position turns out untagged on a leg that may not
   +            // pass it: its east frame ends with abort, and the rest of the copy is dropped
   +            out_end = 1'b1;
   +            out_abort = 1'b1;
   +            count_untagged = 1'b1;
   +            updated.copy[work_leg] = stage3.frame_end ? COPY_NONE : COPY_DROP;
              end else if (stage3.frame_end || stage3.error) begin

Untagged frames touch neither the history nor the holds, so the branch sets
no hold. The recovery chapter's sentence quoted above would change to say
that an undecided copy of the other leg ends with ``pack_abort`` at its
``untagged`` word. The change is not in ``rtl/``: it was built from a copy
of the RTL under ``build/`` only. Its area and timing were not measured.

Runs
----

The bench was built from the present RTL and from the patched copy, each
with ``tb/run.sh`` (Verilator, 4 threads), and the built bench was then run
directly for each seed and run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Present RTL
     - With the fix
   * - workload, seeds 1, 3, 4, 5, 7
     - pass
     - pass
   * - workload, seed 2
     - fail (frame 249, pair 4 index 47)
     - pass
   * - workload, seed 6
     - fail (frame 248, pair 4 index 112)
     - pass
   * - workload, seed 8
     - fail (frame 251, pair 4 index 77)
     - pass
   * - latency, faults, typeb, heads, errors, backpressure, age, registers, resets, recovery, replay, short_frames, fault_restart (default seed)
     - not run here
     - pass

Seed 1 is the bench's default. With the fix, seed 2's run sends 20 fewer
east words, which matches leg 1's copy of frame 249 being cut at its
``untagged`` word in place of being delivered; the abort itself was not
traced on the patched RTL. Commit ef15e31 was not run again: its
continuation branch for undecided copies is the same code.
