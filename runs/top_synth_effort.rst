The top's cell count and synthesis effort
=========================================

The top's record run on commit 5d58832 counted 91,971 cells, buffers and ties
aside, against the specification's limit of 90,000. Sign-off counts the cells
of the synthesized netlist, so the count is set by synthesis and not by the
layout. Dropping the register policy that keeps every register of the text had
been estimated at about 1.2% of the cells, too little, and it would break the
register names that sign-off's rtl check follows.

Synthesis offers a higher effort that also builds at the default effort and
keeps the better of the two by its own rating of period and area. Two
settings were tried on the top alone, on the RTL of commit 27c9d53 (unchanged
since), at four threads, outside the flow's build folder:

- The area goal. Synthesis rated its area build 1.6% worse than the balanced
  one and kept the balanced build, so the netlist was unchanged.
- High effort. The high build was kept, rated 0.7% better, in three minutes.

Both builds still estimate the clock as missed by 0.16 ns. That path runs
from a partition's ``scan_out[3]`` through the top to its own port, which the
partition's view and the port budgets decide, and which no top gate can
shorten. The layout meets it (below).

The top is now synthesized at high effort and the partition at the default
(the synthesis settings in ``tools/``, commit 4c16ea0). Most of the saving is
in inverters (2,894 fewer ``sg13g2_inv_1``) and AND-OR cells, partly paid back
by more ``o21ai`` and ``nand2`` cells. Equivalence of the new top netlist to
the RTL was proven by the project's check.

Results
-------

``medium`` is the top of the flow of commit d526bb8 (record and full runs on
commit 5d58832). ``high`` is the top of commit 4c16ea0, taken from synthesis
to its final layout at 8 threads, with the partition unchanged, and judged
by ``signoff run --record --only
bench,size,placement,slack,power,sdc,routing,constrained,exceptions`` and the
layout check.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``medium``
     - ``high``
   * - Cells at synthesis, buffers and ties aside (sign-off's size)
     - 91,971
     - 85,750
   * - Cells at synthesis, all
     - 95,050
     - 88,856
   * - Top logic at synthesis, macros and partitions aside (mm²)
     - 1.646
     - 1.594
   * - Cell area of the final layout (mm²)
     - 2.190
     - 2.131
   * - Top utilization (layout check)
     - 73.9%
     - 71.9%
   * - Hold buffers, share of cell area
     - 1.93%
     - 1.87%
   * - Setup, slow corner (sign-off, ns)
     - +0.187
     - +0.114
   * - Hold, fast corner (sign-off, ns)
     - +0.133
     - +0.125
   * - Wire length (m)
     - 7.764
     - 7.646
   * - Power, workload (mW, with the partitions)
     - 334.37
     - 334.55
   * - Global-route overflow, router violations
     - 0, 0
     - 0, 0

The size check now passes on the cell count, and its pending row is removed.
The die, aspect and utilization stay missed, since 3% less logic does not
change the class of the area miss (specification, Budget for the 7 mm² die).
Setup lost 0.07 ns of margin in sign-off. The full runs and flat timing of
the new top are recorded in the run record of the sign-off from a clean
checkout.

Not run: other seeds or tries of the high-effort build, and the maximum
effort.
