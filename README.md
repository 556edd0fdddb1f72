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
`make pictures` on the layouts of release 1.1.

**The partition is signed off and the top is not.** Release 1.1 is recorded in
`runs/release_1.1.rst`. Its figures come from one `make signoff` from a clean
checkout of commit dc20da6 and from `signoff run --release` of each level on
the same layouts. The partition gives SIGNOFF PASS in both runs. The top gives
SIGNOFF OPEN in the first and SIGNOFF FAIL in the release run, with its
die-area goal the one open item and its other 30 checks passed. Its logic does
not fit the specification's 7 mm² die at 62%: it synthesizes to 1.613 mm²
against the 0.40 mm² that such a die holds, and the best of three
reorganizations estimated would still need about 8.94 mm² (specification,
Budget for the 7 mm² die). The die is therefore the outline that gives the top
62% at 1.4:1, 3658.56 x 2608.20 um (9.542 mm², 1.403:1). The misses that stand
are rows of `tb/pending`, the project's one pending list. Release 1.0 is
recorded in `runs/release_1.0.rst`. The RTL freeze is declared in the
specification (Floorplan, Outline at RTL freeze), and each later RTL change
names its reason in its commit. Release 1.1 changes no RTL.

**A functional ECO of release 1.1 is in progress and not signed off.** The
three framing cases of release 1.1's Open points are each reached from the
ports by a directed bench run, and each breaks the east framing on release
1.1's RTL. The ECO patch (`eco/rtl.patch`, with the bench patch
`eco/tb.patch`) fixes the first, frame order at a source move, and leaves
the third cut frame and the lost abort open as listed misses (specification,
Functional ECO; `runs/eco_framing.rst`, whose ECO figures come from the files
of commit 0cb2e62). The delivered top is release 1.1's until the ECO top is
signed off. The clean-clone `.ci/run` with an empty `HOME` passed on commit
0cb2e62 in about 46 minutes, with the ECO's cone-comparison cases and bench
runs.

## Targets and results

Figures come from release 1.1 (`runs/release_1.1.rst`): `make signoff` from a
clean checkout of commit dc20da6, that is the sign-off command's full run of
each level, the flat timing check on the folders of those runs and the
project's own checks. The commits after dc20da6 change documents, records
and one test case, and no file that the build or sign-off reads. The
clean-clone `.ci/run` with an empty `HOME` passed on commits 943eb3f and
c2918e5.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Line clock, slow corner, setup | 6.43 ns, slack >= 0 | partition +0.268 ns, top +0.159 ns (sign-off); flat +0.079 ns | sign-off runs, flat timing | met, flat thin |
| Hold, fast corner | slack >= 0 | partition +0.072 ns, top +0.070 ns (sign-off, shift paths); flat +0.065 ns | sign-off runs, flat timing | met |
| Hold margin, top outputs | 0.1 ns (plan) | +0.357 ns (flat, fast corner) | flat timing | met |
| Hold margin, partition to top and top to partition | 0.1 ns (plan) | +0.274 ns and +0.171 ns (flat, fast corner) | flat timing | met |
| Line throughput | 16 bytes per cycle | 16 bytes per cycle, 4 per partition, also at the offset D | top bench, workload | met |
| Latency, uncontended | at most 44 cycles | 42 cycles | top bench, latency | met |
| Bench, every run | pass | top 12 of 12, partition 10 of 10; workload with seeds 2 to 8 and `source_move` pass | sign-off runs; bench runs check | met |
| Coverage | 90% of lines and branches | partition 98.7% and 98.2%, top 96.7% and 93.9% | sign-off runs | met |
| Mutants | 26 of 30, 14 of 20 | partition 28 and 18; top 27 and 14 | sign-off runs | met |
| Insertion delay | at most 5.1 ns | 2.446 ns (flat, slow corner) | flat timing | met |
| Skew over both levels | at most 0.7 ns | 0.578 ns (flat, slow corner) | flat timing | met |
| Clock transition | at most 0.25 ns (constraints) | 0.225 ns (flat, slow corner) | flat timing, sign-off | met |
| SRAM clock lead | 0.25 to 0.45 ns (plan) | top 0.289 to 0.436 ns, partitions 0.301 to 0.303 ns | `doc/clock_figures.rst` (flat timing) | met |
| Hold-buffer area | under 2% | partition 1.21%, top 0.77% | layout check | met |
| Die area | within 7 mm² | 9.542 mm² (3658.56 x 2608.20 um) | layout check, top sign-off | missed, listed |
| Aspect | near 1.4:1 | 1.403:1 | layout check | met |
| Utilization | 62% per level | partition 64.1%, top 62.4% | layout check | met |
| Top cells | at most 90,000 | 88,057, buffers and ties aside | top sign-off run | met |
| Channels between partitions | at most 30 um | 25 um | layout check | met |
| Global-route overflow | none | none at either level | flow of commit dc20da6 | met |
| TopMetal2 spacing | 5 um beside lines wider than 5 um | no place under 5 um | project check | met |
| DRC, LVS, routing | clean | 0 router violations, drc and lvs pass at both levels | sign-off runs | met |
| Static IR drop | 1.0% partition, 1.9% top | partition 0.109%, top 0.101% | sign-off runs | met |
| Power, workload | reported | partition 46.83 mW, top 328 mW with its partitions (typical corner) | sign-off runs | reported |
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
  routes without overflow. `make signoff` from a clean checkout reproduces both
  levels' layouts and verdicts.
- The partition, signed off in the default and the release run.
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
- The project's own checks (flat timing, layout targets, TopMetal2 spacing,
  four-state reset simulation, equivalence, scan shift, extra bench runs), each
  seen to fail on a bad input.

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
- Thin margins: flat setup is met by 0.079 ns, on the path from `pbm_ready`
  to an output FIFO SRAM, and the least hold slack of each level, about
  0.07 ns, is on scan shift paths, which the repair holds to 0.05 ns of
  margin. The top's cell count is 88,057 against 90,000.
- Mutants 21, 28 and 30 of the top's draw survive, and six in control logic,
  and the partition's 10, 21, 96 and 104; the bars are met, and the survivors
  are analysed in `tb/README.rst`.
- The functional ECO of release 1.1 (specification, Functional ECO;
  `runs/eco_framing.rst`). Its patch fixes the frame order at a source move,
  found by the directed run move_cut and passed by it, by move_cut_twice and
  by the twelve runs, `source_move` and the workload seeds on the patched
  RTL. The third cut frame (run third_cut) and the lost abort (run
  lost_abort) fail on release 1.1 and on the ECO, and are rows of
  `tb/pending`; their sound fixes need the engine to drop the words of its
  unapplied cuts and to keep owed aborts in the history entries, which the
  patch does not do. The patch synthesizes to 89,788 cells against 90,000.
  Its ECO of the routed top keeps the outline, pins, macros, power grid and
  clock tree, routes clean and is equal to the patched RTL, but misses setup
  by 13.64 ns at the slow corner on paths through its new cells, whose nets
  the stage's repair does not buffer. The ECO top's sign-off
  (`signoff/ure_top_eco.toml`) was run to its lock and frozen checks only,
  and its frozen check fails on the cells that the ECO removes and the
  sinks that it adds, which the configuration does not yet except. The
  project's checks on the ECO top, its hand-off views and a release are not
  done.
- The hold repair builds the SRAM inputs' delay from chains of small buffers,
  up to five in series on a few pins, where the specification's clock plan
  counts one delay cell (runs/release_1.1.rst).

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
