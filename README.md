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
the partition. All four come from `make pictures` on the layouts of commit
b5ff158, which the release run rebuilt unchanged.

**The design is not signed off.** Release 1.0 is commit 2561a6c. On it,
`make signoff` from a clean checkout gave SIGNOFF PASS for the partition and
SIGNOFF OPEN for the top (cell count, die-area goal and mutants open and
listed), and `signoff run --release` gave SIGNOFF PASS for the partition and
SIGNOFF FAIL for the top on the same three misses (`runs/release_1.0.rst`).
The top's logic does not fit the specification's 7 mm² die at 62%, so the top is
laid out on a die of 4097.28 x 2230 um (9.137 mm², 1.837:1) at 73.4%, with
91,638 cells against the limit of 90,000. In the release run its mutants were
24 of 30 caught against 26; the bench of commit f192b01 catches 27. The
misses that stand are rows of `tb/pending`, the project's one pending list.
The project's flat timing check failed in that run on a setup miss that is now
listed. The RTL freeze is declared in the specification (Floorplan, Outline at
RTL freeze), and each later RTL change names its reason in its commit.

## Targets and results

Figures come from the release run on commit 2561a6c (`runs/release_1.0.rst`):
the sign-off command's runs inside `make signoff` from a clean checkout, and the
project's own checks of the same target. The layouts are those of the flow of
commit b5ff158, rebuilt unchanged.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Line clock, slow corner, setup | 6.43 ns, slack >= 0 | partition +0.160 ns, top +0.094 ns (sign-off); flat -0.153 ns on two line-rate scan outputs in functional mode | release run | partition and top met; flat missed, listed |
| Hold, fast corner | slack >= 0 | partition +0.096 ns, top +0.118 ns (sign-off); flat +0.073 ns | release run | met |
| Hold, partition to top | slack >= 0 | +0.230 ns over 632 endpoints (flat, fast corner) | release run | met |
| Line throughput | 16 bytes per cycle | 16 bytes per cycle, 4 per partition, also at the offset D | release run, workload | met |
| Latency, uncontended | at most 44 cycles | 42 cycles | release run, latency | met |
| Bench, every run | pass | top 12 of 12, partition 10 of 10, also on the netlists; workload with seeds 2 to 8 passes; `source_move`, written after the release, fails | release run; `source_move` on commit 28fd383 | release met; `source_move` missed, listed |
| Coverage | 90% of lines and branches | partition 98.7% and 98.2%, top 96.7% and 93.9% | release run | met |
| Mutants | 26 of 30, 14 of 20 | partition 28 and 18; top 24 and 14 (27 and 14 with the bench of commit f192b01) | release run | top's all-modules bar missed, listed |
| Insertion delay | at most 5.1 ns | 2.584 ns (flat, slow corner) | release run | met |
| Skew over both levels | at most 0.7 ns | 0.558 ns (flat, slow corner) | release run | met |
| SRAM clock lead | 0.3 to 0.4 ns (plan) | top 0.323 to 0.436 ns, partitions 0.432 ns | release run, `doc/clock_figures.rst` | recorded; 18 of 32 pins over |
| Hold-buffer area | under 2% | partition 1.28%, top 1.30% | release run, layout check | met |
| Die area and aspect | within 7 mm², near 1.4:1 | 9.137 mm² (4097.28 x 2230 um), 1.837:1 | release run, layout check | missed, listed |
| Utilization | 62% per level | partition 64.7%, top 73.4% | release run, layout check | top missed, listed |
| Top cells | at most 90,000 | 91,638, buffers and ties aside | release run | missed, listed |
| Channels between partitions | at most 30 um | 25 um | release run, layout check | met |
| Global-route overflow | none | partition 0, top 1 track | flow of commit b5ff158 | top missed |
| TopMetal2 spacing | 5 um beside lines wider than 5 um | no place under 5 um | release run | met |
| DRC, LVS, routing | clean | 0 router violations, drc and lvs pass at both levels | release run | met |
| Static IR drop | 1.0% partition, 1.9% top | partition 0.057%, top 0.116% | release run | met |
| Power, workload | reported | partition 48.11 mW, top 335.14 mW with its partitions (typical corner) | release run | reported |
| Equivalence | last netlist equal to RTL | both levels (sign-off's equiv and rtl, and the project's check) | release run | met |
| Scan shift | every chain | 4 chains in the partition, 24 in the top, no mismatch | release run | met |
| Reset | no unknown control output | RTL and netlists | release run | met |

## Closed and open

Closed:

- The specification, interface, recovery chapter, integration notes with the
  hand-off tables, sign-off chapter and design review in `doc/`.
- The Murphi models of the recovery protocol (`make model`), and the Python
  reference model with its replay case.
- The RTL of both levels at full size. The partition's `frag_ready` is a
  valid/ready handshake with words held behind it, and a frame that a leg
  starts after a fault of both legs is delivered (the engine's two-leg closing
  round).
- The self-checking top-level bench of twelve runs within sign-off's 40 s, with
  the workload at the specification's offset D, and the partition's own bench
  of ten runs, which is the partition's sign-off bench. The top bench's workload
  run with seeds 2 to 8 is a project check.
- Both levels from synthesis to GDS, with scan, clock trees, routing, ECO, fill
  and hand-off views, every stage timed with the kit's SRAM views. The partition
  is signed off, also at the release bars.
- Flat timing across both levels, with insertion delay and skew within their
  limits, and the clock figures in `doc/clock_figures.rst`.
- The project's own checks (flat timing, layout targets, TopMetal2 spacing,
  four-state reset simulation, equivalence, scan shift, extra bench runs), each
  seen to fail on a bad input.

Open (misses of checks are rows of `tb/pending`):

- Die area, aspect and the top's utilization: the top synthesizes to 1.658 mm²
  against the 0.40 mm² that a 7 mm² die holds at 62%. A reorganized top
  (`doc/top_architecture.rst`), reviewed but not built, comes to about 1.39 mm²,
  since the four engines alone take 0.61 mm². That is one attempt at the budget.
  The top is laid out on 4097.28 x 2230 um at 73.4%. The partition meets 62%
  within 3 points (64.7%) and its die-area goal.
- The top's cell count: 91,638 against the limit of 90,000.
- The top's mutants: the release run caught 24 of 30 over all modules against
  26 (14 of 20 in control logic, which meets its bar). The latency and recovery
  runs of commit f192b01 catch three more (27 of 30 in sign-off's mutant check
  on that commit), and the survivors are analysed in `tb/README.rst`. No full
  sign-off run has been made with that bench.
- The top's global route ends with one track of overflow, beside engine 3's
  gated clock buffers, and detailed routing starts from it
  (`runs/top_grt_overflow.rst`). The partition's ends with none.
- Flat timing: in functional mode at the slow corner, the line-rate scan
  outputs of chains 3 and 7 miss setup by 0.153 and 0.05 ns. The top's repairs
  time the partitions through their Liberty views, which are written from the
  nominal extraction at every corner, and saw the paths met
  (`runs/release_1.0.rst`).
- Frame order on a source move: the extra bench run `source_move` fails. When
  a cut moves a frame's source to the other leg, the next frame of its east
  stream can start before the frame's last word, because a packer's wait does
  not count the partner's open accumulator (`tb/README.rst`). It was found
  after the release and is listed; the RTL is not changed. Case A1 of the
  design review names it.
- The SRAM clock leads are 0.432 ns in the partitions and up to 0.436 ns in the
  top, against the plan's 0.3 to 0.4 ns.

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
`doc/top_architecture.rst` (the reorganized top, not built),
`doc/integration.rst` (outline, pins, budgets, clock figures, exceptions and
hand-off views), `doc/signoff.rst` and `doc/design_review.rst`. The testbench is
described in `tb/README.rst`, and each deciding run has a record in `runs/`.
