Functional ECO of the top
=========================

A fix of the top's RTL after release can be brought into the released
layout without a new place and route. The patch is synthesized with the
release's settings, the endpoints whose logic it changes are found register
by register, and only those cones are rebuilt in the routed database. The
partitions, SRAMs, ports, outline, power grid and the clock tree's cells stay
where the release put them.

The scripts and patches below apply to release 1.1 at commit 1c2e31c, where
they were run for the frame order at a source move. The RTL now holds that
change (:doc:`specification`, Top), and the scripts are kept outside the build
and CI.

Patch and build
---------------

The fix is a unified diff against ``rtl/`` in ``eco/rtl.patch``, as ``patch
-p1`` takes it. It is applied to a copy of ``rtl/`` under
``build/ure_top_eco/patch``, never to ``rtl/`` itself, so that the release
still builds from the repository as it stands. An absent or empty patch
leaves the copy unchanged. ``ECO_PATCH`` on make's command line names another
patch, and ``ECO_BUILD`` another folder. Settings named ``ECO_*`` are not
hashed into the level's stages, so the release's stages find their inputs
unchanged whatever patch is named.

.. list-table::
   :header-rows: 1

   * - Target of ``make -f flow/eco.mk LEVEL=ure_top``
     - What it does
   * - ``eco-logic``
     - the stages below into ``build/ure_top_eco``, on the release's final
       layout in ``build/ure_top``
   * - ``eco-logic-compare``
     - the ECO layout against the release (``compare.txt``)
   * - ``eco-logic-cases``
     - the cone comparison on an empty patch and on ``eco/cases/toy.patch``,
       which must find nothing for the first and, for the second, a new
       register in each of the 16 packers and changed cones in the packers
       alone
   * - ``eco-runs-release``, ``eco-runs``
     - the bench patched by ``eco/tb.patch``, on the release's RTL and on the
       patched RTL

Each stage is keyed by ``flow/stage.py`` on its command and inputs, as the
level stages are.

.. list-table::
   :header-rows: 1

   * - Stage
     - Folder
     - Output
   * - patch
     - ``patch/``
     - the patched copy of ``rtl/``
   * - synthesis
     - ``synth/``
     - the patched top, synthesized by the level's own synthesis stage
       (same script, effort, SDC and libraries)
   * - cones
     - ``cones/``
     - ``cones.json`` and ``cones.txt``: changed, new and removed endpoints
       and registers
   * - plan
     - ``plan/``
     - ``plan.tcl``, the edits as lists, and ``plan.json``, their figures
   * - final
     - ``final/``
     - what the final stage writes (``final.odb``, ``final.def``,
       ``final.v`` without fill, ``final.spef``, ``final.sdc``, the reports,
       ``metrics.tcl``) and the merged ``final.gds``; ``cells.txt`` lists
       each cell added, removed, resized or moved

Cone comparison
---------------

``flow/eco_cones.py`` reads the released and the patched synthesized netlist
with the Liberty views of the cells, SRAMs and partition. Its endpoints are
the data, enable and reset pins of registers and clock gates, the input pins
of SRAMs and partitions, and the output ports. Registers keep their names
from the RTL through synthesis and layout, so endpoints are matched by the
register's name without the cell suffix that synthesis adds (``$_DFF_P_``).
Gate and net names are not used.

Each endpoint's cone is traced back to registers, ports, macro pins and
constants, and judged in three steps:

#. A structural signature, a hash of each cell's type and the signatures of
   its inputs. Equal signatures mean the same cone.
#. Random simulation of 2048 patterns, in which every leaf takes values
   seeded by its name. Different values mean a changed cone.
#. The cones left, alike in simulation but built differently, go into one
   miter with an output for each endpoint. Yosys maps it to an AIG and ABC
   sweeps it (``ifraig``, then ``fraig`` with 100,000 conflicts). Outputs
   left constant are proved equal, and the others count as changed.

The synthesis is repeatable: the unpatched copy gave a netlist identical to
the release's. It is not local, since a small patch moves the result
elsewhere (the packer case gave 958 more cells in all), so the third step
carries most of the work. ``runs/top_eco_cases.rst`` records the
packer case from patch to GDS, and a case that removes registers
(``eco/cases/remove.patch``).

Edits of the layout
-------------------

``flow/eco_plan.py`` reads both syntheses, the release's final netlist and
DEF, and the comparison, and writes the edits:

- Changed endpoints that the layout feeds from one net through buffers and
  inverters alone (the repair trees) keep that tree. The tree is taken from
  the highest net whose buffers and inverters reach changed endpoints and
  nothing else, where every endpoint takes the same net of the patched
  netlist, counted through its buffers and inverters, at the same parity.
  The new cone's output then drives that root in place of its old driver,
  through an added inverter where the parity is odd, and the endpoints'
  pins stay as they are. Where the layout already carries the root's new
  function, the pins of the tree's first level move to that net instead.
  No net of a kept tree is taken for a net of a new cone, since it carries
  the new function from then on. Other changed endpoints are rewired pin by
  pin.
- Each net of a new cone that a net of the layout already carries is taken
  from the layout. Candidates are found by simulation and proved in one
  miter as above, so repair buffers and resized gates of the layout serve
  as they are. Of a net and the copies that buffers make of it, the copy
  whose driver lies nearest the endpoint is used. The rest of the cone is
  copied from the patched netlist, cells named ``eco_`` and the synthesis
  name, at the sizes that synthesis chose.
- New cells start at the mean place of what they connect to (the drivers of
  layout nets, the endpoints they feed and each other), found in 30 rounds.
- New registers keep their synthesis names. Each takes the leaf clock net of
  the nearest register of its module instance that the release clocks from
  the same root, so that the tree's cells stay as they are, and that
  register's reset net where it carries the same reset. New registers are
  plain flops and join no scan chain.
- A register that the patch removes leaves its scan chain closed: the loads
  of its output move to the net at its scan input.
- A cell of an old cone goes only if every load of its output goes too, or
  is an endpoint that is rewired, or is on a tree whose root is driven anew.

``flow/eco_logic.tcl`` then runs on the release's ``final.odb``:

#. Fill out and ``global_route -start_incremental``.
#. The edits, with every net whose pins change noted.
#. New cells put where the plan places them, every other cell locked, and
   ``detailed_placement``.
#. ``odb::dbWire_destroy`` on every noted net, ``global_route
   -end_incremental`` and ``detailed_route``.
#. Setup and hold repair on extracted wires as in the release's ECO stage,
   with the same margins and the shift paths last. Every cell and net is
   held (``setDoNotTouch``) but the new cells, the noted nets and their
   drivers, and the clock nets stay held, so the repairs reach the touched
   paths alone. Cells stay locked but for those drivers.
#. Fill, ``global_connect``, the route checks and the final stage's
   outputs, with ``cells.txt``. The GDS is merged by ``flow/gds_merge.py``.

Each leaf of the line clock's tree drives 8 pins at most, the library's
fanout limit. A new register takes a leaf with room where one of its
module's registers or a sibling leaf of the same branch has one, then the
nearest leaf of the same tree with room, and only where none has room the
nearest of the fullest leaves, which then breaks the limit by one. The
stage's ``electrical.rpt`` lists such leaves.

The repair of step 5 does not buffer or size the new cells' own nets before
it repairs timing, so a new cell at the size that synthesis chose can drive
a net far longer than synthesis assumed. On the ECO of the framing cases
this left setup 13.64 ns short (``runs/eco_framing.rst``).

Checks
------

The ECO netlist was proved equal to the patched RTL by the project's own
route (``tools/equiv.py``): the patched RTL against its synthesis, then that
synthesis against the ECO netlist register by register, then the clock and
reset controls. No make target runs that check now.
``flow/eco_compare.py`` reads both final DEFs and fails if the outline,
rows, ports and pin shapes, SRAMs and partitions, clock tree cells or power
grid differ. It counts cells added, removed, resized and moved, and nets
rerouted, fill aside.

The sign-off command's own ``[frozen]`` check serves too
(``signoff/ure_top_eco.toml``), with the release's ``final.def`` as its
start. Its ``placement`` item counts each removed cell as a change, and its
``clock_tree`` item each new register, so both must be listed under
``except``, which that configuration does not do yet.
