Functional ECO of release 1.1: the framing cases
================================================

Release 1.1 (``runs/release_1.1.rst``) is the frozen design. The
specification's Open points listed three cases in which the top could break
the east interface's framing, and no run had reached them. Each was driven
from the ports by a directed run of the bench patch ``eco/tb.patch``, run on
the RTL of release 1.1 and on the ECO patch ``eco/rtl.patch`` (specification,
Functional ECO). All runs used Verilator 5.046 through ``tb/run.sh``.

Directed runs on release 1.1
----------------------------

Each run reaches its case and fails on the RTL of release 1.1 (``make
eco-runs-release-top``). The first lines of each failure::

   move_cut
   ure_tb: line cycle 2763, stream c16: frame 117 starts east while frame 116 is open with 62 bytes since cycle 2620
   ure_tb: frame 116 (pair 6 index 22 seq 44580, 63 bytes): leg 0's burst cut after byte 61 at cycle 2644, leg 1's tail (byte 62) at cycle 2710 on port 13, behind frame 118 (index 150, 35 bytes, cycles 2670 to 2704) of leg 1
   [17769000] %Error: ure_top_output.sv:625: Assertion failed in ure_tb.dut.u_output: output: stream c16 starts a frame while one is open

   third_cut
   ure_tb: line cycle 1575: stream 046, end with abort, 0 bytes
   ure_tb: line cycle 1578: stream 046, word with no open frame, bytes 175 to 190 of frame 0
   [10143000] %Error: ure_top_output.sv:628: Assertion failed in ure_tb.dut.u_output: output: a word of stream 046 with no open frame

   lost_abort
   [9725000] %Error: ure_top_packer.sv:546: Assertion failed in ure_tb.dut.g_pair[0].u_pair.g_leg[0].u_packer: packer: the abort of cut stream 012 is lost, stream 011 already waits

With ``+verilator+error+limit+100000`` the runs end with ``BENCH FAIL: 9
errors`` (move_cut), ``BENCH FAIL: 3 errors`` (third_cut) and ``BENCH FAIL: 22
errors`` (lost_abort, 11 aborts lost). How each run reaches its case is in
the testbench notes of the bench patch.

The patch
---------

The patch went through five versions, each bench-checked with the twelve
runs of sign-off's list, source_move, move_cut and the workload with seeds 2
to 4, all passing, and third_cut and lost_abort failing as on release 1.1.
move_cut_twice joined from the second version on. The fifth passed ``make
eco-runs-top``: the twelve runs, source_move, move_cut, move_cut_twice and the
workload with seeds 2 to 8, with third_cut and lost_abort pending as their
rows in ``tb/pending`` say.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Version
     - Change
     - What ended it
   * - 1
     - The kept abort leaves from its register through the packer's own
       output, ahead of its queue; later words of its stream wait for it in
       both packers.
     - The review found a deadlock with an older frame's word queued in the
       same packer, and three faults that release 1.1 shares (design review,
       X1 to X4).
   * - 2
     - Fixes of X1 to X4.
     - The cone comparison found 9,603 changed endpoints, 4,096 of them the
       packers' queued data and 2,048 their accumulator lanes, since the
       queue's leave now depended on which word was taken, and every byte
       path behind it changed (20,761 cells to add).
   * - 3
     - The kept abort asks the arbiter on a request line of its own and is
       taken on a line of its own. The packer's own later words of the
       stream are held by flags.
     - 2,054 changed endpoints, but the top synthesized to 91,490 cells,
       buffers and ties aside, over the specification's 90,000.
   * - 4
     - The stream's next frame is cut at its first word in the packer that
       keeps the abort, in place of the flags, and an older queued word of the
       frame takes the end (X10): 89,675 cells.
     - The arbiter's choice took the new request line, so its cones were
       rebuilt (about 1,600 cells for one bit of ``last_grant``), and the
       ECO's routes crowded there.
   * - 5
     - The kept abort rides on the packer's usual request, marked on a line
       of its own, so the arbiter chooses as in release 1.1, and it is still
       taken on a line of its own.
     - the version of ``eco/rtl.patch``

Version 5 synthesizes to 89,788 cells, buffers and ties aside, against 88,057
for release 1.1 and the specification's 90,000, with 97 registers more (80 in
the packers, 17 in the output path). On the patched RTL the directed runs
give:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1
     - ECO (version 5)
   * - move_cut
     - ``BENCH FAIL: 9 errors``
     - ``BENCH PASS``, 6 of 24 cases met
   * - move_cut_twice
     - ``BENCH PASS``, 3 of 16 cases met
     - ``BENCH PASS``, 3 of 16 cases met (version 1: ``BENCH FAIL: 8 errors``,
       pairs 0 and 1 stopped)
   * - third_cut
     - ``BENCH FAIL: 3 errors``
     - ``BENCH FAIL: 3 errors``
   * - lost_abort
     - ``BENCH FAIL: 22 errors``, 11 aborts lost
     - ``BENCH FAIL: 26 errors``, 13 aborts lost

The ECO of the routed top
-------------------------

``make eco-logic-top`` took version 5 through the stages of ``doc/eco.rst``
on release 1.1's final database, with 8 threads and the files of commit
0cb2e62. ``make final-top`` reported every stage of both levels
unchanged before and after.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - cone comparison
     - 3,174 changed endpoints of 42,803 (1,408 of them the side FIFO's
       rows), 194 new, 97 new registers; 1,355 cones alike in simulation
       were not proved and count as changed
   * - plan
     - 10,734 cells to add and 7,237 to remove, 1,712 repair trees kept
       with their roots driven anew, 422 pins rewired
   * - global route, incremental
     - 2,317 tracks of overflow above the least that the routes held, up to
       164% near (2145.6, 1857.6) um
   * - detailed route
     - from 21,596 markers to 0, no wiring fault, no unrouted net
   * - against release 1.1 (``make eco-logic-compare-top``)
     - 10,785 cells added, 7,237 removed, 6 resized, 2 moved; 11,728 nets
       rerouted; outline, rows, ports, pin shapes and order, SRAMs,
       partitions, the 4,444 clock-tree cells and the power grid the same
   * - equivalence with the patched RTL (``make check-equiv-eco-logic-top``)
     - pass
   * - setup, slow and fast corners
     - -13.64 ns and -0.11 ns, total -18,997 ns
   * - hold, slow and fast corners
     - -0.72 ns and -0.22 ns
   * - limits
     - 647 pins past their slew or load limit
   * - stage time
     - 1,236 s

The ECO's layout routes clean but misses timing by far, so it is not signed
off and stays out of CI. The worst path runs from ``u_output.kept_onehot[0]``
through ten new cells, all at the smallest drive that synthesis gave them, to
an output FIFO SRAM's data pin, with a single ``sg13g2_o21ai_1`` stage of
5.36 ns on a net that its drive cannot carry. The stage's repair keeps every
cell but the ECO's own and the drivers of the touched nets fixed, and it gave
up its rounds with 6 cells resized and 60 buffers added. The new cells need
buffering and sizing of their own nets before the timing repair, and the
plan places each new cell at the mean of what it joins, which crowds the
arbiter's and the output FIFO's region.

A trial of commit 2908856 buffered and sized the new cells' nets on placement
wires before routing, with the release's cells held. Its repair of the nets
added 1,162 buffers and resized 413 cells, and its setup repair on placement
wires went from -6.38 to -2.93 ns, the worst endpoints in the output path's
grant of a kept abort (``grant_kept``, ``kept_onehot``, ``owed_hold``), but
was taken back because it cost hold. Detailed routing then stayed at about
400 to 600 markers after 160 passes, and the run was stopped. Commit 75d33a8
takes the stage back to the script of commit 0cb2e62. The grant of a kept
abort is chosen after the round robin's choice, by a select of the chosen
port's ``kept_request``, which lengthens the arbiter's path; choosing it by
the one-hot grant and the request of each port is the next change to try.

Earlier layouts of the patch, all with the same outline:

.. list-table::
   :header-rows: 1

   * - Patch and plan
     - Cells added, removed
     - Global-route overflow
     - Detailed route
   * - version 3, first plan
     - 7,383, 3,256
     - 2,987 tracks, up to 306%
     - 16,118 markers, about 1,500 after 25 passes; stopped
   * - version 3, repair trees kept (``runs/top_eco_kept_abort.rst``)
     - 7,404, 2,796
     - 2,623 tracks, up to 312%
     - 5,060 markers at the end; extraction refused the layout
   * - version 4, first plan
     - 10,939, 7,769
     - 3,031 tracks, up to 289%
     - stopped for version 5
   * - version 5, repair trees kept
     - 10,785, 7,237
     - 2,317 tracks, up to 164%
     - 0 markers

The sign-off command's lock and frozen checks (``signoff run
signoff/ure_top_eco.toml --only lock,frozen``) give lock PASS and frozen FAIL
with 4 of its 6 items passed. Ports, pins, pin order and outline pass.
Placement fails on the 7,237 cells that the ECO removes and 2 that its repair
moved, and the clock tree on its 97 new sinks, the ECO's new registers. Both
are changes that the ECO makes by design, and the configuration does not yet
list them under ``except``::

   FAIL  frozen       4 of 6 items passed, 147 s
           fail placement: 7239 changes: _073922_ (removed), _074055_ (removed), _074056_ (removed), _074086_ (removed), _074952_ (removed) and 7234 more
           fail clock_tree: 97 changes: g_pair[0].u_pair.g_leg[0].u_packer.acc_behind$_DFF_PP0_ (added), ...

Not run
-------

- The sign-off command on the ECO top beyond its lock and frozen checks, the project's checks on the ECO top (flat
  timing, layout targets, scan shift, reset, TopMetal2 spacing, clock
  figures), the hand-off views from it and any release run.
- A port-level run for the cases X2, X3 and X10 of the design review.
- The ECO's goals of cells added and removed and nets rerouted are stated in
  the specification from this run's plan, not checked by sign-off yet.
