The top's global route after the cut queue change
=================================================

Commit 67fed3c holds each engine's cut queue as eight named registers, so
that sign-off's rtl check can read it. Its logic is the same, but the top's
placement moved, and the global route stage ended with setup at -0.57 ns
over 12 endpoints (TNS -8.93 ns) and 6 tracks of overflow. With the limit
of 0.1 ns the route stage did not start::

   Error: detail_route.tcl, 12 setup misses by 0.5667 ns at global route,
   more than 0.1 ns: detailed routing is not started

All runs below start from the same placed and clock-tree database (their
placement and tree figures matched byte for byte) and used 8 threads.

Cause
-----

Two kinds of path failed. The SRAM read paths (``u_engine_2.u_history_0``
to ``read_data[62]``, -0.43 ns) ran through ``sg13g2_buf_1`` cells, which no
repair sized because the platform's 1P SRAM Liberty limits each output to
6.4e-14 pF. The ECO already reads the kit's views for that reason. The worst
path (-0.57 ns) went from ``u_output.read_owed`` to ``pbm_stream[11]``
through a ``nand3_1`` whose load stood 344 um away across an SRAM::

   Fanout   Cap    Slew   Delay   Time
        1   0.192  2.586  2.148   5.965 v _091212_/Y (sg13g2_nand3_1)

The net was short when the second round of repair ran. The full route that
follows each round, for the overflow figure, had moved it onto the detour,
and nothing repaired after that route. The slew of 2.59 ns was over the
library's limit.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup after round 1 (ns)
     - Setup at the end (ns)
     - Overflow (tracks)
   * - ``top_67fed3c``
     - none (two rounds, platform SRAM views)
     - -0.43
     - -0.57
     - 6
   * - ``grt_kit_views``
     - kit SRAM views in the repairs on the global routes
     - +0.20
     - -0.29
     - 10
   * - ``grt_final_repair``
     - as above, and a repair of slew and capacitance on incremental routes
       after the last full route
     - +0.20
     - +0.06
     - 25
   * - ``grt_one_round``
     - as above with one round of repair
     - +0.20
     - +0.04
     - 6

The second round had been added when the first round's full route detoured
a ``nor2b_1`` (``runs/top_first_routed.rst``). The repair after the last
full route now covers that case, and with the kit's views one round leaves
the route with less overflow. The last run's settings were adopted (commit
726eabd: ``KIT_SRAM_VIEWS``, ``GRT_REPAIR_ROUNDS = 1``,
``GRT_FINAL_REPAIR = 1`` at the top) and taken on to the final layout, which
``make final-top`` on that commit reproduced exactly:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Router markers
     - Cell area (um²)
   * - global route
     - +0.04
     - +0.09
     - -
     - 2,084,067
   * - detailed route
     - +0.11
     - +0.08
     - 0
     - 2,084,067
   * - ECO and final
     - +0.27
     - +0.14
     - 0
     - 2,104,245

The partition's stages were rerun with the new scripts and gave the same
figures as before (setup +0.48 ns, hold +0.08 ns, 426,146 um²).

The SRAM clock pins of the final layout lead the mean flop arrival by 0.381
to 0.453 ns at the slow corner, with four history SRAMs and two output FIFO
SRAMs over the planned 0.4 ns. A trial with ``SRAM_CLOCK_LEAD = 0.38`` in
place of 0.42 (``grt_lead_038``) left the global route at -0.31 ns after its
repairs, with 16 tracks of overflow, and was not routed or adopted.
