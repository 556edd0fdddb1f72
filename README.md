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

The picture is the top's final layout at 3658.56 x 2608.20 um: the four
partitions in a column on the west edge, drawn by their abstracts, the top's
logic east of them and its twelve SRAMs against the east edge.
`doc/images/ure_top_placement.png` shows its placement with the wires hidden,
and `doc/images/ure_partition*.png` the partition. All four come from
`make pictures` on the layouts of release 1.6.

**The partition is signed off. The top has one complete sign-off run in this release, and its verdict is SIGNOFF FAIL: the mutant check of its control logic fails (13 of 20 caught against 14), and its cell count and die area are open.** Release 1.6 is recorded in `runs/release_1.6.rst`. Its RTL is that of commit 548d45f, from whose files both levels were laid out, and the top's sign-off run was made on that build at commit 692e88d, whose later changes touch only the directed runs of the bench, the pending list, records and documents. The partition's run was made at commit fe312aa, whose partition files are the same. The partition's RTL and flow have not changed since release 1.2, and its layout built again from them is the same as before. Its run of the sign-off command gives SIGNOFF PASS (29 passed, its record written). The top's complete run (`-j 8`, with `--record`, nothing else running beside its DRC) ended after 2 h 16 min with 27 checks passed, among them DRC, LVS, antenna, routing, equivalence, the slack check (setup +0.167 ns, hold +0.077 ns), gatesim, coverage and static IR drop, mutants failed on the control draw, and size (117,460 cells against 90,000) and goals (die area) open, all listed. The top's utilization at the final layout (76.0%)
and at placement (74.8%) are listed misses of the project's layout and
floorplan checks. The top's logic does not fit the specification's 7 mm² die
at 62%: it synthesizes to about 2.03 mm² of cells against the 0.40 mm² that
such a die holds, and the best of three reorganizations estimated in release
1.4 would still need about 8.94 mm² (specification, Budget for the 7 mm² die).
The die is therefore the outline that gave the top of release 1.1 62% at
1.4:1, 3658.56 x 2608.20 um (9.542 mm², 1.403:1). The misses that stand are
rows of `tb/pending`, the project's one pending list. Releases 1.0 to 1.5 are
recorded in `runs/release_1.0.rst` to `runs/release_1.5.rst`. The RTL freeze
is declared in the specification (Floorplan, Outline at RTL freeze), and each
later RTL change names its reason in its commit. The last clean-clone `.ci/run` with an empty `HOME` that was run here passed on commit 11d5c7f of release 1.5, in 72 minutes; it was not run again on this release before landing.

The ECO scripts of release 1.1 (`eco/`, `flow/eco.mk`,
`signoff/ure_top_eco.toml`) are not built or run in CI, since the layouts of
later releases take their change in the RTL. They run at commit 1c2e31c,
where `doc/eco.rst` and `runs/eco_framing.rst` describe them.

## Targets and results

Figures come from release 1.6 (`runs/release_1.6.rst`): the sign-off command's
run of each level on the build of the files of commit 548d45f (made at commit
692e88d), and the project's own checks on the same build.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Line clock, slow corner, setup | 6.43 ns, slack >= 0 | partition +0.272 ns, top +0.167 ns (sign-off's slack check); flat +0.167 ns | sign-off runs, flat timing | met |
| Hold, fast corner | slack >= 0 | partition +0.089 ns, top +0.077 ns (sign-off's slack check); flat +0.077 ns (scan input of a packer word in the top) | sign-off runs, flat timing | met |
| Hold margin, top outputs | 0.1 ns (plan) | +0.221 ns (flat, fast corner) | flat timing | met |
| Hold margin, partition to top and top to partition | 0.1 ns (plan) | +0.226 ns and +0.187 ns (flat, fast corner) | flat timing | met |
| Line throughput | 16 bytes per cycle | 16 bytes per cycle, 4 per partition, also at the offset D | top bench, workload | met |
| Latency, uncontended | at most 44 cycles | 42 cycles | top bench, latency | met |
| Bench, every run | pass | top 12 of 12 (55 s, sign-off's bench check), partition 10 of 10; the workload with seeds 2 to 8, `source_move`, 41 of the 43 directed top runs and the partition's header_cut pass | sign-off runs; bench runs | top directed runs missed, listed |
| Coverage | 90% of lines and branches | partition 98.7% and 98.2%, top 93.4% and 90.2% | sign-off runs | met |
| Mutants | 26 of 30, 14 of 20 | partition 28 and 17; top 26 of 30 and 13 of 20 (control draw missed) | sign-off runs | top control missed, listed |
| Insertion delay | at most 5.1 ns | 2.503 ns (flat, slow corner) | flat timing | met |
| Skew over both levels | at most 0.7 ns | 0.508 ns (flat, slow corner) | flat timing | met |
| Clock transition | at most 0.25 ns (constraints) | 0.248 ns (flat, slow corner) | flat timing, sign-off | met |
| SRAM clock lead | 0.25 to 0.45 ns (plan) | release 1.5: top 0.266 to 0.400 ns, partitions 0.346 to 0.357 ns; not measured again | `doc/clock_figures.rst` (flat timing of release 1.5) | not measured |
| Hold-buffer area | under 2% | partition 1.01%, top 0.76% | layout check | met |
| Die area | within 7 mm² | 9.542 mm² (3658.56 x 2608.20 um) | layout check, top sign-off | missed, listed |
| Aspect | near 1.4:1 | 1.403:1 | layout check | met |
| Utilization | 62% per level | partition 64.0%, top 76.0% at the final layout (74.8% at placement) | layout check, floorplan check | top missed, listed |
| Top cells | at most 90,000 | 117,460, buffers and ties aside | top sign-off (size) | missed, listed |
| Channels between partitions | at most 30 um | 25 um | layout check | met |
| Global-route overflow | none | none at either level | flows of commit 548d45f | met |
| TopMetal2 spacing | 5 um beside lines wider than 5 um | no place under 5 um | project check | met |
| DRC, LVS, routing | clean | 0 router violations at both levels; the partition passes DRC, LVS, antenna and routing; the top passes DRC, LVS, antenna and routing | sign-off runs | met |
| Static IR drop | 1.0% partition, 1.9% top | partition 0.084%, top 0.12% (VDD; 0.09% VSS) | sign-off runs | met |
| Power, workload | reported | partition 46.96 mW, top 346.46 mW (typical corner, the partitions counted at their own 46.96 mW) | sign-off runs | reported |
| Equivalence | last netlist equal to RTL | both levels (sign-off's equiv); the project's own check was not run on this release | sign-off runs | met |
| Scan shift | every chain | 24 chains in the top (longest 3,199 flops), no mismatch; the partition's 4 chains in release 1.5, whose netlist is unchanged | project checks | met |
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
  a stream's frames stay in order when a cut moves a frame's source to the
  other leg, and every fault found by verification of the earlier releases
  has a directed run that passes (testbench notes, Results of the directed
  runs), as far as the open items below say. Release 1.6 mends the lost end
  of a frame at a full packer, the take-overs back and forth under faults on
  both legs, a joined copy's fault word that seeded the source's CRC, a second
  fault of a leg within its closing round, and kept marks lost to later jumps
  (`runs/release_1.6.rst`), and the heads run checks `ROGUE` exactly.
- The self-checking top-level bench of twelve runs (over sign-off's 40 s, see below), with
  the workload at the specification's offset D, and the partition's own bench
  of ten runs, which is the partition's sign-off bench. The top bench's workload
  run with seeds 2 to 8, its `source_move` run and the directed runs of both
  benches are a project check, and CI runs the directed runs.
- Both levels from synthesis to GDS, with scan, clock trees, routing, ECO, fill
  and hand-off views, every stage timed with the kit's SRAM views, extraction
  with the kit's via resistances and each corner's capacitance. `make signoff`
  from a clean checkout reproduces both levels' layouts and verdicts.
- The partition, signed off in release 1.6 (SIGNOFF PASS, 29 passed, its
  record written), with the figures of release 1.2, whose record and release
  runs also gave SIGNOFF PASS.
- The outline at 1.4:1, with both levels at 62% within 3 points at the
  floorplan of release 1.1 (the top's utilization is open, below), chosen from two
  candidates placed and globally routed (`runs/outline_study.rst`), with
  `clk_line` entering on the east edge.
- Hold margins at the chip interface: 0.1 ns planned on the top's outputs and
  between the levels, aimed at by the flow's repair and reported by flat
  timing for each class of path (specification, Hold margins).
- Clock transitions limited to 0.25 ns at both levels and in both modes.
- Flat timing across both levels, with setup, hold, insertion delay, skew and
  clock slew within their limits (release 1.6), and the clock figures of
  release 1.5 in `doc/clock_figures.rst`.
- The project's own checks (flat timing, layout targets with each target
  under its own key, TopMetal2 spacing, four-state reset simulation,
  equivalence, scan shift, extra bench runs), each seen to fail on a bad
  input.

Open (misses of checks are rows of `tb/pending`):

- The top's verdict: SIGNOFF FAIL in the complete run of this release (27 passed; failed: mutants; open: size, goals). Its record is in `runs/signoff.csv`.
- The mutant check of the top's control logic: 13 of 20 caught against 14
  (65% against 70%), on the draw that the RTL of commit 548d45f gives. The
  survivors are 92, 94, 100, 101, 105, 107 and 108 (`runs/release_1.6.rst`).
  94 and 107 are in this release's mends (the restarted round's visit count
  and the leg whose cut came last), and the twelve sign-off runs have no case
  of a second fault of a leg within its round or of cuts on both legs of a
  pair. Better tests for them were not written in this release.
- Die area, the top's open sign-off goal and a miss of the layout and
  floorplan checks: 9.542 mm² against 7 mm². The top synthesizes to about
  2.03 mm² of cells against the 0.40 mm² that a 7 mm² die holds at 62%.
  Three reorganized tops were written, estimated unit by unit and reviewed,
  and none was built: `doc/top_architecture.rst` (about 1.39 mm²),
  `doc/top_engine_state.rst` (about 1.33 mm², the best) and
  `doc/top_shared_engine.rst` (about 1.38 mm², more with its review's fixes).
  In each, the four engines alone take more than the budget, since every word
  of both legs passes an engine's update stage in its cycle.
- The top's synthesized cell count, 117,460 against sign-off's 90,000
  (buffers and ties aside). The mends of releases 1.2 to 1.6 add registers
  with their compares, lists and selects, the CRC unit of release 1.5 takes
  about 1,000 cells more for its parallel steps, and synthesis, timing driven
  with a few hundredths of a nanosecond to spare on the engines' update paths,
  maps the top for delay. On release 1.2's RTL, synthesis at a clock of 6.9 or
  7.4 ns still gave about 94,700 and 94,000.
- The top's utilization, 76.0% at the final layout (layout check) and 74.8%
  at placement (floorplan check, at most 71.3%), against 62% within 3 points:
  the outline was fixed at RTL freeze for release 1.1's logic, and the mends
  of releases 1.2 to 1.6 add their registers with their logic.
- Faults of the recovery engine that release 1.6 leaves (`runs/release_1.6.rst`,
  What is not mended), each a failing directed run listed in `tb/pending`:
  a joined copy that runs ahead of the source when the source is cut
  (typec_joined_ahead, 30 of 128 lost), and typec_fragment_fault's 6 losses
  of 1,920, five of which were not analysed and one of which comes from a
  closing request taken into a round that closes both legs.
- What the mends leave by design (specification, Limits, recovery chapter,
  Limits, and Cases left open): a cut of a Type-C source still ends the frame
  with an abort where the joined copy's words all start past the delivered
  count during the cut, or where a held join's fragment ends before the
  source's fault word; with cuts on both legs, a whole copy whose cut came
  first takes the frame back only with its frame-end word; a pair keeps the
  marks of at most nine open jumps on entries with holes; a closing request
  of either leg while both legs close is taken into the running round; after
  a second fault of a leg, an entry ahead of the walker that a fragment start
  closed between the faults is closed only at the leg's next frame start.
  Unproven: two more cuts of a pair in the cycles before a cut reaches the
  engine's queue, a cut ring that fills while all eight waiting cuts lack a
  history line, a next frame decided while an owed abort's report is still in
  the ring, the three history lines of a pair under fragment starts closer
  than 4 cycles, and a fault after a GEM header on a port disabled in
  mid-fragment. The Murphi models do not include the rules of releases 1.3
  to 1.6 for faults and jumps and were not run again.
- Project checks not run on this release's build: the project's equivalence checks of both levels (sign-off's equivalence check passed on both) and the partition's scan shift, whose netlist has not changed. The SRAM
  clock figures in `doc/clock_figures.rst` are those of release 1.5. The
  clean-clone CI run was not repeated before landing.
- Thin margins: the flat clock transition of `clk_line` is 0.248 ns against
  0.25 ns, and the least flat hold slack +0.077 ns.
- The twelve sign-off runs of the top take 55 s together in the sign-off run,
  over the 40 s that sign-off's bench guidance gives; sign-off notes it and
  does not fail it.
- The release bars (`signoff run --release`) were not run on the top, which
  cannot pass them with open items.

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
views, fails on its bad input. It also runs the directed runs of both benches
(`make ci-runs`), each judged under its own key. Every miss is judged against
`tb/pending`: a listed miss is printed as pending with its figure, any other
fails CI, and so does a row under which nothing fails.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | every level rebuilt to GDS, the sign-off command on both, then the project's own checks |
| `make final-partition`, `make final-top` | one level from synthesis to GDS (stages `synth floorplan place cts grt route eco final`) |
| `make views` | hand-off views of both levels in `build/views/` (GDS, LEF, Liberty and SPEF per corner, netlist with and without fill, SDC per mode) with a manifest |
| `make clock-figures RUN=... COMMIT=...` | the flat timing check's clock figures in `doc/clock_figures.rst` |
| `make ci-layout` | both levels through detailed routing, judged against `tb/pending` |
| `make ci-equiv` | the last netlist of each level's CI flow proven equal to its RTL |
| `make die-split` | both levels' outlines from their synthesis reports, written to `flow/die_split.mk` |
| `make -f flow/level.mk LEVEL=ure_top outline-figures` | boundary net lengths, placement and congestion pictures of the top at global route |
| `make model` | the Murphi models of the recovery protocol (outside CI) |
| `make pictures` | the layout pictures in `doc/images/` |
| `make ci-runs` | the directed runs of both benches, each judged against `tb/pending` |
| `make directed-runs-release` | the directed runs on the RTL of release 1.4 (commit 19be2d4), or of another release with `RELEASE_COMMIT=`, as a record |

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
hand-off views), `doc/eco.rst` (the functional ECO scripts of release 1.1),
`doc/signoff.rst` and `doc/design_review.rst`. The testbench is
described in `tb/README.rst`, and each deciding run has a record in `runs/`.
