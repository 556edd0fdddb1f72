Release 1.4
===========

Release 1.4 repairs four function faults of the top that verification of
release 1.3's RTL (commit 6d79d98) found. The RTL of the release is that of
commit 19be2d4, one change to the top. The partition's RTL and flow did not
change, so its layout is the one built from the same inputs since release 1.2.

The top was laid out from the files of commit 19be2d4 by ``make final-top
THREADS=8`` in the working checkout, where the partition's stages were kept,
and judged there by one complete ``signoff run`` of each level (``-j 4``): the
partition's on the same partition build before the top's layout, and the top's
with ``--record``. The layout flow ran at eight threads. ``make
project-checks THREADS=8`` and ``make views THREADS=8`` ran on the same build
at commit 464ec70, which changed only the pending list and documents after
the RTL. The clean-clone CI run (``.ci/run`` with an empty ``HOME``) passed on
commit 464ec70 in 36 minutes (20:43 to 21:18), and again on commit 574c629,
which changed only records, documents and pictures, in 38 minutes (22:16 to
22:54).

The faults
----------

Each fault has a directed run of the top's bench that fails on the RTL of
release 1.3 and passes on the RTL of release 1.4. The runs were built with
``tb/run.sh`` and run with ``+verilator+error+limit+100000``. The release 1.3
column comes from ``make directed-runs-release`` (RTL of commit 6d79d98, bench
of commit 4aab17b), where the 27 directed runs of the earlier releases and the
partition's header_cut pass. The last column comes from the RTL of release 1.4
with the same bench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 32 14 20

   * - No.
     - Fault and cause
     - Repair
     - Run
     - Release 1.3, release 1.4
   * - 1
     - Type-C: a LOS or LOF on the source leg shorter than the partition's
       pipeline lost the frame while the joined copy ran nearly in step. The
       joined copy could take over only while the level was high at the
       engine, and the level ended before the joined copy's word that covers
       the delivered count arrived, so the fault word moved the source to a
       copy that had already run past the count. With the fault in the word
       that completes the source's sequence, the joined copy's decision word
       passed no bytes, so the byte beyond the count was lost as well.
     - The joined copy takes over while the source port's fault word is on
       its way, from the rise of LOS or LOF or from an ingress overflow event
       until that word. A joining copy whose decision word already reaches
       past the count in that window keeps its head in the packer for one
       more word. If the source's copy is closed meanwhile, the source's east
       frame ends with ``pbm_abort`` and the frame goes on whole from the
       kept head under the other leg's stream, with that copy's own FCS as
       the verdict.
     - typec_short_fault
     - FAIL (23 errors: 78 of 96 faulted frames completed), pass (96 of 96)
   * - 2 (a)
     - A fault after two fragments that each left a frame open lost the next
       frame of the first stream: the fault word closed only the frame of
       the port's last fragment, and where the first stream's next fragment
       start came ahead of the closing pass's walker, the close ended the
       frame in place of the new copy's word and dropped the copy.
     - The close's abort goes out first, and the new copy's word waits a
       cycle in a one-word spill register. ``frag_ready`` is low for the next
       cycle, so that the register drains under load.
     - fault_earlier_fragment
     - FAIL (22 errors: 15 of 32), pass (32 of 32)
   * - 2 (b)
     - A port's record of its left-open frame outlived the frame when the age
       limit ended it, and a later fault on the idle port closed the leg's
       copy on an entry whose history was no longer valid, which held the leg
       until the next recovery timeout.
     - The record is cleared when a task (age limit, closing pass, cut,
       recovery timeout) or a word of the other leg ends the frame or the
       leg's copy that it names.
     - fault_after_scrub
     - FAIL (26 errors: 0 of 32), pass (32 of 32)
   * - 3
     - A jump that opened while the pair's one set of kept marks held
       another open jump kept no marks, and its abort marked R-15 to R-1, so
       a late copy of a hole below R was discarded as a duplicate.
     - Each pair keeps two sets of marks, and a set gives up its marks 129 to
       256 cycles after its take, when no late copy of a hole within the leg
       offset can still come (recovery chapter, History entry). A later jump
       then finds a free set.
     - second_jump_abort
     - FAIL (21 errors: 0 of 16 holes), pass (16 of 16)
   * - 4
     - The ageing round's and the closing pass's aborts of one pair's frames
       came two cycles apart on their source port's packer, each closing the
       accumulator of the frame flowing there, and filled its queue of two,
       so the flowing frame's next word was cut (or, with eight pairs, a
       frame was left without its end).
     - A scrub visit's abort goes only to a packer whose queue is empty and
       that has no word on its way from the engine. The visit is issued again
       otherwise.
     - age_abort_burst, closing_abort_burst
     - FAIL (29 and 27 errors: 29 and 27 good frames lost), pass (none lost)

The twelve sign-off runs, the 27 directed runs of the earlier releases,
``source_move`` and the workload with seeds 2 to 8 pass on the RTL of release
1.4. The mends add 112 registers to each engine, 448 in all: the second set of
kept jump marks with its clock gate and the spill register (103), the overflow
record (4), and the expiry bits and the ``frag_ready`` hold (5). Two more
registers in each engine are copies of pair bits for timing (below).

What the mends leave
--------------------

Each mend covers its fault wherever the engine receives the words it needs,
and the specification's Limits and the recovery chapter's Limits give what is
left:

- Fault 1: a joined copy goes on from the delivered bytes only where its word
  that covers them reaches the engine once the source's cut is known there.
  A copy that runs ahead of its source by more than the partition's latency,
  which happens only after the source has moved to the lagging leg, or a held
  join whose next word comes before the source's close, has passed the
  delivered bytes, and a cut of the source then ends the frame with
  ``pbm_abort``. No run reaches either case.
- Fault 2 (a): the spill register holds one word. A second fragment start
  whose close sends an abort, among the engine's next five words after the
  first, still sends its abort in place of its word and drops its copy. No
  run aims at this case.
- Fault 3: a third jump that opens in a pair on an entry with holes, while
  two other jumps of the pair opened less than 129 to 256 cycles before are
  still open, keeps no marks and marks R-15 to R-1 if it ends with abort.
  Storage for any number of open jumps would take the old marks of every
  stream, since the history entry has no spare bits while a jump is open.
- Fault 4: the hold covers the scrub's aborts. The aborts that go out in
  place of a word (at a fault word or at a fragment start ahead of the
  walker) are not held, and come at most one for each word of their port.

The Murphi models do not include the rules of releases 1.3 and 1.4 for faults
and jumps, and were not run again.

Layout of the top
-----------------

The first build of the mended RTL, without the register copies below,
stopped before detailed routing, because global route ended with setup at
-0.23 ns, beyond the flow's gate of 0.15 ns::

   Error: detail_route.tcl, 12 setup misses by 0.232 ns at global route, more than 0.15 ns: detailed routing is not started

The worst paths ran from engine 3's task-lane pair bit (``task2[9]``) into
the closing round's state (``pass_left``, ``both_left``, ``pass_parity``)
and ``pack_stream``, and in an earlier integration build from engine 1's
update-stage pair bit (``stage3[84]``, the port's pair) into ``slot_crc``.
Each path began with a chain of seven or eight fanout buffers, 0.8 to 0.9 ns,
because each bit drives every per-pair select of its stage: 303 and about 180
loads behind trees up to 12 levels deep in the routed netlist. Routed from that
global route with the gate raised to 0.3 ns, the layout ended at -0.40 ns
after the ECO, so the miss was real and not the estimate's.

The RTL now keeps a second register of each pair bit, loaded with the same
value, which drives only the CRC selects (``stage3_crc_pair``) and the
task's entry and kept-mark selects (``task2_entry_pair``). Synthesis keeps
every register of the text, so the copies stand. A trial of the first RTL
with less of Metal2 and Metal3 held back for detailed routing (0.15 and
0.05) also closed, at +0.16 ns after the ECO, which shows that part of the
miss was the placement's. The register copies were taken, because they
remove the buffer trees that the paths shared and leave the flow's settings
as they were.

.. list-table::
   :header-rows: 1

   * - Build (top, 8 threads)
     - Global route: setup, overflow
     - Detailed route: setup
     - Final: setup, hold
     - Cell area (um²)
   * - Mended RTL without the copies
     - -0.232 ns, 1 track
     - not started
     - not run
     - 2,342,432 at global route
   * - The same, routed with a gate of 0.3 ns
     - -0.232 ns, 1 track
     - -0.402 ns
     - -0.402 ns, +0.070 ns
     - 2,364,731
   * - The same from synthesis, adjustments 0.15 and 0.05
     - +0.234 ns, 1 track
     - -0.127 ns
     - +0.162 ns, +0.102 ns
     - 2,388,525
   * - Release 1.4 RTL (commit 19be2d4)
     - +0.238 ns, 1 track
     - +0.125 ns
     - +0.143 ns, +0.106 ns
     - 2,378,546

The global route of the release layout ends with one gcell edge one track
over the capacity that it keeps for detailed routing, a vertical edge in
engine 2's logic with free tracks left (``GRT-9010``). The flow allows one
(``ROUTE_OVERFLOW``), and detailed routing ended with no violation.

Sign-off
--------

The partition's run came first, on its build, which is the same as release
1.3's: its stages were kept, since none of their inputs changed. The top's
run, with ``--record``, followed once the partition's report was written.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Partition
     - Top
   * - Verdict
     - SIGNOFF PASS (30 passed)
     - SIGNOFF OPEN (28 passed, open: size, goals)
   * - Setup, slow corner
     - +0.272 ns
     - +0.170 ns
   * - Hold
     - +0.089 ns
     - +0.106 ns
   * - Static IR drop
     - 0.084%
     - 0.108%
   * - Power, workload, typical corner
     - 46.96 mW
     - 338.6 mW
   * - Bench, coverage of lines and branches
     - 10 runs, 98.7% and 98.2%
     - 12 runs (31.4 s), 94.6% and 91.5%
   * - Mutants, all and control
     - 28 of 30, 17 of 20
     - 26 of 30, 14 of 20 (the bars)
   * - Synthesized cells, buffers and ties aside
     - 15,830
     - 104,060 (at most 90,000)
   * - DRC, LVS, antenna, routing
     - pass
     - pass

The top's last lines::

    OPEN  size         1 of 2 items passed
            fail cells: 1.0406e+05 cells (at most 90000), buffers and ties aside
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  goals        2 of 3 items passed
            fail die_area_um2: 9.5423e+06 (at most 7e+06)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ure_top (not signed off): 28 passed; open: size, goals;
      not applicable: frozen, rebuilt, faults, record

Project checks and layout
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Target
     - Release 1.4
   * - Flat setup, slow corner
     - slack >= 0
     - +0.169 ns
   * - Flat hold, fast corner
     - slack >= 0
     - +0.089 ns (inside a partition, shift path)
   * - Hold, top outputs; partition to top; top to partition
     - 0.1 ns planned
     - +0.353, +0.241 and +0.185 ns
   * - Insertion delay, skew, clock transition of ``clk_line``
     - 5.1, 0.7 and 0.25 ns at most
     - 2.893, 0.556 and 0.219 ns (slow corner)
   * - SRAM clock lead, slow corner
     - 0.25 to 0.45 ns
     - top 0.301 to 0.372 ns, partitions 0.346 to 0.357 ns
   * - Utilization at the final layout
     - 62% within 3 points
     - partition 64.0%, top 69.5% (missed, listed)
   * - Hold-buffer area
     - under 2%
     - partition 1.01%, top 1.10%
   * - Die
     - 7 mm²
     - 9.542 mm² (missed, listed)

The project's checks (flat timing, layout targets, TopMetal2 spacing, reset X
on the RTL and the netlists, equivalence of both levels, bench runs with the
workload on seeds 2 to 8, ``source_move`` and all 33 directed top runs and the
partition's header_cut, scan shift of both levels) passed in one run of ``make
project-checks THREADS=8`` on the same build, with the two listed misses of the
layout check. A first run of them had started before the top's sign-off had
written its parasitics, so its flat timing could not run and failed. ``make
views`` wrote both levels' hand-off views and read them back. The clock figures
are in ``doc/clock_figures.rst`` (run release_1.4). Sign-off's rtl check, as in
release 1.3, rests 14 of its 64,726 compare points (the counter increments of
the register file) on 20,000 random cycles; the project's own equivalence check
of the top passed.

Left open
---------

- The die (9.542 mm² against 7 mm²), the top's cell count (104,060 against
  90,000) and the top's final utilization (69.5% against 62% within 3 points)
  are rows of ``tb/pending``. The top is therefore not signed off.
- What the mends leave (above), and the unproven cases of the specification's
  Cases left open.
- Top mutant survivors 0, 1, 21 and 30 of the full draw and 93, 97, 98, 103,
  106 and 109 of the control draw were not analysed, and the top's mutants
  meet the bars exactly (26 of 30 and 14 of 20, against 27 and 15 in release
  1.3). Survivor 93 is in the new close of a source whose other copy holds its
  join, which only the directed runs reach, not the twelve sign-off runs.
- The release bars (``signoff run --release``) were not run, since the top has
  open items.
- Thin: the least flat hold slack is +0.089 ns, on a shift path inside a
  partition, and the clock transition of ``clk_line`` is 0.219 ns against
  0.25 ns.
