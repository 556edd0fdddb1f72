Both levels on the RTL of commit 28e3138
========================================

The recovery engine changed at commit cbc45fc, so the split was made again
from the synthesis reports of commit 28e3138 (``make die-split``). The top grew
from 1.360 to 1.375 mm², and the partitions from 1660.32 to 1656.96 um wide,
both planned at 94.3%. Runs used 8 threads, and the top took about five minutes
from synthesis to GDS.

Partition
---------

At 94% the partition's global routes sit within a few tracks of the adjusted
capacity, and a small change anywhere moves the overflow a long way. At
1660.32 um the share of the spare row width west of the SRAM block gave:

.. list-table::
   :header-rows: 1

   * - West share
     - Overflow (tracks)
     - Setup at global route (ns)
   * - 0.3
     - 386
     - -0.69
   * - 0.5
     - 157
     - +0.03
   * - 0.65
     - 54
     - -0.06
   * - 0.7
     - 15
     - +0.19
   * - 0.8
     - 1,356
     - -2.80
   * - 0.9
     - 2
     - +0.21
   * - 0.95
     - 0
     - +0.33
   * - 1.0
     - 3
     - +0.25

The share is now 0.95. With the SRAM clock lead asked at 0.33 ns, the leads of
the final layout were 0.26 to 0.33 ns; asked at 0.38 ns they are 0.34 ns, and
the partition routed without overflow, no marker and setup +0.43 ns. At
1656.96 um the same settings leave 3 tracks (shares 0.85 to 1.0 gave 48, 2, 3
and 4 tracks, and less held-back capacity 1 to 3), so this partition was
routed as a trial with ``ROUTE_OVERFLOW=10``: no marker, no open net, setup
+0.39 ns, hold +0.105 ns, 94.8% of its free rows, SRAM leads 0.36 to 0.37 ns.

Sign-off margins
----------------

On the top of commit 84021de, sign-off's slack, electrical and clocks groups
found the slew limit broken on two output FIFO data pins (0.645 ns against
0.595 ns) and setup 0.19 ns worse than the flow. Its slow corner takes 1.12
times the extracted capacitance, which the flow does not. The top's repairs now
keep setup, slew and capacitance margins in hand (``SETUP_SLACK_MARGIN`` 0.2 ns,
``SLEW_MARGIN`` and ``CAP_MARGIN``, passed to the ECO's limit repair too).

.. list-table::
   :header-rows: 1

   * - Sign-off item, top
     - 84021de, no margins
     - 84021de, 0.2 ns and 10%
     - 28e3138, 0.2 ns and 10%
     - 28e3138, 0.2 ns and 20%
   * - setup/func/slow (ns)
     - -0.216 (20 endpoints)
     - -0.974 (11 endpoints)
     - -0.906 (76 endpoints)
     - -0.979 (144 endpoints)
   * - recovery/shift/slow (ns)
     - -0.476
     - passed
     - passed
     - passed
   * - output_setup/shift/slow (ns)
     - -0.139
     - passed
     - -0.100
     - -0.124
   * - slew, func and shift
     - 2 pins over
     - passed
     - 4 pins over, 0.692 ns
     - 2 pins over, 0.858 ns
   * - clocks
     - passed
     - not run
     - passed
     - not run

The setup figure moves by up to 0.75 ns between placements of the same
netlist, so the table shows no effect of the setup margin. With 10% on commit
28e3138 all three ECO rounds were taken back (each lost total slack), so the
ECO's limit repair did not stay, and the margins were raised to 20%. That run
kept two ECO rounds and still broke the limit, on ``A_ADDR[1]`` of FIFO SRAM 2,
which the flow's own report also shows (0.79 ns against 0.60 ns). That pin's
net runs from a hold buffer by the SRAM to a second hold buffer that was
legalized 380 um south, in the next SRAM channel, because the rows by the
output FIFO are full. The margins stay at 20%; the fault is one of room, not of
margin.

Top on commit 28e3138
---------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Router markers
     - Cell area (um²)
   * - place
     - +0.35
     - 0.00
     - -0.47 (before the tree)
     -
     -
     - 1,723,038
   * - cts
     - -0.15
     - -0.92
     - +0.10
     -
     -
     - 1,767,970
   * - grt
     - -1.45
     - -30.07
     - +0.06
     - 76
     -
     - 1,774,619
   * - route, eco and final (trial)
     - -0.65
     - -6.40
     - +0.02
     -
     - 0
     - 1,774,619
   * - grt, margins 20%
     - -1.69
     - -70.99
     - +0.09
     - 58
     -
     - 1,775,165
   * - route (trial), margins 20%
     - -0.96
     - -28.61
     - +0.06
     -
     - 0
     - 1,775,165
   * - eco and final (trial), margins 20%
     - -0.80
     - -25.72
     - +0.09
     -
     - 0
     - 1,778,954

Routing, ECO, fill and GDS ran as a trial (``ROUTE_OVERFLOW=300``,
``ROUTE_SETUP_MISS=2.5``). The final layout of the run with 10% margins held
1.781 mm² of cells on 1.913 mm² of free rows (93.1%), and that with 20% holds
1.785 mm² (93.3%), hold buffers at 0.43%. The scan shift test passed all 24
chains in both. Sign-off's hold slack on the last is +0.042 ns at the fast
corner. The worst setup paths are still the side FIFO's read
multiplexer and ``pbm_ready`` to its row clock gates: a NAND of the read
multiplexer stood 300 um south of both its driver and its load, in the next
SRAM channel, because the side FIFO's rows are spread over 1.2 mm of the
region. A placement region that held the side FIFO by the output FIFO's
channels failed: 300 um of reach left 25,112 sites too few, and 450 um left
the rest of the top at 102.8%. Partial blockages that held the SRAM channels
to 70% took the overflow from 240 to 188 tracks but setup from -0.64 to -1.00
ns, and were dropped.

Clock tree, final layout with 10% margins, slow corner: the top's line-clock
flops arrive from 2.109 to 2.361 ns, the partitions' clock pins at 0.827 to 0.882 ns, and with
the partition's own tree (1.241 to 1.323 ns) its flops at about 2.07 to 2.20
ns. Over both levels the flops therefore spread over about 0.29 ns, and the
latest arrives at 2.36 ns. The top's SRAM leads came out at 0.33 to 0.45 ns for
a request of 0.42 ns (0.37 to 0.46 ns with 20% margins), against 0.31 to
0.39 ns on commit 84021de; the spread of
the leads within one tree is about 0.1 ns, so a request cannot hold all of
them within 0.3 to 0.4 ns in every run.

``doc/images/ure_top.png`` and ``doc/images/ure_partition.png`` are drawn by
``make pictures`` from the final layouts of ``top_28e3138`` and
``partition_split_28e3138``.

Commit e0e9133
--------------

The engine's task lane (commit a266e5a) grew the top to 1.525 mm² and 16,744
flops at synthesis (91,726 cells). The split from those reports is::

   level             synthesized   flops     scan   repairs    final     rows    util
   partition               0.316    4353    0.063     0.048    0.427    0.431   99.1%
   top                     1.525   16744    0.244     0.232    2.001    2.018   99.2%
   die, all levels                                             3.709    3.740   99.2%
   die split: partitions 1614.72 x 535.00 um, top region from x = 1647.48 um to 3124.80 um (1477.32 um wide), die 3135 x 2230 um

A partition of 1614.72 um overflowed by 2,236 tracks at global route with
setup at -2.68 ns, and a trial route of it ended with 5,315 router markers and
11 wiring faults, from which no parasitics could be extracted. At the split of
commit 28e3138 the new top does not legalize (``DPL-0038``, 96.1% of the rows
before repair). Neither level can be laid out on this RTL, so
``flow/die_split.mk`` keeps the split of commit 28e3138, whose partition and
top reach GDS on trial routes, until the engines are cut.

Not done
--------

* Both levels miss 62% (94.8% and 93.1%), and neither passes the layout gate:
  the partition overflows by 3 tracks and the top by 76 tracks at global route,
  with setup at -1.45 ns.
* Setup at the top misses by 0.98 ns in sign-off, an SRAM address pin breaks
  the slew limit, and ``rst_fabric_n`` to ``ahb_hreadyout`` misses its shift
  mode budget by 0.12 ns.
* Some of the top's SRAM clock leads exceed 0.4 ns.
* The engines have not been cut, and the RTL of commit e0e9133 fits neither
  level; the split and both layouts must follow when the engines are cut.
