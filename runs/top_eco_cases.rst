Functional ECO of the top: the packer and filter cases
======================================================

The ECO flow of ``doc/eco.rst`` was run on release 1.1's top with
``eco/cases/toy.patch``. The patch adds one register to each of the 16
packers (``purge_last``, the purge of the last cycle) and a term to the
condition under which a waiting abort enters an empty accumulator. It is a
test case of the flow and is not part of the design. The runs used 8
threads::

   make eco-logic-top ECO_PATCH=eco/cases/toy.patch
   make eco-logic-compare-top
   make check-equiv-eco-logic-top
   make eco-logic-cases-top

``make final-top`` reported every stage of both levels unchanged before and
after the runs.

Cone comparison
---------------

The synthesis of the unpatched copy of ``rtl/`` gave a netlist identical to
the release's, byte for byte. Its comparison found every one of the 42,803
endpoints the same by structure, in 8 s. The packer case moved the
synthesis elsewhere too (92,279 cells against 91,321), so most cones had
to be proved:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Empty patch
     - Packer case
   * - the same by structure
     - 42,803
     - 24,183
   * - different by simulation
     - 0
     - 246
   * - alike by simulation, proved equal
     - 0
     - 18,364
   * - alike by simulation, not proved (counted as changed)
     - 0
     - 10
   * - changed cones
     - 0
     - 256
   * - new endpoints, new registers
     - 0, 0
     - 32, 16

The 256 changed cones are 16 in each packer: the ``D`` pins of
``acc_abort``, ``acc_closed``, ``acc_end``, ``acc_start``, ``acc_stream[8:0]``,
``acc_wait[1:0]`` and ``pending_valid``. The 10 cones left unproved are
``acc_start`` of 10 packers, whose new term differs only where the start
flag meets an empty accumulator, which random patterns rarely reach. They
count as changed, which costs cells and not correctness. The comparison took
149 s, most of it in the sweep of the miter.

Layout
------

The plan found a layout net for 4,916 of the new cones' nets (5,314
candidates by simulation), so 1,750 gates and the 16 registers were added
and 861 gates of the old cones removed. Each new register sits beside its
packer on the leaf clock net of its nearest register. The stage ran in 72 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - After the ECO
   * - setup, slow corner (ns)
     - +0.0855
     - +0.0463
   * - setup, fast corner (ns)
     - +1.74
     - +1.74
   * - hold, slow corner (ns)
     - +0.16
     - +0.16
   * - hold, fast corner (ns)
     - +0.0633
     - +0.0634
   * - router markers, wiring faults, unrouted nets
     - 0, 0, 0
     - 0, 0, 0
   * - cells, fill aside
     - 119,662
     - 121,304

Against the release (``compare.txt``): 2,503 cells added (the 1,766 of the
plan, 77 repair buffers for slew and fanout, 655 for setup and 5 for
hold), 861 removed, 234 resized and 399 moved, all of them drivers of the
touched nets that the repairs were free to size. 4,072 nets were rerouted,
2,281 of them with other pins. The outline and rows, the ports with their
shapes and order, the SRAMs and partitions, the 4,444 cells of the clock
trees and the power grid are unchanged.

The equivalence check passed all three jobs: the patched RTL against its
synthesis (24 s), that synthesis against the ECO netlist register by
register (7 s), and the clock and reset controls (5 s).

The sign-off command's ``[frozen]`` check, run alone from a configuration
outside ``signoff/`` with the release's ``final.def`` as its start and
``keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]``, first
failed on ``clock_tree`` alone, with the 16 new registers as its 16
changes. With those registers under ``except`` it passed::

   PASS  frozen       6 of 6 items passed, 142 s
           note: clock_tree: frozen.except allows 16 changes

Open
----

- Every leaf of the line clock's tree drives 8 pins, the library's fanout
  limit, so each new register takes its leaf to 9. The stage's
  ``electrical.rpt`` lists the 16 leaves. The six slew misses on the tree's
  upper levels in the same report are the release's own.
- The setup repair of the new paths added 655 buffers, as the copied cells
  come from synthesis at their smallest sizes.
- New registers are plain flops and join no scan chain, so the floorplan
  check's scan target and the scan shift test were not run on the result.

A removed register
------------------

``eco/cases/remove.patch`` takes the register ``notify_late_stream`` out of
each of the 8 pairs and feeds the cut filter from ``purge_stream`` instead,
which removes 72 registers from the scan chains. It was run into
``build/ure_top_eco_remove`` (``ECO_BUILD``) to try the removal and the
closing of the chains, and is no model of a small fix: the filter decides
the word that every packer of the pair takes, so 7,579 cones changed (161
by simulation, and 7,418 that the sweep left open, most of them rare cases
of the filter that random patterns miss).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - After the ECO
   * - cells added, removed
     -
     - 16,596, 15,455 (72 registers among them)
   * - nets rerouted
     -
     - 15,875
   * - setup, slow corner (ns)
     - +0.0855
     - -5.41 (TNS -19,567)
   * - hold, fast corner (ns)
     - +0.0633
     - +0.0646
   * - router markers, wiring faults, unrouted nets
     - 0, 0, 0
     - 0, 0, 0

The stage took 616 s, most of it in detailed routing of 28,594 nets. The
repairs added nothing, since they take a miss of 5 ns as out of reach
(``RCX-0970``). The frozen items were unchanged. Of the equivalence jobs, the
RTL against its synthesis and the synthesis against the ECO netlist passed,
and the clock and reset controls ended without an answer::

   Verdict: INCONCLUSIVE (exit 2): control-hazard frag_desc[1][86]$_DFF_P_:q
   has a reader that the golden lacks

The reader is a gate of the layout that an unchanged endpoint keeps and
that read a removed register, although the endpoint does not depend on it.
The stage joins such a load to the scan chain's net with the chain itself,
where a constant or the removal of the gate would serve.
