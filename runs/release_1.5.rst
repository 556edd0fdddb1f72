Release 1.5
===========

Release 1.5 repairs the function faults of the top that verification of
release 1.4's RTL (commit 19be2d4) found, as far as the list below says. The
RTL of the release is that of commit e87a3c8: the mends of the four faults
and a restructured CRC unit in the recovery engines, which the top's timing
needed. The partition's RTL and flow did not change, so its layout is the one
built from the same inputs since release 1.2.

Both levels were laid out from the files of commit e87a3c8 by ``make
final-top THREADS=8`` in the working checkout; the partition's stages were
built again from those files and gave the same DEF, netlist, SPEF, LEF and
timing views as before (the GDS differs only in its time stamps). The partition had
one complete ``signoff run`` (``-j 4``, with ``--record``) on its build. The
top's complete run (``-j 8``, with ``--record``, on commit 0e453da, whose later
changes touch only the bench, its notes, records and the pending list) did not
finish: the kernel's out-of-memory killer ended it 27 minutes in, while a
clean-clone CI run went beside it (Sign-off, below). The top therefore has no
verdict in this release.

The faults
----------

Each fault has a directed run of the top's bench. The runs were built with
``tb/run.sh`` and run with ``+verilator+error+limit+100000``. The release 1.4
column comes from ``make directed-runs-release`` (RTL of commit 19be2d4, the
bench of this release), and the last column from the RTL of release 1.5 with
the same bench, both run on this release's build.

.. list-table::
   :header-rows: 1
   :widths: 4 30 32 14 20

   * - No.
     - Fault and cause
     - Repair
     - Run
     - Release 1.4, release 1.5
   * - 1
     - Type-C, faults on both legs nearly at once: a take-over while the
       source's cut was on its way sent nothing to the old source's packer,
       and with a cut on its way on both ports the source came back to a
       copy in flight whose packer still held an open word of the frame.
       That word then took the frame's next bytes, or its end and abort,
       and left after the bytes that the other packer had taken in between.
       The CRC is kept in the engine's order, so the verdict was good.
     - Bytes of a frame that go to one packer close the partner packer's
       open word of that frame, and that word takes no later byte or end
       (commit 646a05e). Every move of the source, by a take-over or by the
       close's move to a copy in flight, therefore flushes the old source's
       word first.
     - typec_both_fault
     - FAIL (43 errors: 3 of 11 frames with a whole copy delivered with
       their bytes out of order, a word after the frame's end in 10 of 48
       cases, and 4 such words among 480 frames with three streams a pair),
       pass (11 of 11 delivered whole, none after an end)
   * - 2
     - Type-C, a fault on one leg where the copies are fragmented: a joined
       copy's decision word passed nothing, so a copy whose later words
       start past the delivered count never took over; at the source's fault
       word the close moved the frame only to a copy in flight; a held join
       kept its head for one more word only.
     - A joined copy's decision word that covers the delivered count takes
       the frame over from the count, with the CRC from the partner context
       or, while the source waits between its own fragments, from the
       source's slot (``stage3_source_open``); at the source's fault word the
       frame moves to a joined copy between fragments from the saved
       context; the held join keeps its head up to byte 43; the source keeps
       its CRC across its own fragments (commits 2ac3643, ab88b2b, 61bdd19,
       739710a).
     - typec_fragment_fault
     - FAIL (25 errors: 226 of 1,920 lost; 64 of 64, 64 of 64 and 28 of 64
       of the three fixed shapes, 70 of 1,728 drawn at random), FAIL (10
       errors: 6 of 1,920 lost, all drawn at random, none of the 192 of
       fixed shape); partly mended, listed
   * - 3
     - A second closing abort at a fragment start within a few words: the
       one-word spill register held the first such word, and a second
       fragment start while it was full sent its abort in place of its word
       and dropped its copy.
     - A three-entry spill queue in place of the register (commits d16e2ab,
       21eb6f0); ``frag_ready`` is low for a cycle after each abort that
       waits there, so that the queue drains under load.
     - second_closing_abort_spaced (the input of the fault, cases 900 cycles
       apart); second_closing_abort (cases 600 cycles apart)
     - spaced: FAIL (3 errors: 1 of A's 48 next frames lost), pass (48 of
       48); 600 cycles apart: FAIL (20 errors: A 38 of 48) on both RTLs,
       listed
   * - 4
     - A third R-TAG jump open in a pair: each pair kept the old marks of two
       open jumps, so a third that opened while both sets were held kept
       none, and its abort marked R-15 to R-1.
     - Each pair keeps the old marks of its last eight jumps with holes in
       nine sets, taken in turn (commits b9a1a05, 4307e66, 79025d7), so that
       a set is free for every jump within the time in which a late copy
       can still come.
     - third_jump_abort
     - FAIL (9 errors: B's Y5 delivered on 0 of 4 pairs with the jumps of X
       and Z open), pass (4 of 4)

The twelve sign-off runs, the 33 other directed runs, ``source_move`` and the
workload with seeds 2 to 8 pass on the RTL of release 1.5; typec_fragment_fault
and second_closing_abort fail as listed above and in ``tb/pending``.

What is not mended
------------------

- Fault 2 is mended for the three shapes of the fault and for 1,722 of the
  1,728 frames drawn at random. Six frames drawn at random are still lost
  (``run_typec_fragment_fault``); their causes were not analysed. The
  specification's Limits keep the two cases that the mend leaves by design: a
  joined copy whose words all start past the delivered count during the
  source's cut, and a held join whose fragment ends before the source's fault
  word. Whether the six losses are of these cases is not known.
- Fault 3 is mended for its cause, the one-word spill register, and the
  input of the fault with its cases 900 cycles apart passes. With the cases
  600 cycles apart, as the fault gives them, 10 of A's 48 next frames are
  still lost on both RTLs, by another cause: a closing round takes about 660
  cycles, each case's faults come while the previous case's round for the same
  leg still runs, and a second fault of the leg that the running round closes
  is taken into that round, so a copy that the leg opened between its two
  faults on an entry that the round had already visited is not closed
  (recovery chapter, Limits; ``run_second_closing_abort``). A mend that kept
  one bit per entry of the entries that the second round had closed passed
  the run (commit d407d8e), but its 512 registers and two 256-way reads per
  engine raised the top's cell area at placement to 2.74 mm² and the clock
  tree stage ended 3.44 ns short, so it was taken out (commit d431ac6).
- Fault 4 is mended for up to eight jumps with holes in a pair within the
  time in which a late copy can still come. Heads whose sequence comes in a
  later GEM frame can open more than eight such jumps within 80 cycles; the
  first then keeps no marks (recovery chapter, Limits).
- The mutant check's new part of the recovery run (kept sets) found a weakness
  that none of the four faults names: with every port sending one stream's
  frames back to back in 4-byte GEM frames, about 1.8 east words a cycle, a
  frame's end word that waits in a full packer is lost when the stream's next
  frame arrives (``run_stream_ends``, 8 of 16 ports). The specification leaves
  east framing above 1.13 words a cycle to its Cases left open, which do not
  name this case. It is not mended.

Layout of the top
-----------------

The first build of the mended RTL (commit 739710a, flow of commit 6b8033e,
routability-driven placement) stopped before detailed routing::

   Error: detail_route.tcl, 12 setup misses by 0.6873 ns at global route, more than 0.15 ns: detailed routing is not started

The clock tree stage had ended at -0.19 ns with 1,312 ends short, and the
global routes at -0.69 ns (TNS -342 ns). The router's list of failing
registers put engines 0 to 3's update stage first: ``stage3[84]`` (the word's
pair bit) into ``slot_crc``, ``line_entry`` and the committed sequence view,
with 4.0 to 4.3 ns of logic, about 1 ns of buffers and 0.7 to 1.3 ns of wire
on paths 1.0 to 1.5 mm long, and one SRAM read path of engine 1 whose data
register stood 886 um from its SRAM.

The router's high effort, which adds rounds of setup repair and places again
after new logic, took the same netlist to +0.29 ns after the tree and -0.08 ns
at global route without overflow (commit 79634ca). Detailed routing ended with
no violation, and the ECO stage at -0.17 ns in the flow's slow corner.
Sign-off's slack check on that layout gave -0.063 ns on 40 endpoints, all of
engine 3's ``slot_crc``, from the update stage's leg bit (``stage3[83]``) and
the CRC pair copies, and its electrical check one slew over its limit, 0.608
ns at ``u_output.g_macro[1]``'s ``A_DIN[2]`` against 0.595 ns, behind an
``a21oi_1`` with a 1.34 ns edge on a 0.10 pF load. The path to ``slot_crc``
ran through about 45 gates: the entry decision, the CRC source select, and
the CRC unit's four byte steps in a chain, each behind its lane's select.

Four ways to close that layout were tried and not kept:

- Period priced ten times higher against area (``set_opt_config
  -area_per_period 10``), which the repair's own note offered with 30% of the
  cells' area free: the global routes ended at -0.73 ns with 2 tracks of
  overflow.
- The routed repair with ``-all_gains``, which also moves the clocks of late
  registers at a narrow miss: its own extraction read +0.02 ns, so nothing
  moved, and the ECO stage ended at -0.17 ns again.
- A repair round on each corner's scaled wires: setup went from -0.170 to
  -0.159 ns, and the hold padding that followed (436 buffers) left -0.35 ns.
- Useful skew for the slot CRC registers: asked 0.2 ns later in the tree, the
  registers were clocked about 0.28 ns later on the worst path, but that build
  placed differently and ended at -0.33 ns at global route; a buffer added
  after each of engine 3's four slot CRC clock gates on the routed design
  delayed the four branches unequally (0.15 to 0.39 ns), which broke the paths
  between the slots and hold on the scan hops into them (-0.21 ns setup,
  -0.25 ns hold).

The cause is the depth of the CRC update, so the RTL changed (commit
e87a3c8). The CRC update is linear: the incoming CRC passes the eight-step map
once for each lane taken, and the data bytes add a part of their own. The unit
now applies the map to the incoming CRC one to four times in parallel and
picks by the count of lanes, and runs the data's part from a zero CRC, where
the incoming CRC, which comes late, had passed four byte steps in a chain. A
simulation of both units over all 16 lane masks, on zero and on each of the
64 unit vectors of CRC and data, and on 200,000 random vectors found no
difference; a copy with one step too few differed on 12,388 of them. Synthesis
then estimated the clock as met with 0.02 ns to spare (0.001 before), for
119,720 cells against 118,745.

.. list-table::
   :header-rows: 1

   * - Build (top, 8 threads)
     - Global route: setup, overflow
     - Final (flow, slow corner scaled): setup, hold
     - Cell area (um²)
   * - RTL of commit 739710a, default effort
     - -0.687 ns, 1 track
     - not run (detailed routing refused)
     - not recorded
   * - The same, area priced ten times lower
     - -0.730 ns, 2 tracks
     - not run
     - not recorded
   * - The same RTL, high effort
     - -0.083 ns, none
     - -0.171 ns, +0.060 ns (sign-off -0.063 ns)
     - 2,575,475
   * - The same, slot CRC clocks 0.2 ns later in the tree
     - -0.330 ns, none
     - not run (detailed routing refused)
     - 2,603,619 at global route
   * - RTL of commit e87a3c8 (release 1.5), high effort
     - +0.171 ns, none
     - +0.081 ns, +0.065 ns
     - 2,601,505

Each build is a row of ``runs/runs.csv``. The release layout's detailed
routing ended with no violation, no unrouted net and no wiring fault.

Sign-off
--------

The partition's run came first, on its build, whose stages had been built
again from the release's files with the same results. The top's run, with
``--record``, started once the top's final stage had ended. Its main process
was killed by the kernel at 17:40 (out of memory: 13 GB resident) while the
clean-clone CI run and the run's own DRC decks went beside it; the DRC decks
it had started went on alone and were stopped at 19:12. The checks that had
reported by then:

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    OPEN  size         1 of 2 items passed
            fail cells: 1.1586e+05 cells (at most 90000), buffers and ties aside
    PASS  placement    3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  corners      12 of 12 items passed
    PASS  macros       15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  power        4 of 4 items passed

A second run of the checks that had not reported, DRC left out, started at
19:12 in a folder of its own with nothing else running (``signoff run
signoff/ure_top.toml -j 8 --only
bench,mutants,gatesim,rtl,routing,ir,lvs,levels,goals``)::

    PASS  bench        16 of 16 items passed, 134 s
    PASS  gatesim      24 of 24 items passed, 1358 s
    PASS  routing      6 of 6 items passed, 1420 s
    PASS  ir           2 of 2 items passed, 1513 s
    PASS  mutants      2 of 2 items passed, 2157 s

Its rtl, LVS, levels and goals checks had not reported when the release was
landed, 46 minutes in. DRC was left out of it: in the first run the kit's
extra rule decks had gone on for over 100 minutes, and the top's DRC was not
run to its end in this release. The static IR drop was 0.18% on VDD and 0.08%
on VSS, and the mutant check caught 27 of 30 and 14 of 20, with survivors 0,
1 and 21 of the full draw and 92, 99, 100, 104, 107 and 109 of the control
draw.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Partition
     - Top
   * - Verdict
     - SIGNOFF PASS (29 passed, record written)
     - none: the complete run did not finish
   * - Setup, slow corner
     - +0.272 ns
     - +0.191 ns (slack check)
   * - Hold
     - +0.089 ns
     - +0.067 ns (slack check)
   * - Static IR drop
     - 0.084%
     - 0.18% on VDD, 0.08% on VSS
   * - Power, workload, typical corner
     - 46.96 mW
     - check passed; the figure was not written, since the run ended before
       its report
   * - Bench, coverage of lines and branches
     - 10 runs, 98.7% and 98.2%
     - 12 runs (47.9 s), 93.3% and 90.7% (CI on commit add5e77)
   * - Mutants, all and control
     - 28 of 30, 17 of 20
     - 27 of 30, 14 of 20, the control bar (CI on commit add5e77)
   * - Synthesized cells, buffers and ties aside
     - 15,830
     - 115,860 (at most 90,000)
   * - DRC, LVS, antenna, routing
     - pass
     - antenna and routing pass; DRC not run to its end, LVS not reported

Project checks and layout
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Target
     - Release 1.5
   * - Flat setup, slow corner
     - slack >= 0
     - +0.190 ns
   * - Flat hold, fast corner
     - slack >= 0
     - +0.067 ns (inside the top, shift path)
   * - Hold, top outputs; partition to top; top to partition
     - 0.1 ns planned
     - +0.337, +0.276 and +0.127 ns
   * - Insertion delay, skew, clock transition of ``clk_line``
     - 5.1, 0.7 and 0.25 ns at most
     - 2.592, 0.631 and 0.232 ns (slow corner)
   * - SRAM clock lead, slow corner
     - 0.25 to 0.45 ns
     - top 0.266 to 0.400 ns, partitions 0.346 to 0.357 ns
   * - Utilization at the final layout
     - 62% within 3 points
     - partition 64.0%, top 76.0% (missed, listed); top 74.4% at placement
       (missed, listed)
   * - Hold-buffer area
     - under 2%
     - partition 1.01%, top 1.48% (4,749 cells)
   * - Die
     - 7 mm²
     - 9.542 mm² (missed, listed)

The project's checks (flat timing, layout targets, TopMetal2 spacing, reset X
on the RTL and the netlists, equivalence of both levels, bench runs with the
workload on seeds 2 to 8, ``source_move``, the 39 directed top runs and the
partition's header_cut, scan shift of both levels) passed in one run of ``make
project-checks THREADS=8`` on the same build at commit add5e77, with the two
listed misses of the layout check and the three listed directed runs. Its flat
timing read the parasitics and netlists that the top's ended sign-off run had
written. ``make views`` wrote both levels' hand-off views and read them back.
The clock figures are in ``doc/clock_figures.rst`` (run release_1.5). The
clean-clone CI run (``.ci/run`` with an empty ``HOME``) passed on commit
add5e77 in 55 minutes (17:55 to 18:50), with the top's mutants at 27 of 30 and
14 of 20 on the release RTL.

Left open
---------

- The top's complete sign-off run, and with it its verdict and its record in
  ``runs/signoff.csv``, which still holds release 1.4's top figures. A
  complete run takes about two hours here, most of it in DRC with the kit's
  extra rules, and needs the machine's memory to itself.
- The die (9.542 mm² against 7 mm²), the top's cell count (115,860 against
  90,000) and the top's utilization (76.0% at the final layout, 74.4% at
  placement) are rows of ``tb/pending``.
- The faults that the release leaves (What is not mended, above):
  typec_fragment_fault's six losses, second_closing_abort at 600 cycles, and
  stream_ends, each a listed failing directed run.
- What the mends leave by design, and the unproven cases of the
  specification's Cases left open. The Murphi models do not include the rules
  of releases 1.3 to 1.5 and were not run again.
- Mutants: the top's control draw is caught 14 of 20 times, at the bar.
  Survivors 92, 100 and 104 are not reached by any run, 109 needs the
  stream_ends fault mended first, and 99 and 107 are argued equivalent
  (testbench notes). The twelve sign-off runs take about 48 s, over the 40 s
  that sign-off's guidance gives; it notes this and does not fail it.
- The release bars (``signoff run --release``) were not run.
- Thin: the least flat hold slack is +0.067 ns, on a shift path inside the
  top, the flat skew of ``clk_line`` is 0.631 ns against 0.7 ns, and its clock
  transition 0.232 ns against 0.25 ns.
