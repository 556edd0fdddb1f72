One set of SRAM views, and the top's global route from 4 tracks
===============================================================

Until commit 5cad245 the floorplan and placement stages timed the 1P SRAMs
with the platform's copy of their Liberty, and only global route, ECO and
sign-off read the kit's. The copies differ in one line, the output pin's
limit::

   platform  max_capacitance : "6.4e-14" ;
   kit       max_capacitance : 0.064 ;

With the platform's copy no repair at placement could size the buffers of a
history SRAM's read path, and the top placed at -0.027 ns (two endpoints,
run ``top_726eabd``). Every stage now reads the kit's views, and the place
stage's key includes the libraries that it reads, which it did not before.

The same pass sized the partitions for 62% (2106.24 x 535 um) and kept the
top's region at its width, so the top's die became 4057.44 x 2230 um. All
runs below are on the RTL of commit 67fed3c with that outline, at 8 threads,
and differ only in the settings named.

Cause of the overflow
---------------------

On the new outline the top's global routes overflowed by 46 tracks with the
platform's views at placement and by 53 with the kit's, against 6 on the old
outline. The congestion report put every overflowed edge at the west edge of
the SRAM column (x = 3254 to 3297 um) and inside the channels between SRAM
pairs, on horizontal edges crossed by the engines' ``read_data`` nets::

   violation type: Horizontal congestion
     srcs: ... net:u_engine_2.read_data\[127\] net:u_engine_2.read_data\[76\] ...
     comment: capacity:23 usage:25 congestion:2
     bbox = (3290.4000, 496.8000) - (3297.6000, 504.0000)

The channels open only to the west, so every net of a cell placed in them
leaves through the column's edge. Placement already filled the rows over the
column to at most 50%. The fix limits the density further, to 30%, and
extends the same limit over a band of 50 um west of the column
(``SRAM_COLUMN_MOUTH``), so that the read data has tracks where it leaves.
Two rounds of repair on the global routes, not one, then met setup there.
Routability-driven placement made the overflow worse (74 and 49 tracks).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM views at placement
     - Column density, band
     - Other
     - Overflow (tracks)
     - Setup at global route (ns)
   * - ``grt_platform_views``
     - platform
     - 50%, none
     - one round
     - 46
     - −0.18
   * - ``grt_kit_views``
     - kit
     - 50%, none
     - one round
     - 53
     - −0.48
   * - ``grt_routability``
     - kit
     - 50%, none
     - routability-driven placement
     - 74
     - −0.10
   * - ``grt_mouth_30``
     - kit
     - 50%, 30 um
     - one round
     - 18
     - −0.56
   * - ``grt_mouth_30_routability``
     - kit
     - 50%, 30 um
     - routability-driven, two rounds
     - 49
     - +0.20
   * - ``grt_density_40``
     - kit
     - 40%, 50 um
     - two rounds
     - 12
     - −0.02
   * - ``grt_mouth_80``
     - kit
     - 40%, 80 um
     - two rounds
     - 25
     - −0.11
   * - ``grt_density_30``
     - kit
     - 30%, 50 um
     - two rounds
     - 4
     - +0.06

The last run went on to its final layout: setup +0.28 ns and hold +0.14 ns in
the flow's view, no router marker, no open net, hold buffers 1.3% of the cell
area, and setup at placement +0.27 ns with ideal clocks. The 4 tracks left
lie west of the column near the north edge (x = 3067 to 3175 um, y = 2030 to
2102 um), where the register file and the AHB slave sit, and the detailed
router cleared them.

With the partition's handshake change (commit 3e9f394) the partition is
2146.08 um wide and the die 4097.28 um. At 30% the top's global routes then
overflow by 8 tracks at the column's west edge (y = 1670 to 1728 um), and
at 20% (run ``grt_density_20``) by 9, which move away from the column to the
partitions' east edges and the north of the region. The overflow is not yet
zero, and the density stays at 30%.

Not run: sign-off on the layouts of these trials.
