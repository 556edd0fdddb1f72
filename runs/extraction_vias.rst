Via resistance and corner capacitance in the flow's extraction
==============================================================

The flat timing check of the release run on commit 2561a6c failed by
-0.153 ns on ``scan_out[3]`` and -0.05 ns on ``scan_out[7]`` at the slow
corner, where the top's own sign-off, which times the partitions by their
Liberty views, had met every path. Each path leaves a partition through two
weak buffers on long wires (``scan_out_buffer_3``, 0.83 ns, and the port
buffer ``output5513``, a ``sg13g2_buf_1`` of 0.80 ns).

Cause
-----

Two differences between the flow's extraction and sign-off's made the
partition's views optimistic:

- The platform's RC script sets the via resistances with ``set_layer_rc -via``
  to a tenth of the kit's: 2 ohm for Via1 to Via4 and 0.22 ohm for TopVia2,
  where the technology LEF and sign-off have 20 ohm (Cont 22, TopVia1 4,
  TopVia2 2.2). The value goes into the cut layers of the database, which the
  extractor reads, so every via of the flow's SPEF had a tenth of its
  resistance. (The message of commit f45f736 gives 0.002 ohm, which is what
  a session without Liberty loaded shows. With the libraries read first, as in
  every stage, the script sets 2 ohm.)
- The views were written one corner a session, but each from the nominal
  extraction. Sign-off times the slow corner with 1.12 times the
  capacitance and the fast corner with 0.88 times.

The flow now restores the LEF's cut resistances before each extraction
(routing, ECO and final stages, and the ECO's own rounds), and reads a copy
of the SPEF scaled by sign-off's factor for each corner of the session. The
partition's views are written from the scaled copy of their corner, one
corner a session. Placement, clock tree and global route keep the platform's
estimates and are unchanged.

Results
-------

The partition's slow view of ``scan_out[3]`` (clock to output at the least
load of its table) rose from 3.092 to 3.423 ns, and its fast view from 1.363
to 1.432 ns. With the new views the top's repairs buffered the scan outputs
with an inverter pair instead of a ``sg13g2_buf_16`` on the partition's
``sg13g2_buf_1``, and the top's timing of ``scan_out[3]`` through the view
reads +0.357 ns.

The runs below are at 8 threads. ``release_1.0`` is the release run on
commit 2561a6c. ``vias_f45f736`` is commit f45f736 with the top's
``ROUTE_OVERFLOW`` set to 2 on the command line, since its global route ended
2 tracks over on one edge (see below). Sign-off's figures of that run come
from ``signoff run --only slack``, and flat timing from
``checks/flat_timing.py`` on those folders.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1.0``
     - ``vias_f45f736``
   * - Partition setup, slow: flow's final stage / sign-off (ns)
     - +0.42 / +0.160
     - +0.083 / +0.145
   * - Partition hold: flow / sign-off (ns)
     - +0.125 / +0.096
     - +0.109 / +0.105
   * - Top setup, slow: flow's final stage / sign-off (ns)
     - +0.29 / +0.094
     - +0.05 / +0.126
   * - Top hold: flow / sign-off (ns)
     - +0.138 / +0.118
     - +0.129 / +0.124
   * - Flat setup, functional mode, slow (ns)
     - -0.153
     - +0.126
   * - Flat skew of ``clk_line``, slow (ns)
     - 0.558
     - 0.666
   * - Top hold buffer area (um²)
     - 28,192
     - 25,309

The flow's final figures were 0.2 to 0.26 ns more optimistic than sign-off's
before and are 0.06 to 0.08 ns more pessimistic now. The rest of the gap was
not traced. The ECO's repairs still extract with the nominal capacitance at
every corner, since its rounds extract inside one command.

The flat skew grew by 0.108 ns to 0.666 ns, within the 0.70 ns limit. The
partitions' SRAMs are clocked first (1.991 ns) and the top's output
registers last (2.658 ns). The top's registers now arrive 0.065 ns later and
the partitions' 0.065 ns earlier than in the release run. The cause was not
traced.

Not run: the other sign-off checks on ``vias_f45f736``. The top's global
route of that run ended 2 tracks over on one vertical edge in pair 4's
packer logic (capacity 9, usage 11), after the final slew repair's
incremental route. Its first full route of the two repair rounds had ended
without overflow.

Clock balance after extraction
------------------------------

With the packer change of commit 27c9d53 and 0.2 of Metal2 held back (run
``m2_02_eb60b7b``, ``runs/top_grt_overflow.rst``), flat timing met setup
(+0.144 ns) but the skew of ``clk_line`` at the slow corner was 0.790 ns
against the 0.70 ns limit, from the partitions' SRAMs at 2.248 ns to the
top's output registers at 3.038 ns. The top's clock tree balances each
partition's clock pin by the insertion delay of the partition's view. From
the tree's estimate to the extracted final layout, the top's registers moved
from a mean of 2.487 to 2.883 ns, and the partitions' clock pins only from
0.84 to 1.009 ns, since their branches are short. With the kit's via
resistance in the estimate instead of the platform's, the registers' mean at
global route rose by only 0.08 ns (2.579 to 2.659 ns), so the estimate's via
values account for a small part of the growth, and the rest was not traced.
The partitions' registers were thus 0.2 ns ahead of the top's, and their
SRAMs, which lead their registers by 0.43 ns, set the earliest arrival.

The tree now asks the partitions' clock pins 0.2 ns later than their views'
balance (``BLOCK_CLOCK_DELAY`` in ``flow/ure_top.mk``, set on the pins as a
latency that the tree builds as skew). Run ``block_clock_delay`` is the flow
of commit d526bb8:

.. list-table::
   :header-rows: 1

   * - Figure (flat, slow corner unless named)
     - ``m2_02_eb60b7b``
     - ``block_clock_delay``
   * - Partition clock pins against the top's registers, tree estimate (ns)
     - -1.647
     - -1.405
   * - Top registers, mean / latest (ns)
     - 2.888 / 3.038
     - 2.453 / 2.633
   * - Partitions' registers, mean / latest (ns)
     - 2.685 / 2.760
     - 2.546 / 2.638
   * - Earliest SRAM clock pin (ns)
     - 2.248, a partition's
     - 2.012, a top history SRAM's
   * - Skew of ``clk_line`` (ns)
     - 0.790
     - 0.626
   * - Insertion delay, latest (ns)
     - 3.038
     - 2.638
   * - Setup, functional mode (ns)
     - +0.144
     - +0.144
   * - Hold, fast corner (ns)
     - not read
     - +0.027
   * - Hold, partition to top, fast corner (ns)
     - not read
     - +0.295
   * - Top hold buffers, share of cell area
     - 1.97%
     - 1.81%

The partitions' registers now arrive 0.09 ns after the top's, so the delay
asked overshoots a little, and the skew runs from a top SRAM to a partition's
register. The flat figures come from ``checks/flat_timing.py`` on the folders of
``signoff run --record --only`` for the top and of the partition's full
sign-off run. The flat fast-corner hold of +0.027 ns is on the top's
``pbm_data`` outputs, against a hold budget of 0.0 ns outside.
