Sign-off of both levels on commit af92b68
=========================================

The sign-off command was run in full on ``signoff/ure_partition.toml`` and
``signoff/ure_top.toml`` (4 threads each) with the layouts of run
``top_04755b8``, the RTL of commit c88b47f and the bench of commit 2476d60.
The project's own checks were then run on the same layouts: flat timing,
layout targets, TopMetal2 spacing, the four-state reset simulations, the
top's scan shift and the top's equivalence.

An earlier full run of the top, on the layout of commit 0b3c2ff, failed the
crossings and structure checks (76 crossings with no entry, 11 unread AHB
inputs, both fixed in the top's configuration at commit 138d22e) and one
endpoint of setup (-0.035 ns, fixed by the ECO of commit 04755b8, see
``runs/top_first_routed.rst``). A first attempt of this run of the top was
stopped by the machine's memory after its routing check, with four DRC
sessions of an earlier run still alive, and was run again.

Partition
---------

``SIGNOFF OPEN``: 29 checks passed; mutants failed and are listed::

   SIGNOFF OPEN ure_partition (not signed off): 29 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - setup, func, slow corner
     - +0.283 ns
   * - hold, func, fast corner
     - +0.058 ns
   * - port skew, clk_line
     - 0.035 ns at the slow corner
   * - routing, drc, lvs
     - 0 router violations, drc and lvs pass
   * - static IR drop
     - 0.114%, limit 1%
   * - power, workload run
     - 49.94 mW at the typical corner
   * - coverage
     - 98.6% of lines, 98.5% of branches
   * - mutants
     - 23 of 30 over all modules (3 more proved equivalent), 15 of 20 in
       control logic

Top
---

``SIGNOFF FAIL``: 26 checks passed; rtl, goals and record failed; mutants
and levels (the partition's open mutants) are open::

   SIGNOFF FAIL ure_top (not signed off): 26 passed; failed: rtl, goals, record;
   open: mutants, levels; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - setup, func, slow corner
     - +0.161 ns
   * - hold, fast corner
     - +0.080 ns
   * - port skew, clk_line
     - 0.136 ns
   * - clock slew
     - 78 ps at the typical corner
   * - crossings, structure
     - pass, with the entries of commit 138d22e
   * - routing, drc, lvs, antenna
     - 0 router violations, drc and lvs pass
   * - static IR drop
     - 0.103%, limit 1.9%
   * - power, workload run
     - 340.5 mW at the typical corner, each partition counted with its own
       run's 49.94 mW
   * - coverage
     - 95.7% of lines, 94.1% of branches
   * - equiv, gate-level simulation, bench
     - pass
   * - mutants
     - 23 of 30 over all modules, 13 of 20 in control logic
   * - goal ``die_area_um2``
     - 8.2956e+06 um² against at most 7e+06: failed, listed
   * - rtl
     - could not run, listed as a fault of the command (below)
   * - record
     - no row for the top in ``runs/signoff.csv``; written since by
       ``signoff run --record`` over bench, size, placement, slack, power, sdc
       and routing (commit 29fd556)

The rtl check reads the RTL through its own front end, which turns each
engine's ``cut_stream_queue`` into one memory cell with eight write ports.
Its eight entries are written by eight ``always_ff`` blocks, each on its own
gated clock, and the memory mapping leaves the cell unmapped::

   ERROR rtl  0 of 1 items passed
     error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

A run of ``--only rtl`` repeats it, and the cells are the four engines'
``cut_stream_queue``. The check stays listed with a reason that starts with
``tool:``. In its place the project's equivalence check proves the top's RTL
equal to its synthesis and that to the final netlist (``make
check-equiv-top``). Writing the queue as eight separate registers would let
the check read it; that is an RTL change for the next pass.

Flat timing
-----------

``make check-flat-timing`` read both levels' final netlists and the
parasitics that sign-off extracted, each partition by its instance path, and
timed both modes at the slow and fast corners: 4 sessions, no miss.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Hold, partition to top (ns)
     - Insertion delay, clk_line (ns)
     - Skew, clk_line (ns)
   * - func, slow
     - +0.160
     - +0.242
     - +0.453
     - 2.363
     - 0.647
   * - func, fast
     - +1.144
     - +0.058
     - +0.115
     - 1.043
     - 0.295
   * - shift, slow
     - +4.973
     - +0.369
     - +0.453
     - 2.363
     - 0.647
   * - shift, fast
     - +5.880
     - +0.103
     - +0.115
     - 1.043
     - 0.295

The partition-to-top hold covers 632 endpoints. The constraints set no clock
slew limit, so clock slew is reported (0.126 ns at most at the fast corner)
and not judged.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - layout targets
     - utilization 83.3% (partition) and 70.8% (top) against 62%, die
       8.296 mm² against 7 mm², aspect 1.668:1 against 1.4:1: missed and
       listed; hold buffers 0.44% and 1.06%, channels 25 um: met
   * - TopMetal2 spacing
     - 74 straps wider than 5 um, no place under 5 um
   * - reset, four-state
     - RTL and synthesized netlists: no control output unknown in 400 line
       and 257 fabric samples after reset
   * - scan shift, top
     - 24 chains, 29,279 bits, no mismatch
   * - equivalence, top
     - final netlist proven equal to the RTL
   * - early checks, top
     - the placed DEF passes ``signoff run --early``
