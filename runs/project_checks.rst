Project checks on the first final layouts
=========================================

The project's own checks (``doc/signoff.rst``) were run one by one on the
final layouts of both levels at commit cbc45fc, the die split of the partition
at 1660.32 um and the top of 3135 x 2230 um. ``make signoff`` as a whole was
not run, since the sign-off command's run of the top was still going. The flat
timing took the top's netlist and parasitics from that sign-off run and the
partition's final netlist with the parasitics of the flow's own final
extraction at nominal RC, read for both corners. The partition's figures in
flat timing are therefore estimates until sign-off extracts the partition at
each corner.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Figure
     - Result
   * - Flat setup, func/slow
     - -0.215 ns worst, -0.546 ns total
     - Miss
   * - Flat setup, shift/slow
     - -0.475 ns worst, -16.801 ns total
     - Miss
   * - Flat setup, fast corner
     - 1.137 ns (func), 0.829 ns (shift)
     - Pass
   * - Flat hold, all paths
     - 0.129 ns slow, 0.058 ns fast
     - Pass
   * - Hold, partition to top
     - 632 endpoints, worst 0.394 ns slow, 0.147 ns fast
     - Pass
   * - Insertion delay, ``clk_line``
     - 2.161 ns slow, 0.923 ns fast, over 33,116 clock pins
     - Pass (5.1 ns)
   * - Skew, ``clk_line``
     - 0.644 ns slow (1.517 to 2.161 ns), 0.231 ns fast
     - Pass (0.7 ns)
   * - Insertion delay and skew, ``clk_fabric``
     - 0.507 ns and 0.009 ns slow, over 80 clock pins
     - Pass
   * - Clock-path slew
     - 0.144 ns worst slow, at ``u_output.u_east_gate.u_cell/CLK``
     - Not judged, no limit in the constraints
   * - Utilization, partition
     - 93.7%
     - Miss (62% within 3 points)
   * - Utilization, top
     - 92.8%
     - Miss
   * - Hold-buffer area
     - 0.80% partition, 0.25% top
     - Pass (2%)
   * - Die, aspect, channels
     - 6.991 mm², 1.406:1, three channels of 25.00 um
     - Pass
   * - TopMetal2 spacing
     - 74 shapes, all wider than 5 um, no place under 5 um
     - Pass
   * - Reset simulation, RTL and synthesized netlists
     - 400 line and 257 fabric samples, none unknown
     - Pass
   * - Equivalence, partition
     - Proven in 12 s (see Equivalence below)
     - Pass
   * - Equivalence, top
     - Proven against the RTL of commit cbc45fc in 55 s; against the RTL of
       commit 1c86da4 its registers do not pair
     - Pass for cbc45fc, listed miss for the present RTL

The worst functional paths at the slow corner run within the output FIFO,
from its read pointer to the side flops of the row being read::

   -0.21 u_output.read_pointer[6]$_DFFE_PP0P_ to u_output.macro_side[10]$_DFFE_PP_
   -0.13 u_output.read_pointer[4]$_DFFE_PP0P_ to u_output.macro_side[4]$_DFFE_PP_

In shift mode ``test_mode`` bypasses the reset synchronizers, so the
``rst_line_n`` port drives the flops' resets directly, and its recovery
checks into the engines miss by up to 0.48 ns::

   -0.48 rst_line_n (input port) to u_engine_3.slot_line[4]$_DFFE_PP0P_
   -0.47 rst_line_n (input port) to u_engine_3.line_dirty[2]$_DFFE_PP0P_

The read-pointer paths need the side flops' multiplexer shortened or a
stage ahead of it. The reset paths need a bound for shift mode with its
written reason, or a deeper buffer tree from the port. Utilization follows
from the die split, which sized the partitions and the top region to their
cells at about 93%, so it stays a listed miss against the specification's
62%.

Equivalence
-----------

The first equivalence runs proved each final netlist against its RTL in one
step, guided by the inner stages of synthesis. Those stages lead from the RTL
to the synthesized netlist, not to the layout's netlist with its scan flops,
stitched chains, clock and reset trees and tie cells. The guidance stopped
short on 1,548 compare points, the first of them flops behind the clock gates
of the partition's FIFO entries, and the search that followed found no relation
between the registers, although every register name of the synthesized
netlist is present in the final one. At the top the stages were not read at
all, because each stage instantiates the partition without defining it.

The check now synthesizes the RTL again and proves the layout's netlist in
steps (``doc/signoff.rst``). The RTL is proven against the synthesized netlist
with the stages as guidance, which now carry the partitions' ports, and the
synthesized netlist is proven against the layout's netlist with registers
paired by name. A third step, added after the runs of the table below, judges
clock and reset controls on a copy of the layout's netlist with its scan data
inputs tied low. The runs in the table used the check of commit 3109b40, four
threads, and the final netlists of the last layouts of both levels (the
partition's of 20,505 cells with 4,353 flops, from RTL unchanged since commit
a0208bc, and the top's of 100,626 cells with 15,752 flops, 12 SRAMs and 4
partitions).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run
     - Synthesis
     - RTL to synthesis
     - Synthesis to netlist
   * - Partition, one step before the change
     - none
     - no answer after 2,708 s
     - none
   * - Partition, RTL of commit 3109b40
     - 4 s
     - proven, 6 s
     - proven, 1 s, 4,413 registers and latches paired
   * - Top, one step before the change
     - none
     - stopped after 1,500 s, no answer
     - none
   * - Top, RTL of commit cbc45fc
     - 29 s
     - proven, 22 s
     - proven, 3 s, 16,154 registers and latches paired
   * - Top, RTL of commit 1c86da4
     - 33 s
     - proven, 22 s
     - no answer after 270 s (exit 2), 16,630 registers against 16,154
   * - Partition with one NAND2 made an AND2
     - 4 s
     - proven, 4 s
     - not equivalent, 1 s, at ``u_context.access_displaced``

The whole check took 12 s for the partition and 55 s for the top. With the
third step (commit 000ce00), ``make ci-equiv`` with the top's RTL of commit
cbc45fc proved both levels in 63 s, the controls step taking 1 s for the
partition and 3 s for the top. The top's final layout was built from the RTL of
commit cbc45fc. Against the RTL of commit 1c86da4, 822 flops of the synthesized
netlist (``acc_count`` of the packers among them) have no namesake in the
layout's netlist, and 347 of the layout's flops none in the synthesis, so the
second step ends without an answer and the check fails until the top is laid
out again. That miss is listed in ``tb/pending``.

A netlist written from the partition's placement and one written from its
floorplan, whose scan flops are not yet stitched, were also proven against the
same synthesis, and the top's netlist written from its floorplan paired
register by register with the synthesis that it was built from. ``make
ci-equiv`` was not run from a clean checkout, where the top's netlist comes
from its placement.

Some things are not judged by these proofs. At the top, glitches and crossings
between the two clocks are not judged, and both resets are applied with no
clock edge. The second step judges clock and reset trees for their logic only,
since the stitched chains join flops of the line clock to flops behind clock
gates, and the third step judges them with the scan data inputs tied low, not
as built. Every step holds ``scan_en`` at 0, so scan shifting is left to the
scan shift test. SRAMs and partitions are compared at their pins.

Earlier runs
------------

The partition's first routed layout (2040 um wide, commit a0208bc) gave 65.2%
utilization and 1.03% of hold buffers. On the same partition the equivalence
proof of its final netlist, with the synthesis stages as hints, ran out of its
search budget at 2,708 s with no relation found between the registers. A
netlist reset simulation on a top synthesized from an earlier recovery engine
found ``pbm_valid`` and the other east outputs unknown in 393 of 400 samples:
an engine register without a reset turned every engine output unknown one
cycle after the release, which the RTL simulation did not show. That register
is gone from the present RTL, and the netlist run above passes.

Not run
-------

``make signoff`` end to end, and the flat timing with sign-off's extraction of
the partition at each corner.
