Sign-off runs on commit 5d58832
===============================

The layouts are those of the flow of commit d526bb8, built at eight threads
in ``build/`` of the working copy: the packers of commit 27c9d53, extraction
with the kit's via resistances and each corner's capacitance
(``runs/extraction_vias.rst``), 0.2 of Metal2 held back in the top's global
routing (``runs/top_grt_overflow.rst``) and the partitions' clock pins asked
0.2 ns later in the top's tree. The partition's layout is the same as that of
the flow of commit f45f736. ``make signoff`` was not run from a clean checkout
on this commit; the sign-off command was run on each level by hand, in the
order below, and then the project's own checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Wall time
   * - ``signoff run signoff/ure_partition.toml --record -j 4``
     - ``SIGNOFF PASS ure_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
     - about 1,070 s
   * - ``signoff run signoff/ure_top.toml --record --only bench,size,placement,slack,power,sdc,routing,constrained,exceptions``
       (and the same for the partition, to write its rows again)
     - ``SIGNOFF PARTIAL``, size open and listed
     - about 900 s
   * - ``signoff run signoff/ure_top.toml -j 4``, first try
     - killed by the kernel for want of memory after 3,465 s, with the project's
       checks running beside it and three of its DRC processes at 6 to 12 GB
       each; its LVS check had stopped with an error, since the partition's
       GDS had been written again from the same layout after the
       partition's run
     - 3,465 s
   * - ``signoff run signoff/ure_partition.toml -j 8``
     - ``SIGNOFF PASS ure_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults``
     - about 950 s
   * - ``signoff run signoff/ure_top.toml -j 4``
     - ``SIGNOFF OPEN ure_top (not signed off): 29 passed; open: size, goals; not applicable: frozen, rebuilt, faults``
     - about 6,990 s
   * - the project's checks, one by one (flat timing after the top's run)
     - all passed: TopMetal2 spacing, reset X on RTL and netlists,
       equivalence at both levels, scan shift at both levels, bench runs,
       and flat timing on the full runs' folders (the same figures as on the
       record run's); the layout check's misses
       are listed
     - about 900 s

Both record runs wrote ``runs/signoff.csv`` (commit d675b5b) before the full
runs, so the record check of each full run compares against them. The
partition's second full run passed its record check.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - Setup, functional mode, slow corner
     - +0.145 ns, ``u_header.out_port[1]`` to context SRAM 2
     - +0.187 ns, ``u_engine_3.slot_line[7]`` to history SRAM 1 of engine 3
   * - Hold, functional mode, fast corner
     - +0.105 ns, ``u_check.running_state[28]`` to context SRAM 3
     - +0.133 ns, a packer word of pair 4 to one of pair 5
   * - Static IR drop
     - 0.060% (0.722 mV)
     - 0.180% (2.163 mV)
   * - Power, workload run, typical corner
     - 48.13 mW
     - 334.37 mW, each partition at 48.13 mW
   * - Cells, buffers and ties aside
     - 15,058 (15,811 at synthesis)
     - 91,971 against 90,000, listed
   * - Coverage, lines and branches
     - 98.7% and 98.2%
     - 96.7% and 93.9%
   * - Mutants, all modules and control logic
     - 28 of 30, 18 of 20
     - 27 of 30, 14 of 20

Flat timing
-----------

``checks/flat_timing.py`` timed both levels together from the netlists and
parasitics of the partition's full run and the top's record run (the same
layouts as the top's full run):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ns)
     - Hold (ns)
     - Hold, partition to top (ns)
     - Insertion delay, skew of ``clk_line`` (ns)
   * - functional, slow
     - +0.144
     - +0.262
     - +0.707
     - 2.638, 0.626
   * - shift, slow
     - +4.953
     - +0.354
     - +0.707
     - 2.638, 0.626
   * - functional, fast
     - +1.172
     - +0.027
     - +0.295
     - 1.208, 0.355
   * - shift, fast
     - +5.897
     - +0.027
     - +0.295
     - 1.208, 0.355

The least hold slack is on the top's ``pbm_data`` outputs, whose budget
outside is 0.0 ns. The skew runs from a top history SRAM's clock pin
(2.012 ns) to a partition's register (2.638 ns).

The top's full run passed every check but two, which are listed: size
(91,971 cells against 90,000) and the die-area goal (9.137 mm² against 7 mm²).
Its record check passed (20 of 20 figures), its mutant check caught 27 of 30
and 14 of 20, and its DRC, LVS and routing checks found nothing. Not run on
this commit: ``make signoff`` from a clean checkout, and ``signoff run
--release``, which would fail on the same two items.
