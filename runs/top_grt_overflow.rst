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

From 2 tracks to none
---------------------

The packer change of commit 27c9d53 and the extraction of commit f45f736
(``runs/extraction_vias.rst``) moved the top's placement, and its global
route ended 2 tracks over on two vertical edges, after the final slew
repair's incremental route (run ``packer_27c9d53``)::

   violation type: Vertical congestion
     comment: capacity:9 usage:10 congestion:1
     bbox = (2217.6000, 1440.0000) - (2224.8000, 1447.2000) on Layer -

Both edges, and the single edge of run ``vias_f45f736`` before the packer
change (at y = 1123 um), lie under the VDD strap on TopMetal1 at x = 2218 to
2222 um, the first strap east of the partitions (which end at x = 2168.84 um).
The stacks from the Metal1 rails to that 4 um strap block the vertical tracks
of Metal2 and Metal4 under it in every row, which leaves 9 tracks to a gcell
edge there.

Two fixes were tried, each from synthesis to the final stage at 8 threads:

- Stacks two cuts wide (``add_pdn_connect -max_columns 2`` from Metal1 to
  TopMetal1, run ``stacks_two_cuts``). The overflow fell to 1 track, but the
  new grid moved the placement, and an engine's slot CRC path missed setup by
  0.41 ns at global route and by 0.35 ns after the ECO (with
  ``ROUTE_SETUP_MISS`` raised to 0.5 on the command line so that detailed
  routing would start). Not taken.
- 0.2 of Metal2 held back instead of 0.3, which changes only the global
  routes (run ``m2_02_eb60b7b``). The global route ends with no overflow, and
  detailed routing has no violation.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow at the end of global route
     - Setup at global route / final, slow (ns)
     - Hold, final (ns)
     - Router markers
   * - ``packer_27c9d53``
     - none (0.3, 0.1, 0.0)
     - 2
     - +0.25 / not run
     - not run
     - not run
   * - ``stacks_two_cuts``
     - rail stacks two cuts wide
     - 1
     - -0.41 / -0.35
     - +0.13
     - 0
   * - ``m2_02_eb60b7b`` (taken)
     - 0.2, 0.1, 0.0
     - 0
     - +0.23 / +0.07
     - +0.11
     - 0

Setup and hold are the flow's own figures, which now extract as sign-off does.
Detailed routing of the taken run took 48 s.
