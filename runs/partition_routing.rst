Partition through routing and GDS
=================================

The partition of commit a0208bc (``INGRESS_DEPTH`` 12 as written) was taken
from placement through the clock tree, global and detailed routing, the ECO
stage, fill and the GDS merge with ``make abstract-partition`` (flow of
commit b9563ab). Every stage finishes in under 15 s on 8 threads.

Global routing capacity
-----------------------

With the layer adjustments of the closing notes (0.65 on Metal2, 0.5 on
Metal3, 0.15 above) the global router left an overflow at one place, in
the channel between the SRAM rows just east of the gap between the two SRAM
columns::

   [INFO GRT-9010] 194 gcell edges exceed the adjusted capacity by 243 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1339.2, 230.4) (1368.0, 259.2) um: 106% of what detailed routing can fill; 0.1% of the die is above 100%.

The nets in the overflowing gcells are mostly ``u_context.read_data``, the
registered read words of the four context SRAMs, and ``u_check``'s running
state. Their registers sit along the SRAMs' pin edges, which span the full
785 um of each SRAM, and all of them converge on the context word select
near x = 1250 um: 757 nets cross the line x = 1250 um against 522 at
x = 1200 um. Placement was tried twice against it, and neither helped: the
placer given the same adjustments with routability-driven spreading, and a
placement density of 0.62 in place of 0.70. The congestion is one of wires,
not of cells (the cell density there is 42 to 66 %).

The adjustments exist to save detailed routing time, and the partition
routes in 2 s, so less capacity is now held back. Measured at global route
on the same clock tree database:

.. list-table::
   :header-rows: 1

   * - Metal2 / Metal3 / Metal4-5 adjustment
     - Overflow (tracks)
   * - 0.65 / 0.50 / 0.15
     - 243
   * - 0.55 / 0.40 / 0.15
     - 81
   * - 0.55 / 0.35 / 0.15
     - 70
   * - 0.50 / 0.30 / 0.10
     - 14
   * - 0.50 / 0.20 / 0.10
     - 3
   * - 0.40 / 0.20 / 0.10 (chosen)
     - 0

Before the change, a trial detailed route of the overflowing global routes
also finished clean (0 markers after four passes); the flow's gate still
refuses to route with any overflow.

Clock tree
----------

The SRAM clock pins are asked to lead by 0.33 ns and the tree builds
0.34 ns at the slow corner (0.35 ns on the final layout). The flops spread
from -0.035 to +0.046 ns around their mean of 1.473 ns (final layout, slow
corner), and the largest insertion delay is 1.52 ns. Hold buffers take
4,360 um2, 1.0 % of the 426,760 um2 of standard cells (limit 2 %).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Router markers
     - Cell area (um2)
   * - cts (estimated wires)
     - +0.528
     - +0.100
     -
     -
     - 423,512
   * - grt (global routes)
     - +0.375
     - +0.089
     - 0
     -
     - 424,303
   * - route (extracted)
     - +0.543
     - +0.074
     - 0
     - 0
     - 424,303
   * - eco and final (extracted)
     - +0.543
     - +0.137
     - 0
     - 0
     - 426,760

The ECO stage kept one round (hold margin raised to 0.137 ns with 242 more
hold buffers) and ended the second, which changed nothing. The scan shift
test passes all four chains (1,088 or 1,089 flops each) on the final
netlist, and fails, as it must, on the broken chain of ``tests/cases/scan``.

Sign-off's layout, deck and timing groups were run on this layout
(``signoff run signoff/ure_partition.toml --only placement,macros,grid,
routing,antenna,slack,clocks,electrical,parasitics,corners,drc,lvs``) and
all twelve passed (SIGNOFF PARTIAL, since the rest was left out). Its
figures differ from the flow's, which times nominal extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (final stage)
     - Sign-off
   * - Setup slack, func, slow (ns)
     - +0.543
     - +0.250
   * - Hold slack, func, fast (ns)
     - +0.137
     - +0.097
   * - Mean flop clock arrival, slow (ns)
     - 1.473
     - 1.590
   * - Clock skew (ns)
     -
     - 0.108
   * - DRC markers (kit deck, extra rules in)
     -
     - 0
   * - LVS
     -
     - passed, SRAMs as black boxes

Sign-off's slow corner takes the extraction rules' capacitance times 1.12,
which the flow does not, so about 0.3 ns of setup slack is lost between the
two; the flow's ECO margin should allow for it once paths get tight.

The picture ``doc/images/ure_partition.png`` is drawn from this final
layout by ``make pictures`` (OpenROAD's ``save_image``, 3 um a pixel); the
top's picture waits for a top that routes.

Open points
-----------

* The SRAMs' Liberty gives ``A_DOUT`` a capacitance limit of 6.4e-14 in
  picofarads, which no load meets, so the repairs report 256 pins over
  their limit at every stage. Sign-off's electrical check passed on them.
* 94 % of the routed wire lies off the tracks that the floorplan makes; the
  router's own check and sign-off's routing check find no marker.
* The function, logic, power, ir, sdc, constrained and exceptions checks
  of sign-off were not run on this layout, nor was metal density.
