Sign-off
========

The design is signed off when one run of ``make signoff`` from a clean checkout
gives SIGNOFF PASS at both levels and every check below passes. The target
rebuilds the partition to GDS with its abstract, then the top to GDS, runs the
sign-off command on ``signoff/ure_partition.toml`` and then on
``signoff/ure_top.toml``, and then the project's own checks in ``checks/``. A
failing step does not stop the later ones, and the target fails if any step
fails. The tools behind each step are listed in ``tools/README.rst``.

Project checks
--------------

The own checks cover the specification's targets that the sign-off command
does not measure. Their limits stand once, in ``checks/targets.toml``. Each
check exits 1 when a target is missed and 2 when an input is missing or can't
be read, so a check that can't run never passes.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Target
     - Script
     - Held
   * - ``check-flat-timing``
     - ``checks/flat_timing.py``, ``checks/flat_timing.tcl``
     - Setup and hold of both levels, hold on every partition-to-top path,
       insertion delay at most 5.1 ns and skew at most 0.7 ns over every flop
       and SRAM clock pin, clock-path slew where the constraints limit it
   * - ``check-layout``
     - ``checks/layout_targets.py``
     - Utilization of each level, hold-buffer area under 2% of cell area, die
       area at most 7 mm², aspect near 1.4:1, channels between partitions at
       most 30 um. Each target is judged against ``tb/pending`` under its own
       key (``layout_utilization_LEVEL``, ``layout_hold_buffer_area_LEVEL``,
       ``layout_die_area_ure_top``, ``layout_aspect_ure_top``,
       ``layout_channel_N_ure_top``), so a listed miss hides no other. A
       layout that cannot be read fails under ``layout_input_LEVEL`` even
       where a row names that key
   * - ``check-topmetal2``
     - ``checks/topmetal2_spacing.py``
     - 5 um between TopMetal2 lines where one is wider than 5 um and they run
       side by side for over 50 um
   * - ``check-reset-x``, ``check-reset-x-netlist``
     - ``checks/reset_x_tb.sv``, ``checks/sim_files.py``
     - No control output unknown after reset, in the RTL and in the
       synthesized netlists
   * - ``check-equiv-partition``, ``check-equiv-top``
     - ``tools/equiv.py``
     - The last netlist of the flow equal to the RTL, through a synthesis of
       the same RTL
   * - ``check-bench-runs``
     - ``tb/run.sh``, ``flow/bench_runs.py``
     - The top bench's workload run with seeds 2 to 8, its source_move run
       and the directed runs (testbench notes, Runs), beyond sign-off's list
       of twelve runs. Each run is judged against ``tb/pending`` under
       ``run_NAME``. CI runs the directed runs alone (``make ci-runs``)
   * - ``scan-shift-partition``, ``scan-shift-top``
     - ``flow/scan_shift.py``
     - A pattern shifted through every scan chain of each level's final
       netlist, the top's through the partitions' netlists, with no bit lost
       or changed. ``scan-shift-cases`` shows it failing on a chain broken at
       one flop

Flat timing
-----------

Flat timing reads the netlists and parasitics that the sign-off command wrote
for each level (``build/signoff/LEVEL/layout/final.v`` and
``parasitics/CORNER.spef``). The top's netlist is linked through the
partition's, and the partition's parasitics are read once under each of the
four instances. Each mode (func, shift) is timed at the slow and the fast
corner, one corner in each session, with the top's constraints of that mode and
propagated clocks. Note that the timer reads parasitics under an instance only
where the instance name holds no brackets or dots, so the script renames such
instances to ``u_partition_0`` to ``u_partition_3`` in its copies of the
netlist and parasitics.

Every loaded driver must have parasitics. Insertion delay is the late rising
arrival at each register and SRAM clock pin, counted from the clock port, so
the port's driving cell is included. Skew is the spread of that arrival over
all sinks of one clock across both levels. Clock gates are not sinks. Hold on
the partition-to-top paths is reported apart from hold over the whole design,
from every partition register to every top register. Where a constraint file
of either level sets ``set_max_transition -clock_path``, the tightest such limit
is held at every pin that carries a clock. The present constraints set none, so
the worst clock-path slew is printed and not judged.

``make clock-figures RUN=... COMMIT=...`` writes ``doc/clock_figures.rst`` from
the check's folders with ``checks/clock_figures.py``. In each mode and corner it
gives the least and greatest insertion delay to the flops and to the SRAM clock
pins of each tree (the top's and each partition's), the skew, the lead of each
SRAM clock pin on its tree's mean flop arrival against the 0.3 to 0.4 ns of the
specification (Clocks), and the worst partition-to-top hold slack. SRAM clock
pins are taken from sign-off's netlists where they are present, and otherwise
by the instance name ``u_macro`` of the SRAM wrappers. The script exits 1 on a
missing folder or file, an unparsed line, a mode and corner without an SRAM
clock pin, or a skew that differs from the check's own.

Layout targets
--------------

Utilization is standard-cell area over the core less the SRAM footprints with
their halos (10 um on the pin edge and 5 um elsewhere, from the level's flow
settings). The core is the extent of the rows, which in the top is the region
east of the partition column. Fill and decap cells are not counted. The target
is 62% within 3 points. The area budget lets the clock tree and repair add 15%
to the synthesized cells, and the kit adds 15 to 20%, which moves the final
figure by up to 3 points either way. Hold buffers are the cells that the repair
names ``holdN`` and every delay cell (``sg13g2_dlygate*``), over all standard
cells. Channels are the gaps between neighbouring partitions in the column.

TopMetal2 spacing is measured on the top's merged GDS, drawn shapes and fill
together. Parts wider than 5 um are found by shrinking and growing by 2.5 um,
which drops a line of exactly 5 um. A projection check then finds edges under
5 um apart that face each other for more than 50 um, and keeps those where
either edge belongs to a wide part. Power straps and rings are checked like any
other line. The places found are written to ``build/checks/topmetal2/markers.gds``.

Reset simulation
----------------

The testbench holds both resets for 16 ``clk_line`` cycles, the longer of the
two minimum lengths, with every input at an idle value (AHB idle,
``pbm_ready`` high, ``scan_en`` and ``test_mode`` low). It then releases them
and samples the control outputs on every falling clock edge for 400 line
cycles, which covers the 256-cycle SRAM sweep. The outputs are ``pbm_valid``,
``pbm_start``, ``pbm_end``, ``pbm_abort`` and ``pbm_byte_enable`` on the line
clock, ``ahb_hreadyout``, ``ahb_hresp`` and ``irq`` on the fabric clock, and
``frag_valid`` at the pins of each partition instance. Any unknown bit is an
error. The RTL runs with the kit's SRAM models and a clock gate model written
into the build folder. The netlist run takes both levels' synthesized netlists
with the kit's cell and SRAM models, timing blocks left out.

Equivalence
-----------

Each level's last netlist is the final stage's netlist, or else one written
from the last stage that has a database, down to the floorplan. The check
synthesizes the level's RTL again into its own folder with the flow's
synthesis script and proves the netlist in three steps that share that
synthesized netlist:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Step
     - Claim
   * - RTL to synthesis
     - After the level's resets, the synthesized netlist behaves as the RTL
       at every output and every black-box pin, whatever state the registers
       without a reset power up in. The inner stages of the same synthesis
       guide the search.
   * - Synthesis to netlist
     - Every register of the layout's netlist has the next state of its
       namesake in the synthesized netlist, from any state, and every output
       and black-box pin agrees.
   * - Clock and reset controls
     - The same, on a copy of the layout's netlist with the scan data inputs
       tied low, and no clock, clear or preset of the layout's netlist can
       pulse where the synthesized netlist's cannot.

The second step can pair registers by name because synthesis keeps every
register of the text with its polarity, and layout keeps instance names through
scan replacement and stitching. Every step holds ``scan_en`` at 0 and takes the
scan outputs off. SRAMs and, at the top, the partitions are black boxes
compared at their pins.

Some hazards are not judged. With two clocks at the top, glitches and crossings
between them are not judged in the first step, and both resets are applied at
once without clock edges. The stitched chains join flops of the line clock to
flops behind clock gates, a crossing that the synthesized netlist lacks even
though ``scan_en`` holds it shut, so the second step judges clock and reset
trees for their logic only and the third judges them with the scan data inputs
tied low. Where the RTL gives x, as in a read past the end of an array in the
partition's header parser and skid FIFO, the netlist may give any value.

Only a proof passes. No answer within the time budget of 600 s for each step
fails. ``RTL_FILES_<level>`` on make's command line proves the netlist against
other RTL, such as that of the commit a layout was built from.
``make ci-equiv`` runs both levels on the last netlists of the CI flow.

Bad inputs
----------

``make check-cases`` runs every check on inputs in ``tests/cases/`` that it
must refuse, and fails if a check passes any of them. CI runs it.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Check
     - Input
     - Seen
   * - Flat timing
     - A top flop clocked through 20 kOhm and 3 pF, fed by the four partitions
     - Insertion delay, skew, partition-to-top hold and clock slew fail
   * - Flat timing
     - No sign-off folders
     - Exit 2
   * - Clock figures
     - SRAM clock pins 0.28 to 0.45 ns ahead of their tree's mean flop arrival
     - The same tables from the netlists and by name, three lead figures marked at
       the slow corner
   * - Clock figures
     - A missing folder or arrivals file, an arrival line cut short, a mode and
       corner without SRAM pins or without ``clk_fabric``, results without the
       partition-to-top hold or with another skew, a netlist with an SRAM that
       has no arrival
     - Exit 1 with the message of each
   * - Layout targets
     - A die of 4000 x 2000 um with 40 um channels and three of five cells hold buffers
     - Die area, aspect, channels, hold-buffer area and utilization fail
   * - Layout targets
     - A DEF cut inside its components
     - Exit 2
   * - TopMetal2 spacing
     - Wide lines 3 um apart over 100 um and 80 um, beside pairs that keep the rule
     - Exactly two places fail
   * - TopMetal2 spacing
     - A GDS cut in half
     - Exit 2
   * - Reset simulation
     - A top whose ``pbm_valid`` register has no reset
     - ``pbm_valid`` unknown at every sample
   * - Equivalence
     - A counter netlist with an xor for the xnor of its top bit
     - Not equivalent, exit 1
   * - Equivalence
     - The same counter netlist through a synthesis of its RTL, then that
       synthesis itself
     - RTL to synthesis proven, synthesis to netlist not equivalent, exit 1;
       the synthesis itself passes
   * - Equivalence
     - A counter netlist whose clock passes two xors with ``enable`` that
       cancel
     - Equal in function, refused by the clock and reset controls, exit 1
