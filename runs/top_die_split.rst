Die split and the top's first full layout
=========================================

The top did not fit the region east of 2040 um partitions (172% of its rows,
``runs/top_first_layout.rst``), while the partition held 65%. The partition's
width is now derived for equal utilization of both levels (``make die-split``,
see the specification's section Die split), and the top was taken from
placement to GDS on the RTL of commit 8544413 with the engines as written. All
runs used 8 threads, and every stage finished in under three minutes.

Split
-----

From the synthesis reports of commit 8544413 the split gives::

   level             synthesized   flops     scan   repairs    final     rows    util
   partition               0.316    4353    0.063     0.048    0.427    0.455   93.9%
   top                     1.360   15752    0.230     0.207    1.797    1.912   94.0%
   die, all levels                                             3.505    3.731   93.9%
   die split: partitions 1660.32 x 535.00 um, top region from x = 1693.08 um to 3124.80 um (1431.72 um wide), die 3135 x 2230 um

The first split was made with the top planned at 1.079 mm² and 12,795 flops,
the engines at half their present area, which gives 1758.72 um and 84.3% at
both levels. The engines have not been cut yet, so the layouts below use the
split of the synthesis reports. ``flow/die_split.mk`` holds 1660.32 um.

Partition
---------

At 1758.72 um with the SRAM block at 70% of the spare width on its west side,
global routing left one track of overflow east of the block. With the block in
the middle (``SRAM_BLOCK_WEST_SHARE = 0.5``) the partition routed clean. At
1660.32 um the block leaves 61 um of rows beside it, and global routing
overflowed by 157 tracks, all against the adjusted capacity::

   [INFO GRT-9010] 84 gcell edges exceed the adjusted capacity by 157 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1598.4, 417.6) (1627.2, 446.4) um: 117% of what detailed routing can fill; 2.3% of the die is above 100%.

Less held-back capacity does not clear it (62 tracks with Metal2 at 0.25,
Metal3 at 0.1 and Metal4-5 at 0.05; 10 tracks with 0.15, 0.05 and 0). Detailed
routing was run as a trial with ``ROUTE_OVERFLOW=200``, and it finished with no
marker and no open net. The views that the top reads come from that trial.

Top
---

Framer ports. Sign-off's electrical check wants a buffer at each port that
switches, and the partition column had no rows beside the framer ports. A strip
of rows 7.68 um wide now runs west of the partitions with straps of its own, and
global placement keeps out of it, so that it takes only the ports' buffers
(208) and the diodes at the partitions' framer pins (208). Every framer net now
joins its port to a buffer in the strip and nothing else; the first placement,
without the keep-out, had put about 100 logic cells there.

SRAM column. With the column on the west side of the region, all nets between
the partitions and the top crossed it through its channels. The column now
stands against the east edge, and the packet buffer pins sit in the two output
FIFO channels. A stand-in top (engines reduced to their history SRAMs and some
registers, 1.04 mm² placed) overflowed by 21 to 46 tracks over several
placements, against 1,703 before. The real top's first global route overflowed
by 7,114 tracks, nearly all in the 30 um of rows that row snapping had left
under the last SRAM, whose cells could reach the logic only around it. The
column now ends on the core's south edge, and the overflow fell to 107 tracks.

Aligning the SRAMs' pin edges to the router's 7.2 um gcells was tried on the
stand-in (pin edge 1.5 or 3.6 um inside a gcell that opens to the logic) and
gave 143 and 46 tracks against 21, so it was dropped.

Line reset. The fan-out of ``u_line_reset.stages[1]`` was a path of twenty
buffers at -1.06 ns in the first trial. The RTL now distributes the reset through
a tree of registered copies (commit 31b4c0c). On the real top's final layout
its worst path, from the engine 2 leaf to the engine's reset pins, has 0.74 ns
of slack, so no flow change was needed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage, real top
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Router markers
     - Cell area (um²)
   * - place
     - +0.11
     - 0.00
     - -0.50 (before the tree)
     -
     -
     - 1,701,688
   * - cts
     - -0.91
     - -9.99
     - +0.10
     -
     -
     - 1,748,848
   * - grt
     - -1.23
     - -80.38
     - +0.09
     - 107
     -
     - 1,754,140
   * - route (trial)
     - -0.61
     - -26.69
     - +0.08
     -
     - 0
     - 1,754,140
   * - eco and final (trial)
     - -0.61
     - -26.94
     - +0.10
     -
     - 0
     - 1,758,391

The gate refused detailed routing at global route (107 tracks and -1.23 ns), so
routing, ECO, fill and the GDS merge ran as a trial with ``ROUTE_OVERFLOW=200``
and ``ROUTE_SETUP_MISS=1.5``. The final layout holds 1.764 mm² of cells on
1.906 mm² of free rows (92.6%), with hold buffers at 0.52% of the cell area.

The worst setup paths of the final layout run from ``pbm_ready`` to the clock
gates of the side FIFO's 128 rows (-0.61 ns) and from the FIFO's read pointer
to ``macro_side`` through the rows' read multiplexer (-0.60 ns). The side
FIFO's 2,048 flops are spread from y = 136 to 1,353 um, into the SRAM channels
of the south half, because the logic region is full; these paths need the
area that the engine cut will give back, or a region that keeps the side FIFO
by the output FIFO's channels.

Clock tree, final layout, slow corner: the top's line-clock flops arrive from
1.851 to 2.010 ns (mean 1.911), the partitions' clock pins at 0.683 to 0.689 ns,
and with the partition's own tree (flops from 1.151 to 1.259 ns, mean 1.189 on
its final layout) its flops arrive at about 1.83 to 1.95 ns. The SRAM clock
pins lead the top's flop mean by 0.27 to 0.37 ns for a request of 0.36 ns; the
least lead is under the 0.3 ns asked for.

Sign-off's slack, electrical and clocks groups were run on the real top's final
layout (``signoff run signoff/ure_top.toml --only slack,electrical,clocks``,
SIGNOFF FAIL). Electrical passed all 19 items, the framer ports' buffers
included, and clocks passed all 16 (latency 1.97 ns, skew 0.17 ns, clock slew
78 ps at the slow corner, the partitions timed by their views). Slack failed
three items:

.. list-table::
   :header-rows: 1

   * - Item
     - Slack (ns)
     - Worst path
   * - setup/func/slow
     - -0.804 (182 endpoints)
     - ``u_output.read_pointer[3]`` to ``u_output.macro_side[11]``
   * - recovery/shift/slow
     - -0.807 (195 endpoints)
     - ``rst_line_n`` through the reset tree's test bypass to the engines'
       reset pins, against the shift mode's 6.43 ns bound
   * - output_setup/shift/slow
     - -0.140 (1 endpoint)
     - ``rst_fabric_n`` to ``ahb_hreadyout``

The flow repairs only the functional mode, so the shift mode's bound on
``rst_line_n`` is not seen by it, and the bypassed reset reaches the engines
through chains of up to twelve ``sg13g2_buf_1`` that the setup repair built
on the leaf nets. Setup at the slow corner reads 0.19 ns worse in sign-off
than in the flow (-0.804 against -0.609), as on the partition.

The stand-in top reached GDS the same way (28 tracks of overflow, then no
marker, setup +0.24 ns, hold +0.14 ns, 65.7% utilization), but its ECO stage
raised the hold buffers to 1.93% of the cell area, near the 2% limit.

The scan shift test passed all 24 chains on the top's final netlist, the
partitions' 16 included (22,156 bits, longest chain 2,240 flops). The pictures
in ``doc/images`` were first drawn from these final layouts and now show those
of ``runs/top_signoff_margins.rst``.

Not done
--------

* Both levels miss the specification's 62% (partition 93.7%, top 92.6%), and
  no split of this die reaches it with the present RTL.
* Global routing overflows at both levels, so neither passes the layout gate;
  their routing, ECO, fill and GDS are trials.
* The engines have not been cut yet; the split, the partition and the top must
  be redone when they are.
* The shift mode's reset bound and the fabric reset's port path miss in
  sign-off; both need a constraint or RTL decision as well as layout.
* Of sign-off, only slack, electrical and clocks were run on the top.
