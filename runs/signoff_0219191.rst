Sign-off from a clean checkout of commit 0219191
================================================

``make signoff`` was run once on a fresh clone of commit 0219191, with an
empty build folder, at the flow's eight threads and sign-off's four. It built
both levels from the RTL to GDS, ran the sign-off command on the partition and
then on the top, and then the project's own checks. The layouts are those of
the flow of commit 4c16ea0, whose top is synthesized at high effort
(``runs/top_synth_effort.rst``). The record run of the top on the same
layouts had written ``runs/signoff.csv`` (commit 0219191), and both record
checks passed, so the clean build reproduced the layouts of the working copy.
The whole target took 116 minutes and exited 0.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/ure_partition.toml -j 4``
     - ``SIGNOFF PASS ure_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults``
   * - ``signoff run signoff/ure_top.toml -j 4``
     - ``SIGNOFF OPEN ure_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults``
   * - the project's checks
     - all passed but the layout check, whose misses (the top's utilization,
       die and aspect) are listed in ``tb/pending``
   * - ``signoff run signoff/ure_partition.toml --release -j 8``, after the above, in its own folder
     - see `Release run of the partition`_

The top's one open item is the die-area goal, 9.137 mm² against 7 mm². Its
size check passes with 85,750 cells against 90,000, its record check passed
20 of 20 figures, and its DRC, LVS, routing and antenna checks found nothing.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - Setup, functional mode, slow corner
     - +0.145 ns, ``u_header.out_port[1]`` to context SRAM 2
     - +0.114 ns, ``u_engine_0.scrub_issue[1]`` to history SRAM 0 of
       engine 0
   * - Hold, functional mode, fast corner
     - +0.105 ns, ``u_check.running_state[28]`` to context SRAM 3
     - +0.125 ns, ``u_engine_3.line_entry[67]`` to history SRAM 0 of
       engine 3
   * - Output hold, fast corner
     - +0.211 ns, ``frag_desc[93]``
     - +0.162 ns, ``ahb_hrdata[18]``
   * - Static IR drop, worst net
     - 0.060% (VSS, 0.722 mV)
     - 0.088% (VSS, 1.05 mV)
   * - Power, workload run, typical corner
     - 48.13 mW
     - 334.6 mW, each partition at 48.13 mW
   * - Cells, buffers and ties aside
     - 15,058
     - 85,750 against 90,000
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

The top's IR drop is under half of the 0.180% of the run on commit 5d58832.
The cause of the change was not looked into.

Flat timing
-----------

The project's flat timing check timed both levels together from the
netlists and parasitics of the two sign-off runs:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ns)
     - Hold (ns)
     - Hold, partition to top (ns)
     - Insertion delay, skew of ``clk_line`` (ns)
   * - functional, slow
     - +0.090
     - +0.251
     - +0.741
     - 2.484, 0.607
   * - shift, slow
     - +4.221
     - +0.251
     - +0.741
     - 2.484, 0.607
   * - functional, fast
     - +1.145
     - +0.003
     - +0.326
     - 1.146, 0.352
   * - shift, fast
     - +5.674
     - +0.003
     - +0.326
     - 1.146, 0.352

The least setup slack runs from ``pbm_ready`` to an output FIFO SRAM. The
least hold slack is on the top's ``pbm_data`` outputs, whose budget outside
is 0.0 ns, against the clock arrival at the partitions' registers. It was
+0.027 ns on commit 5d58832, and it is thin. The skew runs from 1.877 to
2.484 ns. The SRAM clock leads are 0.302 to 0.416 ns in the top, seven of 16
pins over the plan's 0.4 ns, and 0.432 to 0.433 ns at every partition SRAM
(``doc/clock_figures.rst``).

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing
     - pass, 4 sessions
   * - Layout targets
     - partition 64.8% and hold buffers 1.44%; top 71.9%, hold buffers
       1.87%, die 9.137 mm², aspect 1.837:1, channels 25 um; three misses,
       listed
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

Release run of the partition
----------------------------

``signoff run signoff/ure_partition.toml --release --out
build/signoff_release_partition -j 8`` ran after ``make signoff`` in the same
checkout, on the same layouts, in about 11 minutes. It gave ``SIGNOFF PASS
ure_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults``,
with the mutant check at 28 of 30 and 18 of 20 and the record check at 16 of
16. The release run leaves out the kit's extra DRC rules for a design of over
10,000 cells, and its note says so.

Not run on this commit: ``signoff run --release`` of the top, which cannot
pass while its die-area goal is open.
