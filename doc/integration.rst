Integration
===========

``ure_top`` is a hard macro of 4097.28 x 2230 um in IHP SG13G2 that holds the four
``ure_partition`` blocks. It takes the 16 upstream framer streams on its west
edge, delivers frames to the packet buffer manager on its east edge, and is
configured over AHB-Lite on its north edge. This chapter lists what the block
needs from the chip around it. The ports, registers and their timing as seen at
the pins are given in :doc:`interface`, and the function in
:doc:`specification`.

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
inside the block is at most 5.1 ns, and the framers and the packet buffer manager
must be built to that latency. The mean arrival at the block's registers is given
in its timing views and is the reference of the port budgets. ``clk_line`` enters
at the north edge over the top region and must be driven there by a clock buffer
of the chip's tree. Both clocks must run while a reset is asserted.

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
and are timed from the mean clock arrival at the block's registers. Each port's
pins lie on the west edge level with the partition that serves it, port 0 at the
north.

Packet buffer manager
---------------------

The east interface is a 128-bit valid and ready handshake with stream, byte
enables, start, end and abort. The outputs leave 3.2 ns of the period for the
packet buffer manager, and ``pbm_ready`` arrives with 3.2 ns outside the block.
The pins lie on the east edge at mid-height.

The packet buffer manager must accept interleaved streams and must drop each
frame that ends with ``pbm_abort``, whatever bytes it holds. Without contention a
payload byte reaches ``pbm_data`` at most 44 ``clk_line`` cycles after its
framer presented it, and cut-through holding can be sized to that. While
``pbm_ready`` stays low the output FIFO fills, and once it is full the frames that
cannot enter are cut and end with ``pbm_abort``. They are counted in
``FIFO_FULL_ABORTS``. With 8 ports' rate of 65-byte frames, the FIFO lasts about
420 cycles of ``pbm_ready`` low before frames are cut.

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
The chain lengths are given by the scan report of the build. The scan pins lie on
the south edge.

Power
-----

The block's supplies are VDD and VSS at 1.2 V on horizontal TopMetal2 straps,
which are its supply pins. Signals inside the block use Metal1 to TopMetal1, so
the chip can route over the block only on TopMetal2, between the straps and
keeping 5 um from any TopMetal2 line wider than 5 um that it runs beside for more
than 50 um. The block's static IR drop is budgeted at 2.9% of the supply, 1.0%
in a partition and 1.9% in the top, and the chip's drop at the straps adds to
it.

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
       top's leaves TopMetal2 open between its supply straps. Its pins lie on
       the edges that the pin table of :doc:`specification` gives.
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - One cell a corner, each written in a session of its own from the
       functional constraints without the port driving cells. Each clock pin
       carries min and max clock tree path arcs, which give its insertion
       delay. The partition's files are those of its abstract stage, which the
       top's layout reads.
   * - Netlist
     - ``LEVEL.v``, ``LEVEL_fill.v``
     - The routed netlist with its scan chains, without and with the fill
       cells. Antenna diodes and tie cells are in both.
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - The final stage's extraction by the router's ``extract_parasitics``
       with the platform's rules (``IHP_rcx_patterns.rules``), which hold one
       nominal model. That extraction is the typical view, and the slow and
       fast views carry its capacitance times 1.12 and 0.88, the spread that
       sign-off applies to these rules. Resistance is the same at every corner.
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
Liberty are read by the read-back alone. Note that the Liberty views of both
levels are timed on the nominal extraction at every corner, so the slow view is
more optimistic than sign-off's slow corner. The top's views also leave out the
path exceptions that name ``-through`` or ``-to`` points, which are the bounds
on its clock domain crossings, so a port arc whose path crosses between the
two clocks may be tighter than the constraints.
