Partition sign-off run on commit c64880a
========================================

The sign-off command was run on ``signoff/ure_partition.toml`` (8 threads,
``--record``) with the partition's layout at 1768.80 um from run
``partition_c416855`` (the partition's RTL is the same at commits 822412d to
c64880a) and the RTL and bench of commit c64880a, in which all twelve bench
runs pass. It wrote ``runs/signoff.csv``.

``SIGNOFF FAIL``: 28 checks passed; mutants failed::

   SIGNOFF FAIL ure_partition (not signed off): 28 passed; failed: mutants;
   not applicable: frozen, rebuilt, levels, faults, record

Figures from the run:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - setup, func, slow corner
     - +0.283 ns, ``u_context.check_port[0]`` to ``u_check.second_partner_crc[14]``
   * - hold, func
     - +0.058 ns (fast corner), +0.21 ns (slow corner)
   * - port skew, clk_line
     - 0.035 ns at the slow corner, limit 0.5 ns
   * - clock slew
     - 62 ps at the typical corner, limit 150 ps
   * - routing, drc, lvs
     - 0 opens, 0 shorts, 0 router violations; 862 KLayout rules clean; LVS clean
   * - power, workload run
     - 49.94 mW at the typical corner (43.24 internal, 6.70 switching)
   * - static IR drop
     - 0.114% on VSS, 0.060% on VDD, limit 1%
   * - coverage
     - 97.0% of lines (789 of 813), 96.6% of branches (197 of 204)
   * - gate-level simulation
     - all twelve runs on the synthesized and final netlists, from three random starts and all ones
   * - goal ``bench_partition_bytes_per_cycle``
     - 4 (at least 4)
   * - mutants
     - 11 of 30 caught over all modules (26 needed, 3 proved equivalent); 11 of 20 in control logic (14 needed)

The survivors sit in the header's HEC syndrome match, the ingress packer's
held lanes, the context's partner checks and the R-TAG parse after a VLAN tag:
logic whose change the bench's traffic does not bring to a port or that its
checks do not compare. They are listed in ``tb/pending`` and get better tests;
the design is not changed for them.

Not run: the top's sign-off, since the top does not place
(``runs/packers_and_split.rst``).
