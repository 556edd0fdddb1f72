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
