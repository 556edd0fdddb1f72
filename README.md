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
`make pictures` on the layouts of release 1.2.

**The partition is signed off and the top is not.** Release 1.2 is recorded in
`runs/release_1.2.rst`. Its figures come from one `make signoff` on commit
2c8efdf, in a clone whose build folder held only stages of the same inputs
(stages are keyed on their inputs' content). The partition gives SIGNOFF PASS,
also in its release run.
The top's run had not ended when these figures were written: 23 of its
checks had passed (slack, LVS, routing, antennas, IR drop, bench, coverage
and the rest), its
size check was open on the listed cell count, and its DRC, rtl, gate-level
simulation and mutant checks were still running. The CI run of the same
commit found the top's mutant bar open (25 of 30 against 26). The top is not
signed off: its die-area goal, cell count and mutant bar are listed misses.
The top's logic does not fit the specification's 7 mm² die at
62%: it synthesizes to 1.677 mm² against the 0.40 mm² that such a die
holds, and the best of three reorganizations estimated would still need about
8.94 mm² (specification, Budget for the 7 mm² die). The die is therefore the
outline that gives the top 62% at 1.4:1, 3658.56 x 2608.20 um (9.542 mm²,
1.403:1). The misses that stand are rows of `tb/pending`, the project's one
pending list. Releases 1.0 and 1.1 are recorded in `runs/release_1.0.rst` and
`runs/release_1.1.rst`. The RTL freeze is declared in the specification
(Floorplan, Outline at RTL freeze), and each later RTL change names its reason
in its commit. The clean-clone `.ci/run` with an empty `HOME` passed on commit
2c8efdf in 2,712 s.

Release 1.2 repairs function faults of both levels that verification of
release 1.1's RTL found: a GEM frame cut after its header, the window move, the
AHB slave at a fabric reset, a fault just after a frame's end, cut deciding
words, R-TAG jumps, the recovery timeout and the age limit, legs made inactive
by a register write, held heads, short untagged frames and the Type-B switch
count. It also takes in the frame order at a source move, which release 1.1
had as a functional ECO patch. Each fault has a directed bench run that fails on
release 1.1's RTL (testbench notes, Results of the directed runs). Cuts and heads
under overload are not repaired and stay open (specification, Cases left
open), with their directed runs as listed misses. The ECO scripts of release
1.1 (`eco/`, `flow/eco.mk`, `signoff/ure_top_eco.toml`) are no longer built or
run in CI. They run at commit 1c2e31c, where `doc/eco.rst` and
`runs/eco_framing.rst` describe them.

## Targets and results

Figures come from release 1.2 (`runs/release_1.2.rst`): `make signoff` on
commit 2c8efdf, that is the sign-off command's full run of each level, and the
flat timing check and the project's own checks, run on layouts equal to that
run's and on its sign-off netlists and parasitics. The commits after 2c8efdf
change documents, records, pictures and the reasons in `tb/pending`, and no
file that the build or sign-off reads.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Line clock, slow corner, setup | 6.43 ns, slack >= 0 | partition +0.272 ns, top +0.224 ns (sign-off); flat +0.223 ns | sign-off runs, flat timing | met |
| Hold, fast corner | slack >= 0 | partition +0.089 ns, top +0.106 ns (sign-off, shift paths); flat +0.089 ns | sign-off runs, flat timing | met |
| Hold margin, top outputs | 0.1 ns (plan) | +0.341 ns (flat, fast corner) | flat timing | met |
| Hold margin, partition to top and top to partition | 0.1 ns (plan) | +0.278 ns and +0.180 ns (flat, fast corner) | flat timing | met |
| Line throughput | 16 bytes per cycle | 16 bytes per cycle, 4 per partition, also at the offset D | top bench, workload | met |
| Latency, uncontended | at most 44 cycles | 42 cycles | top bench, latency | met |
| Bench, every run | pass | top 12 of 12, partition 10 of 10; workload with seeds 2 to 8 and `source_move` pass; directed runs: 14 of 20 top runs and the partition's header_cut pass, and third_cut, lost_abort, cut_after_header and the three overload runs fail, listed | sign-off runs; bench runs check | met but the listed directed runs |
| Coverage | 90% of lines and branches | partition 98.7% and 98.2%, top 96.8% and 93.4% (CI run) | sign-off runs, CI | met |
| Mutants | 26 of 30, 14 of 20 | partition 28 and 17; top 25 and 14 (CI run) | sign-off runs, CI | top missed, listed |
| Insertion delay | at most 5.1 ns | 2.716 ns (flat, slow corner) | flat timing | met |
| Skew over both levels | at most 0.7 ns | 0.533 ns (flat, slow corner) | flat timing | met |
| Clock transition | at most 0.25 ns (constraints) | 0.248 ns (flat, slow corner) | flat timing, sign-off | met, thin |
| SRAM clock lead | 0.25 to 0.45 ns (plan) | top 0.305 to 0.400 ns, partitions 0.346 to 0.357 ns | `doc/clock_figures.rst` (flat timing) | met |
| Hold-buffer area | under 2% | partition 1.01%, top 0.99% | layout check | met |
| Die area | within 7 mm² | 9.542 mm² (3658.56 x 2608.20 um) | layout check, top sign-off | missed, listed |
| Aspect | near 1.4:1 | 1.403:1 | layout check | met |
| Utilization | 62% per level | partition 64.0%, top 64.2% | layout check | met |
| Top cells | at most 90,000 | about 94,550, buffers and ties aside (counted from the synthesized netlist; the sign-off run's own count was not in) | synthesis, top sign-off run | missed, listed |
| Channels between partitions | at most 30 um | 25 um | layout check | met |
| Global-route overflow | none | none at either level | flow of commit 2c8efdf | met |
| TopMetal2 spacing | 5 um beside lines wider than 5 um | no place under 5 um | project check | met |
| DRC, LVS, routing | clean | 0 router violations at both levels; LVS, routing and antennas pass at both levels; DRC passes in the partition and had not ended in the top | sign-off runs | partition met, top DRC not in |
| Static IR drop | 1.0% partition, 1.9% top | partition 0.084%, top 0.10% | sign-off runs | met |
| Power, workload | reported | partition 46.96 mW, top not read from its run (typical corner) | sign-off runs | reported |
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
  a stream's frames stay in order when a cut moves a frame's source to the
  other leg, and the faults that release 1.2 repairs are mended
  (`runs/release_1.2.rst`).
- The self-checking top-level bench of twelve runs within sign-off's 40 s, with
  the workload at the specification's offset D, and the partition's own bench
  of ten runs, which is the partition's sign-off bench. The top bench's workload
  run with seeds 2 to 8, its `source_move` run and the directed runs of both
  benches are a project check, and CI runs the directed runs.
- Both levels from synthesis to GDS, with scan, clock trees, routing, ECO, fill
  and hand-off views, every stage timed with the kit's SRAM views, extraction
  with the kit's via resistances and each corner's capacitance, and global
  routes without overflow. `make signoff` from a clean checkout reproduces both
  levels' layouts and verdicts.
- The partition, signed off in `make signoff` of release 1.2 and in its
  release run after a record run (SIGNOFF PASS in both).
- The outline at 1.4:1 with both levels at 62% within 3 points, chosen from two
  candidates placed and globally routed (`runs/outline_study.rst`), with
  `clk_line` entering on the east edge.
- Hold margins at the chip interface: 0.1 ns planned on the top's outputs and
  between the levels, aimed at by the flow's repair and reported by flat
  timing for each class of path (specification, Hold margins).
- Clock transitions limited to 0.25 ns at both levels and in both modes.
- Flat timing across both levels, with setup, hold, insertion delay, skew and
  clock slew within their limits, and the clock figures in
  `doc/clock_figures.rst`.
- The project's own checks (flat timing, layout targets with each target
  under its own key, TopMetal2 spacing, four-state reset simulation,
  equivalence, scan shift, extra bench runs), each seen to fail on a bad
  input.

Open (misses of checks are rows of `tb/pending`):

- Die area, the top's one open sign-off item (its die-area goal) and a miss of
  the layout and floorplan checks: 9.542 mm² against 7 mm². The top
  synthesizes to 1.613 mm² against the 0.40 mm² that a 7 mm² die holds at 62%.
  Three reorganized tops were written, estimated unit by unit and reviewed,
  and none was built: `doc/top_architecture.rst` (about 1.39 mm²),
  `doc/top_engine_state.rst` (about 1.33 mm², the best) and
  `doc/top_shared_engine.rst` (about 1.38 mm², more with its review's fixes).
  In each, the four engines alone take more than the budget, since every word
  of both legs passes an engine's update stage in its cycle.
- The top's synthesized cell count, about 94,550 against sign-off's 90,000
  (buffers and ties aside). The repairs add a few hundred gates, and synthesis, timing
  driven with about 0.01 ns to spare on the engines' update paths, builds the
  top with some 3,000 to 5,000 more cells than the 89,804 of the RTL before
  them. Other draws of the same RTL (another seed, the area goal, without the
  register policy) gave 91,637 to 93,771, all over the limit.
- The top's mutant bar: 25 of 30 caught against 26. The survivors are in the
  engine's task lanes, a packer's end word, the partition's first-fragment
  mark on a fault and an ingress register's reset, and the twelve-run bench
  catches none of them. No better test was written for them yet.
- Cuts and heads under overload (specification, Cases left open): the engine's
  cut queue and the pair filter, one kept abort a packer and the pair's three
  history lines. Not repaired; the directed runs third_cut, lost_abort,
  overload_open_frames, overload_interleaved and overload_stalls fail and are
  listed.
- After a fault between a GEM header and its first payload byte, the Port-ID's
  next frame on that leg is dropped where it comes ahead of the closing pass's
  walker (specification, Limits). The run cut_after_header delivers 32 of 32
  next frames after a burst end or start and 0 of 32 after a fault, and is
  listed.
- Thin margins: the least flat hold slack is +0.089 ns, inside a partition
  on a shift path, which the repair holds to 0.05 ns of margin, and the worst
  clock slew is 0.248 ns against the constraints' 0.25 ns.
- Mutants of the partition (28 and 17 of 30 and 20) meet the bars; its
  survivors are not analysed for this release.
- The release bars (`signoff run --release`) were not run on the top, which
  cannot pass them with open items. `make views` was not run for release
  1.2.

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
| `make directed-runs-release` | the directed runs on the RTL of release 1.1 (commit be34331), as a record |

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
