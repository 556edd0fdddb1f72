The top's global-route overflow from 6 tracks to 1
==================================================

On commit 3b616d5 (RTL of commit 1a6b530) the top's global route ended with 6
edges over their adjusted capacity by one track each, where detailed routing
should start from none. The last full route of the repair rounds left 8,
and the incremental route after the final slew repair 6::

   [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.

The edges were scattered over the engines' logic west of the SRAM column, on
Metal2, Metal4 and Metal5, with capacities of 7 to 23 tracks. The layers were
31 to 39% used. Each edge had free tracks, so only the share of capacity held
back for detailed routing (0.4 on Metal2, 0.2 on Metal3, 0.1 above) made them
overflow. At this demand the detailed router needs little of that share, so
less is held back. All runs below are of the top alone, from synthesis to the
final stage at 8 threads, with the partition of commit 3b616d5.

.. list-table::
   :header-rows: 1

   * - Run
     - Adjustments (Metal2, Metal3, above)
     - Overflow, last full route
     - Overflow at the end of global route
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Cell area (um²)
     - Router markers
   * - ``top_3b616d5`` (before)
     - 0.4, 0.2, 0.1
     - 8
     - 6
     - +0.09
     - +0.14
     - 2,154,077
     - 0
   * - ``adj_upper_0``
     - 0.4, 0.2, 0.0
     - 2
     - 4
     - +0.28
     - +0.14
     - 2,165,548
     - 0
   * - ``adj_m2_03``
     - 0.3, 0.2, 0.0
     - 2
     - 2
     - +0.24
     - +0.14
     - 2,159,172
     - 0
   * - ``adj_m2_03_m3_01`` (after)
     - 0.3, 0.1, 0.0
     - 2
     - 1
     - +0.29
     - +0.14
     - 2,169,828
     - 0

Setup and hold are the final stage's figures. Detailed routing took 25 to 44 s
in every run. The last run's one edge is a vertical Metal2 edge at (3168,
187) um, 26 tracks against 27 used. The same spot, between the SRAMs of engine
3's history pair and about 120 um west of the column, overflowed in every run.
Four clock buffers of the engine's gated clocks sit within 30 um of it
(``clkbuf_2_0_0__001899_``, ``clkbuf_2_1_0__001899_``,
``clkbuf_2_1_0__001900_``, ``clkbuf_3_1__f__001900_``), and the clock nets
through it are the same in every run. Moving them was not tried. The edge
stays listed, with the top's utilization of 73.9% against 62% as its
underlying cause.

The settings of the last run are taken (``flow/ure_top.mk``). The partition's
adjustments are unchanged, since its global route ends without overflow.
