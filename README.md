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

![Partition, final layout](doc/images/ure_partition.png)

The picture is the partition's final layout at 1768.80 x 535 um (its four
context SRAMs in the middle, the ingress logic west and the output east), from
run `partition_c416855` in `runs/packers_and_split.rst`.

**The design is not signed off.** The partition's sign-off run passes every
check but mutants. The top does not fit the die: at 1.610 mm² of synthesized
cells it needs 113.6% of its rows, so it has no layout at present. What is
closed and what is open is listed below and in `tb/pending`, the project's one
pending list.

## Targets and results

Figures name the run in `runs/runs.csv` or the sign-off run that made them.
The partition's sign-off figures come from a full `signoff run` on commit
c64880a (`runs/signoff_c64880a.rst`). Bench figures come from commit 1c2904c
and later, on which all twelve runs pass. The top's last final layout is of
commit 28e3138, whose RTL lost frames in the workload and backpressure runs;
its figures are kept for reference only.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Line clock, slow corner, setup | 6.43 ns, slack >= 0 | partition +0.283 ns (sign-off); top not laid out | signoff c64880a | partition met, top open |
| Hold, fast corner | slack >= 0 | partition +0.058 ns (sign-off) | signoff c64880a | partition met, top open |
| Line throughput | 16 bytes per cycle | 16.000 bytes per cycle, 4.000 per partition, no frame cut at the offset D of 70 cycles | bench, workload, commit 1c2904c | met |
| Latency, uncontended | at most 44 cycles | 42 cycles | bench, latency | met |
| Bench, every run | pass | 12 of 12 runs pass, also on the partition's netlists | signoff c64880a | met |
| Coverage | 90% of lines and branches | 97.0% and 96.6% (partition's sign-off, all its modules) | signoff c64880a | met at the partition |
| Mutants | 26 of 30, 14 of 20 | partition 23 of 30 and 15 of 20; top 19 of 30 and 10 of 20 | mutant check on commits ac5bedc and e8c9e17 | control met at the partition, the rest missed, listed |
| Insertion delay | at most 5.1 ns | 2.16 ns (flat, layouts of commit 28e3138) | runs/project_checks.rst | not measured on the present RTL |
| Skew over both levels | at most 0.7 ns | 0.644 ns (flat, layouts of commit 28e3138) | runs/project_checks.rst | not measured on the present RTL |
| Hold-buffer area | under 2% | partition 0.42% (1,802 of 426,146 um²) | partition_c416855 | partition met, top open |
| Die area and aspect | within 7 mm², near 1.4:1 | 6.991 mm², 1.406:1 | runs/project_checks.rst | met |
| Channels between partitions | at most 30 um | 25 um | floorplan check | met |
| Utilization | 62% per level | partition 79.8% once placed; top 113.6% at global placement | partition_c416855, top_c416855 | missed, listed |
| DRC, LVS, routing | clean | partition: 0 router violations, drc and lvs pass | signoff c64880a | partition met, top open |
| Static IR drop | 1.0% partition, 1.9% top | partition 0.114% | signoff c64880a | partition met, top open |
| Power, workload | reported | partition 49.94 mW (typical corner) | signoff c64880a | reported |
| Equivalence | last netlist equal to RTL | partition proven (sign-off and `make ci-equiv`); top proven on its floorplan's netlist | CI | partition met, top open |

## Closed and open

Closed:

- The specification, interface, recovery chapter, integration notes, sign-off
  chapter and design review table in `doc/`.
- The Murphi models of the recovery protocol (`make model`), which also check
  that the two legs of a stream are never both held, and the Python reference
  model with its replay case.
- The RTL of both levels at full size, with `INGRESS_DEPTH` 12.
- The self-checking top-level bench: all 12 runs pass in both simulators, with
  the workload at the specification's offset D.
- The partition's layout from synthesis to GDS, with scan, clock tree,
  routing, ECO, fill and hand-off views; its sign-off run passes every check
  except mutants.
- The project's own checks (flat timing, layout targets, TopMetal2 spacing,
  four-state reset simulation, scan shift, equivalence), each seen to fail on a
  bad input.

Open (each is a row of `tb/pending`, the project's one pending list):

- The top does not fit the die. It synthesizes to 1.610 mm² (four engines of
  0.153 mm², packers with two queued words 0.608 mm²) against 0.64 mm², and
  global placement stops at 113.6% of its rows. It needs to lose about 0.4 mm²
  at synthesis to be laid out at 95%, and far more to reach 62%. Until then
  the top has no layout, so its timing, sign-off, flat timing, clock figures
  and equivalence on a final netlist are not measured.
- Utilization: the partition sits at 79.8% of its rows, sized so that it
  routes, against the specification's 62%.
- Mutants: the bench catches 23 of 30 of the partition's drawn mutants (26
  needed) and 15 of 20 in its control logic (14 needed), and 19 of 30 and 10
  of 20 of the top's. The partition's survivors change logic that its ports
  cannot show (`tb/README.rst`); the top's have not all been analysed.
- RTL freeze is not declared; coverage joins CI at freeze.

## Using the repository

The project needs the installed sign-off command `signoff` (it judges every
level), the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform
in `$FLOW_HOME`, KLayout, Python 3, and the synthesis, place-and-route,
simulation and equivalence tools that `tools/README.rst` lists with their
versions. Everything that names those tools is in `tools/`.

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants` on both levels, takes
both levels at full size as far as their runs go (the partition through
routing, ECO and fill to the abstract that the top places, with its layout
gate on router markers, unrouted nets and slack; the top through placement and,
once it places, to its final layout and the same gate), runs `signoff run
--early` on each placed level, holds both levels to the floorplan and scan
targets, proves the last netlist of each level's run equal to its RTL, and
shows that each of the project's own checks fails on its bad input. Every miss
is judged against `tb/pending`: a listed miss is printed as pending with its
figure, any other fails CI, and so does a row under which nothing fails. A
level whose placement does not legalize passes only when its row
(`ure_top_place`) is listed; its early checks then read its synthesized
netlist, and its floorplan check reads the floorplan's DEF and names the items
it could not judge. Where the partition's own route is pending, the abstract
that the top places comes from a trial route, and the partition's layout gate
judges that trial.

Other targets:

| Target | What it does |
|---|---|
| `make final-partition`, `make final-top` | one level from synthesis to GDS (stages `synth floorplan place cts grt route eco final`) |
| `make views-partition`, `make views-top` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make ci-layout` | both levels through detailed routing, judged against `tb/pending` |
| `make ci-equiv` | the last netlist of each level's CI flow proven equal to its RTL |
| `make die-split` | the partition's width from both levels' synthesis reports, written to `flow/die_split.mk` |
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
