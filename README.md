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

The picture is the top's final layout at 4097.28 x 2230 um: the four partitions
in a column on the west edge, drawn by their abstracts, the top's logic east of
them and its twelve SRAMs against the east edge. `doc/images/ure_top_placement.png`
shows its placement with the wires hidden, and `doc/images/ure_partition*.png`
the partition. All four come from `make pictures`, the top's on the layouts
of commit 4c16ea0 and the partition's on those of the flow of commit d526bb8,
which are the same.

**The design is not signed off.** Release 1.0 is commit 2561a6c
(`runs/release_1.0.rst`). The figures below come from one `make signoff` from
a clean checkout of commit 0219191 (`runs/signoff_0219191.rst`), on the
layouts of commit 4c16ea0. The partition gives SIGNOFF PASS. The top gives
SIGNOFF OPEN, with its die-area goal open and listed and every other check
passed. Its logic does not fit the specification's 7 mm² die at 62%, so the
top is laid out on a die of 4097.28 x 2230 um (9.137 mm², 1.837:1) at 71.9%.
Three reorganizations of the top were estimated against the die's budget, and
the best would need about 8.94 mm² (specification, Budget for the 7 mm² die).
The misses that stand are rows of `tb/pending`, the project's one pending
list. Since release 1.0 the packers keep a stream's frames in order when a cut
moves a frame's source (`source_move` passes), the flow extracts with the
kit's via resistances and writes each view from its own corner, flat timing
meets every target, the top's global route ends without overflow, and the top
is synthesized at high effort, which takes its cell count under the limit. The RTL freeze is declared in the
specification (Floorplan, Outline at RTL freeze), and each later RTL change
names its reason in its commit.

## Targets and results

Figures come from `make signoff` from a clean checkout of commit 0219191
(`runs/signoff_0219191.rst`): the sign-off command's full run of each level,
the flat timing check on the folders of those runs, and the project's own
checks. The layouts are those of commit 4c16ea0; the partition's layout has
not changed since the flow of commit f45f736.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Line clock, slow corner, setup | 6.43 ns, slack >= 0 | partition +0.145 ns, top +0.114 ns (sign-off); flat +0.090 ns | sign-off runs, flat timing | met |
| Hold, fast corner | slack >= 0 | partition +0.105 ns, top +0.125 ns (sign-off); flat +0.003 ns, on the top's `pbm_data` outputs | sign-off runs, flat timing | met, thin |
| Hold, partition to top | slack >= 0 | +0.326 ns over 632 endpoints (flat, fast corner) | flat timing | met |
| Line throughput | 16 bytes per cycle | 16 bytes per cycle, 4 per partition, also at the offset D | top bench, workload | met |
| Latency, uncontended | at most 44 cycles | 42 cycles | top bench, latency | met |
| Bench, every run | pass | top 12 of 12 in 25.7 s, partition 10 of 10; workload with seeds 2 to 8 and `source_move` pass | sign-off runs; bench runs check | met |
| Coverage | 90% of lines and branches | partition 98.7% and 98.2%, top 96.7% and 93.9% | sign-off runs | met |
| Mutants | 26 of 30, 14 of 20 | partition 28 and 18; top 27 and 14 | sign-off runs | met |
| Insertion delay | at most 5.1 ns | 2.484 ns (flat, slow corner) | flat timing | met |
| Skew over both levels | at most 0.7 ns | 0.607 ns (flat, slow corner) | flat timing | met |
| SRAM clock lead | 0.3 to 0.4 ns (plan) | top 0.302 to 0.416 ns, partitions 0.432 to 0.433 ns | `doc/clock_figures.rst` (flat timing) | recorded; 23 of 32 pins over |
| Hold-buffer area | under 2% | partition 1.44%, top 1.87% | layout check | met |
| Die area and aspect | within 7 mm², near 1.4:1 | 9.137 mm² (4097.28 x 2230 um), 1.837:1 | layout check | missed, listed |
| Utilization | 62% per level | partition 64.8%, top 71.9% | layout check | top missed, listed |
| Top cells | at most 90,000 | 85,750, buffers and ties aside | top sign-off run | met |
| Channels between partitions | at most 30 um | 25 um | layout check | met |
| Global-route overflow | none | none at either level | flow of commit 4c16ea0 | met |
| TopMetal2 spacing | 5 um beside lines wider than 5 um | no place under 5 um | project check | met |
| DRC, LVS, routing | clean | 0 router violations, drc and lvs pass at both levels | sign-off runs | met |
| Static IR drop | 1.0% partition, 1.9% top | partition 0.060%, top 0.088% | sign-off runs | met |
| Power, workload | reported | partition 48.13 mW, top 334.6 mW with its partitions (typical corner) | sign-off runs | reported |
| Equivalence | last netlist equal to RTL | both levels (sign-off's equiv and rtl, and the project's check) | sign-off runs, project checks | met |
| Scan shift | every chain | 4 chains in the partition, 24 in the top, no mismatch | project checks | met |
| Reset | no unknown control output | RTL and netlists | project checks | met |

## Closed and open

Closed:

- The specification, interface, recovery chapter, integration notes with the
  hand-off tables, sign-off chapter and design review in `doc/`.
- The Murphi models of the recovery protocol (`make model`), and the Python
  reference model with its replay case.
- The RTL of both levels at full size. The partition's `frag_ready` is a
  valid/ready handshake with words held behind it, a frame that a leg starts
  after a fault of both legs is delivered (the engine's two-leg closing round),
  and a stream's frames stay in order when a cut moves a frame's source to the
  other leg (commit 27c9d53).
- The self-checking top-level bench of twelve runs within sign-off's 40 s, with
  the workload at the specification's offset D, and the partition's own bench
  of ten runs, which is the partition's sign-off bench. The top bench's workload
  run with seeds 2 to 8 and its `source_move` run are a project check.
- Both levels from synthesis to GDS, with scan, clock trees, routing, ECO, fill
  and hand-off views, every stage timed with the kit's SRAM views, extraction
  with the kit's via resistances and each corner's capacitance, and global
  routes without overflow. The partition is signed off, and `make signoff`
  from a clean checkout reproduces both levels' layouts and verdicts.
- The top's cell count, 85,750 against 90,000, with the top synthesized at
  high effort (`runs/top_synth_effort.rst`).
- Flat timing across both levels, with setup, hold, insertion delay and skew
  within their limits, and the clock figures in `doc/clock_figures.rst`.
- The project's own checks (flat timing, layout targets, TopMetal2 spacing,
  four-state reset simulation, equivalence, scan shift, extra bench runs), each
  seen to fail on a bad input.

Open (misses of checks are rows of `tb/pending`):

- Die area, aspect and the top's utilization (the top's one open sign-off
  item, its die-area goal): the top synthesizes to 1.594 mm² against the
  0.40 mm² that a 7 mm² die holds at 62%. Three reorganized tops were written,
  estimated unit by unit and reviewed, and none was built:
  `doc/top_architecture.rst` (about 1.39 mm²), `doc/top_engine_state.rst`
  (about 1.33 mm², the best, a die of about 8.94 mm²) and
  `doc/top_shared_engine.rst` (about 1.38 mm², more with its review's fixes).
  In each, the four engines alone take more than the budget, since every word
  of both legs passes an engine's update stage in its cycle. The top is laid
  out on 4097.28 x 2230 um at 71.9%. The partition meets 62% within 3 points
  (64.8%) and its die-area goal.
- Mutants 21, 28 and 30 of the top's draw survive, and six in control logic;
  the bars are met, and the survivors are analysed in `tb/README.rst`.
- A packer's wait does not count an abort that the other packer keeps for a
  cut frame of which no word is left there (specification, Open points). No
  run reaches that case.
- Thin margins: the least flat hold slack is +0.003 ns, on the `pbm_data`
  outputs, whose budget outside is 0.0 ns; the top's hold buffers are 1.87% of
  its cell area against the 2% limit; the flat skew is 0.093 ns under its
  limit.
- The SRAM clock leads are 0.432 ns in the partitions and up to 0.416 ns in the
  top, against the plan's 0.3 to 0.4 ns (23 of 32 pins over).
- `signoff run --release` of the top, which cannot pass while its die-area
  goal is open, was not run on commit 0219191. The partition's release run
  on that commit gives SIGNOFF PASS.

## Using the repository

The project needs the installed sign-off command `signoff` (it judges every
level), the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform
in `$FLOW_HOME`, OpenROAD for the pictures, KLayout, Verilator, Python 3, and
the synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` lists with their versions and steps. Everything that names
those tools is in `tools/`.

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels,
takes both levels at full size through detailed routing, ECO and fill (the
partition to the abstract that the top places, the top to its final layout),
each with a layout gate on router markers, unrouted nets and slack, runs
`signoff run --early` on each placed level, holds both levels to the floorplan
and scan targets, proves the last netlist of each level's run equal to its RTL,
and shows that each of the project's own checks, and each step of the hand-off
views, fails on its bad input. Every miss is judged against `tb/pending`: a
listed miss is printed as pending with its figure, any other fails CI, and so
does a row under which nothing fails.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | every level rebuilt to GDS, the sign-off command on both, then the project's own checks |
| `make final-partition`, `make final-top` | one level from synthesis to GDS (stages `synth floorplan place cts grt route eco final`) |
| `make views` | hand-off views of both levels in `build/views/` (GDS, LEF, Liberty and SPEF per corner, netlist with and without fill, SDC per mode) with a manifest |
| `make clock-figures RUN=... COMMIT=...` | the flat timing check's clock figures in `doc/clock_figures.rst` |
| `make ci-layout` | both levels through detailed routing, judged against `tb/pending` |
| `make ci-equiv` | the last netlist of each level's CI flow proven equal to its RTL |
| `make die-split` | the partition's width from both levels' synthesis reports, written to `flow/die_split.mk` |
| `make model` | the Murphi models of the recovery protocol (outside CI) |
| `make pictures` | the layout pictures in `doc/images/` |

Build results go to `build/`, which may be a link to a folder elsewhere. A stage
is redone when the content of its inputs changes.

## Documents

The specification is in `doc/` (reStructuredText): `doc/specification.rst`
(function, pipeline, floorplan, clocks, power, scan, resets, budgets),
`doc/interface.rst` (ports, descriptor, registers and what happens when
requests meet), `doc/recovery.rst` (the recovery protocol and its models),
`doc/top_architecture.rst`, `doc/top_engine_state.rst` and
`doc/top_shared_engine.rst` (three reorganized tops, not built),
`doc/integration.rst` (outline, pins, budgets, clock figures, exceptions and
hand-off views), `doc/signoff.rst` and `doc/design_review.rst`. The testbench is
described in `tb/README.rst`, and each deciding run has a record in `runs/`.
