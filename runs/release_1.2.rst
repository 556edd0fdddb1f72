Release 1.2 on commit 2c8efdf
=============================

Release 1.2 repairs function faults of both levels that verification of
release 1.1's RTL found, and takes in the packers' frame order at a source
move, which release 1.1 had as a functional ECO patch (commit 05c8cce). Both
levels were laid out again from synthesis, on the outline of release 1.1. The
ECO scripts (``eco/``, ``flow/eco.mk``, ``signoff/ure_top_eco.toml``) are no
longer built. They run at commit 1c2e31c.

``make signoff`` was run on commit 2c8efdf in a clone with an empty ``HOME``,
at the flow's eight threads and the sign-off command's four. Its build folder
held stages of two earlier starts of the run on commits 3e75009 and 3311aeb,
whose RTL equals 2c8efdf's. Every stage is keyed on the content of its inputs,
so the partition's stages up to routing were kept and every later stage of both
levels was built again. The earlier starts were stopped: the first because the
bench then took over 20 minutes to compile (commit 3311aeb), the second because
the partition's view gave a minimum period of 6.475 ns, which failed the top's
slack check (commit 2c8efdf, below). The flat timing check and the project's
checks were also run in the working checkout on layouts equal to the run's
(the final DEFs compared byte for byte) and on copies of the run's sign-off
netlists and parasitics.

The clean-clone CI run (``.ci/run`` with an empty ``HOME``) passed on commit
2c8efdf in 2,712 s. It failed on commit c1f9136 at the top's mutant bar, which
``tb/pending`` now lists.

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
       errors), FAIL (54 errors, listed): 32 of 32 next frames after a
       burst end and after a burst start, 0 of 32 after a fault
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
     - Cuts and heads under overload (the cut queue, the pair filter, one
       kept abort a packer, the pair's three history lines).
     - Not repaired. The specification's Cases left open gives the causes
       and the sound fixes.
     - third_cut, lost_abort, overload_open_frames, overload_interleaved,
       overload_stalls
     - all FAIL on both, listed
   * - 14
     - TYPEB_SWITCHES counted one switch when both pairs of an engine
       switched in one cycle.
     - One count a pair's switch.
     - typeb_same_cycle
     - FAIL (25 errors), pass

The frame order at a source move (move_cut) fails on release 1.1 with 9
errors and passes, as does move_cut_twice on both. The twelve sign-off runs,
``source_move`` and the workload with seeds 2 to 8 pass on the repaired RTL
(below).

The fault case of cut_after_header stays a miss. The fault leaves the
Port-ID's frame open at the top between fragments, because its cut fragment
sent no word, and the next frame's first fragment meets the leg's closing pass
ahead of its walker, which ends the open frame in place of that word and drops
the new copy (recovery chapter, Faults and Type-B). The specification lists
this under Limits.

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
   * - commit 2c8efdf (the release; the partition's view changed)
     - about 94,550, counted from the netlist

No draw came under the limit, and the count is a listed miss. Synthesized
alone and untimed, the packer of commit 8695c3c is 42 cells smaller than that
of commit 05c8cce, so the growth comes from the timed build of the whole top
and not from the added logic. A smaller top needs the engines' update paths
relieved, which this release does not do.


Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, partition
     - ``SIGNOFF PASS ure_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults``
   * - ``signoff run signoff/ure_partition.toml --release``, after its record run
     - ``SIGNOFF PASS ure_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults``
   * - ``make signoff``, top
     - not ended when this record was written; 23 checks passed, size open on
       the listed cell count, DRC, rtl, gate-level simulation and mutants
       still running

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - Setup, functional mode, slow corner
     - +0.272 ns, ``u_header.out_port[0]`` to context SRAM 2's address
     - +0.224 ns, a packer of pair 2 to ``u_output.grant_kept``
   * - Hold, fast corner
     - +0.089 ns, a skid FIFO row's SCD pin, a shift path
     - +0.106 ns, a side FIFO row's SCD pin, a shift path
   * - Output hold, fast corner
     - +0.213 ns, ``event_hec_uncorrectable[2]``
     - not read
   * - Static IR drop, worst supply net
     - 0.084% (VDD, 1.01 mV)
     - 0.10% (VDD, 1.18 mV)
   * - Power, workload run, typical corner
     - 46.96 mW
     - not read
   * - Cells, buffers and ties aside
     - 15,149
     - about 94,550 against 90,000, from the synthesized netlist
   * - Coverage, lines and branches
     - 98.7% and 98.2%
     - 96.8% and 93.4% (CI run on the same commit)
   * - Mutants, all modules and control logic
     - 28 of 30, 17 of 20
     - 25 of 30, 14 of 20 (CI run on the same commit), the first under its bar of 26 and listed
   * - Bench
     - 10 of 10 runs
     - 12 of 12 runs, 16 bytes a cycle, also at the offset D, latency 42
       cycles
   * - DRC, LVS, routing, antennas
     - clean
     - routing, LVS and antennas clean; DRC not ended

The partition's first layout of the repaired RTL ended its routed repair at
-0.05 ns of setup by the final extraction, on the path from the header's port
register into a context SRAM's address, where the repair's own extraction read
+0.31 ns and stopped. Its view then carried a minimum period of 6.475 ns, and
the top's slack check failed on it at every partition's ``clk_line`` pin. The
partition's routed repair now keeps 0.45 ns in hand (``ROUTED_SETUP_MARGIN``),
which gave +0.21 ns in the flow and +0.272 ns at sign-off. A restructure of the
window subtraction, tried first, gave -0.08 ns and was not kept.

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
     - +0.223
     - +0.227
     - 2.716, 0.533
     - 0.248
   * - functional, fast
     - +1.838
     - +0.089
     - 1.161, 0.252
     - 0.119

The shift mode's figures are in ``doc/clock_figures.rst``. The least hold
slack of each class at the fast corner: outputs +0.341 ns (``scan_out[16]``),
partition to top +0.278 ns, top to partition +0.180 ns, inside the top +0.106
ns and inside a partition +0.089 ns, against planned margins of 0.1 ns on the
first three. The worst clock slew, 0.248 ns at an output FIFO SRAM's
``B_CLK``, is 2 ps under the constraints' limit.

Project checks
--------------

``make project-checks`` ran in the working checkout with the scripts and
settings of commit 2c8efdf, on layouts equal to the run's and on copies of its sign-off netlists
and parasitics. Every check passed, with its listed misses pending.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing
     - pass, 4 sessions
   * - Layout targets, each under its own key
     - partition 64.0%, hold buffers 1.01% (487 cells); top 64.2%, hold
       buffers 0.99% (2,640 cells), aspect 1.403:1, channels 25.00 um; die
       9.542 mm² against 7 mm², pending
   * - TopMetal2 spacing
     - pass, no place under 5 um
   * - Reset X, RTL and netlists
     - pass
   * - Equivalence, both levels
     - pass
   * - Bench runs (workload with seeds 2 to 8, ``source_move``, directed runs)
     - pass, with third_cut, lost_abort, cut_after_header and the three
       overload runs pending
   * - Scan shift
     - pass, 4 chains in the partition, 24 in the top (longest 2,696 flops),
       no mismatch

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

The top and the partition, placed with the wires hidden and final, from
``make pictures`` on layouts equal to those of this run (the final DEFs
compared byte for byte).

Found and not fixed
-------------------

- The top's cell count and its mutant bar, above.
- Cuts and heads under overload (fault 13) and the fault case of
  cut_after_header, above.
- The partition's routed repair reads its worst path about 0.36 ns better
  than the flow's final extraction, which the partition's view is written
  from, and that extraction reads it about 0.06 ns worse than sign-off's. The
  margin of the routed repair covers the first gap on this layout only.
- The top's clock slew is 2 ps under its limit.

Not run
-------

The top's release run was not run: it cannot pass the release bars with open
items. The partition's record run (``signoff run --record``) on the layouts of
commit 2c8efdf gave ``SIGNOFF PASS ure_partition: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record`` and wrote its figures to
``runs/signoff.csv`` (commit 73e75d3). A partition release run on the layout
of commit 3311aeb had failed only its record check, which then still held
release 1.1's figures. The partition's release run on the new record, on the
layouts of commit 2c8efdf in a second clone, gave ``SIGNOFF PASS
ure_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults``
in 699 s. ``make
views`` was not run for release 1.2.
