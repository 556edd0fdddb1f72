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
`make pictures` on the layouts of release 1.5.

**The partition is signed off; the top's layout is finished, and the top has no complete sign-off run in this release.** Release 1.5 is recorded in `runs/release_1.5.rst`. Its RTL is that
of commit e87a3c8, from whose files both levels were laid out. The partition's
RTL and flow have not changed since release 1.2, and its layout built again
from them is the same as before. The partition had one complete run of the
sign-off command on that build and gives SIGNOFF PASS (29 passed, its record
written). The top's complete run, with `--record`, was ended by the kernel's out-of-memory killer 27 minutes in, while a clean-clone CI run went beside it: by then lock, design, placement, grid, antenna, structure, crossings, bench (twelve runs), parasitics, equiv, electrical, slack (setup +0.191 ns, hold +0.067 ns), corners, macros, coverage, exceptions, constrained, clocks, sdc and power had passed, and size was open (115,860 cells against 90,000, listed). A second run of the checks that had not reported, DRC left out (`--only bench,mutants,gatesim,rtl,routing,ir,lvs,levels,goals`, in a folder of its own, with nothing else running), passed bench, gatesim on the synthesized and final netlists, routing, static IR drop (0.18% on VDD against 1.9%) and mutants (27 of 30, 14 of 20); its rtl, LVS, levels and goals checks had not reported when this release was landed, after 46 minutes. DRC, whose runs with the kit's extra rules had gone on for over 100 minutes in the first run, was not run to its end before this release was landed, so the top has no verdict, and `runs/signoff.csv` still holds its release 1.4 figures. Its utilization at the final layout (76.0%)
and at placement (74.4%) are listed misses of the project's layout and
floorplan checks. The top's logic does not fit the specification's 7 mm² die
at 62%: it synthesizes to about 2.03 mm² of cells against the 0.40 mm² that
such a die holds, and the best of three reorganizations estimated in release
1.4 would still need about 8.94 mm² (specification, Budget for the 7 mm² die).
The die is therefore the outline that gave the top of release 1.1 62% at
1.4:1, 3658.56 x 2608.20 um (9.542 mm², 1.403:1). The misses that stand are
rows of `tb/pending`, the project's one pending list. Releases 1.0 to 1.4 are
recorded in `runs/release_1.0.rst` to `runs/release_1.4.rst`. The RTL freeze
is declared in the specification (Floorplan, Outline at RTL freeze), and each
later RTL change names its reason in its commit. The clean-clone `.ci/run` with an empty `HOME` passed on commit 11d5c7f, whose later commits change only the README, in 72 minutes.

The ECO scripts of release 1.1 (`eco/`, `flow/eco.mk`,
`signoff/ure_top_eco.toml`) are not built or run in CI, since the layouts of
later releases take their change in the RTL. They run at commit 1c2e31c,
where `doc/eco.rst` and `runs/eco_framing.rst` describe them.

## Targets and results

Figures come from release 1.5 (`runs/release_1.5.rst`): the sign-off command's
run of each level on the build of the files of commit e87a3c8, and the
project's own checks on the same build at commit add5e77, whose changes since
e87a3c8 touch only the bench, the pending list and documents.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Line clock, slow corner, setup | 6.43 ns, slack >= 0 | partition +0.272 ns, top +0.191 ns (sign-off's slack check); flat +0.190 ns | sign-off runs, flat timing | met |
| Hold, fast corner | slack >= 0 | partition +0.089 ns, top +0.067 ns (sign-off's slack check); flat +0.067 ns (shift path in the top) | sign-off runs, flat timing | met |
| Hold margin, top outputs | 0.1 ns (plan) | +0.337 ns (flat, fast corner) | flat timing | met |
| Hold margin, partition to top and top to partition | 0.1 ns (plan) | +0.276 ns and +0.127 ns (flat, fast corner) | flat timing | met |
| Line throughput | 16 bytes per cycle | 16 bytes per cycle, 4 per partition, also at the offset D | top bench, workload | met |
| Latency, uncontended | at most 44 cycles | 42 cycles | top bench, latency | met |
| Bench, every run | pass | top 12 of 12 (44 s, sign-off's bench check in CI on commit 11d5c7f), partition 10 of 10; the workload with seeds 2 to 8, `source_move`, 36 of the 39 directed top runs and the partition's header_cut pass | sign-off runs; bench runs check | top directed runs missed, listed |
| Coverage | 90% of lines and branches | partition 98.7% and 98.2%, top 93.3% and 90.7% (CI on commit 11d5c7f) | sign-off runs | met |
| Mutants | 26 of 30, 14 of 20 | partition 28 and 17; top 27 and 14 (CI on commit 11d5c7f) | sign-off runs, CI | met, top control at the bar |
| Insertion delay | at most 5.1 ns | 2.592 ns (flat, slow corner) | flat timing | met |
| Skew over both levels | at most 0.7 ns | 0.631 ns (flat, slow corner) | flat timing | met |
| Clock transition | at most 0.25 ns (constraints) | 0.232 ns (flat, slow corner) | flat timing, sign-off | met |
| SRAM clock lead | 0.25 to 0.45 ns (plan) | top 0.266 to 0.400 ns, partitions 0.346 to 0.357 ns | `doc/clock_figures.rst` (flat timing) | met |
| Hold-buffer area | under 2% | partition 1.01%, top 1.48% | layout check | met |
| Die area | within 7 mm² | 9.542 mm² (3658.56 x 2608.20 um) | layout check, top sign-off | missed, listed |
| Aspect | near 1.4:1 | 1.403:1 | layout check | met |
| Utilization | 62% per level | partition 64.0%, top 76.0% at the final layout (74.4% at placement) | layout check, floorplan check | top missed, listed |
| Top cells | at most 90,000 | 115,860, buffers and ties aside | top sign-off (size) | missed, listed |
| Channels between partitions | at most 30 um | 25 um | layout check | met |
| Global-route overflow | none | none at either level | flows of commit e87a3c8 | met |
| TopMetal2 spacing | 5 um beside lines wider than 5 um | no place under 5 um | project check | met |
| DRC, LVS, routing | clean | 0 router violations at both levels; the partition passes DRC, LVS, antenna and routing; the top passes antenna and routing, and its DRC and LVS did not report in this release | sign-off runs | top DRC and LVS open |
| Static IR drop | 1.0% partition, 1.9% top | partition 0.084%, top 0.18% (VDD; 0.08% VSS) | sign-off runs | met |
| Power, workload | reported | partition 46.96 mW, top not written: its check passed, but the run ended before its report | sign-off runs | reported |
| Equivalence | last netlist equal to RTL | both levels (sign-off's equiv, and the project's check) | sign-off runs, project checks | met |
| Scan shift | every chain | 4 chains in the partition, 24 in the top (longest 3,187 flops), no mismatch | project checks | met |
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
  runs), as far as the open items below say.
- The self-checking top-level bench of twelve runs (over sign-off's 40 s, see below), with
  the workload at the specification's offset D, and the partition's own bench
  of ten runs, which is the partition's sign-off bench. The top bench's workload
  run with seeds 2 to 8, its `source_move` run and the directed runs of both
  benches are a project check, and CI runs the directed runs.
- Both levels from synthesis to GDS, with scan, clock trees, routing, ECO, fill
  and hand-off views, every stage timed with the kit's SRAM views, extraction
  with the kit's via resistances and each corner's capacitance. `make signoff`
  from a clean checkout reproduces both levels' layouts and verdicts.
- The partition, signed off in release 1.5 (SIGNOFF PASS, 29 passed, its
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
  clock slew within their limits, and the clock figures in
  `doc/clock_figures.rst`.
- The project's own checks (flat timing, layout targets with each target
  under its own key, TopMetal2 spacing, four-state reset simulation,
  equivalence, scan shift, extra bench runs), each seen to fail on a bad
  input.

Open (misses of checks are rows of `tb/pending`):

- The top's complete sign-off run, its verdict and its record: the run of
  this release was ended by the out-of-memory killer, a second run of the
  checks that had not reported left DRC out and had not finished its rtl,
  LVS, levels and goals checks at landing, and `runs/signoff.csv` still holds
  the top's release 1.4 figures. A complete run takes about two hours here,
  most of it in DRC with the kit's extra rules, and needs the machine's
  memory to itself.
- Die area, the top's open sign-off goal and a miss of the layout and
  floorplan checks: 9.542 mm² against 7 mm². The top synthesizes to 2.03 mm²
  of cells against the 0.40 mm² that a 7 mm² die holds at 62%.
  Three reorganized tops were written, estimated unit by unit and reviewed,
  and none was built: `doc/top_architecture.rst` (about 1.39 mm²),
  `doc/top_engine_state.rst` (about 1.33 mm², the best) and
  `doc/top_shared_engine.rst` (about 1.38 mm², more with its review's fixes).
  In each, the four engines alone take more than the budget, since every word
  of both legs passes an engine's update stage in its cycle.
- The top's synthesized cell count, 115,860 against sign-off's 90,000 (buffers
  and ties aside). The mends of releases 1.2 to 1.5 add registers with their
  compares, lists and selects, the CRC unit of release 1.5 takes about 1,000
  cells more for its parallel steps, and synthesis, timing driven with a few
  hundredths of a nanosecond to spare on the engines' update paths, maps the
  top for delay. On release 1.2's RTL, synthesis at a clock of 6.9 or 7.4 ns
  still gave about 94,700 and 94,000.
- The top's utilization, 76.0% at the final layout (layout check) and 74.4%
  at placement (floorplan check, at most 71.3%), against 62% within 3 points:
  the outline was fixed at RTL freeze for release 1.1's logic, and the mends
  of releases 1.2 to 1.5 add their registers with their logic.
- Faults of the recovery engine that release 1.5 leaves (`runs/release_1.5.rst`,
  What is not mended): typec_fragment_fault still loses 6 of 1,920 frames that
  the clean leg carries whole, whose causes were not analysed; with
  second_closing_abort's cases 600 cycles apart, 10 of 48 next frames are lost
  where a second fault of a leg comes while the closing round for that leg
  still runs; and stream_ends loses frames' ends on 8 of 16 ports when every
  port sends one stream's frames back to back in 4-byte GEM frames (about 1.8
  east words a cycle). Each is a failing directed run listed in `tb/pending`.
- What the mends leave by design (specification, Limits and Cases left open):
  a cut of a Type-C source still ends the frame with an abort where the joined
  copy's words all start past the delivered count during the cut, or where a
  held join's fragment ends before the source's fault word; more than eight
  R-TAG jumps on entries with holes within 80 cycles in a pair, which needs
  heads whose sequence comes in a later GEM frame, leave the first without its
  marks, so it marks R-15 to R-1 if it ends with abort. Unproven: two more cuts
  of a pair in the cycles before a cut reaches the engine's queue, a cut ring
  that fills while all eight waiting cuts lack a history line, a next frame
  decided while an owed abort's report is still in the ring, the three history
  lines of a pair under fragment starts closer than 4 cycles, and a fault after
  a GEM header on a port disabled in mid-fragment. The Murphi models do not
  include the rules of releases 1.3 to 1.5 for faults and jumps and were not
  run again.
- Thin margins: the least flat hold slack is +0.067 ns, on a shift path inside
  the top, the flat skew of `clk_line` is 0.631 ns against 0.7 ns, and its
  clock transition 0.232 ns against 0.25 ns.
- Mutant survivors: the top's control draw is caught 14 of 20 times, at the
  bar; survivors 92, 100 and 104 were not told apart at the ports and no test
  reaches them, 109 needs the stream_ends fault mended first, and 99 and 107
  are argued equivalent (`tb/README.rst`). The partition's survivors (28 and
  17 of 30 and 20 caught) were not analysed for this release.
- Counts of undecided heads: the heads run checks `DUPLICATES` exactly,
  including the 76 duplicates decided after their heads went east undecided,
  but no run sends a rogue copy whose head ends before its sequence, so the
  `ROGUE` count of such a copy is not checked. A copy of the RTL of commit
  795b035 without that count passes every run (testbench notes, Counts of
  undecided heads).
- The twelve sign-off runs of the top take 44 s together (CI on commit
  11d5c7f), over the 40 s that sign-off's bench guidance gives; sign-off notes
  it and does not fail it.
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
