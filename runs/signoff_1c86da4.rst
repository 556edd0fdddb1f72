Full sign-off run on commit 1c86da4
===================================

Both levels were rebuilt from a clean clone of commit 1c86da4 and the
sign-off command was run on each configuration (6 cores). The partition was
routed from global routes over the adjusted capacity (``ROUTE_OVERFLOW=10``),
as CI does, and the top with ``ROUTE_OVERFLOW=300``.

Partition
---------

``SIGNOFF FAIL``: 22 checks passed, among them placement, structure, grid,
antenna, crossings, parasitics, corners, electrical, slack, macros, equiv,
rtl, constrained, clocks, exceptions, sdc, routing, drc and lvs::

   setup_slack_ns=0.3534 hold_slack_ns=0.095179 utilisation_pct=92.5
   clock_latency_ns=1.354 clock_skew_ns=0.088 router_violations=0

Failed: coverage, mutants, gatesim, power, ir, goals and record. Each stops on
the workload run, which fails on the RTL too::

   ERROR 198047000 ns line cycle 30800: FIFO_FULL_ABORTS went up by 564, expected 0

so no activity exists for power and IR drop, and the goal
``bench_partition_bytes_per_cycle`` is not printed. The record check has no
row in ``runs/signoff.csv``, since no run has passed to record.

Top
---

The top did not reach detailed routing::

   Error: detail_route.tcl, 9 the global routes overflow by 403524 tracks: detailed routing is not started

The RTL of commit 1c86da4 has 87,838 synthesized cells, and the die split of
commit 28e3138 left its rows too small for it (``runs/top_die_split.rst``
gives 99% planned for the larger engines). Sign-off on the top therefore had
no layout, and every layout, timing and deck check failed for want of files.
Not run: a top layout on the present RTL. Next: cut the engines' area, then
derive the split again.
