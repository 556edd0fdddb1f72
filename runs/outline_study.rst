Outline at 1.4:1 with the top at 62%
=====================================

Release 1.0 laid the top out on 4097.28 x 2230 um (9.137 mm², 1.837:1) at
71.9%. The partitions kept the 535 um height of the 7 mm² plan, so the column
of four fixed the die's height, and every mm² that the top needed beyond the
plan went into the die's width. The top region was widened only as far as the
top would route. Since the die misses 7 mm² in any case, the outline is now the
one that 62% gives, at 1.4:1.

``make die-split`` now sizes the partition for 64.7% of its rows and the top
region for 62%, and chooses the partition's height, in whole rows, whose die
comes nearest the aspect asked (specification, Die split). The partition stays
within its die-area goal of 1.15 mm².

Candidates
----------

Two outlines were placed and globally routed with the flow of commit 4705dac,
the partition rebuilt for each, at six threads: the 1.4:1 outline of
``flow/die_split.mk`` and one for 1.3:1, the other end of the aspect's
tolerance, with taller partitions and a narrower top region. Both keep the
partitions in a column on the west edge with 25 um channels and the twelve
SRAMs in a column on the east edge, and both take ``clk_line`` on the east
edge (below). The figures are read from each run's global route stage, and
``make -f flow/level.mk LEVEL=ure_top outline-figures`` writes the boundary
nets' lengths and the two pictures. The pictures below were reduced with
ImageMagick (``convert -resize 60% -colors 64`` and ``convert -colors 64``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4:1 (chosen)
     - 1.3:1
   * - Partition outline (um)
     - 1809.60 x 631.26 (1.142 mm²)
     - 1736.16 x 657.72 (1.142 mm²)
   * - Die (um)
     - 3658.56 x 2608.20, 9.542 mm², 1.403:1
     - 3514.08 x 2714.04, 9.537 mm², 1.295:1
   * - Top region, partition halo to core edge (um)
     - 1806.12
     - 1735.08
   * - SRAM channels, history and FIFO pairs (um)
     - 172.3 to 176.8
     - 187.4 to 191.9
   * - Partition-to-top nets, half perimeter: total, median, 95th percentile, longest (um)
     - 227,951, 138.5, 528.5, 1,948
     - 212,355, 114.9, 538.1, 1,908
   * - Global route: overflow after the first repair, at the end
     - 67 tracks, none
     - 20 tracks, none
   * - Global route: track usage
     - 25.2%
     - 24.9%
   * - Worst setup, slow corner
     - +0.26 ns, ``u_engine_1.stage3`` to ``u_engine_1.slot_crc``
     - +0.10 ns, ``u_engine_2.stage3_follows`` to ``u_engine_2.slot_crc``
   * - Worst hold, fast corner
     - +0.09 ns, ``scan_in[16]`` to a side FIFO row (a shift path)
     - +0.08 ns, the same path

The boundary nets run from the partitions' east pins across the 10 um halo
to the top's logic, which fills the rows beside them. They are 7% shorter in
the narrower top region of 1.3:1, and their longest nets are alike. The
congestion maps draw the partitions and SRAMs full, as blockages. In both the
busiest rows are a band along the partitions' east edge, where the boundary
nets land, and spots in the west half of the logic region, and the SRAM
channels are among the quietest. The 1.3:1 map has more of those spots in its
narrower region. On the 1.4:1 outline the engines sit west of the SRAM column
level with their history SRAMs (the cells of engine 0 centre at y = 2414 um,
between its SRAMs at 2192 to 2602 um, and those of engine 3 at 224 um, beside
its SRAMs at 3 to 413 um). The output path's cells, with its side FIFO, centre
at y = 701 um, south of the output FIFO SRAMs (850 to 1758 um) and the packet
buffer manager's pins beside them.

.. image:: ../doc/images/outline_1p4_placement.png
   :width: 48%
.. image:: ../doc/images/outline_1p3_placement.png
   :width: 48%

.. image:: ../doc/images/outline_1p4_congestion.png
   :width: 48%
.. image:: ../doc/images/outline_1p3_congestion.png
   :width: 48%

Placements (wires hidden) and estimated congestion (OpenROAD's RUDY map, red
busiest), 1.4:1 on the left and 1.3:1 on the right.

An earlier pair of runs with the clock on the north edge and the flow before
commit 4705dac showed the same order: the 1.4:1 outline routed without
overflow and with +0.22 ns of setup, and the 1.3:1 outline ended with 2 tracks
of overflow, on two edges in the channels of the SRAM column at y = 1195 um,
with +0.30 ns. The 1.4:1 outline was chosen. It meets the aspect target
itself, not at the end of its tolerance, its routes are clean in both flows,
and its setup is the better in the flow that was kept.

Clock entry
-----------

Taken to its final layout with ``clk_line`` at the middle of the north edge,
the 1.4:1 outline gave SRAM clock leads of 0.214 to 0.416 ns (the flow's
final clock arrivals, slow corner). The SRAMs of engines 2 and 3 and of
output FIFO 1, at the south end of the 2608 um column, led the flops by only
0.21 to 0.23 ns against 0.42 ns asked, because no branch of the tree reached
them early enough. With the clock entering on the east edge between the output
FIFO pairs, the leads came to 0.345 to 0.446 ns with the same request, and the
flops spread from −0.05 to +0.06 ns about their mean instead of −0.10 to
+0.24 ns.

Hold buffers
------------

On the 1.4:1 outline the top's hold buffers came to 2.23% of its cell area
(47,935 um²) against the 2% limit. Following each buffer chain to its sink
showed where they were: 35,472 um² on scan inputs (SCD), 4,482 um² on SRAM
data inputs, 1,974 um² on the ``pbm_data`` outputs and the rest on flop data
inputs and logic. The shift paths join neighbours of a chain on different
clock branches, and most of them missed the 0.1 ns margin by a few hundredths.
The repairs now keep 0.05 ns on the shift paths and 0.1 ns on every other path
(specification, Hold margins). The first attempt held ``scan_en`` low for the
first pass, which changed nothing, because the kit's scan flops time their SCD
input whatever the SCE pin holds. The flow now sets the SCD pins aside for the
first pass. The top's hold buffers fell to 0.60% and then, with the SRAM
requests below, came to 0.77%.

SRAM clock leads
----------------

The lead that each level's tree asks of its SRAM clock pins was set from these
runs, on the final layouts (flow's clock arrivals, slow corner).

.. list-table::
   :header-rows: 1

   * - Level, lead asked (ns)
     - Leads built (ns)
     - Note
   * - partition, 0.38
     - 0.445 to 0.449
     -
   * - partition, 0.34
     - 0.350 to 0.352
     - the partition's tree 0.37 ns longer, and the top's hold buffers at 3.23%
   * - partition, 0.33
     - 0.326 to 0.328
     -
   * - partition, 0.32
     - 0.294 to 0.296
     - kept
   * - top, 0.42
     - 0.345 to 0.446
     -
   * - top, 0.38
     - 0.337 to 0.407
     -
   * - top, 0.37
     - 0.262 to 0.419 (commit 4705dac)
     - kept

The leads of one level spread over 0.1 to 0.16 ns from run to run, so the plan's
window of 0.3 to 0.4 ns could not be met on every pin. The specification now
gives 0.25 to 0.45 ns, the bounds that the SRAMs' hold times and the skew limit
set (specification, Clocks). Within it, the request of 0.32 ns in the
partition keeps its tree short, which the top's hold needs.

Not run
-------

The candidates were judged on the flow's own figures. Sign-off was run only on
the chosen outline, in release 1.1 (``runs/release_1.1.rst``).
