Top level: first layout attempts
================================

The top does not fit its outline yet, so its layout stages were exercised on
a stand-in that does, at a widened die. The stand-in's figures say nothing
about the design's timing or area.

The design's top
----------------

The top of commit ed1b19f, with the recovery engines in, synthesizes to
88,932 cells (18,329 registers), and the synthesis estimate misses the line
clock by 3.24 ns. Placement stops at once::

   [INFO LPN-0111] In region top-level: the cells, with padding, take 1810123.54 um^2, and the rows have 1051175.77 um^2 beside taps, fixed cells and blockages: 758947.77 um^2 are lacking
   [ERROR GPL-0301] Utilization 172.200 % exceeds 100% in region top-level.

Even without the engines the top does not fit: with stand-in engines that
keep only the history SRAMs and some registers, the cells with their scan
flops take 1.071 mm2 of the 1.051 mm2 of rows (101.9 %). The top has to shed
about 0.76 mm2 of cells, or the outline has to change, before its layout
can be judged. ``make ci-layout`` fails there for that reason.

Stand-in trial
--------------

The trial used the stand-in engines and a die 3600 um wide (over the
specification's 7 mm2 limit), passed on the level's make command line
(``DIE_WIDTH=3600.0`` and ``RTL_FILES_ure_top``), with the routed partition
of ``runs/partition_routing.rst`` as its macro. It placed at 51.4 %.

Scan. The eight chains of the top stitched as planned: seven line-domain
chains of 1,715 or 1,716 flops and one fabric-domain chain of 79 flops. All
six synchronizer first stages (two AHB bits, the interrupt and register
request synchronizers and both reset synchronizers) were kept ahead of
their second stages. The shift test passed all 24 chains, the partitions'
16 included, on a netlist written from the global-route database.

Clock tree. The tree balanced the partitions' clock pins against the
latency in their timing views. With the partition's own tree added, its
flops arrive 0.02 ns after the top's flop mean at the slow corner and
0.01 ns after it at the fast corner. SRAM leads came out at 0.39 ns for a
request of 0.40 ns, and the request is now 0.36 ns. Over both levels, flop
and SRAM clock pins arrive between 1.72 and 2.22 ns at the slow corner, so
the insertion delay is under 5.1 ns and the spread, 0.49 ns, is under
0.7 ns. Hold buffers took 0.2 % of the cell area.

Global routing. The first route overflowed by 29,912 tracks, nearly all
in the channels between partitions:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow (tracks)
     - Cause found
   * - none
     - 29,912
     - framer nets dragged east to their port buffers, which legalize
       east of the partition column
   * - framer ports left unbuffered (the partition buffers them)
     - 3,713
     - framer nets dragged east to their antenna diodes, for the same
       reason
   * - no diode on port-to-partition nets
     - 1,703
     - the output FIFO SRAMs' facing channel (about 100 um between two
       two-port SRAMs) and the channel west of the SRAM column

Setup at global route was -1.06 ns, on the line reset's fan-out from
``u_line_reset.stages[1]`` into the packers' load enables through a chain
of about twenty buffers. The gate then refused detailed routing, as it
should, so the stand-in reached neither routing, ECO, fill nor GDS.

Open points
-----------

* The top's area: 0.76 mm2 over its rows with the engines in.
* The line reset reaches thousands of load enables as data; it needs its
  own pipelined copies or a bounded exception before the top can close.
* The facing channel of the output FIFO SRAMs is the tightest place of the
  top region once the framer nets are out of the channels.
* Framer ports now reach the partitions without a buffer of the top's.
  Whether sign-off's electrical check accepts a port that drives only a
  hardened block's pin is not yet known; if not, the partition column
  needs a strip of rows along the west edge.
