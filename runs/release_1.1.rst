Release 1.1 on commit dc20da6
=============================

Release 1.1 takes the top to the outline that 62% gives at 1.4:1, moves the
line clock's entry to the east edge, plans hold margins at the chip interface
and constrains clock transitions. It changes no RTL, which is that of commit
27c9d53. ``make signoff`` was run once on commit dc20da6 from a fresh clone
with an empty build folder and an empty ``HOME``, at the flow's eight threads
and the sign-off command's four. It rebuilt both levels from synthesis to GDS,
ran the sign-off command on the partition and then on the top, and then the
project's own checks. ``signoff run --release`` was then run on each level in
a second checkout of the same commit, on a copy of the same layouts, at four
threads each. The partition's release run ran while the top's run of
``make signoff`` was in its last hour, and the top's release run started
with that run's project checks. The commits after dc20da6 change documents,
records and the test case of the clock figures script, and no file that the
build or sign-off reads. The tag v1.1 marks the commit that adds this record.

The clean-clone CI run (``.ci/run`` with an empty ``HOME``) failed on commit
dc20da6 in the test case of the clock figures script, whose SRAM leads lay
inside the corrected window and were no longer marked. Commit cac736a moved
them outside it, and the run passed on commit 943eb3f in 1,703 s and on
commit c2918e5, which adds this record, in 1,644 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Wall time
   * - ``make signoff``, layouts of both levels
     - both levels to GDS
     - about 400 s
   * - ``make signoff``, partition
     - ``SIGNOFF PASS ure_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults``
     - about 800 s (its last check ended at 795 s)
   * - ``make signoff``, top
     - ``SIGNOFF OPEN ure_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults``
     - about 5,330 s (its last check ended at 5,330 s)
   * - ``make signoff``, project checks
     - all passed but the layout check, whose one miss (die area) is pending
     - about 600 s
   * - ``make signoff``
     - exit 0
     - 7,161 s
   * - ``signoff run signoff/ure_partition.toml --release``
     - ``SIGNOFF PASS ure_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults``
     - 449 s
   * - ``signoff run signoff/ure_top.toml --release``
     - ``SIGNOFF FAIL ure_top (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults``
     - 4,165 s

The partition is signed off, also at the release bars (mutants 28 of 30 and
18 of 20, record 16 of 16). The top is not. Its one open item is the die-area
goal, 9.542 mm² against 7 mm², which ``tb/pending`` lists with its cause: the
top synthesizes to 1.613 mm² against the 0.40 mm² that a 7 mm² die holds at
62% (specification, Budget for the 7 mm² die). The release run of the top fails on
that goal alone. Its other 30 checks pass, with the mutant check at 27 of 30
and 14 of 20 and the record check at 20 of 20. Both release runs ran 590 of the
kit's DRC rules, without its extra rules for a design of over 10,000 cells and
without the density check, as their notes say, and the top's release run took
the partition and the SRAMs as black boxes, the partition's own release run
having passed.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - Setup, functional mode, slow corner
     - +0.268 ns, ``u_header.out_port[1]`` to context SRAM 1
     - +0.159 ns, ``pbm_ready`` to output FIFO SRAM 0
   * - Hold, fast corner
     - +0.072 ns, ``u_context.access_hit`` to the SCD pin of
       ``u_header.out_port[0]``, a shift path
     - +0.070 ns, ``scan_in[16]`` to the SCD pin of a side FIFO row, a
       shift path
   * - Output hold, fast corner
     - +0.207 ns, ``frag_desc[3]``
     - +0.371 ns, ``ahb_hrdata[5]``
   * - Static IR drop, worst supply net
     - 0.109% (VDD, 1.31 mV)
     - 0.101% (VDD, 1.21 mV)
   * - Power, workload run, typical corner
     - 46.83 mW
     - 328 mW, each partition at 46.83 mW
   * - Cells, buffers and ties aside
     - 15,058
     - 88,057 against 90,000
   * - Coverage, lines and branches
     - 98.7% and 98.2%
     - 96.7% and 93.9%
   * - Mutants, all modules and control logic
     - 28 of 30, 18 of 20
     - 27 of 30, 14 of 20
   * - Bench
     - 10 of 10 runs
     - 12 of 12 runs, 16 bytes a cycle, also at the offset D, latency 42
       cycles
   * - DRC, LVS, routing, antennas
     - clean
     - clean

The final layouts place 21,400 standard cells in each partition and 119,646
in the top, fill and decap cells aside (counted from the final DEFs).

The least hold slack of each level is now on a scan shift path, which the
repair holds to 0.05 ns of margin (specification, Hold margins). The top's
cell count rose from 85,750 to 88,057, because the top is synthesized
against the partition's timing views, which changed with the partition's
outline. The top's SRAM data pins have the largest slews, up to 0.425 ns at
the slow corner against the kit's 0.595 ns.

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
     - +0.079
     - +0.208
     - 2.446, 0.578
     - 0.225
   * - shift, slow
     - +4.637
     - +0.208
     - 2.446, 0.578
     - 0.225
   * - functional, fast
     - +1.079
     - +0.065
     - 1.102, 0.290
     - 0.122
   * - shift, fast
     - +5.793
     - +0.065
     - 1.102, 0.290
     - 0.122

The least hold slack of each class of path at the fast corner, against the
planned margins (specification, Hold margins), the same in both modes but for
the outputs:

.. list-table::
   :header-rows: 1

   * - Class
     - Least slack (ns)
     - Where
     - Margin (ns)
   * - Outputs
     - +0.357 (functional), +0.326 (shift)
     - ``ahb_hrdata[5]``, ``ahb_hreadyout``
     - 0.1
   * - Partition to top
     - +0.274
     - ``g_boundary[1].hec_corrected[3]``
     - 0.1
   * - Top to partition
     - +0.171
     - ``u_partition_0/window_base[42]``
     - 0.1
   * - Inputs
     - +0.065
     - a side FIFO row's SCD pin, from ``scan_in[16]``
     - none
   * - Inside the top
     - +0.074
     - an SCD pin of a packer of pair 6
     - none
   * - Inside a partition
     - +0.072
     - the SCD pin of ``u_partition_1/u_header.out_port[0]``
     - none

The ``pbm_data`` outputs, whose least hold slack was +0.003 ns in the run on
commit 0219191, now hold by at least the outputs' +0.357 ns. The least flat setup slack,
+0.079 ns, runs from ``pbm_ready`` to an output FIFO SRAM, as before, and is
thin. The SRAM clock leads at the slow corner are 0.289 to 0.436 ns in the top
and 0.301 to 0.303 ns in every partition, all within the corrected window of
0.25 to 0.45 ns. By the first plan's 0.3 to 0.4 ns, three top pins would be
under and one over (``doc/clock_figures.rst``).

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing
     - pass, 4 sessions
   * - Layout targets
     - partition 64.1%, hold buffers 1.21% (585 cells); top 62.4%, hold
       buffers 0.77% (1,913 cells), aspect 1.403:1, channels 25 um; die
       9.542 mm² against 7 mm², pending
   * - TopMetal2 spacing
     - pass, no place under 5 um
   * - Reset X, RTL and netlists
     - pass
   * - Equivalence, both levels
     - pass
   * - Bench runs (workload with seeds 2 to 8, ``source_move``)
     - pass
   * - Scan shift
     - pass, 4 chains in the partition, 24 in the top, no mismatch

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
``make pictures`` on layouts identical to those of this run (the top's final
DEF compared byte for byte).

Found and not fixed
-------------------

- The hold repair builds the delay on SRAM inputs from chains of small
  buffers. On the final layouts 171 of the top's 3,424 SRAM input pins have one
  hold cell, 181 have two to five in series, and the partition has up to five
  on a few pins. The specification's clock plan counts at most one delay cell
  a pin. Timing is met, and the plan's row was not changed.
- The least flat setup slack is +0.079 ns and the least sign-off hold slack of
  each level about +0.07 ns, on shift paths.
- The top's cell count is 88,057 against its limit of 90,000.

Hand-off views
--------------

``make views`` was run afterwards in the first checkout and wrote the hand-off
views of both levels with their manifest (24 files, commit dc20da6). Every
view was read back and passed, the top's ``clk_line`` pin on the east edge
included.

Not run
-------

The outline candidates of ``runs/outline_study.rst`` were judged on the
flow's own figures and not signed off. ``make views`` is not part of
``make signoff`` and ran only as above.
