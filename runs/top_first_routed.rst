The top's first routed layout on the present RTL
================================================

The RTL of commit c88b47f synthesizes the top to 1.610 mm² of cells
(91,754 cells, 18,693 flops). In the 3135 x 2230 um die that the specification's
7 mm² allows, placement stopped at 113.6% of the top's rows
(``top_c416855``). Cutting 0.5 mm² out of the RTL could not be done in one
step, so the top was laid out on a wider die, to carry it through the clock
tree, routing, GDS, sign-off, flat timing and equivalence and to learn what
else it needs. The partitions keep their 1768.80 x 535 um outline. Every run
below used 8 threads or 4; the figures of the adopted settings were the same
at both counts.

Die width
---------

The die was widened with the partitions and the SRAM column kept where they
were, so the extra width went to the top's logic between them.

.. list-table::
   :header-rows: 1

   * - Die width (um)
     - Utilization after the tree
     - Overflow (tracks)
     - Setup at global route (ns)
   * - 3520
     - 90.6%
     - 2,028
     - not read
   * - 3720
     - 86.2%
     - 397
     - -1.96

At 3720 um the congestion report put every overflowing edge at the
channels between SRAM pairs (x 2,800 to 3,700 um). Those channels are
closed on the east by the die's edge, so their cells route out to the west
only. The placer had filled them like the open rows, and the detours of the
engines' read data through them set the worst paths: an ``a221oi_1`` of
the output word's mux took 3.59 ns.

SRAM column at half density
---------------------------

``flow/place.tcl`` now puts a partial placement blockage over the SRAM
column during global placement (``SRAM_COLUMN_DENSITY``), and takes it away
afterwards. At 3720 um:

.. list-table::
   :header-rows: 1

   * - Column density
     - Other change
     - Overflow (tracks)
     - Setup at global route (ns)
   * - none
     -
     - 397
     - -1.96
   * - 40%
     -
     - 32
     - -0.69
   * - 50%
     -
     - 7
     - -0.32
   * - 50%
     - second round of repair
     - 18
     - -0.07
   * - 55%
     - second round of repair
     - 66
     - -0.37
   * - 50%
     - second round, halo 15 um on pin edges
     - 19
     - -0.59
   * - 50%
     - second round, Metal2 adjustment 0.3
     - 13
     - -0.18
   * - 50%, die 3620 um
     - second round of repair
     - 37
     - -0.63
   * - 50%, die 3520 um
     -
     - 55
     - -0.24

At 40% the read-data registers moved away from the SRAMs and their paths
failed instead. With one round of repair the worst path (-0.32 ns) ran
through a ``nor2b_1`` that the full route after the repair had detoured, so
``flow/global_route.tcl`` now repairs again after that route
(``GRT_REPAIR_ROUNDS = 2`` at the top). The 18 tracks left were at the pin
edges of the SRAMs, as vertical congestion. The small changes tried against
them moved the overflow between 13 and 66 tracks without a trend, so
detailed routing was let start from up to 20 tracks at the top
(``ROUTE_OVERFLOW``). The router ended with no marker, no wiring fault and
no open net.

ECO and the SRAMs' Liberty
--------------------------

The ECO took setup from -0.006 to +0.02 ns in the flow's view, well short of
its 0.2 ns margin. Sign-off's run on that layout failed one endpoint at the
slow corner::

    FAIL  slack  47 of 48 items passed
      fail setup/func/slow_1p08V_125C: -0.035001 ns (at least 0),
      u_engine_2.u_history_1.u_macro/A_DOUT[48] to u_engine_2.read_data[112]$_DFF_P_/D

The SRAM's output drives an ``sg13g2_buf_1`` that carries 84 fF to the
register. The platform's Liberty of the 1P SRAM limits each output to
6.4e-14 pF, where the kit's own has 0.064 pF, so all 512 outputs stood over
their limit and the repairs never sized the buffers behind them. Sizing that
buffer by hand gave +0.26 ns (``sg13g2_buf_2``) and +0.35 ns
(``sg13g2_buf_4``). The top's ECO now reads the kit's SRAM views
(``ECO_KIT_SRAM_VIEWS``):

.. list-table::
   :header-rows: 1

   * - ECO with
     - Setup (ns)
     - Hold (ns)
     - Pins at or over a limit
   * - the platform's SRAM Liberty
     - +0.02
     - +0.14
     - 514
   * - the kit's SRAM Liberty
     - +0.20
     - +0.14
     - 2

Reading the kit's views in every stage was tried first. The repairs at
placement then chose otherwise, the partition's global routes overflowed by
8 tracks and the top's by 145 (by 241 at 3820 um, by 24 at a column density
of 45%), so the earlier stages keep the platform's views.

Result
------

Layout of the flow at commit 04755b8 (run ``top_04755b8`` in
``runs/runs.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 3720 x 2230 um, 8.296 mm², 1.668:1
   * - Cells of the top
     - 2.098 mm², 70.8% of the rows less SRAMs and halos
   * - Hold buffers
     - 3,030 cells, 1.06% of cell area
   * - Router markers, open nets
     - 0, 0
   * - Setup, hold after the ECO (flow)
     - +0.20 ns, +0.14 ns
   * - Flop arrivals, slow corner
     - mean 1.977 ns, -0.080 to +0.118 ns about it
   * - SRAM clock lead, slow corner
     - 0.319 to 0.435 ns
   * - Partition clock pins, slow corner
     - 0.684 to 0.708 ns
   * - Scan shift, final netlist
     - 24 chains, 29,279 bits, no mismatch
   * - Equivalence, final netlist to RTL
     - proven

Three history SRAMs of engines 0 and 1 lead the flops by 0.435 ns, against
the 0.3 to 0.4 ns that the specification plans. The die area and aspect and
both levels' utilization miss the specification and stay listed. The
sign-off runs on this layout are recorded in ``runs/signoff_af92b68.rst``.
