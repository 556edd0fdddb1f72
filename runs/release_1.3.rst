Release 1.3
===========

Release 1.3 repairs seven function faults of the top that verification of
release 1.2's RTL (commit 8b75425) found. The RTL of the release is that of
commit 6d79d98, one change to the top. The partition's RTL and flow did not
change, so its layout is rebuilt from the same inputs as release 1.2's. The top
was laid out again from synthesis on commit 0eb8a0f, whose only change after
the RTL is the margin of the repair on routed wires (below).

Both levels were built in the working checkout by ``make final-top
THREADS=8``, which builds the partition first, from the files of commit
1e6600a, and judged there by one complete ``signoff run`` each (``-j 4``): the
partition first, then the top with ``--record``, started once the partition's
report was written, since the top's LVS and DRC take the partition's verdict
for its GDS. ``make project-checks THREADS=8`` and ``make views THREADS=8`` ran
on the same build at commit ba4baa6, which changed only documents and
pictures. The layout flow ran at eight threads.

The clean-clone CI run (``.ci/run`` with an empty ``HOME``) passed on commit
1e6600a in 52 minutes (13:59 to 14:52), and again on commit 838c7c9, which
changed only documents, records and pictures, in 44 minutes (16:46 to 17:30).

The faults
----------

Each fault has a directed run of the top's bench that fails on the RTL of
release 1.2 and passes on the RTL of release 1.3. The runs were built with
``tb/run.sh`` and run with ``+verilator+error+limit+100000``. The release 1.2
column comes from ``make directed-runs-release`` (RTL of commit 8b75425, bench
of commit 1e6600a), where the twenty directed runs of release 1.2 and the
partition's header_cut pass. The last column comes from the RTL of commit
6d79d98 with the same bench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 32 14 20

   * - No.
     - Fault and cause
     - Repair
     - Run
     - Release 1.2, release 1.3
   * - 1
     - Type-C: a fault on the source leg lost the frame while the joined
       copy ran less than a word behind. The joined copy passed nothing while
       the source was in flight, so it had run past the delivered count when
       the fault word moved the source to it, and its frame end only set the
       copy to none. The frame waited for the age limit and the stream's next
       frames were dropped meanwhile.
     - A joined copy takes over from an in-flight source whose port has LOS or
       LOF, which the engine sees ahead of the fault word, while its words
       still cover the delivered count. A source that brings a word beyond
       the count, or its frame end without reaching it, is closed as a cut
       copy, so the frame ends at once with ``pack_abort`` and releases the
       stream. The move at a faulted source's close also needs a valid CRC in
       the other copy's slot.
     - typec_source_fault
     - FAIL (32 errors), pass
   * - 2
     - Type-B: automatic switching never left an active leg whose LOS or LOF
       began while its port was disabled, also at start-up. The partition
       makes no fault word for such a fault, and the engine acted on a rise
       only at its fault word.
     - The engine sees the port enables registered as the partition sees
       them. A fault that rises while its port is disabled, or whose port is
       disabled before its word, is taken from its level: it closes the leg
       and switches the pair. The partition is unchanged.
     - fault_while_disabled
     - FAIL (46 errors), pass
   * - 3
     - A fault between two fragments of a frame lost the stream's next good
       frame on that leg: the fault closed nothing on its word, and where the
       next fragment start came ahead of the closing pass's walker, the close
       ended the frame in place of that word and dropped the new copy.
     - Each port keeps the index of the stream whose frame its last fragment
       left open. A fault word between fragments is looked up there as the
       fault word of a cut fragment, so the frame goes on from the other copy
       or ends on the fault word.
     - fault_between_fragments
     - FAIL (21 errors), pass
   * - 4
     - An ONU that restarted its numbering with fragmented frames kept its
       stream blocked: a copy that became undecided cleared the entry's age,
       so the recovery timeout never ran out while rogue first fragments
       ended before the R-TAG.
     - An undecided copy no longer clears the age. With no frame open, its
       own age is counted from the entry's age at that time, in bits of the
       count field that no open frame uses, so only a frame restarts the
       timeout.
     - restart_fragmented
     - FAIL (22 errors), pass
   * - 5
     - An aborted R-TAG jump marked R-15 to R-1, so a late copy of a hole
       below R was lost. The jump's distance takes the place of the marks in
       the history field, and the abort set every mark.
     - One register per pair keeps the stream index and old marks of an
       open jump over an entry with holes. The abort puts the marks back, and
       other copies are classified against them while the jump is open.
     - jump_abort_marks
     - FAIL (21 errors), pass
   * - 6
     - AHB: a transfer that started during a fabric reset alone was answered
       OKAY with no effect.
     - Such a transfer ends with an ERROR response and no effect. A transfer
       in the two cycles after the release is still held and carried out.
     - fabric_reset_transfer
     - FAIL (8 errors), pass
   * - 7
     - The age limit ended a frame up to one tick early while closing rounds
       ran: the age counts ageing visits, and a pass that waited for a
       closing round was followed by the next at its own tick.
     - An ageing round begins only with the walker at its origin, and no
       earlier than ``AGE_TICK`` - 511 cycles after the previous ageing round's
       last visit. With at most one visit a cycle, two ageing visits of an
       entry then come at least ``AGE_TICK`` cycles apart, so both limits are
       exact lower bounds.
     - age_closing_rounds
     - FAIL (4 errors), pass

The twelve sign-off runs, the twenty directed runs of release 1.2,
``source_move`` and the workload with seeds 2 to 8 pass on the RTL of release
1.3. The mends add about 470 registers to the top: 37 in each engine for
faults 1 and 3, four in each partition boundary, four in each engine and one in
the AHB slave for faults 2 and 6, and 48 (with two clock gates) and 24 in each
engine for faults 5 and 7.

What the mends leave
--------------------

Three of the faults are mended for the cases that the runs drive and narrowed
elsewhere, and the specification's Limits and the recovery chapter's Limits say
so:

- Fault 3: a frame that a fragment before the port's last one left open is
  still ended by the closing pass, and the stream's next copy on that leg is
  dropped where it comes ahead of the walker.
- Fault 5: a second jump that opens in a pair while the first still holds the
  pair's register marks R-15 to R-1 if it ends with abort.
- Fault 1: the take-over ahead of the fault word needs the LOS or LOF level. A
  fault word of an overflow, or a level shorter than the pipeline's lag, still
  ends such a frame with an abort, which is then immediate.

A port's record of its left-open frame is kept until the port's next fragment
start or fault word, also after the scrub has ended that frame, and a fault
word on an idle port can then hold the leg on a stream whose history is no
longer valid, until the recovery timeout. No run reaches this, and it is
listed in the recovery chapter's Limits. The Murphi models do not include the
new rules of faults 1 to 3, and were not run again.

A fault taken from its level on a disabled port switches a Type-B pair as a
fault with a word does, so a pair in fault from power-up switches once
automatic switching is turned on, and again if ``ACTIVE_LEG`` is then written
back to its faulted leg. fault_while_disabled counts both.

The margin of the repair on routed wires
----------------------------------------

The first layout of the release RTL ended with one path at -0.07 ns of setup at
the slow corner, from a packer's queue head into the east data register
``pbm_data[64]``, whose last gate (an ``o21ai_1``) drove a 440 um wire with a
1.49 ns transition. The repair on routed wires had read the design at +0.25 ns
with its own extraction and left it, as the partition's had on a context
SRAM's address before (+0.31 ns read, -0.05 ns final). The top's repair now
keeps 0.45 ns of setup in hand, as the partition's does (commit 0eb8a0f).

.. list-table::
   :header-rows: 1

   * - Final layout of the top
     - Setup, slow
     - Hold, fast
     - Cell area
   * - Repair margin 0.2 ns (RTL of commit 6d79d98)
     - -0.068 ns
     - +0.110 ns
     - 2.298 mm²
   * - Repair margin 0.45 ns (commit 0eb8a0f)
     - +0.194 ns
     - +0.110 ns
     - 2.299 mm²

Sign-off
--------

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
     - +0.247 ns
   * - Hold
     - +0.089 ns
     - +0.106 ns
   * - Static IR drop
     - 0.084%
     - 0.084%
   * - Power, workload, typical corner
     - 46.96 mW
     - 337.0 mW
   * - Bench, coverage of lines and branches
     - 10 runs, 98.7% and 98.2%
     - 12 runs (35.9 s), 96.6% and 92.8%
   * - Mutants, all and control
     - 28 of 30, 17 of 20
     - 27 of 30, 15 of 20
   * - Synthesized cells, buffers and ties aside
     - 15,830
     - 98,266 (at most 90,000)
   * - DRC, LVS, antenna, routing
     - pass
     - pass

The top's last lines::

    OPEN  size         1 of 2 items passed
            fail cells: 98266 cells (at most 90000), buffers and ties aside
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    OPEN  goals        2 of 3 items passed
            fail die_area_um2: 9.5423e+06 (at most 7e+06)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ure_top (not signed off): 28 passed; open: size, goals;
      not applicable: frozen, rebuilt, faults, record

The partition's figures equal those of its release 1.2 run, since its RTL,
flow and build did not change. Its record check passed (16 of 16).

Project checks and layout
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Target
     - Release 1.3
   * - Flat setup, slow corner
     - slack >= 0
     - +0.239 ns
   * - Flat hold, fast corner
     - slack >= 0
     - +0.089 ns (inside a partition, shift path)
   * - Hold, top outputs; partition to top; top to partition
     - 0.1 ns planned
     - +0.300, +0.300 and +0.139 ns
   * - Insertion delay, skew, clock transition of ``clk_line``
     - 5.1, 0.7 and 0.25 ns at most
     - 2.434, 0.568 and 0.232 ns (slow corner)
   * - SRAM clock lead, slow corner
     - 0.25 to 0.45 ns
     - top 0.259 to 0.373 ns, partitions 0.346 to 0.357 ns
   * - Utilization at the final layout
     - 62% within 3 points
     - partition 64.0%, top 67.2% (missed, listed)
   * - Utilization of the top at the floorplan
     - 62% within 3 points
     - 64.2%
   * - Hold-buffer area
     - under 2%
     - partition 1.01%, top 0.95%
   * - Die
     - 7 mm²
     - 9.542 mm² (missed, listed)

The project's checks (flat timing, layout targets, TopMetal2 spacing, reset X
on the RTL and the netlists, equivalence of both levels, bench runs with the
workload on seeds 2 to 8, ``source_move`` and all 27 directed top runs and the
partition's header_cut, scan shift of both levels) passed, with the two listed
misses of the layout check. ``make views`` wrote both levels' hand-off views
and read them back. The clock figures are in ``doc/clock_figures.rst`` (run
release_1.3).

Runs that were stopped
----------------------

A first full run of the top on commit 0eb8a0f was stopped after its LVS check
had failed on the partition: ``make pictures`` had rebuilt the partition,
because the stages hash make's command-line settings and that run gave none,
and the rebuilt GDS, equal in its layout but not in its bytes, no longer
matched the partition's sign-off report. Both levels were then rebuilt at the
same settings and judged again as above. A sign-off run of the top's timing on
the first layout (margin 0.2 ns) was stopped when that layout was replaced.

Left open
---------

- The die (9.542 mm² against 7 mm²), the top's cell count (98,266 against
  90,000) and the top's final utilization (67.2% against 62% within 3 points)
  are rows of ``tb/pending``. The top is therefore not signed off.
- What the mends leave (above), and the unproven cases of the specification's
  Cases left open.
- Top mutant survivors 0 and 1 and 21 of the full draw and 96, 97, 102, 105
  and 108 of the control draw were not analysed for this release. The bars are
  met.
- The release bars (``signoff run --release``) were not run, since the top has
  open items.
- Thin: the clock transition of ``clk_line`` is 0.232 ns against 0.25 ns.

