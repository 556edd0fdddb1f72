# Mangrove-URE

Mangrove-URE is the upstream reassembly and protection-switching subsystem of a
16-port GPON OLT, in IHP SG13G2 at 155.52 MHz. Sixteen framer ports deliver GEM
fragments at one byte per cycle. Four hardened partitions (`ure_partition`)
delineate the GEM frames, correct their headers, keep each Port-ID's context in
SRAM and check the Ethernet CRC and R-TAG. The top (`ure_top`) runs IEEE 802.1CB
sequence recovery per protected pair, keeps the first copy of each frame, packs
the frames into 128-bit words for the packet buffer manager and holds the
AHB-Lite registers. The design has 28 SRAMs: four context memories in each
partition, eight history memories and a four-memory output FIFO in the top.

![Top level, final layout on trial routes](doc/images/ure_top.png)

The top's final layout above (partitions west, the top's logic and its SRAM
column east) is from the run `top_head_8544413` in `runs/runs.csv`.

**The design is not signed off.** No run has given SIGNOFF PASS at either
level. What is closed and what is open is listed below and in
`tb/pending`, the project's one pending list.

## Targets and results

STATUS_TABLE

## Closed and open

STATUS_LISTS

## Using the repository

The project needs the installed sign-off command `signoff` (it judges every
level), the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform
in `$FLOW_HOME`, KLayout, Python 3, and the synthesis, place-and-route,
simulation and equivalence tools that `tools/README.rst` lists with their
versions. Everything that names those tools is in `tools/`.

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run --only lock,design,bench` on both levels, takes both
levels through placement at full size (the partition on through routing to the
abstract that the top places), runs `signoff run --early` on each placed
level, holds both levels to the floorplan and scan targets, and shows that
each of the project's own checks fails on its bad input. Every miss is judged
against `tb/pending`: a listed miss is printed as pending with its figure, any
other fails CI, and so does a row under which nothing fails. A level whose
placement does not legalize passes only when its row (`ure_top_place`) is
listed; its early checks then read its synthesized netlist, and its floorplan
check reads the floorplan's DEF and names the items it could not judge. Where
the partition's own route is pending, the abstract that the top places comes
from a trial route, and the partition's layout gate judges that trial.

Other targets:

| Target | What it does |
|---|---|
| `make final-partition`, `make final-top` | one level from synthesis to GDS (stages `synth floorplan place cts grt route eco final`) |
| `make views-partition`, `make views-top` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make ci-layout` | both levels through detailed routing, judged against `tb/pending` |
| `make signoff` | every level rebuilt to GDS, the sign-off command on both, then the project's own checks |
| `make model` | the Murphi models of the recovery protocol (outside CI) |
| `make pictures` | the layout pictures in `doc/images/` |

Build results go to `build/`, which may be a link to a folder elsewhere. A stage
is redone when the content of its inputs changes.

## Documents

The specification is in `doc/` (reStructuredText): `doc/specification.rst`
(function, pipeline, floorplan, clocks, power, scan, resets, budgets),
`doc/interface.rst` (ports, descriptor, registers and what happens when
requests meet), `doc/recovery.rst` (the recovery protocol and its models),
`doc/integration.rst`, `doc/signoff.rst` and `doc/design_review.rst`. The
testbench is described in `tb/README.rst`, and each deciding run has a record
in `runs/`.
