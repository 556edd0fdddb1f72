# layout flow of both levels; the tools' own commands are in tools/
include tools/tools.mk

LEVEL_MAKE = $(MAKE) --no-print-directory -f flow/level.mk

# stages of each level, each restarting from the first one whose inputs
# changed; the top places the partition by its abstract and merges its GDS
STAGES := synth floorplan place cts grt route eco final
PARTITION_TARGETS := $(addsuffix -partition,$(STAGES) abstract)
TOP_TARGETS := $(addsuffix -top,$(STAGES))

.PHONY: $(PARTITION_TARGETS) $(TOP_TARGETS)
$(PARTITION_TARGETS):
	$(LEVEL_MAKE) LEVEL=ure_partition $(@:-partition=)

$(TOP_TARGETS): abstract-partition
	$(LEVEL_MAKE) LEVEL=ure_top $(@:-top=)

# the partition's width from both levels' synthesized areas; writes
# flow/die_split.mk, which both levels read. The partition is sized for
# 64.7%, within 3 points of the specification's 62% and the widest that
# keeps its die within the 1.15 mm2 goal, the top's region east of it for
# 62%, and the partition's height gives the die 1.4:1 (specification,
# Floorplan). With DIE_SPLIT_OPTIONS empty both levels share a die of fixed
# height at equal utilization, and --top-planned MM2 FLOPS plans the top
# without its report.
DIE_SPLIT_OPTIONS ?= --partition-utilization 64.7 --top-utilization 62 --aspect 1.4
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LEFS := $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
.PHONY: die-split
die-split: abstract-partition
	$(LEVEL_MAKE) LEVEL=ure_top synth
	python3 flow/die_split.py --partition-report build/ure_partition/synth/synth_cells.rpt \
	  --top-report build/ure_top/synth/synth_cells.rpt --lef $(SRAM_LEFS) \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --out flow/die_split.mk $(DIE_SPLIT_OPTIONS)

# hand-off views of both levels in build/views, each read back, and their
# manifest
VIEW_LEVELS := ure_partition ure_top
.PHONY: views views-cases
views: abstract-partition
	rm -f build/views/manifest.json
	$(LEVEL_MAKE) LEVEL=ure_partition views-check
	$(LEVEL_MAKE) LEVEL=ure_top views-check
	python3 flow/views_manifest.py --views build/views --build build --levels $(VIEW_LEVELS) \
	  --out build/views/manifest.json
views-cases:
	$(LEVEL_MAKE) LEVEL=ure_partition views-cases

# scan shift tests of the final netlists, and the case that must fail
.PHONY: scan-shift-partition scan-shift-top scan-shift-cases
scan-shift-partition:
	$(LEVEL_MAKE) LEVEL=ure_partition scan-shift
scan-shift-top: abstract-partition
	$(LEVEL_MAKE) LEVEL=ure_top scan-shift
scan-shift-cases:
	$(LEVEL_MAKE) LEVEL=ure_partition scan-shift-cases

# pictures of both final layouts for the documents (doc/images)
.PHONY: pictures
pictures: abstract-partition
	$(LEVEL_MAKE) LEVEL=ure_partition picture
	$(LEVEL_MAKE) LEVEL=ure_top picture

# both levels at full size through routing, ECO, fill and GDS, judged by
# their router markers, unrouted nets and slack against tb/pending
.PHONY: ci-layout
ci-layout: scan-shift-cases abstract-partition
	$(LEVEL_MAKE) LEVEL=ure_partition layout-gate-cases
	$(LEVEL_MAKE) LEVEL=ure_partition layout-gate
	$(LEVEL_MAKE) LEVEL=ure_partition scan-shift
	$(LEVEL_MAKE) LEVEL=ure_top layout-gate
	$(LEVEL_MAKE) LEVEL=ure_top scan-shift

# floorplan and scan targets of the placed levels
.PHONY: check-floorplan-partition check-floorplan-top check-floorplan-cases
check-floorplan-partition:
	$(LEVEL_MAKE) LEVEL=ure_partition check-floorplan
check-floorplan-top:
	$(LEVEL_MAKE) LEVEL=ure_top check-floorplan
check-floorplan-cases:
	$(LEVEL_MAKE) LEVEL=ure_partition check-floorplan-cases

# sign-off's early checks of constraints on each placed level
.PHONY: early-partition early-top
early-partition:
	signoff run signoff/ure_partition.toml --early build/ure_partition/place/placed.def --out build/ure_partition/early -j 8
early-top:
	signoff run signoff/ure_top.toml --early build/ure_top/place/placed.def --out build/ure_top/early -j 8

# a level's constraints on its netlist, while it cannot yet be placed
.PHONY: early-partition-netlist early-top-netlist
early-partition-netlist:
	signoff run signoff/ure_partition.toml --early build/ure_partition/synth/synth.v --out build/ure_partition/early_synth -j 8
early-top-netlist:
	signoff run signoff/ure_top.toml --early build/ure_top/synth/synth.v --out build/ure_top/early_synth -j 8

# continuous integration, the README's test command: the bench and its
# mutants on the RTL, both levels at full size as far as their runs go (the
# partition to its abstract, which the top places, the top to its final
# layout), the early constraint checks and the floorplan and scan targets.
# A level that stops in a stage passes only where tb/pending lists that
# stage, and a level that does not place is judged on its netlist and
# floorplan.
.PHONY: ci ci-function ci-place ci-early ci-floorplan
ci: pending-keys ci-function ci-runs ci-place ci-early ci-floorplan check-cases views-cases ci-equiv

# every row of tb/pending must name a key that some check judges: sign-off's
# items, a level's stages, its floorplan items and the project's checks
FLOORPLAN_ITEMS := outline die_area aspect macro_count macro_fixed macro_orientation macro_halo macro_pins \
  cell_halos utilization pin_sides routing_layers pin_layers supply_pins grid_layers supply_nets scan_flops scan_enables
LEVEL_KEYS = $(foreach stage,synth floorplan place place_setup cts grt route eco final abstract,$(1)_$(stage)) \
  $(foreach item,$(FLOORPLAN_ITEMS),floorplan_$(item)_$(1))
PENDING_KEYS = ure_partition:* ure_top:* ure_*:* early/ure_*:* $(call LEVEL_KEYS,ure_partition) $(call LEVEL_KEYS,ure_top) \
  $(foreach check,$(PROJECT_CHECKS),$(firstword $(subst :, ,$(check)))) run_* layout_*
.PHONY: pending-keys
pending-keys:
	python3 flow/pending.py --pending tb/pending --known $(foreach key,$(PENDING_KEYS),'$(key)')
	mkdir -p build/ci
	printf 'ure_top_placement  a key that no check judges\n' > build/ci/pending_case
	python3 flow/pending.py --pending build/ci/pending_case --known $(foreach key,$(PENDING_KEYS),'$(key)'); \
	  test $$? -eq 1

# mutants run since the bench first passed, and coverage since it met the
# specification's 90% at both levels
ci-function:
	signoff run signoff/ure_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function -j 8
	signoff run signoff/ure_partition.toml --only lock,design,bench,coverage,mutants --out build/ci/partition_function -j 8

# The top places the partition by its abstract. Where the partition's own
# run to its abstract stops on a pending row (global routes that overflow),
# the abstract comes from a trial that lets detailed routing start from up
# to PARTITION_TRIAL_OVERFLOW tracks of overflow, and the partition's layout
# gate then judges that trial.
PARTITION_TRIAL_OVERFLOW := 10
ci-place:
	$(LEVEL_MAKE) LEVEL=ure_partition place-gate-cases
	$(LEVEL_MAKE) LEVEL=ure_partition layout-gate-cases
	$(LEVEL_MAKE) LEVEL=ure_partition place-gate
	$(LEVEL_MAKE) LEVEL=ure_partition abstract-gate
	if [ "$$(cat build/ci/ure_partition.abstract)" = abstract ]; then \
	  $(LEVEL_MAKE) LEVEL=ure_partition layout-gate; else \
	  echo "ure_partition: the abstract for the top comes from a trial route (ROUTE_OVERFLOW=$(PARTITION_TRIAL_OVERFLOW))"; \
	  $(LEVEL_MAKE) LEVEL=ure_partition ROUTE_OVERFLOW=$(PARTITION_TRIAL_OVERFLOW) abstract layout-gate; fi
	$(LEVEL_MAKE) LEVEL=ure_top place-gate
	if [ "$$(cat build/ci/ure_top.place)" = place ]; then \
	  $(LEVEL_MAKE) LEVEL=ure_top final-gate; fi
	if [ "$$(cat build/ci/ure_top.final 2>/dev/null)" = final ]; then \
	  $(LEVEL_MAKE) LEVEL=ure_top layout-gate; fi

# the placed DEF, or the netlist of a level whose placement is pending
early_checks = state=$$(cat build/ci/$(1).place) || exit 2; \
  if [ "$$state" = place ]; then $(MAKE) --no-print-directory early-$(2); \
  else echo "$(1): placement pending (stage reached: $$state), early checks on the synthesized netlist"; \
    $(MAKE) --no-print-directory early-$(2)-netlist; fi

ci-early:
	$(call early_checks,ure_partition,partition)
	$(call early_checks,ure_top,top)

ci-floorplan: check-floorplan-cases check-floorplan-partition check-floorplan-top

# the directed runs of the bench (checks/checks.mk, DIRECTED_RUNS)
.PHONY: ci-runs
ci-runs:
	mkdir -p build/ci
	$(MAKE) --no-print-directory check-directed-runs

# the project's own sign-off checks, their bad inputs, and make signoff
include checks/checks.mk

# Murphi models of the recovery protocol, outside CI (needs the rumur package)
.PHONY: model
model:
	$(MAKE) -C model model
