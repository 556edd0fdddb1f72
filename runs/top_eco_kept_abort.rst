Functional ECO of the top: kept aborts at the output grant
==========================================================

This record is of the third version of the ECO patch
(``runs/eco_framing.rst``). That version lets the output FIFO's grant take an abort that a packer
keeps for a frame with no word left there (``kept_request``,
``kept_purging``, ``kept_stream`` and ``take_kept`` on ``u_output``). The
cone comparison found 2,054 changed cones, 290 new endpoints and 145 new
registers. 1,408 of the changed cones are the ``D`` pins of the side FIFO's
rows (``u_output.u_side.g_row[*].row_data[*]``, 128 rows of 11 bits), which
change only because the granted word's stream, end and abort flags now
also take ``kept_onehot``. The runs used 8 threads::

   make eco-logic-top
   make check-equiv-eco-logic-top
   make eco-logic-cases-top

``make final-top`` reported every stage of both levels unchanged.

Repair trees kept
-----------------

The release feeds each of the 11 row bits to its 128 rows through repair
trees of buffers and inverters. The first plan rewired all 1,408 row pins
to the new nets and took the trees out, so that 11 new nets of 128 loads
each were routed across the FIFO. The plan now keeps such a tree where
every endpoint under it changes to the same function of the patched
netlist, and drives its root from the new logic instead (``doc/eco.rst``,
Edits of the layout). 605 trees were kept, with 2,016 endpoints, 1,387 of
them row pins in 22 trees. 584 roots take the output of a new cell, 64 of
them through an added inverter, and the first pins of the other 21 trees
move to a layout net that already carries the function. The other 21
row pins stay rewired one by one, since the net that feeds them also feeds a
gate outside the group.

.. list-table::
   :header-rows: 1

   * - Figure
     - First plan
     - Trees kept
   * - cells added
     - 7,383
     - 7,404
   * - cells removed
     - 3,256
     - 2,796
   * - pins rewired
     - 2,489
     - 545
   * - nets routed anew
     -
     - 11,939
   * - global route overflow (tracks)
     - 2,987, up to 306 %
     - 2,623, up to 312 %
   * - detailed route violations, first and last
     - 16,118, not recorded
     - 15,231, 5,060
   * - setup and hold, both corners
     - not recorded
     - not reported (extraction refused)

The stage failed after 1,189 s (20 min 23 s for the make target, 30 s of
it the plan). Detailed routing did not close, and the extraction for the
hand-off refused the result::

   route: 5060 router markers, 7 wiring faults, 0 unrouted nets
   [ERROR RCX-0577] 1207 faults of the layout; no parasitics are kept.

The repairs had done nothing before that (``RCX-0943``, the route is far
from closing), so the stage wrote no timing reports and no GDS.

Cause
-----

The trees are not where the route fails. The router's markers sit in a
box of about 60 um by 60 um at (2064 to 2116, 1324 to 1384) um::

   2345 at ( 2064.47 1343.18 ) - ( 2095.74 1363.76 ): more nets than tracks
   1155 at ( 2091.82 1341.92 ) - ( 2116.26 1370.44 ): more nets than tracks

The plan places 972 of the added cells in the 100 um square from (2000,
1300) um, 903 of them in the cones of the arbiter's registers
(``u_output.last_grant`` and ``grant_onehot``). The patched synthesis
built the arbiter anew, so few of its nets were found in the layout. The cone of ``last_grant[3]/D`` alone
takes 1,631 new cells, against 1,686 cells of its old cone. A search for a
single net of that old cone at which the new function could be put in
found the cone's output alone, because the patch changes the eligibility of
all 16 requests and every one of them reaches the priority logic.

Equivalence
-----------

``make check-equiv-eco-logic-top`` passed on the stage's ``final.v``, which
is written before the extraction, in 34 s: the patched RTL against its
synthesis (20 s), that synthesis against the ECO netlist register by
register (7 s, 19,485 registers and stores on each side) and the clock and
reset controls (5 s). The checker let off 1,096 cells of the ECO netlist
that only load a net.

``make eco-logic-cases-top`` passed in 8 min 10 s: the empty patch gave no
changed cone and no register, and the packer case 256 changed cones and the
16 new registers, all in the packers.

Open
----

- The route does not close, so setup and hold were not measured and the
  compare with the release was not run.
- The arbiter's cones need a cut of several nets at once (the 16
  eligibility terms), each given its new function, for the old priority
  logic to stay.
- The first plan's stage was not rerun here, so its last violation count
  and its timing are not known.
