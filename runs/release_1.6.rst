Release 1.6
===========

Release 1.6 repairs function faults of the top that verification of release
1.5's RTL (commit e87a3c8) found, as far as the list below says. The RTL of
the release is that of commit 548d45f: one change to the port packers and
three to the recovery engines. The partition's RTL and flow did not change.

Both levels were laid out from the files of commit 548d45f by ``make
final-top THREADS=8``; the partition's stages were built again from the same
inputs as before and gave the same results. Each level had one complete
``signoff run`` with ``--record`` on that build, the partition at ``-j 4`` (at
commit fe312aa, whose partition files are the same) and the top at ``-j 8`` at
commit 692e88d, with nothing else running beside its DRC (Sign-off, below).

The faults
----------

Each fault has a directed run of the top's bench, built with ``tb/run.sh`` and
run with ``+verilator+error+limit+100000``. The release 1.5 column is the RTL of
commit e87a3c8 with this release's bench, and the last column the RTL of
commit 548d45f with the same bench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 32 14 20

   * - No.
     - Fault and cause
     - Repair
     - Run
     - Release 1.5, release 1.6
   * - 1
     - Short GEM frames of one stream back to back on every port: a frame's
       short end word waited closed in a packer whose queue was full, and the
       stream's next frame's first word, cut for want of room, cleared the
       accumulator as if it held that frame's head. The earlier frame's end
       was lost, and the next frame started east while it was open.
     - The cut word clears the accumulator only where it holds that frame's
       held head (commit fe312aa). The end stays and leaves in its turn.
     - stream_ends
     - FAIL (8 errors), pass (112 of 160 delivered, every east frame closed
       once)
   * - 2
     - Type-C, LOS or LOF on both legs of several pairs nearly at once: with a
       fault word on its way on both ports, each copy's words took the frame
       from the other in turn, each change closed the other packer's open
       word, the frames left in words of 1 to 4 bytes, and the packers'
       queues filled and cut frames whose copies were whole.
     - With cuts on their way on both legs, only the copy whose cut came last
       (``cut_last``, one flop per pair) takes over, and the other only with
       its frame-end word (commit e002ea7).
     - typec_pairs_both_fault
     - FAIL (12 errors: 7 frames with a whole copy lost, FIFO_FULL_ABORTS up
       by 7), pass
   * - 3 (a)
     - Type-C, a joined copy's fault word raised the early save of the
       partner context although its copy was not the source, and the bypass
       seeded the source's next fragment's CRC from it, so the frame ended
       with a bad verdict.
     - The save carries every condition of the close that hands the frame
       to the joined copy (commit e002ea7).
     - typec_joined_fault_word
     - FAIL (24 errors: 24 of 128 lost), pass
   * - 3 (b)
     - Type-C, a joined copy that runs ahead of the source has no word that
       covers the delivered count when the source is cut, and the close ends
       the frame.
     - Not mended. Carrying the frame on needs the leading copy's bytes
       beyond the count and their CRC kept per pair, which is new storage.
     - typec_joined_ahead
     - FAIL (35 errors: 34 of 128 lost, FIFO_FULL_ABORTS up by 4), FAIL (30
       errors: 30 of 128 lost); listed
   * - 3
     - Both causes, and others, in the random shapes.
     - As 3 (a).
     - typec_fragment_fault
     - FAIL (10 errors: 6 of 1,920 lost), FAIL (10 errors: 6 of 1,920 lost,
       see below); listed
   * - 4
     - A leg's second fault while the closing round of its first still ran
       was absorbed, so entries that the round had visited, and that the leg
       had opened again between the faults, stayed open until the age limit.
     - A second request for the round's leg flips the parity and starts a
       whole round from the walker; up to the old round's end the parity is
       read inverted, and the leg's next frame start closes a frame of its
       own leg still open there (``again_left``, ``close_twice``, 20 flops per
       engine; commit 548d45f).
     - second_closing_abort
     - FAIL (20 errors: A 38 of 48), pass (48 of 48)
   * - 5
     - Each take of a set of kept marks cleared the set after it, so an open
       jump lost its marks after eight more takes in its pair, and its abort
       marked R-15 to R-1, which discarded a late copy as a duplicate.
     - A set keeps its marks while its jump is open, and the next take goes
       to a free set in turn (commit 3b771e3). No flop is added.
     - ninth_jump_abort
     - FAIL (10 errors: Y5 lost on the 4 pairs with nine jumps), pass

The ROGUE count of a rogue head that goes east undecided is checked by the
heads run since commit 335654f: the run passes on both RTLs, and fails on a
copy of the RTL without that count with ``ROGUE went up by 0, expected 32``.

With the RTL of commit 548d45f, the twelve sign-off runs, the workload with
seeds 2 to 8, ``source_move`` and every directed run pass, except
typec_fragment_fault and typec_joined_ahead, which fail as listed in
``tb/pending``.

What is not mended
------------------

- Fault 3 (b), a joined copy that leads the source when the source is cut
  (typec_joined_ahead, 30 of 128 lost). The specification's Limits keep it.
- typec_fragment_fault still loses 6 of 1,920 frames. Frames 3, 873, 933,
  1143 and 1173 are lost on both RTLs and were not analysed. Frame 1193, which
  release 1.5 lost, is delivered since the mend of 3 (a). Frame 1654 (pair 7,
  index 118), delivered on release 1.5's RTL, is lost on this release's: the
  restarted round moves the walker more slowly, so a request of leg 0 now
  comes while the round still closes both legs and is taken into it, the
  walker has passed entry 118, and leg 1's hold there drops the clean copy's
  head (traced on a copy of the RTL with prints; the recovery chapter's
  Limits give this case). The item 4 mend covers a second fault of a leg while
  its round closes that leg alone.
- Fault 5 is mended for up to nine jumps with holes open at once in a pair. A
  tenth keeps no marks (recovery chapter, Limits). The history entry has no
  room for the old marks, so more needs more sets or a wider SRAM.
- Fault 2 leaves one case (specification, Limits): a whole copy whose cut came
  first takes the frame back only with its frame-end word, so where the other
  copy is cut within its last three bytes the count can lie before that word.
  No run has shown it.

Layout of the top
-----------------

.. list-table::
   :header-rows: 1

   * - Build (top, 8 threads)
     - Global route: setup, overflow
     - Final (flow, slow corner scaled): setup, hold
     - Cell area (um²)
   * - RTL of commit fe312aa (fault 1 only), trial
     - not recorded
     - +0.199 ns, +0.054 ns
     - 2,624,787
   * - RTL of commit e002ea7 (faults 1, 2, 3 (a), 5), trial
     - +0.241 ns, none
     - not run
     - 2,568,127 at global route
   * - RTL of commit 548d45f (release 1.6)
     - +0.24 ns (flow), none
     - +0.106 ns, +0.073 ns
     - 2,600,616

Synthesis of the release RTL estimated 120,172 cells and the clock missed by
0.04 ns by its estimate of the layout; the layout met it. Detailed routing
ended with no violation, no unrouted net and no wiring fault.

Sign-off
--------

The partition's run gave SIGNOFF PASS (29 passed, its figures the same as
before, so ``runs/signoff.csv`` did not change). The top's run took 2 h 16 min
(21:43 to 23:59), 87 minutes of it in the mutant check and 136 in DRC with the
kit's extra rules::

    OPEN  size         1 of 2 items passed, 54 s
            fail cells: 1.1746e+05 cells (at most 90000), buffers and ties aside
    PASS  bench        16 of 16 items passed, 466 s
            note: the runs took 55 s in all; over 40 s makes gatesim and mutants slow
    PASS  equiv        6 of 6 items passed, 631 s
    PASS  slack        48 of 48 items passed, 802 s
    PASS  coverage     3 of 3 items passed, 822 s
    PASS  ir           2 of 2 items passed, 2479 s
    PASS  lvs          12 of 12 items passed, 2973 s
    PASS  gatesim      24 of 24 items passed, 3246 s
    PASS  routing      6 of 6 items passed, 3434 s
    FAIL  mutants      1 of 2 items passed, 5196 s
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
    PASS  rtl          7 of 7 items passed, 7941 s
    PASS  drc          3 of 3 items passed, 8167 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 9.5423e+06 (at most 7e+06)
    SIGNOFF FAIL ure_top (not signed off): 27 passed; failed: mutants; open: size, goals; not applicable: frozen, rebuilt, faults, record

Its figures were written to ``runs/signoff.csv``. The control draw's
survivors are 92, 94, 100, 101, 105, 107 and 108 (testbench notes, Top
survivors of the draw on commit 548d45f). 94 and 107 are in this release's
mends, which the twelve sign-off runs do not reach. No better test was
written for them before landing, so the check is a listed miss.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Partition
     - Top
   * - Verdict
     - SIGNOFF PASS (29 passed, record written)
     - SIGNOFF FAIL (27 passed; mutants failed; size and goals open)
   * - Setup, slow corner
     - +0.272 ns
     - +0.167 ns
   * - Hold
     - +0.089 ns
     - +0.077 ns
   * - Static IR drop
     - 0.084%
     - 0.12% on VDD, 0.09% on VSS
   * - Power, workload, typical corner
     - 46.96 mW
     - 346.46 mW, the partitions at their own 46.96 mW
   * - Bench, coverage of lines and branches
     - 10 runs, 98.7% and 98.2%
     - 12 runs (55 s), 93.4% and 90.2%
   * - Mutants, all and control
     - 28 of 30, 17 of 20
     - 26 of 30, 13 of 20 (control missed, listed)
   * - Synthesized cells, buffers and ties aside
     - 15,830
     - 117,460 (at most 90,000)
   * - DRC, LVS, antenna, routing
     - pass
     - pass

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Target
     - Release 1.6
   * - Flat setup, slow corner
     - slack >= 0
     - +0.167 ns
   * - Flat hold, fast corner
     - slack >= 0
     - +0.077 ns (inside the top, scan input of a packer word)
   * - Hold, top outputs; partition to top; top to partition (fast corner)
     - 0.1 ns planned
     - +0.221, +0.226 and +0.187 ns
   * - Insertion delay, skew, clock transition of ``clk_line`` (slow corner)
     - 5.1, 0.7 and 0.25 ns at most
     - 2.503, 0.508 and 0.248 ns
   * - Utilization
     - 62% within 3 points
     - partition 64.0%; top 76.0% at the final layout and 74.8% at
       placement (missed, listed)
   * - Hold-buffer area
     - under 2%
     - partition 1.01%, top 0.76% (2,401 cells)
   * - Die
     - 7 mm²
     - 9.542 mm² (missed, listed)

The flat timing check (``checks/flat_timing.py``) read the netlists and
parasitics of both levels' sign-off runs of this release. The layout,
floorplan, TopMetal2 spacing, reset (RTL and netlists) and the top's scan
shift checks (24 chains, 36,814 bits, no mismatch) passed on the release
build, with the listed misses. The project's equivalence checks, the
partition's scan shift, ``make views``, the clock figures and the
clean-clone CI run were not run on this release before it was landed.
