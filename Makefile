# layout flow of both levels; the tools' own commands are in tools/
include tools/tools.mk

LEVEL_MAKE = $(MAKE) --no-print-directory -f flow/level.mk

.PHONY: synth-partition floorplan-partition place-partition abstract-partition
synth-partition floorplan-partition place-partition abstract-partition:
	$(LEVEL_MAKE) LEVEL=ure_partition $(@:-partition=)

.PHONY: synth-top floorplan-top place-top
synth-top floorplan-top place-top: abstract-partition
	$(LEVEL_MAKE) LEVEL=ure_top $(@:-top=)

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

# the top's constraints on its netlist, while its floorplan cannot yet be built
.PHONY: early-top-netlist
early-top-netlist:
	signoff run signoff/ure_top.toml --early build/ure_top/synth/synth.v --out build/ure_top/early_synth -j 8

# continuous integration, the README's test command: the bench on the RTL,
# both levels through placement at full size, the early constraint checks
# and the floorplan and scan targets
.PHONY: ci ci-function ci-place ci-early ci-floorplan
ci: ci-function ci-place ci-early ci-floorplan

ci-function:
	signoff run signoff/ure_top.toml --only lock,design,bench --out build/ci/top_function -j 8
	signoff run signoff/ure_partition.toml --only lock,design,bench --out build/ci/partition_function -j 8

ci-place: place-partition place-top

ci-early: early-partition early-top

ci-floorplan: check-floorplan-cases check-floorplan-partition check-floorplan-top
