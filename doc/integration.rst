Integration
===========

``ure_top`` is a hard macro of 3658.56 x 2608.20 um in IHP SG13G2 that holds the four
``ure_partition`` blocks. It takes the 16 upstream framer streams on its west
edge, delivers frames to the packet buffer manager on its east edge, and is
configured over AHB-Lite on its north edge. This chapter lists what the block
needs from the chip around it and what its layouts hand over. The ports,
registers and their timing as seen at the pins are given in :doc:`interface`,
and the function in :doc:`specification`.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Port
     - Frequency
     - Requirement
   * - ``clk_line``
     - 155.52 MHz, 25 MHz in shift mode
     - The upstream byte clock of the framers, shared with the packet buffer
       manager. Jitter and the chip's own skew to the neighbors must stay
       within the 0.19 ns setup and 0.05 ns hold uncertainty.
   * - ``clk_fabric``
     - 100 MHz, 25 MHz in shift mode
     - The AHB clock. It has no phase relation to ``clk_line``, and the block
       synchronizes everything that crosses between them.

The insertion delay from the ``clk_line`` port to every flop and SRAM clock pin
inside the block is held to the limit in `Clock figures`_, and the framers and
the packet buffer manager must be built to that latency. The mean arrival at the
block's registers is given in its timing views and is the reference of the port
budgets. ``clk_line`` enters on the east edge at mid-height, between the
packet buffer manager's two pin groups, and must be driven there by a clock
buffer of the chip's tree. ``clk_fabric`` enters on the north edge. Both clocks
must run while a reset is asserted.

Clock figures
~~~~~~~~~~~~~

The flat timing check times both levels together on their final layouts, and
``make clock-figures RUN=... COMMIT=...`` writes its clock figures for each
mode and corner into ``doc/clock_figures.rst``, split into the top's tree and
each partition's. The figures below are those of release 1.6
(``runs/release_1.6.rst``): the layouts of both levels built from the files of
commit 548d45f, timed on the netlists and parasitics of both levels' sign-off
runs. The SRAM clock lead and the tables in ``doc/clock_figures.rst`` are
those of release 1.5 (commit e87a3c8), since ``make clock-figures`` was not
run again.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Limit
     - Release 1.6
   * - Insertion delay of ``clk_line``, port to every flop and SRAM clock pin
     - 5.1 ns at most
     - 2.503 ns slow, 1.157 ns fast
   * - Skew of ``clk_line`` over the flops and SRAM clock pins of both levels
     - 0.7 ns at most
     - 0.508 ns slow, 0.255 ns fast
   * - Lead of each SRAM clock pin on its tree's mean flop arrival, slow corner
     - 0.25 to 0.45 ns
     - release 1.5: 0.266 to 0.400 ns in the top, 0.346 to 0.357 ns at
       every partition SRAM
   * - Clock transition on every clock pin
     - 0.25 ns at most
     - 0.248 ns slow, 0.096 ns fast
   * - Hold slack on the top's outputs, fast corner
     - 0.1 ns planned margin
     - +0.221 ns functional and shift
   * - Hold slack from partition to top, fast corner
     - 0.1 ns planned margin
     - +0.226 ns over 632 endpoints, +0.733 ns at the slow corner
   * - Hold slack from top to partition, fast corner
     - 0.1 ns planned margin
     - +0.187 ns

The outputs keep their 0.0 ns hold budget in the constraints. The margin of
0.1 ns on them is given to the chip's receiving registers, whose skew to this
block's clock ports the integrator must keep within it (specification, Hold
margins).

Resets
------

``rst_line_n`` and ``rst_fabric_n`` are active low and may be asserted and
released at any time, in any order, without relation to either clock. The block
releases them through its reset synchronizers. They must be held for the
minimum lengths in :doc:`interface` (16 ``clk_line`` and 4 ``clk_fabric``
cycles), with the clocks running.

After a line reset the block sweeps its SRAMs for 256 cycles. Software must wait
for ``STATUS.line_ready`` before it configures the block, because accesses until
then complete with an ERROR response. A frame that was open towards the packet
buffer manager when the line reset was asserted gets no end word, so the packet
buffer manager must drop its open frames from this block when the line reset is
asserted. A fabric reset alone leaves the configuration and the traffic as they
are.

In test mode (``test_mode`` high) the reset ports drive the flops directly, and
the tester controls them.

Framers
-------

Each of the 16 framers drives one byte lane of ``framer_data`` with its
``framer_valid``, burst marks and fault levels. A framer presents at most one
byte per cycle and gets no backpressure. Bytes presented while the line domain is
in reset or sweeping, or while the port is disabled in ``PORT_ENABLE``, are
dropped. ``framer_los`` and ``framer_lof`` are levels, and a byte presented while
either is high is discarded. Ports 2k and 2k+1 must carry the working and protect
legs of the same protected pair k.

The inputs have 2.9 ns of the 6.43 ns period outside the block (0.1 ns at least)
and are timed from the mean clock arrival at the block's registers.

Packet buffer manager
---------------------

The east interface is a 128-bit valid and ready handshake with stream, byte
enables, start, end and abort. The outputs leave 3.2 ns of the period for the
packet buffer manager, and ``pbm_ready`` arrives with 3.2 ns outside the block.

The packet buffer manager must accept interleaved streams and must drop each
frame that ends with ``pbm_abort``, whatever bytes it holds. Without contention a
payload byte reaches ``pbm_data`` at most 44 ``clk_line`` cycles after its
framer presented it, and cut-through holding can be sized to that. While
``pbm_ready`` stays low the output FIFO fills, and once it is full the frames that
cannot enter are cut and end with ``pbm_abort``. They are counted in
``FIFO_FULL_ABORTS``. A later frame of a cut stream that the top drops whole,
while the cut still waits in the recovery engine or its abort is still owed
east, is not counted there (:doc:`interface`, Counters). Eight ports of
65-byte frames bring 8 x 5 / 70 = 0.57 east words per cycle, and a frame's first
word is taken only while more than 16 of the FIFO's 128 rows are free. The 112
rows therefore last about 196 cycles of ``pbm_ready`` low, plus the few words
that the packers hold, so frames are cut after about 200 cycles.

Register interface
------------------

The AHB-Lite slave decodes 12 address bits and takes 32-bit transfers only. Each
access crosses to the line domain through a handshake, so each data phase has
wait states. The inputs and outputs have 5.0 ns of the 10 ns period outside the
block. ``irq`` is a level on ``clk_fabric``.

A typical start-up after reset is as follows.

#. Wait for ``STATUS.line_ready``.
#. Write ``WINDOW_BASE`` of each port, then ``PAIR_MODE``, ``ACTIVE_LEG``,
   ``UNTAGGED``, ``AGE_TICK`` and ``AGE_LIMIT``.
#. Write ``IRQ_ENABLE``.
#. Write ``PORT_ENABLE`` last.

``PORT_ENABLE`` and ``WINDOW_BASE`` must not change while their port carries
traffic. A window is moved by disabling the port, waiting for the age limit so
that its open frames end, and enabling it again.

Test
----

The block has 24 scan chains on ``scan_in[23:0]`` and ``scan_out[23:0]``. Chains
0 to 22 are clocked by ``clk_line`` and chain 23 by ``clk_fabric``. In shift mode
both clocks run at 25 MHz. ``scan_en`` selects shift, and ``test_mode`` opens
all clock gates and bypasses the reset synchronizers. Both must be held low in
functional operation. The SRAMs are disabled while ``scan_en`` is high. Their
BIST ports are tied inactive, so the chip cannot test the arrays through them.
The chain lengths are given by the scan report of the build.

Power
-----

The block's supplies are VDD and VSS at 1.2 V on horizontal TopMetal2 straps,
which are its supply pins. Signals inside the block use Metal1 to TopMetal1, so
the chip can route over the block only on TopMetal2, between the straps and
keeping 5 um from any TopMetal2 line wider than 5 um that it runs beside for more
than 50 um. The block's static IR drop is budgeted at 2.9% of the supply, shared
between the levels as in `Level figures`_, and the chip's drop at the straps adds
to it.

Outline
-------

The outlines below are those that ``flow/floorplan.py`` plans from each level's
flow settings (``flow/ure_top.mk``, ``flow/ure_partition.mk``) and from the widths
that ``make die-split`` writes into ``flow/die_split.mk``. Rows are 3.78 um high
on sites of 0.48 um. The die areas agree with the die that the layout check
measures on each level's final layout (9,542,256.192 and 1,142,328.096 um²).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Item
     - ``ure_top``
     - ``ure_partition``
   * - Die
     - 3658.56 x 2608.20 um (9.542 mm²)
     - 1809.60 x 631.26 um (1.142 mm²)
   * - Core
     - (10.08, 3.78) to (3648.48, 2604.42) um, 688 rows
     - (4.80, 3.78) to (1804.80, 627.48) um, 165 rows
   * - Rows
     - A strip from x = 10.08 to 17.76 um for the framer port buffers, and
       the top region east of x = 1842.36 um. The partition column and its
       channels have no rows.
     - The whole core
   * - SRAMs
     - One column against the core's east edge, with the history SRAMs at
       x = 2858.88 um and the output FIFO SRAMs at x = 2940.48 um. From north
       to south it holds the history SRAMs of pairs 0 to 3, the four output
       FIFO SRAMs and the history SRAMs of pairs 4 to 7. Each two neighbours
       face their pin edges across a logic channel.
     - A 2 x 2 block at x = 209.76 and 1004.64 um, the north pair in R0 at
       y = 506.52 um and the south pair in MX at y = 3.78 um, pin edges facing
       the middle of the partition
   * - Halos
     - 10 um on each SRAM's pin edge and on the partitions' east edge, 5 um
       elsewhere
     - 10 um on the pin edge, 5 um elsewhere

The partitions form a column on the west edge of the top, partition 0 at the
north. Each instance takes the slot of its number and is placed in R0, with its
west edge at x = 22.76 um and its east edge at x = 1832.36 um.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Instance
     - Origin (um)
     - South to north edge (um)
     - Ports
   * - ``u_partition_0``
     - (22.76, 1973.16)
     - 1973.16 to 2604.42
     - 0 to 3
   * - ``u_partition_1``
     - (22.76, 1316.90)
     - 1316.90 to 1948.16
     - 4 to 7
   * - ``u_partition_2``
     - (22.76, 660.64)
     - 660.64 to 1291.90
     - 8 to 11
   * - ``u_partition_3``
     - (22.76, 4.38)
     - 4.38 to 635.64
     - 12 to 15

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Channel
     - Width (um)
     - Position (um)
   * - Between neighbouring partitions (``PARTITION_CHANNEL``)
     - 25.00
     - y = 1948.16 to 1973.16, 1291.90 to 1316.90 and 635.64 to 660.64
   * - Port strip west of the partitions (``PORT_STRIP``)
     - 7.68
     - x = 10.08 to 17.76
   * - Top logic, between the partitions' halo and the SRAM column's
     - 1011.52
     - x = 1842.36 to 2853.88
   * - Between the SRAMs of a history pair
     - 172.28
     - y = 2311.18 to 2483.46 and 1887.82 to 2060.10 north of the output
       FIFO, and 545.92 to 718.20 and 122.56 to 294.84 south of it
   * - Between output FIFO SRAMs 0 and 1
     - 176.77
     - y = 1444.85 to 1621.62
   * - Between output FIFO SRAMs 2 and 3
     - 172.99
     - y = 987.47 to 1160.46

Pins
----

``flow/floorplan.py`` gives each level's pins in groups, each with an edge, a
region along it and an order, and ``flow/place_pins.tcl`` places each group
together within its region in that order, with pins at least two routing tracks
apart. The order is that in which the synthesized netlist declares the ports,
bit 0 first. The first pin lies at the south end on the west and east edges and
at the west end on the north and south edges. Where a group lies within its
region is left to the pin placer, and the LEF of the hand-off views gives the
final positions. Each level's ``clk_line`` is placed alone at the point given
below, on a routing track beside it. Pins on the west and east edges are on
Metal3 and pins on the north and south edges on Metal4 (``PIN_LAYER_HORIZONTAL``
and ``PIN_LAYER_VERTICAL``). The partition has no pin on its north or south
edge. The floorplan check and the read-back of the views hold every pin to the
edge that ``PINS_WEST``, ``PINS_EAST``, ``PINS_NORTH``, ``PINS_SOUTH`` and
``PIN_CLOCK_SIDE`` give.

.. list-table:: Pins of ``ure_top``
   :header-rows: 1
   :widths: 9 31 48 12

   * - Edge
     - Region (um)
     - Pins, first to last
     - Layer
   * - West
     - One region a port, a quarter of its partition's height less 2 um at
       each end, port 0 at the north. Port 0 takes y = 2448.61 to 2602.42 and
       port 15 y = 6.38 to 160.19.
     - For port p, ``framer_data[8p]`` to ``framer_data[8p+7]``,
       ``framer_valid[p]``, ``framer_burst_start[p]``,
       ``framer_burst_end[p]``, ``framer_los[p]``, ``framer_lof[p]``
     - Metal3
   * - East
     - y = 1456.85 to 1609.62, the channel of output FIFO SRAMs 0 and 1
     - ``pbm_valid``, ``pbm_ready``, ``pbm_data[0]`` to ``pbm_data[78]``
     - Metal3
   * - East
     - y = 1302.42, between the output FIFO pairs
     - ``clk_line``
     - Metal3
   * - East
     - y = 999.47 to 1148.46, the channel of output FIFO SRAMs 2 and 3
     - ``pbm_data[79]`` to ``pbm_data[127]``, ``pbm_byte_enable[0]`` to
       ``[15]``, ``pbm_stream[0]`` to ``[11]``, ``pbm_start``, ``pbm_end``,
       ``pbm_abort``
     - Metal3
   * - North
     - x = 1942.36 to 2833.88
     - ``clk_fabric``, ``rst_line_n``, ``rst_fabric_n``, ``ahb_hsel``,
       ``ahb_haddr[0]`` to ``[11]``, ``ahb_htrans[0]`` to ``[1]``,
       ``ahb_hwrite``, ``ahb_hsize[0]`` to ``[2]``, ``ahb_hwdata[0]`` to
       ``[31]``, ``ahb_hready``, ``ahb_hrdata[0]`` to ``[31]``,
       ``ahb_hreadyout``, ``ahb_hresp``, ``irq``
     - Metal4
   * - South
     - x = 1862.36 to 2833.88
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[23]``,
       ``scan_out[0]`` to ``[23]``
     - Metal4

.. list-table:: Pins of ``ure_partition``
   :header-rows: 1
   :widths: 9 31 48 12

   * - Edge
     - Region (um)
     - Pins, first to last
     - Layer
   * - West
     - One region a port, a quarter of the core's height less 2 um at each
       end, port 0 at the north. Port 0 takes y = 473.56 to 625.48 and port 3
       y = 5.78 to 157.70.
     - For local port p, ``framer_data[8p]`` to ``framer_data[8p+7]``,
       ``framer_valid[p]``, ``framer_burst_start[p]``,
       ``framer_burst_end[p]``, ``framer_los[p]``, ``framer_lof[p]``
     - Metal3
   * - East
     - y = 320.63 to 625.48, north of the clock
     - ``rst_line_n``, ``frag_valid``, ``frag_ready``, ``frag_data[0]`` to
       ``[31]``, ``frag_desc[0]`` to ``[75]``
     - Metal3
   * - East
     - y = 315.42, the middle of the core's height
     - ``clk_line``
     - Metal3
   * - East
     - y = 5.78 to 310.63, south of the clock
     - ``frag_desc[76]`` to ``[99]``, ``cfg_port_enable[0]`` to ``[3]``,
       ``cfg_window_base[0]`` to ``[47]``, ``sweep_busy``, then bits 0 to 3
       of ``event_hec_corrected``, ``event_hec_uncorrectable``,
       ``event_window_miss``, ``event_fcs_error``, ``event_truncated`` and
       ``event_overflow``, then ``scan_en``, ``test_mode``, ``scan_in[0]`` to
       ``[3]``, ``scan_out[0]`` to ``[3]``
     - Metal3

Level figures
-------------

The figures below come from release 1.6 (``runs/release_1.6.rst``), the
layouts of both levels built from the files of commit 548d45f: the drop and
power from each level's sign-off run, the utilization, channels and
hold-buffer area from the layout check. The drop limits are the ``ir_drop_pct`` of each level's sign-off
limits and the others those of ``checks/targets.toml``. The drop is static,
with ideal supplies on the level's supply pins (TopMetal1 in the partition,
TopMetal2 in the top), so the chip's own drop to those pins adds to it.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Limit
     - Partition
     - Top
   * - Static IR drop, worst supply net
     - 1.0% in the partition, 1.9% in the top
     - 0.084%
     - 0.12%
   * - Power, workload run, typical corner
     - reported
     - 46.96 mW
     - 346.46 mW, the partitions counted at their own 46.96 mW
   * - Utilization
     - 62%, within 3 points
     - 64.0%
     - 76.0% (missed, listed in ``tb/pending``)
   * - Channels between partitions
     - 30 um at most
     - does not apply
     - 25.00 um
   * - Hold-buffer area, share of cell area
     - under 2%
     - 1.01% (487 cells)
     - 0.76% (2,401 cells)

Partition port budgets
----------------------

Every signal between a partition and the top, other than the framer ports, is
registered on both sides. In the top these are the boundary registers of each
partition, the register file and the leaves of the line reset tree. A path
across the boundary therefore has one period of 6.43 ns for the launching
register, the wire from the partition's east pins to the top's logic, and the
capturing register. The constraints allow 1.0 ns for that wire and split the
5.43 ns left evenly, 2.715 ns to each side. The delay outside a partition port
is the top's share and the wire, 3.715 ns, which is set at 3.7 ns and leaves the
partition 2.73 ns from its clock to an output pin or from an input pin to its
register. Each level's own timing takes the 0.19 ns setup uncertainty from its
share. The framer ports pass the top without a register, so their outside delay
is the top's 2.9 ns at its own pins and 0.1 ns of top port buffer and wire. The
least outside delay is a top flop's clock-to-output with no wire, 0.1 ns into
the partition and 0.0 ns out of it.

The budgets below are those of ``constraints/ure_partition.ports.sdc``, used in
both modes. They count from the mean clock arrival at the partition's registers,
with a ``sg13g2_buf_2`` driving every input and 20 fF on every output, as the
specification derives them (Clocks, Partition port budgets).

.. list-table::
   :header-rows: 1
   :widths: 34 8 11 11 12 24

   * - Ports
     - Dir
     - Outside, max (ns)
     - Outside, min (ns)
     - Partition's part (ns)
     - Outside part
   * - ``framer_*``
     - in
     - 3.0
     - 0.1
     - 3.43
     - Top's 2.9 ns and 0.1 ns of top buffer and wire
   * - ``rst_line_n``, ``frag_ready``, ``cfg_port_enable``, ``cfg_window_base``
     - in
     - 3.7
     - 0.1
     - 2.73
     - Top register's 2.715 ns and 1.0 ns of wire
   * - ``frag_valid``, ``frag_data``, ``frag_desc``, ``sweep_busy``, ``event_*``
     - out
     - 3.7
     - 0.0
     - 2.73
     - 1.0 ns of wire and the top register's 2.715 ns
   * - ``scan_in[3:0]``
     - in
     - 3.7
     - 0.1
     - 2.73
     - As the fragment inputs
   * - ``scan_out[3:0]``
     - out
     - 3.7
     - 0.0
     - 2.73
     - As the fragment outputs

Note that chains 0 to 15 run from the top's south pins to the partitions and
back without a top register. For them the 3.7 ns is only the partition's share
of the path, which the top times in full through the partition's timing view
against its own scan port budgets.

Timing exceptions
-----------------

The constraints hold the exceptions below, each with the reason written beside
it. The sign-off record of commit 580ec53 counts 4 in the partition, with no
endpoint under them, and 10 in the top, with 346 endpoints under them. The
partition has no exception other than its case analysis. In shift mode the
reset ports of the top carry no exception. The tester moves them only between
shifts, and no synchronizer is in their path, so they are timed as inputs of
their clocks at the 40 ns period.

.. list-table::
   :header-rows: 1
   :widths: 30 22 10 38

   * - Exception
     - File
     - Mode
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - ``ure_partition.func.sdc``, ``ure_top.func.sdc``
     - func
     - Scan flops take their functional input.
   * - ``set_case_analysis 0`` on ``test_mode``
     - ``ure_partition.func.sdc``, ``ure_top.func.sdc``
     - func
     - The test bypasses of the clock gates and reset synchronizers are off.
   * - ``set_case_analysis 1`` on ``scan_en``
     - ``ure_partition.shift.sdc``, ``ure_top.shift.sdc``
     - shift
     - Every scan flop takes its scan input.
   * - ``set_case_analysis 1`` on ``test_mode``
     - ``ure_partition.shift.sdc``, ``ure_top.shift.sdc``
     - shift
     - Clock gates are open and the reset synchronizers bypassed.
   * - ``set_max_delay 6.43 -ignore_clock_latency`` from ``rst_line_n`` and
       ``rst_fabric_n``
     - ``ure_top.func.sdc``
     - func
     - Both resets are asserted asynchronously and released through a reset
       synchronizer, so the release needs only a bound of one line period and
       no hold check.
   * - ``set_false_path -hold`` from ``rst_line_n`` and ``rst_fabric_n``
     - ``ure_top.func.sdc``
     - func
     - Hold is left to the reset synchronizers.
   * - ``set_max_delay 6.43 -ignore_clock_latency`` from ``clk_line`` to
       ``clk_fabric``
     - ``ure_top.ports.sdc``
     - func, shift
     - Every path between the two clocks ends in a two-stage synchronizer or
       in a request and acknowledge handshake, so it is bounded by one line
       period and skew is not counted.
   * - ``set_max_delay 6.43 -ignore_clock_latency`` from ``clk_fabric`` to
       ``clk_line``
     - ``ure_top.ports.sdc``
     - func, shift
     - The same bound, fabric to line.
   * - ``set_false_path -hold`` from ``clk_line`` to ``clk_fabric``
     - ``ure_top.ports.sdc``
     - func, shift
     - The synchronizers sample asynchronously, so the crossings have no hold
       check.
   * - ``set_false_path -hold`` from ``clk_fabric`` to ``clk_line``
     - ``ure_top.ports.sdc``
     - func, shift
     - The same, fabric to line.

Clock domain crossings
----------------------

Only the top has two clocks. The crossings between ``clk_line`` and
``clk_fabric`` carry the register accesses, as a request and acknowledge
handshake, and the interrupt. Each is listed with its scheme in the top's
sign-off configuration, whose crossings check holds the final netlist to it, and
each is bounded as in `Timing exceptions`_. The synchronizer is ``ure_sync``,
two flops on the receiving clock that the receiving domain's reset clears. The
reset ports are listed there too, under their own scheme, in functional mode
only, since test mode bypasses their synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 48

   * - Signals
     - Direction
     - Scheme
     - Synchronization
   * - ``u_ahb.request``
     - fabric to line
     - ``synchroniser``
     - ``u_regs.u_request_sync``. The request level is held until the
       acknowledge returns.
   * - ``u_regs.acknowledge``, ``u_regs.line_ready``
     - line to fabric
     - ``synchroniser``
     - ``u_ahb.u_sync``, two bits. The synchronized ``line_ready`` leaves a
       fabric reset high, so that an access right after a fabric reset alone
       is not refused.
   * - ``u_regs.irq_line``
     - line to fabric
     - ``synchroniser``
     - ``u_irq_sync``, whose output is ``irq``
   * - ``u_ahb.request_address``, ``u_ahb.request_write``,
       ``u_ahb.request_data``
     - fabric to line
     - ``qualified``
     - Held by the fabric side from before its request rises until the
       acknowledge returns. The line side copies them once its synchronized
       request is high. A fabric reset drops the request at once, and they
       are not reloaded in the first three ``clk_fabric`` edges of the reset,
       longer than the line side takes to see the request fall.
   * - ``u_regs.response_data``, ``u_regs.response_error``
     - line to fabric
     - ``qualified``
     - Set before the acknowledge rises and held while it is high. The fabric
       side takes them in the cycle in which its synchronized acknowledge
       shows.
   * - ``rst_line_n``
     - port to line
     - ``reset``
     - The two-stage synchronizer of ``u_line_reset`` (``ure_top_reset``),
       then its region and leaf flops
   * - ``rst_fabric_n``
     - port to fabric
     - ``reset``
     - ``u_fabric_reset`` (``ure_reset_sync``), two stages

Hand-off views
--------------

``make views`` builds the views of both levels from their final layouts into
``build/views/ure_partition`` and ``build/views/ure_top``. The views are a stage
of each level's flow, redone only when the content of its inputs changes, and
the target runs the layout stages before it where needed. Every view is then
read back, and ``build/views/manifest.json`` lists each file with its size and
SHA-256, the commit (``git describe --always --dirty``) and the keys of the
final, abstract and views stages that it came from. Nothing under
``build/views`` is committed.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - Files
     - Contents
   * - GDS
     - ``LEVEL.gds``
     - The final layout with the kit's cells and SRAMs merged in, as the final
       stage writes it. The top's holds the partition's GDS in each of the four
       instances.
   * - LEF
     - ``LEVEL.lef``
     - Abstract with the outline, the signal pins with their antenna figures,
       the VDD and VSS pins, and obstructions over every layer in use. The
       top's leaves TopMetal2 open between its supply straps. Its pins are
       those of `Pins`_.
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - One cell a corner, each written in a session of its own from the
       functional constraints without the port driving cells, on that
       corner's SPEF (below). Each clock pin carries min and max clock tree
       path arcs, which give its insertion delay. The partition's files are
       those of its abstract stage, which the top's layout reads.
   * - Netlist
     - ``LEVEL.v``, ``LEVEL_fill.v``
     - The routed netlist with its scan chains, without and with the fill
       cells. Antenna diodes and tie cells are in both.
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - The final stage's extraction by the router's ``extract_parasitics``
       with the platform's rules (``IHP_rcx_patterns.rules``), which hold one
       nominal model, and the via resistances of the kit's technology LEF.
       That extraction is the typical view, and the slow and fast views carry
       its capacitance times 1.12 and 0.88, the spread that sign-off applies
       to these rules. Resistance is the same at every corner.
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Each mode's constraints from ``constraints/``, read on the final layout
       and written out with propagated clocks. The reference pins of the port
       budgets are resolved at the slow corner, so the files need no helper
       script.

The corners are slow (1.08 V, 125 °C), typical (1.20 V, 25 °C) and fast
(1.32 V, −40 °C cells with −55 °C SRAMs).

The views are read by the checks below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Views read
   * - Read-back of ``make views`` (``flow/check_views.py``)
     - Every view of both levels. The LEF is read in OpenROAD and each signal
       pin is held to the side that the level's flow settings give. Each
       Liberty is read in OpenSTA and must have clock tree path arcs on every
       clock pin. The netlist is linked at each corner with that corner's SPEF,
       in which every driver with a load must be annotated, and with the
       functional SDC. The netlist with fill is linked with the shift SDC. The
       GDS is opened in KLayout and must hold a layout for every cell that the
       level and its partitions place. ``make views-cases`` shows each of
       these steps failing on a bad or missing input.
   * - Sign-off of the top
     - The partition's LEF, Liberty at each corner and GDS.
   * - Sign-off of each level
     - None. It reads the level's final DEF and GDS and the SDC of
       ``constraints/``, and extracts its own parasitics.
   * - Flat timing (``check-flat-timing``)
     - None. It reads the netlists and parasitics that sign-off writes for both
       levels.

No sign-off check holds the partition's Liberty against the partition's own
layout, and the flat timing of both levels stands in for it. The top's LEF and
Liberty are read by the read-back alone. The Liberty views of both levels are
timed on the SPEF of their own corner, with the via resistances and the
capacitance spread that sign-off uses. The top's views also leave out the
path exceptions that name ``-through`` or ``-to`` points, which are the bounds
on its clock domain crossings, so a port arc whose path crosses between the
two clocks may be tighter than the constraints.
