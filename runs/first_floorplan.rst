First floorplan and placement
=============================

The flow was first run before the datapath RTL existed, on stand-in bodies
written only into the build folder: a partition with its four context SRAMs
behind registers, and a top with the four partitions (as their own abstract),
the eight history SRAMs and the four output FIFO SRAMs. Their logic is not the
design's, so the slack below says nothing about the design. The runs decided
the outline, the rows and the grid.

Outline over the die limit
--------------------------

The first top outline of 3160 x 2236 um came to 7.066 mm2, over the
specification's limit of 7 mm2. The floorplan check reported it::

   FAIL die area within 7 mm2: 7.066 mm2

The top was cut to 3135 x 2230 um (6.991 mm2, aspect 1.406). The partition
column of 4 x 535 um with three 25 um channels needs 2215 um, which leaves a
core margin of 3.78 um (one row) at the north and south edges. The top region
east of the partition column is about 1045 um wide: a 40 um channel, the
SRAM column (784.5 um) and a strip of about 200 um of rows on the east edge.

Rows and grid
-------------

* Rows snap to 3.78 um from the die's origin, so core edges are now computed
  on that grid. The first partition core started at 2.9 um and was moved.
* Rows in the 10 um gap between the partition's two SRAM columns could not
  be reached by the straps (PDN-0178). Rows are now cut 5 um around every
  macro, and the 10 um halo of the pin edge is a placement blockage.
* At the top, rows and core straps in the channels between partitions left
  stubs of TopMetal1 whose vias failed. Rows are now removed over the whole
  partition column, and the partitions' grid takes half a channel as halo.
* 52 TopMetal1 to TopMetal2 vias are still not inserted where a TopMetal2
  strap crosses only the end of a partition's TopMetal1 pin (PDN-0110). Each
  pin has other crossings, so no pin is left unjoined, but the strap pitch
  has not been aligned to the partition edges yet.

Views
-----

Sign-off reads the layout with the flow platform's technology LEF, which has
no ``viaTop1Array`` rule, so its early run could not read a DEF made with the
kit's own technology LEF::

   error run: openroad exited with 1: [WARNING ODB-0167] error: cannot file
   VIA GENERATE rule in technology (viaTop1Array).

The flow now reads the platform's technology, cell and SRAM views, and the
kit's own only for the two-port SRAM, which the platform lacks. That LEF has
no TopMetal2 spacing table, so the router will not enforce the 5 um rule
for wide TopMetal2 lines; the grid keeps it by construction (6 um straps,
24 um apart), and it is not yet measured.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - Floorplan and scan check (``make check-floorplan-*``)
     - passed
     - passed after the outline change
   * - Sign-off early run
     - PARTIAL after the partition's port budgets were entered
     - PARTIAL after the scan and shift-mode port entries
   * - Setup WNS / TNS at placement (ns, ideal clocks)
     - -0.98 / -72.55
     - -3.33 / -635.25

Not run: global routing (so no overflow figure), clock tree, hold repair,
routing and DRC. The scan chains are not stitched.
