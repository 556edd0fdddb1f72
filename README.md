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
column east) is from the run on commit 28e3138 in `runs/top_die_split.rst`.

**The design is not signed off.** No run has given SIGNOFF PASS at either
level. What is closed and what is open is listed below and in
`tb/pending`, the project's one pending list.

## Targets and results

Figures name the run in `runs/runs.csv` or the sign-off run that made them.
Sign-off figures of the partition come from a full `signoff run` on commit
1c86da4 (`runs/signoff_1c86da4.rst`). The top's last final layout is of
commit 28e3138 (run `top_split_28e3138` in `runs/top_die_split.rst`).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Line clock, slow corner, setup | 6.43 ns, slack >= 0 | partition +0.353 ns (sign-off); top -0.80 ns (flow, final on trial routes) | signoff 1c86da4; top_split_28e3138 | partition met, top open |
| Hold, fast corner | slack >= 0 | partition +0.095 ns (sign-off); top +0.09 ns (flow) | as above | met where measured |
| Placed timing within 5% of the period | WNS >= -0.32 ns | partition +0.21 ns; top -0.176 ns at placement | CI placement of each level | met |
| Line throughput | 16 bytes per cycle | 16.000 bytes per cycle (workload run still fails on FIFO-full cuts at offset D) | bench, workload | open |
| Latency, uncontended | at most 44 cycles | 42 cycles | bench, latency | met |
| Insertion delay | at most 5.1 ns | 2.16 ns (flat, both levels) | runs/project_checks.rst | met on the 28e3138 layouts |
| Skew over both levels | at most 0.7 ns | 0.644 ns (flat) | runs/project_checks.rst | met on the 28e3138 layouts |
| Hold-buffer area | under 2% | 0.80% partition, 0.25% top | runs/project_checks.rst | met |
| Die area and aspect | within 7 mm², near 1.4:1 | 6.991 mm², 1.406:1 | runs/project_checks.rst | met |
| Channels between partitions | at most 30 um | 25 um | runs/project_checks.rst | met |
| Utilization | 62% per level | 92.5% partition (sign-off), 93.3% top (flow) | signoff 1c86da4; top_split_28e3138 | missed, listed |
| TopMetal2 spacing | 5 um rule | 0 violations | runs/project_checks.rst | met on the 28e3138 top |
| DRC, LVS, routing | clean | partition: 0 router markers, drc and lvs pass | signoff 1c86da4 | partition met, top not run |
| Static IR drop | 1.0% partition, 1.9% top | not measured: the workload run fails, so sign-off has no activity | signoff 1c86da4 | open |
| Equivalence | last netlist equal to RTL | partition proven; top proven against the RTL of its layout (cbc45fc) | runs/project_checks.rst | partition met, top open |

## Closed and open

Closed:

- The specification, interface, recovery chapter, integration notes, sign-off
  chapter and design review table in `doc/`.
- The Murphi models of the recovery protocol (`make model`) and the Python
  reference model with its replay case.
- The RTL of both levels at full size, with `INGRESS_DEPTH` 12 (the largest
  depth at which the partition fits its outline, `runs/partition_sizing.rst`).
- The self-checking top-level bench: 9 of its 12 runs pass.
- The layout flow of both levels from synthesis to GDS, with scan stitched by
  location, clock trees, routing, ECO, fill, merged GDS and hand-off views; the
  partition passes sign-off's layout, timing, DRC and LVS checks.
- The project's own checks (flat timing, layout targets, TopMetal2 spacing,
  four-state reset simulation, scan shift, equivalence), each seen to fail on a
  bad input.

Open (each is a row of `tb/pending`, the project's one pending list):

- Bench runs workload, backpressure and recovery (packers too small for frame
  ends on many ports at once, lost waiting aborts in long `pbm_ready` stalls,
  an older copy dropped while a newer frame is open). Until the bench passes,
  coverage, mutants, gate-level simulation, power and IR drop are not judged.
- Utilization: both levels sit near 93% of their rows against the
  specification's 62%, because the top's logic (engines 0.17 mm² each, packers
  and side FIFO) is far over its budget; the die is shared between the levels
  by `make die-split`.
- The top: at the present RTL its global routes overflow and it has not been
  routed again; its last final layout (commit 28e3138) misses setup by 0.80 ns.
- The partition's global routes overflow by 3 tracks at its present width, so
  CI builds its abstract from a trial route.
- RTL freeze is not declared.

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
| `make ci-equiv` | the last netlist of each level's CI flow proven equal to its RTL |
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
