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

![Top, final layout](doc/images/ure_top.png)

The picture is the top's final layout at 3720 x 2230 um: the four partitions
in a column on the west edge, drawn by their abstracts, the top's logic east
of them and its twelve SRAMs against the east edge. It comes from run
`top_04755b8` in `runs/top_first_routed.rst`.

**The design is not signed off.** Both levels are laid out to GDS. The
partition's sign-off run passes every check but mutants. The top's fails its
mutants and its die-area goal, and its rtl check cannot run, a fault of the
sign-off command that is listed with the project's equivalence check in its
place (see `runs/signoff_af92b68.rst`). The top's logic does not fit the
specification's 7 mm² die, so it is laid out on a die of 3720 x 2230 um (8.30
mm², 1.67:1), and both levels' utilization is over the specification's 62%. What
is closed and what is open is listed below and in `tb/pending`, the project's
one pending list.

## Targets and results

Figures name the run in `runs/runs.csv` or the sign-off run that made them.
Layout, sign-off, flat timing and the project's checks come from commit
af92b68, whose RTL is that of commit c88b47f and whose bench is that of commit
2476d60 (`runs/signoff_af92b68.rst`). Bench figures come from commit 1c2904c
and later, on which all twelve runs pass.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Line clock, slow corner, setup | 6.43 ns, slack >= 0 | partition +0.283 ns, top +0.161 ns (sign-off); flat +0.160 ns | signoff af92b68 | met |
| Hold, fast corner | slack >= 0 | partition +0.058 ns, top +0.080 ns (sign-off); flat +0.058 ns | signoff af92b68 | met |
| Hold, partition to top | slack >= 0 | +0.115 ns over 632 endpoints (flat, fast corner) | signoff af92b68 | met |
| Line throughput | 16 bytes per cycle | 16.000 bytes per cycle, 4.000 per partition, no frame cut at the offset D of 70 cycles | bench, workload, commit 1c2904c | met |
| Latency, uncontended | at most 44 cycles | 42 cycles | bench, latency | met |
| Bench, every run | pass | 12 of 12 runs pass, also on both levels' netlists | signoff af92b68 | met |
| Coverage | 90% of lines and branches | partition 98.6% and 98.5%, top 95.7% and 94.1% | signoff af92b68 | met |
| Mutants | 26 of 30, 14 of 20 | partition 24 of 30 and 15 of 20; top 23 of 30 and 13 of 20 | mutant check on commit 89844ab | control met at the partition, the rest missed, listed |
| Insertion delay | at most 5.1 ns | 2.363 ns (flat, slow corner) | signoff af92b68 | met |
| Skew over both levels | at most 0.7 ns | 0.647 ns (flat, slow corner) | signoff af92b68 | met |
| Hold-buffer area | under 2% | partition 0.44%, top 1.06% | signoff af92b68 | met |
| Die area and aspect | within 7 mm², near 1.4:1 | 8.296 mm², 1.668:1 | top_04755b8 | missed, listed |
| Channels between partitions | at most 30 um | 25 um | layout check | met |
| Utilization | 62% per level | partition 83.3%, top 70.8% (cells over rows less SRAMs and halos, final layouts) | top_04755b8 | missed, listed |
| TopMetal2 spacing | 5 um beside lines wider than 5 um | no place under 5 um | signoff af92b68 | met |
| DRC, LVS, routing | clean | 0 router markers and 0 open nets at both levels; drc and lvs pass at both | signoff af92b68 | met |
| Static IR drop | 1.0% partition, 1.9% top | partition 0.114%, top 0.103% | signoff af92b68 | met |
| Power, workload | reported | partition 49.94 mW, top 340.5 mW (typical corner, as each run reports it) | signoff af92b68 | reported |
| Equivalence | last netlist equal to RTL | both levels' final netlists proven (sign-off and `make ci-equiv`) | signoff af92b68 | met |
| Scan shift | every chain | 24 chains of the top's final netlist, 29,279 bits, no mismatch | `make scan-shift-top` | met |

## Closed and open

Closed:

- The specification, interface, recovery chapter, integration notes, sign-off
  chapter and design review table in `doc/`.
- The Murphi models of the recovery protocol (`make model`), which also check
  that the two legs of a stream are never both held, and the Python reference
  model with its replay case.
- The RTL of both levels at full size, with `INGRESS_DEPTH` 12.
- The self-checking top-level bench: all 12 runs pass in both simulators, with
  the workload at the specification's offset D; coverage over 90% at both
  levels, which CI now runs.
- Both levels from synthesis to GDS, with scan, clock trees, routing, ECO,
  fill and hand-off views. The partition's sign-off run passes every check
  except mutants; the top's passes timing, electrical, crossings, routing,
  drc, lvs, IR drop, equivalence, gate-level simulation and coverage.
- Flat timing across both levels in both modes at the slow and fast corners,
  with insertion delay and skew within their limits.
- The project's own checks (flat timing, layout targets, TopMetal2 spacing,
  four-state reset simulation, scan shift, equivalence), each seen to fail on a
  bad input.

Open (the misses of checks are rows of `tb/pending`, the project's one pending
list):

- Die area and aspect: the top synthesizes to 1.610 mm² (four engines of
  0.153 mm², packers with two queued words 0.608 mm²) against its budget of
  0.64 mm², and did not place in the 3135 x 2230 um die (113.6% of its rows).
  It is laid out on 3720 x 2230 um. The top must lose about 0.5 mm² of cells
  to be laid out within 7 mm².
- Utilization: 83.3% in the partition and 70.8% in the top against 62%.
- Mutants: the bench catches 24 of 30 of the partition's drawn mutants (26
  needed) and 15 of 20 in its control logic (14 needed), and 23 of 30 and 13
  of 20 of the top's. Every survivor is analysed in `tb/README.rst`; most are
  equivalent at the ports.
- Two stimuli tried while writing the bench's mutant checks lost frames on
  the present RTL: a fault on all four ports of partition 0 in one cycle
  followed by new-stream frames, and both legs of every pair alternating two
  streams in 8-byte GEM frames (38 frames lost, all listed ones in
  partition 1). Neither loss has been traced, and the specification's limits
  do not cover it (`tb/README.rst`, Mutants).
- The top's rtl check cannot run: the sign-off command's RTL reader leaves
  each engine's `cut_stream_queue` (eight entries written on their own gated
  clocks) as an unmapped memory cell. It is listed with a reason that starts
  with `tool:`, and the project's equivalence check (`make check-equiv-top`)
  stands in for it.
- RTL freeze is not declared: its outline at 62% utilization needs the top's
  area cut, which is an RTL change.
- The top's detailed routing starts from 18 tracks of global-route overflow at
  the SRAMs' pin edges, and the partition's uses a trial route in CI only
  where its own run stops; see `runs/top_first_routed.rst`.
- Three history SRAMs lead the mean flop arrival by 0.435 ns, against the
  planned 0.3 to 0.4 ns.

## Using the repository

The project needs the installed sign-off command `signoff` (it judges every
level), the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform
in `$FLOW_HOME`, KLayout, Python 3, and the synthesis, place-and-route,
simulation and equivalence tools that `tools/README.rst` lists with their
versions. Everything that names those tools is in `tools/`.

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels,
takes both levels at full size through detailed routing, ECO and fill (the
partition to the abstract that the top places, the top to its final layout),
each with a layout gate on router markers, unrouted nets and slack, runs
`signoff run --early` on each placed level, holds both levels to the floorplan
and scan targets, proves the last netlist of each level's run equal to its RTL,
and shows that each of the project's own checks fails on its bad input. Every
miss is judged against `tb/pending`: a listed miss is printed as pending with
its figure, any other fails CI, and so does a row under which nothing fails. A
level whose placement does not legalize passes only when its row
(`ure_top_place`) is listed; its early checks then read its synthesized netlist,
and its floorplan check reads the floorplan's DEF and names the items it could
not judge. Where the partition's own route is pending, the abstract that the top
places comes from a trial route, and the partition's layout gate judges that
trial.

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
