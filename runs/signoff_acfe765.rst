Sign-off of both levels on commit acfe765
=========================================

The sign-off command was run in full on ``signoff/ure_partition.toml`` (5
threads, on commit 158e640, whose design, bench and configuration are those
of acfe765) and then on ``signoff/ure_top.toml`` (4 threads, on commit
acfe765). The layouts are those of run ``top_726eabd``: the top on the RTL of
commit 67fed3c, the partition unchanged. The bench is that of commit a0f6104,
with the partition's own bench of commit 2414ab8 as an extra bench of the
partition. The project's flat timing, layout, TopMetal2, reset, scan shift
and equivalence checks were run on the same layouts.

Earlier attempts
----------------

A full run of the top on the same layout, with 6 threads and the partition's
run of commit af92b68 in place, was stopped by the machine's memory during
DRC (the sign-off process was killed with four DRC sessions alive, 37 GB in
use). Before that it had passed 24 checks, and lvs had failed only because
the partition's own run did not cover the partition's rebuilt GDS::

   ERROR lvs          12 of 13 items passed
      error inside/ure_partition: nothing shows that this macro is clean

A first run of the partition on the new bench was stopped when the top's
bench changed under it. Both levels were then run one after the other, the
partition first.

Partition
---------

``SIGNOFF PASS``, 30 checks passed::

   SIGNOFF PASS ure_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - setup, func, slow corner
     - +0.283 ns
   * - hold, func, fast corner
     - +0.058 ns
   * - port skew, clk_line
     - 0.036 ns at the slow corner
   * - routing, drc, lvs
     - 0 router violations, drc and lvs pass
   * - static IR drop
     - 0.114%, limit 1%
   * - power, workload run
     - 49.94 mW at the typical corner
   * - coverage
     - 100% of lines and branches with both benches, 98.6% and 98.5% by the
       top's bench alone
   * - mutants
     - 28 of 30 over all modules (3 more proved equivalent), 18 of 20 in
       control logic; with the top's bench alone, which binds at a release,
       80% and 80%

Survivors: 10 (a clock gate's clock inverted at one packer entry) and 21
(``u_check.second_crc`` not reset) over all modules, 94 and 102 in control
logic, each with its reason in ``tb/README.rst``.

Top
---

``SIGNOFF FAIL``: 28 checks passed; record failed; mutants and goals are
open and listed::

   SIGNOFF FAIL ure_top (not signed off): 28 passed; failed: record; open: mutants, goals;
   not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - setup, slow corner
     - +0.205 ns
   * - hold, fast corner
     - +0.098 ns
   * - clock skew, port skew
     - 0.205 ns, 0.097 ns at the slow corner
   * - routing, drc, lvs
     - 0 router violations, drc and lvs pass, the partition as a macro signed
       off by its own run
   * - static IR drop
     - 0.086%, limit 1.9%
   * - power, workload run
     - 342.3 mW at the typical corner, each partition counted with its own
       run's 49.94 mW
   * - coverage
     - 95.8% of lines, 94.2% of branches
   * - rtl
     - 7 of 7 items, 15 of 60,147 compare points on random cycles (6,113 s)
   * - levels
     - pass, on the partition's SIGNOFF PASS
   * - mutants
     - 25 of 30 over all modules (2 proved equivalent, 1 set aside and
       redrawn), 15 of 20 in control logic
   * - goals
     - die_area_um2 8.2956e+06 against at most 7e+06, listed

The rtl check now reads the engines' cut queues (commit 67fed3c) and passes,
so its ``tool:`` row is gone. The record check failed because four figures of
the constrained and exceptions checks (``timed_endpoints``, ``exceptions``,
``excepted_endpoints``, ``max_delays_ns``) had never been recorded::

   FAIL  record       15 of 16 items passed
      fail listed: 4 figures are not in runs/signoff.csv (--record writes them)

``signoff run signoff/ure_top.toml --record --only
bench,size,placement,slack,power,sdc,routing,constrained,exceptions`` then
wrote the top's row of ``runs/signoff.csv`` from this layout. The full run was
not repeated after it.

Mutant survivors over all modules: 21 (partition 1's port 2 burst start
register without reset, loaded every cycle), 28 and 29 (engine tasks, analysed
in ``tb/README.rst``), and 30 (a packer's stream bit in the accumulator's
next-stream logic) and 31 (an engine's task-kind compare for scrub ends), new in
this draw and not analysed.

Flat timing and the project's checks
------------------------------------

``make check-flat-timing`` read sign-off's netlists and parasitics of both
levels, each partition by its instance path, in four sessions:

.. list-table::
   :header-rows: 1

   * - Item
     - func, slow
     - func, fast
   * - setup
     - +0.204 ns
     - +1.157 ns
   * - hold
     - +0.242 ns
     - +0.058 ns
   * - hold, partition to top, 632 endpoints
     - +0.475 ns
     - +0.187 ns
   * - insertion delay, clk_line, 36,073 clock pins
     - 2.474 ns
     - 1.092 ns
   * - skew, clk_line, both levels
     - 0.624 ns
     - 0.296 ns

Shift mode met setup and hold at both corners (hold +0.098 ns at the fast
corner). The constraints set no clock-path slew limit, so clock slew is
reported and not judged (0.160 ns at most, slow corner).

The layout check gave utilization 83.3% (partition) and 71.2% (top), hold
buffers 0.44% and 1.01% of cell area, the die 8.296 mm² at 1.668:1, and 25 um
channels. TopMetal2 spacing found no place under 5 um among 74 wide shapes.
Both four-state reset simulations passed with no unknown control output. The
top's scan shift passed 24 chains and 29,279 bits, and the top's final
netlist was proven equal to its RTL. ``check-bench-misses`` failed, as its
pending row lists: the partition bench's ``drain``, ``backpressure`` and
``overflow`` runs and the top bench's ``fault_restart``.

``make project-checks`` (4 threads) then judged the checks against the
pending list: flat timing, TopMetal2 spacing, both reset simulations and both
equivalence checks passed, and layout_targets and bench_misses failed as
their rows list.
