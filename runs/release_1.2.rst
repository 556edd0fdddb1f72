Release 1.2
===========

Release 1.2 repairs function faults of both levels that verification of
release 1.1's RTL found, and takes in the packers' frame order at a source
move, which release 1.1 had as a functional ECO patch (commit 05c8cce). The
ECO scripts (``eco/``, ``flow/eco.mk``, ``signoff/ure_top_eco.toml``) are no
longer built. They run at commit 1c2e31c.

The RTL of the release is that of commit 8b75425. Both levels were first laid
out again from synthesis on commit 2c8efdf, on the outline of release 1.1, with
every fault mended but the overload cases (fault 13) and the fault case of a
cut after a GEM header at the top. Commits 3d832e2 and 8b75425 then mended
those in the top and shortened two select paths of the top for synthesis. The
partition's RTL and flow did not change after commit 2c8efdf, so its layout is
that of commit 2c8efdf, and the top was laid out again on commit 8b75425.

``signoff run`` of each level (``-j 4``, the two runs side by side), and
``make project-checks`` once the top's run had written its netlists and
parasitics, were run in the working checkout at commit 089e1d7, whose build held the layouts of both levels (every stage is keyed on the
content of its inputs, and ``make final-partition abstract-partition
final-top`` kept them all). This is what ``make signoff`` runs, one level after
the other. The layout flow ran at eight threads.

The clean-clone CI run (``.ci/run`` with an empty ``HOME``) passed on commit 03d155a in about 47 minutes (08:54 to 09:41). On commit 089e1d7 it had failed at the top's mutant bar (25 of 30), which the bench of commit 03d155a answers (below).

The faults
----------

Each fault has a directed run that fails on the RTL of release 1.1 and is
expected to pass on the repaired RTL (testbench notes, Results of the directed
runs). The runs were built with ``tb/run.sh`` and run with
``+verilator+error+limit+100000``. The release 1.1 column comes from ``make
directed-runs-release`` (RTL of commit be34331), the last column from the RTL
of commit e31694f, which the release's RTL equals.

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 14 22

   * - No.
     - Fault and cause
     - Repair
     - Run
     - Release 1.1, release 1.2
   * - 1
     - A GEM frame cut after its header and before its first payload byte
       left its user frame open: the header stage raised a cut only once a
       payload byte had come.
     - The header stage cuts in the payload state whatever bytes came, and
       the check stage closes the fragment with a word without lanes, or
       only writes the context where the top never saw the frame.
     - header_cut (partition), cut_after_header
     - header_cut: FAIL (9,238 errors), pass. cut_after_header: FAIL (54
       errors), pass (32 of 32 next frames after a burst end, a burst start
       and a fault; commit 3d832e2)
   * - 2
     - The documented window move left a disabled port's contexts open,
       since disabling only gated the port's bytes.
     - A disabled port acts as a fault at the ingress, so its generation
       advances; the fault word is not sent to the top.
     - window_move
     - FAIL (166 errors), pass
   * - 3
     - An access in the first fabric cycles after a fabric reset was lost,
       and ``ahb_hreadyout`` followed the reset port.
     - ``ahb_hreadyout`` is a register without reset. A transfer of the
       synchronizer's release edges is held and carried out.
       ``rst_fabric_n`` reaches only its synchronizer.
     - fabric_reset_access
     - FAIL (32 errors), pass
   * - 4
     - A fabric reset alone moved a write in flight to another register:
       the request word was loaded in reset.
     - The request word is not reloaded in the first three edges of a
       reset.
     - fabric_reset_write
     - FAIL (4 errors), pass
   * - 5
     - A fault just after a frame's last byte lost the frame: the closing
       pass and the Type-B switch acted on the fault level, ahead of the
       port's last words.
     - Both act on the partition's fault word, which follows those words.
     - late_fault
     - FAIL (59 errors), pass
   * - 6
     - A deciding word that was also cut opened or joined the frame and
       held the stream until the age limit.
     - Such a word neither opens nor joins: a held head is dropped, an
       undecided copy's east frame ends with an abort.
     - cut_decision
     - FAIL (53 errors), pass
   * - 7
     - One bit error in a sequence's high byte made the stream's later
       frames rogue: a jump moved R and cleared the history at the decision,
       and an abort did not restore them.
     - A jump opens with offset 16 and moves R only at its commit, which
       marks the new sequence alone. An aborted jump leaves R and marks
       R-15 to R-1.
     - seq_jump
     - FAIL (32 errors), pass
   * - 8
     - The recovery timeout never fired while a restarted ONU kept sending,
       since rogue copies in flight cleared the age.
     - The timeout counts on every entry without an open frame or an
       undecided copy, and a release clears the age.
     - restart_timeout
     - FAIL (63 errors), pass
   * - 9
     - The age limit ended a frame up to one tick early: the first scrub
       visit after the decision could come at once.
     - The age is compared before it counts, so an entry ends on the visit
       after it reaches the limit.
     - age_bound
     - FAIL (14 errors), pass
   * - 10
     - A register write that made the source leg inactive in mid-frame left
       an east frame open: its later words flushed the held head east.
     - A copy on a leg that becomes inactive is closed as a cut copy, and
       the leg gets a closing pass.
     - mode_write
     - FAIL (88 errors), pass
   * - 11
     - A packer that held an undecided head sent it east when another
       stream's end word without bytes arrived.
     - That word goes to the queue on its own and the head stays held.
     - held_head
     - FAIL (16 errors), pass
   * - 12
     - An untagged frame of 1 to 4 bytes went east without ``pbm_start``.
     - The untagged pass sets ``pack_start`` on a first word that is also
       the end.
     - short_untagged
     - FAIL (80 errors), pass
   * - 13
     - Cuts and heads under overload: the engine's cut lane waited for a
       free history line while the cut ring passed reports on, the pair's
       filter covered two cut frames, a packer kept one abort, and the
       pair's three history lines could all be taken by tasks.
     - The engine drops the words of a stream whose cut waits, a cut with no
       line goes to the back of the queue, and the ring holds reports while
       the queue is full. An abort that a packer cannot keep is owed and kept
       in the stream's history entry. A task takes a free line only where a
       second stays free. Commit 3d832e2, below.
     - third_cut, lost_abort, overload_open_frames, overload_interleaved,
       overload_stalls
     - FAIL (3, 22, 66, 132 and 18 errors), pass
   * - 14
     - TYPEB_SWITCHES counted one switch when both pairs of an engine
       switched in one cycle.
     - One count a pair's switch.
     - typeb_same_cycle
     - FAIL (25 errors), pass

The release 1.1 column comes from ``make directed-runs-release`` with the
bench of commit c9eae6f. The frame order at a source move (move_cut) fails on
release 1.1 with 9 errors and passes, as does move_cut_twice on both. The
twelve sign-off runs, ``source_move`` and the workload with seeds 2 to 8 pass on
the repaired RTL (below).

Overload and the fault after a GEM header
-----------------------------------------

Traces of the failing runs showed four causes of fault 13 in the top. A cut
task whose stream was in no history line cancelled while fewer than two lines
were free, the cancel also killed the task behind it, and every later cut of the
engine waited, while the cut ring popped a report whenever it held one and a
report that found the engine's queue of eight full was lost. Only the pair's
filter of two entries dropped the engine's words of a cut frame until its cut
was applied, so a third cut let the first frame's words through. A packer kept
one abort, and a second one was lost. A task that hit a clean free line wrote it
without the check that a fill has, and the write-back, which loses the SRAM port
to every fragment start, came too late for the next start. A fifth cause came up
in the same traces: a cut merged into the update that decides an undecided copy
was skipped, although that copy's words were already east.

Commit 3d832e2 mends each where it arises. The engine compares the streams of
its waiting cuts a stage ahead and drops every word and task abort of them. A
cut that finds no line is written again at the tail of its queue. The ring
passes a report on only while the engine's queue has room. A cut whose frame's
end found the packer's kept abort taken reports the abort as owed, and the
engine sends it when that packer has room or keeps it in the stream's history
entry, in a list per port. A task's write into a free line needs a second free
line. The fault word of a fragment cut after its GEM header, which has
``frag_end`` and no ``frag_start``, is looked up as a fragment start where its
port has no fragment open, so the copy closes on that word.

The bench's two overload runs with fragments of 1 to 8 and 4 to 43 bytes held
``FIFO_FULL_ABORTS`` to the count of frames that ended with abort east. Their
first fragments can end before the sequence, and an undecided copy of a frame
that the other leg delivers then ends with abort east without a count
(specification, Special cases). A copy of the RTL outside the repository, with
the cut-lane mend and counters on the engines' abort words, sent 238 abort words
on undecided copies in one run of overload_interleaved. The bound
was taken out of those two runs in commit f64ec4a, and the bound on frames not
delivered stays.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit 4afeaf7
     - Commit 8b75425
   * - third_cut
     - FAIL, 3 errors (a word of stream 046 with no open frame)
     - pass
   * - lost_abort
     - FAIL, 26 errors (an abort of a cut stream lost)
     - pass, 51 frames cut and 51 ended with abort
   * - overload_open_frames
     - FAIL, 66 errors (cut lost: the cut queue is full)
     - pass, 96 sequences came with 1,024 frames open east
   * - overload_interleaved
     - FAIL, 115 errors
     - pass, seeds 1 to 6
   * - overload_stalls
     - FAIL, 18 errors
     - pass, seeds 1 to 6
   * - cut_after_header
     - FAIL, 54 errors (0 of 32 next frames after a fault)
     - pass, 32 of 32 after each kind of cut

Across 20 seeds of overload_stalls and 10 of overload_interleaved, the
assertion of a fragment start with no free history line fired 33 times before
the free-line rule and none after it. Cuts waited longer meanwhile (2,592
cancels against 2,077 in overload_stalls). What the mends leave unproven is in
the specification's Cases left open: two more cuts of a pair within the few
cycles before a cut reaches the engine's queue, a ring that fills while all
eight waiting cuts lack a line, a next frame decided while an owed report is
still in the ring, and a fault after a GEM header on a port disabled in
mid-fragment.

The top's output path took one more change after the first layout of the
repaired RTL, which missed setup by 0.10 ns at the slow corner on the path
from ``kept_onehot`` to an output FIFO SRAM's data: a kept abort's end and
abort flags now come from ``grant_valid`` and ``grant_kept`` in place of an
OR over ``kept_onehot`` (commit e31694f). The layout of that RTL meets setup by
0.07 ns and hold by 0.10 ns in the flow's own figures.

Cell count
----------

Sign-off's size check counts the top's synthesized netlist, buffers and ties
aside, against 90,000. The RTL before the repairs (commit 05c8cce) gave 89,804.
With the repairs the count moved with every draw, because synthesis is timing
driven and the engines' update paths end with about 0.01 ns to spare. All were
counted at eight threads on the flow's synthesis stage:

.. list-table::
   :header-rows: 1

   * - RTL and setting
     - Cells, buffers and ties aside
   * - commit 05c8cce (before the repairs)
     - 89,804
   * - partition, AHB, decision and leg repairs (before the scrub and packer repairs)
     - 90,152
   * - all repairs, commit 8695c3c
     - 94,879
   * - the same, synthesis seed 1
     - 93,771
   * - the same, area goal
     - 91,637
   * - the same, without keeping every register of the text
     - 92,529
   * - commit e31694f
     - 92,867
   * - commit 2c8efdf (first layout of the release; the partition's view changed)
     - 94,551
   * - commit 3d832e2 (overload mends)
     - 98,044
   * - commit 8b75425 (the release: the arbiter's one-hot choice and the
       lookup's entry select)
     - 96,480
   * - commit 8b75425, synthesis clock of 6.9 ns (a trial)
     - about 94,700 (97,774 with buffers)
   * - commit 8b75425, synthesis clock of 7.4 ns (a trial)
     - about 94,000 (97,016 with buffers)

No draw came under the limit, and the count is a listed miss. Synthesized
alone and untimed, the packer of commit 8695c3c is 42 cells smaller than that
of commit 05c8cce, so the growth of the first repairs comes from the timed
build of the whole top and not from the added logic. The overload mends add
352 registers (18,957 to 19,309), with the engines' compares of their waiting
cuts, the owed-abort lists and the wider ring entries.

Counted by the modules that each cell drives, release 1.1's RTL gives 88,096
cells at four threads and commit 4afeaf7's 94,535: the engines grew by 3,458,
the packers by 1,084, the output path by 950 and the register file by 579,
while registers rose by 116 alone, so most of it is mapping for delay (1,740
more inverters and 1,178 more two-input NANDs). Commit 8b75425 makes the
arbiter's round-robin choice one-hot, so that the kept-abort select no longer
follows the port encoder, and reads a line's entry in the lookup stage where
the line is the slot's or a hit, off the free-line search. Each module was
proved equal to the text before by a sequential equivalence check with
registers matched by name. On the RTL of commit 4afeaf7 the two gave 91,586
against 94,535 (four threads). A split of the engine's CRC update into the
data's part and the CRC's advance shortened its path but added about 1,900
cells, and was not kept. A synthesis clock of 6.9 or 7.4 ns still met the
estimate of the layout by only 0.02 ns and gave 1,800 to 2,500 fewer cells, so
the count follows the depth of the engines' logic more than the clock.

Utilization
-----------

The layout check gives the top 65.6% at its final layout (2.249 mm² of cells
over 3.429 mm² of rows less the SRAMs and halos), against 62% within 3 points.
The floorplan check gives 62.7% at the floorplan. The synthesized cells grew by
0.035 mm² from commit 2c8efdf (64.2%), and the outline is the one fixed at RTL
freeze. Two layouts of commit 8b75425, each from the same synthesis, were
tried for area: a setup margin of 0.1 ns in place of 0.2 ns gave 65.8%, and
that margin with setup repair giving slack beyond the margin back as area gave
65.4%. Neither reached 65%, and neither was kept. The miss is listed
(``layout_utilization_ure_top``).

.. list-table::
   :header-rows: 1

   * - Layout of the top
     - Setup, hold (flow, ns)
     - Cell area (um²)
     - Utilization
   * - commit 2c8efdf
     - +0.05, +0.10
     - 2,194,114
     - 64.2%
   * - commit 3d832e2
     - +0.02, +0.11
     - 2,258,242
     - 65.9%
   * - commit 8b75425 (the release)
     - +0.11, +0.07
     - 2,243,388
     - 65.6%
   * - commit 8b75425, setup margin 0.1 ns
     - +0.11, +0.10
     - 2,250,847
     - 65.8%
   * - commit 8b75425, setup margin 0.1 ns, slack given back as area
     - +0.12, +0.06
     - 2,236,324
     - 65.4%


Sign-off
--------

The partition's run gave its verdict. The top's full run (``signoff run
signoff/ure_top.toml -j 4``) was killed by the kernel for want of memory after
about 80 minutes, while the LVS of another run, CI and the project's checks ran
beside it. Before that it had passed design, structure, placement, antenna,
grid, crossings, equiv, power and bench, found size open on the listed cell
count, and failed LVS only because the partition's report was not yet written
when its LVS started. The top's remaining checks were then run with ``--only``,
each in a folder of its own, on the same layout: LVS again, DRC alone, power,
and the rest. Its bench, coverage and mutants come from a run on the bench of
commit 03d155a, after the bench took the lost-abort traffic into its
backpressure run.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/ure_partition.toml -j 4``
     - ``SIGNOFF PASS ure_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults``
   * - ``signoff run signoff/ure_partition.toml --release``, after its record run (layout of commit 2c8efdf)
     - ``SIGNOFF PASS ure_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults``
   * - top, full run
     - killed after 13 checks (size open, LVS failed on the missing partition report)
   * - top, ``--only lvs``
     - ``SIGNOFF PARTIAL``, LVS passed (12 of 12)
   * - top, ``--only bench,coverage,mutants`` (bench of commit 03d155a)
     - ``SIGNOFF PARTIAL``, 3 passed
   * - top, ``--only power``
     - ``SIGNOFF PARTIAL``, power passed
   * - top, ``--only drc``
     - ``SIGNOFF PARTIAL``, DRC passed (3 of 3), in 4,310 s
   * - top, the other checks with ``--only``
     - ``SIGNOFF FAIL``, 14 passed (slack, corners, electrical, parasitics, macros, routing, IR drop, exceptions, constrained, clocks, sdc, gate-level simulation, rtl, levels); goals could not read the bench figures and die area of checks outside that run, and record failed on three figures of release 1.1's record (listed)

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - Setup, functional mode, slow corner
     - +0.272 ns, ``u_header.out_port[0]`` to context SRAM 2's address
     - +0.215 ns, a packer of pair 7 to ``u_output.pbm_data[2]``
   * - Hold, fast corner
     - +0.089 ns, a skid FIFO row's SCD pin, a shift path
     - +0.061 ns, a packer entry's SCD pin, a shift path
   * - Output hold, fast corner
     - +0.213 ns, ``event_hec_uncorrectable[2]``
     - +0.359 ns, ``ahb_hresp``
   * - Static IR drop, worst supply net
     - 0.084% (VDD, 1.01 mV)
     - 0.20% (VDD, 2.4 mV)
   * - Power, workload run, typical corner
     - 46.96 mW
     - 334.1 mW, each partition counted with its own 46.96 mW
   * - Cells, buffers and ties aside
     - 15,149
     - 96,480 against 90,000, open and listed
   * - Coverage, lines and branches
     - 98.7% and 98.2%
     - 97.1% and 93.9%
   * - Mutants, all modules and control logic
     - 28 of 30, 17 of 20
     - 26 of 30, 15 of 20 (survivors 0, 1, 21 and 30 over all modules)
   * - Bench
     - 10 of 10 runs
     - 12 of 12 runs in 37.1 s, 16 bytes a cycle, also at the offset D,
       latency 42 cycles
   * - DRC, LVS, routing, antennas
     - clean
     - DRC, LVS, routing and antennas clean

The top's CI run on commit 089e1d7 drew mutants in the overload mends and
caught 25 of 30. The bench of commit 03d155a answers with the lost-abort
traffic at the end of the backpressure run (testbench notes, Top survivors of
the draw on commit 089e1d7), and the same draw then gives 26 of 30.

The partition's timing views are written one corner a session, so that the fast
view keeps the fast clock-to-output, as sign-off's notes on closing ask.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ns)
     - Hold (ns)
     - Insertion delay, skew of ``clk_line`` (ns)
     - Worst clock slew (ns, limit 0.25)
   * - functional, slow
     - +0.070
     - +0.185
     - 2.433, 0.646
     - 0.208
   * - functional, fast
     - +1.676
     - +0.061
     - 1.098, 0.339
     - 0.096

The shift mode's figures are in ``doc/clock_figures.rst``. The least hold
slack of each class at the fast corner: outputs +0.341 ns (``pbm_data[12]``),
partition to top +0.314 ns, top to partition +0.109 ns, inside the top +0.061
ns (a packer entry's SCD pin, a shift path) and inside a partition +0.089 ns,
against planned margins of 0.1 ns on the first three. The skew of
``clk_line`` over both levels, 0.646 ns at the slow corner, is 54 ps under its
limit, against 0.533 ns on the top of commit 2c8efdf.

Project checks
--------------

``make project-checks`` ran in the working checkout at commit 089e1d7, on the
final layouts and on the netlists and parasitics of the top's full sign-off run
(written before it was killed) and of the partition's run. Every check passed,
with its listed misses pending.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing
     - pass, 4 sessions
   * - Layout targets, each under its own key
     - partition 64.0%, hold buffers 1.01% (487 cells); top hold buffers
       0.52% (1,248 cells), aspect 1.403:1, channels 25.00 um; top
       utilization 65.6% and die 9.542 mm², pending
   * - TopMetal2 spacing
     - pass, no place under 5 um
   * - Reset X, RTL and netlists
     - pass
   * - Equivalence, both levels
     - pass
   * - Bench runs (workload with seeds 2 to 8, ``source_move``, directed runs)
     - pass, every run
   * - Scan shift
     - pass, 4 chains in the partition, 24 in the top (longest 2,747 flops),
       no mismatch

``make views`` ran in the same checkout and wrote the hand-off views of both
levels with their manifest (24 files); each view was read back.

Layout
------

.. image:: ../doc/images/ure_top_placement.png
   :width: 48%
.. image:: ../doc/images/ure_top.png
   :width: 48%

.. image:: ../doc/images/ure_partition_placement.png
   :width: 48%
.. image:: ../doc/images/ure_partition.png
   :width: 48%

The top of commit 8b75425 and the partition of commit 2c8efdf, placed with the
wires hidden and final, from ``make pictures``.

First layout of the release (commit 2c8efdf)
--------------------------------------------

``make signoff`` ran on commit 2c8efdf in a clone with an empty ``HOME``. The
partition gave ``SIGNOFF PASS`` (30 passed), and so did its release run after
its record run (``runs/signoff.csv``, commit 73e75d3). The top's run had passed
23 checks (setup +0.224 ns, hold +0.106 ns, LVS, routing, IR drop 0.10%) when
the session that ran it ended, and its DRC, rtl, gate-level simulation and
mutant checks never ended. Flat timing gave setup +0.223 ns, hold +0.089 ns, a
skew of 0.533 ns and a clock slew of 0.248 ns. Its CI run passed in 2,712 s
with the top's mutants at 25 of 30, listed then.

The partition's first layout of the repaired RTL ended its routed repair at
-0.05 ns of setup by the final extraction, on the path from the header's port
register into a context SRAM's address, where the repair's own extraction read
+0.31 ns and stopped. Its view then carried a minimum period of 6.475 ns, and
the top's slack check failed on it at every partition's ``clk_line`` pin. The
partition's routed repair now keeps 0.45 ns in hand (``ROUTED_SETUP_MARGIN``),
which gave +0.21 ns in the flow and +0.272 ns at sign-off. A restructure of the
window subtraction, tried first, gave -0.08 ns and was not kept.

Found and not fixed
-------------------

- The top's cell count and utilization, above.
- The points that the overload mends leave unproven, above and in the
  specification's Cases left open, and a fault between two fragments of a
  frame (specification, Limits).
- Mutant 1 of the top's draw, a packer's owed abort of an end word without
  bytes in one packer, survives. A copy of the RTL with that change in every
  packer fails the backpressure run, but no run brings the case to that packer.
- The partition's routed repair reads its worst path about 0.36 ns better
  than the flow's final extraction, which the partition's view is written
  from, and that extraction reads it about 0.06 ns worse than sign-off's. The
  margin of the routed repair covers the first gap on this layout only.
- The top-to-partition hold margin (+0.109 ns against 0.1 ns) and the skew over
  both levels (0.646 ns against 0.7 ns) are thin.

Not run
-------

The top's release run was not run: it cannot pass the release bars with open
items, and no record run of the top was made, so its record check still holds
release 1.1's figures (listed). The partition's layout did not change after its
record and release runs on commit 2c8efdf, and they were not repeated. The
goals check of the top was not judged in a run that held all its figures: the
bench figures (16 bytes a cycle, latency 42 cycles) come from the bench run and
the die area from the layout, and the die-area goal is a listed miss.
