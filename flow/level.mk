# the stages of one level: make -f flow/level.mk LEVEL=ure_partition synth
include tools/tools.mk
include flow/$(LEVEL).mk

THREADS ?= 8
# global-route overflow, in tracks, that detailed routing still starts from
export ROUTE_OVERFLOW ?= 0
# slew and capacitance limits kept in hand after the clock tree, in percent
export SLEW_MARGIN ?= 0
export CAP_MARGIN ?= 0
# hold margin that the repairs add on the top's outputs, in ns
export OUTPUT_HOLD_AIM ?= 0
# rounds of repair on the global routes, each followed by a full route
export GRT_REPAIR_ROUNDS ?= 1
# one more repair of slew and capacitance after the last full route
export GRT_FINAL_REPAIR ?= 0
# The platform's extraction rules hold one nominal model. Timing at the slow
# and fast corners takes its capacitance times the spread that sign-off
# applies to them, from routing on and in the views.
export SPEF_FACTORS := slow:1.12 typ:1.0 fast:0.88
BUILD := build/$(LEVEL)
# Settings given on make's command line are hashed into every stage too.
# The functional ECO's settings (ECO_*) are left out, since they reach the
# release's stages through make's flags and would otherwise rebuild them.
COMMAND_LINE_VARS := $(filter-out ECO_%,$(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),$(name))))
STAGE := python3 flow/stage.py --vars $(COMMAND_LINE_VARS) SPEF_FACTORS

# kit views: the platform's technology, cell and SRAM views, which sign-off
# reads too, and the kit's own for an SRAM that the platform lacks
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export RC_SCRIPT := $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
STDCELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib
# Every stage times the SRAMs with the kit's views, which sign-off reads. The
# platform's copy of the 1P view limits the outputs to 6.4e-14 pF (the kit's
# has 0.064), so that no repair could size the buffers of a read path.
SRAM_LIB = $(KIT)/sg13g2_sram/lib/$(1)_$(2).lib
SRAM_LEF = $(firstword $(wildcard $(PLATFORM_DIR)/lef/$(1).lef) $(KIT)/sg13g2_sram/lef/$(1).lef)
SRAMS := $(filter RM_%,$(MACRO_MASTERS))

# the partition's own abstract, which the top places as a macro
PARTITION_ABSTRACT := build/ure_partition/abstract
PARTITION_VIEWS := $(if $(filter ure_partition,$(MACRO_MASTERS)),yes)

export MACRO_LEFS := $(foreach sram,$(SRAMS),$(call SRAM_LEF,$(sram))) \
  $(if $(PARTITION_VIEWS),$(PARTITION_ABSTRACT)/ure_partition.lef)
export SLOW_LIBS := $(call STDCELL_LIB,slow_1p08V_125C) \
  $(foreach sram,$(SRAMS),$(call SRAM_LIB,$(sram),slow_1p08V_125C)) \
  $(if $(PARTITION_VIEWS),$(PARTITION_ABSTRACT)/ure_partition_slow.lib)
export TYP_LIBS := $(call STDCELL_LIB,typ_1p20V_25C) \
  $(foreach sram,$(SRAMS),$(call SRAM_LIB,$(sram),typ_1p20V_25C)) \
  $(if $(PARTITION_VIEWS),$(PARTITION_ABSTRACT)/ure_partition_typ.lib)
# layouts of the cells, SRAMs and partitions for the GDS merge, and the
# kit's layer map for the DEF's shapes
SRAM_GDS = $(firstword $(wildcard $(PLATFORM_DIR)/gds/$(1).gds) $(KIT)/sg13g2_sram/gds/$(1).gds)
GDS_LAYOUTS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(call SRAM_GDS,$(sram))) \
  $(if $(PARTITION_VIEWS),build/ure_partition/final/final.gds)
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
export FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

export FAST_LIBS := $(call STDCELL_LIB,fast_1p32V_m40C) \
  $(foreach sram,$(SRAMS),$(call SRAM_LIB,$(sram),fast_1p32V_m55C)) \
  $(if $(PARTITION_VIEWS),$(PARTITION_ABSTRACT)/ure_partition_fast.lib)

export THREADS
# hardened blocks' clock pins, asked later than their views' balance (ns)
export BLOCK_CLOCK_PINS ?=
export BLOCK_CLOCK_DELAY ?= 0

# cells that no layout step adds
export DONT_USE_CELLS := sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1

# parameter overrides (PARAMETERS_<level> = NAME=VALUE ...), for sizing
# trials only: sign-off builds the RTL as written
PARAMETERS := $(PARAMETERS_$(LEVEL))

# the design description's files, unless RTL_FILES_<level> names others
RTL_FILES := $(or $(RTL_FILES_$(LEVEL)),$(shell python3 flow/design_files.py designs/$(LEVEL).json))
SDC_FILES := $(wildcard constraints/$(LEVEL).*.sdc)

NETLIST := $(BUILD)/synth/synth.v
FLOORPLAN := $(BUILD)/floorplan/floorplan.odb
PLACED := $(BUILD)/place/placed.odb
CTS := $(BUILD)/cts/cts.odb
GRT := $(BUILD)/grt/grt.odb
ROUTED := $(BUILD)/route/routed.odb
ECO := $(BUILD)/eco/eco.odb
FINAL := $(BUILD)/final/final.odb
LAYOUT_INPUTS = $(SDC_FILES) flow/$(LEVEL).mk flow/common.tcl flow/spef_corner.py $(PNR_HOOKS) $(SLOW_LIBS) $(FAST_LIBS) $(RCX_RULES) $(TECH_LEF)

.PHONY: synth floorplan place cts grt route eco final abstract
synth:
	$(STAGE) --name synth --dir $(BUILD)/synth \
	  --inputs $(RTL_FILES) $(SDC_FILES) tools/synth.tcl flow/$(LEVEL).mk $(SLOW_LIBS) \
	  --outputs $(NETLIST) -- \
	  env SYNTH_TOP=$(DESIGN) SYNTH_OUTPUT=$(NETLIST) SYNTH_THREADS=$(THREADS) \
	  SYNTH_RTL="$(RTL_FILES)" SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) \
	  SYNTH_BLACKBOXES="$(BLACKBOXES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_PARAMETERS="$(PARAMETERS)" \
	  $(SYNTH_CMD)

floorplan: synth
	$(STAGE) --name floorplan --dir $(BUILD)/floorplan \
	  --inputs $(NETLIST) $(SDC_FILES) flow/$(LEVEL).mk flow/die_split.mk flow/floorplan.py flow/common.tcl flow/tracks.tcl \
	    flow/floorplan.tcl flow/row_keepouts.tcl flow/place_macros.tcl flow/scan_replace.tcl flow/place_pins.tcl $(PDN_SCRIPT) $(PNR_HOOKS) $(MACRO_LEFS) \
	  --outputs $(FLOORPLAN) $(BUILD)/floorplan/floorplan.def -- \
	  sh -c 'python3 flow/floorplan.py $(LEVEL) --netlist $(NETLIST) --lef $(MACRO_LEFS) --out $(BUILD)/floorplan && \
	    env NETLIST=$(NETLIST) PLAN_TCL=$(BUILD)/floorplan/plan.tcl STAGE_DIR=$(BUILD)/floorplan \
	    $(PNR_CMD) flow/floorplan.tcl'

place: floorplan
	$(STAGE) --name place --dir $(BUILD)/place \
	  --inputs $(FLOORPLAN) $(SDC_FILES) flow/$(LEVEL).mk flow/common.tcl $(PNR_HOOKS) flow/place.tcl $(POST_GLOBAL_PLACE_TCL) $(SLOW_LIBS) $(FAST_LIBS) $(RCX_RULES) \
	  --outputs $(PLACED) $(BUILD)/place/placed.def -- \
	  env FLOORPLAN=$(FLOORPLAN) STAGE_DIR=$(BUILD)/place $(PNR_CMD) flow/place.tcl

cts: place
	$(STAGE) --name cts --dir $(BUILD)/cts \
	  --inputs $(PLACED) $(LAYOUT_INPUTS) flow/clock_arrivals.tcl flow/cts.tcl \
	  --outputs $(CTS) $(BUILD)/cts/cts.def -- \
	  env PLACED=$(PLACED) STAGE_DIR=$(BUILD)/cts $(PNR_CMD) flow/cts.tcl

grt: cts
	$(STAGE) --name grt --dir $(BUILD)/grt \
	  --inputs $(CTS) $(LAYOUT_INPUTS) flow/clock_arrivals.tcl flow/global_route.tcl $(BLOCK_ANTENNAS) \
	  --outputs $(GRT) $(BUILD)/grt/grt.def -- \
	  env CTS_DB=$(CTS) STAGE_DIR=$(BUILD)/grt \
	    $(PNR_CMD) flow/global_route.tcl

route: grt
	$(STAGE) --name route --dir $(BUILD)/route \
	  --inputs $(GRT) $(BUILD)/grt/metrics.tcl $(LAYOUT_INPUTS) flow/clock_arrivals.tcl flow/route_figures.tcl flow/detail_route.tcl \
	  --outputs $(ROUTED) $(BUILD)/route/routed.def -- \
	  env GRT_DB=$(GRT) STAGE_DIR=$(BUILD)/route $(PNR_CMD) flow/detail_route.tcl

eco: route
	$(STAGE) --name eco --dir $(BUILD)/eco \
	  --inputs $(ROUTED) $(LAYOUT_INPUTS) flow/clock_arrivals.tcl flow/route_figures.tcl flow/eco.tcl \
	  --outputs $(ECO) $(BUILD)/eco/eco.def -- \
	  env ROUTED_DB=$(ROUTED) STAGE_DIR=$(BUILD)/eco \
	    $(PNR_CMD) flow/eco.tcl

# fill, the final database and its hand-off files, and the merged GDS
final: eco
	$(STAGE) --name final --dir $(BUILD)/final \
	  --inputs $(ECO) $(LAYOUT_INPUTS) flow/clock_arrivals.tcl flow/route_figures.tcl flow/final.tcl flow/gds_merge.py \
	    $(GDS_LAYOUTS) $(LAYER_MAP) \
	  --outputs $(FINAL) $(BUILD)/final/final.def $(BUILD)/final/final.gds $(BUILD)/final/final.v $(BUILD)/final/final.spef $(BUILD)/final/final.sdc -- \
	  sh -c 'env ECO_DB=$(ECO) STAGE_DIR=$(BUILD)/final $(PNR_CMD) flow/final.tcl && \
	    klayout -zz -r flow/gds_merge.py -rd def=$(BUILD)/final/final.def -rd out=$(BUILD)/final/final.gds \
	      -rd map=$(LAYER_MAP) -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" -rd layouts="$(GDS_LAYOUTS)"'

# a level's LEF and a timing view for each corner, from its final layout; the
# top places the partition by these
abstract: final
	$(STAGE) --name abstract --dir $(BUILD)/abstract \
	  --inputs $(FINAL) $(BUILD)/final/final.spef $(SDC_FILES) flow/$(LEVEL).mk flow/common.tcl flow/abstract.tcl flow/spef_corner.py $(TECH_LEF) $(SLOW_LIBS) $(TYP_LIBS) $(FAST_LIBS) \
	    $(if $(ABSTRACT_OPEN_LAYERS),flow/lef_open_layers.py) \
	  --outputs $(BUILD)/abstract/$(DESIGN).lef $(foreach corner,slow typ fast,$(BUILD)/abstract/$(DESIGN)_$(corner).lib) -- \
	  sh -c 'for corner in slow typ fast; do \
	    env FINAL_DB=$(FINAL) FINAL_SPEF=$(BUILD)/final/final.spef STAGE_DIR=$(BUILD)/abstract CORNER=$$corner \
	      $(PNR_CMD) flow/abstract.tcl || exit 1; done$(if $(ABSTRACT_OPEN_LAYERS), && \
	    python3 flow/lef_open_layers.py --lef $(BUILD)/abstract/$(DESIGN).lef --layers $(ABSTRACT_OPEN_LAYERS))'

# hand-off views in build/views/LEVEL: the merged GDS, the abstract's LEF and
# Liberty, the netlist with and without fill, SPEF at each corner and the SDC
# of each mode
VIEWS := build/views/$(LEVEL)
CORNERS := slow typ fast
VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_fill.v \
  $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,func shift,$(VIEWS)/$(DESIGN).$(mode).sdc)
.PHONY: views
views: abstract
	$(STAGE) --name views --dir $(BUILD)/views \
	  --inputs $(FINAL) $(BUILD)/final/final.gds $(BUILD)/final/final.v $(BUILD)/final/final.spef \
	    $(BUILD)/abstract/$(DESIGN).lef $(foreach corner,$(CORNERS),$(BUILD)/abstract/$(DESIGN)_$(corner).lib) \
	    $(SDC_FILES) flow/$(LEVEL).mk flow/common.tcl flow/views.tcl flow/spef_corner.py $(MACRO_LEFS) $(SLOW_LIBS) \
	  --outputs $(VIEW_FILES) -- \
	  sh -c 'rm -rf $(VIEWS) && mkdir -p $(VIEWS) && \
	    cp $(BUILD)/final/final.gds $(VIEWS)/$(DESIGN).gds && cp $(BUILD)/final/final.v $(VIEWS)/$(DESIGN).v && \
	    cp $(BUILD)/abstract/$(DESIGN).lef $(BUILD)/abstract/$(DESIGN)_*.lib $(VIEWS) && \
	    for corner in $(SPEF_FACTORS); do \
	      python3 flow/spef_corner.py --spef $(BUILD)/final/final.spef --factor $${corner#*:} \
	        --out $(VIEWS)/$(DESIGN)_$${corner%%:*}.spef || exit 1; done && \
	    for mode in func shift; do \
	      env FINAL_DB=$(FINAL) FINAL_SPEF=$(BUILD)/final/final.spef VIEWS_DIR=$(VIEWS) MODE=$$mode \
	        $(PNR_CMD) flow/views.tcl || exit 1; done'

# the views read back: LEF pins on the settings' sides, clock insertion in
# every Liberty, each SPEF against the netlist, the SDC and the GDS
.PHONY: views-check
views-check: views
	python3 flow/check_views.py $(LEVEL) --views $(VIEWS) > $(BUILD)/views/check.txt; \
	  status=$$?; cat $(BUILD)/views/check.txt; exit $$status

# the view steps must fail on a LEF pin on the wrong side, a missing view, a
# file that is no SPEF, an open layer without supply pins and a level
# without views
VIEWS_CASE := build/views_case
.PHONY: views-cases
views-cases:
	rm -rf $(VIEWS_CASE) && mkdir -p $(VIEWS_CASE)
	python3 flow/check_views.py ure_partition --views tests/cases/views/bad_partition > $(VIEWS_CASE)/check.txt; \
	  test $$? -eq 2
	grep -q "FAIL ure_partition lef pin sides: 2 signal pins, 1 misplaced, such as framer_data\[0\] on the east edge, not west" \
	  $(VIEWS_CASE)/check.txt
	grep -q "FAIL ure_partition views: can't be read: Liberty: missing" $(VIEWS_CASE)/check.txt
	python3 flow/spef_corner.py --spef tests/cases/views/not_spef.spef --factor 1.12 --out $(VIEWS_CASE)/not_spef.spef \
	  > $(VIEWS_CASE)/spef.txt; test $$? -eq 1
	grep -q "spef corner: the first line is not \*SPEF" $(VIEWS_CASE)/spef.txt
	cp tests/cases/views/bad_partition/ure_partition.lef $(VIEWS_CASE)/open.lef
	python3 flow/lef_open_layers.py --lef $(VIEWS_CASE)/open.lef --layers TopMetal2 > $(VIEWS_CASE)/open.txt; \
	  test $$? -eq 1
	grep -q "TopMetal2 carries no supply pin" $(VIEWS_CASE)/open.txt
	cmp tests/cases/views/bad_partition/ure_partition.lef $(VIEWS_CASE)/open.lef
	python3 flow/views_manifest.py --views $(VIEWS_CASE)/absent --build build --levels ure_partition \
	  --out $(VIEWS_CASE)/manifest.json > $(VIEWS_CASE)/manifest.txt; test $$? -eq 1
	test ! -e $(VIEWS_CASE)/manifest.json

# a pattern shifted through every scan chain of the final netlist, with
# cells modelled from Liberty and the SRAMs as empty boxes
.PHONY: scan-shift scan-shift-cases
scan-shift: final
	python3 flow/scan_shift.py --netlist $(BUILD)/final/final.v $(SCAN_NETLISTS) --top $(DESIGN) \
	  --chains $(BUILD)/place/scan_chains.txt $(SCAN_CHAIN_FILES) \
	  --cells $(call STDCELL_LIB,typ_1p20V_25C) --boxes $(foreach sram,$(SRAMS),$(call SRAM_LIB,$(sram),typ_1p20V_25C)) \
	  --models flow/scan_models.v --clocks $(SCAN_CLOCKS) --work $(BUILD)/scan_shift

# the shift test must fail on a chain that is broken at one flop
scan-shift-cases:
	python3 flow/scan_shift.py --netlist tests/cases/scan/broken_chain.v --top scan_case \
	  --chains tests/cases/scan/broken_chain.chains --cells $(call STDCELL_LIB,typ_1p20V_25C) \
	  --models flow/scan_models.v --clocks clk_line --work build/scan_case > build/scan_case.txt; test $$? -eq 1
	grep -q "scan shift: chain 1 cycle" build/scan_case.txt
	! grep -q "scan shift: chain 0 cycle" build/scan_case.txt
	grep -q "scan shift: FAIL" build/scan_case.txt

# the routed level's figures against tb/pending, and the gate's own
# cases: a layout with markers, an unrouted net and negative slack, a row
# under which nothing fails, and a figure file that can't be read
.PHONY: layout-gate layout-gate-cases
layout-gate: final
	python3 flow/layout_gate.py --level $(LEVEL) --metrics $(BUILD)/final/metrics.tcl --pending tb/pending

layout-gate-cases:
	mkdir -p build
	python3 flow/layout_gate.py --level ure_partition --metrics tests/cases/layout_gate/bad_metrics.tcl \
	  --pending tests/cases/layout_gate/pending > build/layout_gate_bad.txt; test $$? -eq 1
	grep -q "FAIL ure_partition:routing:rules" build/layout_gate_bad.txt
	grep -q "FAIL ure_partition:routing:opens" build/layout_gate_bad.txt
	grep -q "FAIL ure_partition:slack:setup/func/slow" build/layout_gate_bad.txt
	grep -q "pending ure_partition:slack:hold/func/fast" build/layout_gate_bad.txt
	python3 flow/layout_gate.py --level ure_partition --metrics tests/cases/layout_gate/bad_metrics.tcl \
	  --pending tests/cases/layout_gate/stale_pending > build/layout_gate_stale.txt; test $$? -eq 1
	grep -q "FAIL stale row ure_partition:slack:hold/func/slow" build/layout_gate_stale.txt
	! grep -q "FAIL ure_partition:" build/layout_gate_stale.txt
	python3 flow/layout_gate.py --level ure_partition --metrics tests/cases/layout_gate/truncated_metrics.tcl \
	  > build/layout_gate_truncated.txt; test $$? -eq 2

# small pictures of the final layout, drawn by OpenROAD without a display,
# and of its placement before fill with the wires hidden. Cells narrower
# than a pixel are not drawn, so the placement is drawn at 2 um a pixel.
PLACEMENT_PICTURE_RESOLUTION = 2.0
.PHONY: picture
picture: final
	mkdir -p doc/images
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final/final.def PICTURE=doc/images/$(DESIGN).png \
	  PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) openroad -exit -no_init flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/eco/eco.def PICTURE=doc/images/$(DESIGN)_placement.png \
	  PICTURE_RESOLUTION=$(PLACEMENT_PICTURE_RESOLUTION) PICTURE_NETS=hidden openroad -exit -no_init flow/picture.tcl

# figures of an outline at global route: the length of the nets between the
# partitions and the top, a placement picture with the wires hidden and the
# estimated congestion, in build/LEVEL/grt
.PHONY: outline-figures
outline-figures: grt
	env BOUNDARY_DB=$(BUILD)/grt/grt.odb $(PNR_CMD) flow/boundary_wires.tcl | tee $(BUILD)/grt/boundary_wires.txt
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/grt/grt.def PICTURE=$(BUILD)/grt/placement.png \
	  PICTURE_RESOLUTION=3.0 PICTURE_NETS=hidden openroad -exit -no_init flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/grt/grt.def PICTURE=$(BUILD)/grt/congestion.png \
	  PICTURE_RESOLUTION=6.0 openroad -exit -no_init flow/congestion_picture.tcl

# the level's run through placement against tb/pending; the stage reached
# goes to build/ci/LEVEL.place for the early and floorplan checks
.PHONY: place-gate abstract-gate place-gate-cases
place-gate:
	$(MAKE) --no-print-directory -f flow/level.mk LEVEL=$(LEVEL) place; \
	  python3 flow/stage_gate.py --level $(LEVEL) --stages synth floorplan place --status $$? \
	  --figure-command "$(STAGE_FIGURE)" --pending tb/pending --state build/ci/$(LEVEL).place

# the placed level on to its abstract, likewise, with the stage reached in
# build/ci/LEVEL.abstract
abstract-gate:
	$(MAKE) --no-print-directory -f flow/level.mk LEVEL=$(LEVEL) abstract; \
	  python3 flow/stage_gate.py --level $(LEVEL) --stages cts grt route eco final abstract --status $$? \
	  --figure-command "$(STAGE_FIGURE)" --pending tb/pending --state build/ci/$(LEVEL).abstract

# the placed level on to its final layout, for a level without an
# abstract, with the stage reached in build/ci/LEVEL.final
.PHONY: final-gate
final-gate:
	$(MAKE) --no-print-directory -f flow/level.mk LEVEL=$(LEVEL) final; \
	  python3 flow/stage_gate.py --level $(LEVEL) --stages cts grt route eco final --status $$? \
	  --figure-command "$(STAGE_FIGURE)" --pending tb/pending --state build/ci/$(LEVEL).final

# the gate must fail on a placement that does not legalize and is not
# listed, on a listed placement that succeeds or misses setup, on a failed
# placement whose log gives no figure, and on an unlisted route that stops
PLACE_CASE := build/place_gate_case
place-gate-cases:
	rm -rf $(PLACE_CASE) && mkdir -p $(PLACE_CASE)/synth $(PLACE_CASE)/floorplan $(PLACE_CASE)/place
	touch $(PLACE_CASE)/synth/synth.stamp $(PLACE_CASE)/floorplan/floorplan.stamp
	cp $(STAGE_FIGURE_CASE) $(PLACE_CASE)/place/place.log
	python3 flow/stage_gate.py --level ure_top --stages synth floorplan place --status 2 --build $(PLACE_CASE) --figure-command "$(STAGE_FIGURE)" \
	  --pending tests/cases/place_gate/none --state $(PLACE_CASE)/state > $(PLACE_CASE)/unlisted.txt; test $$? -eq 1
	grep -q "FAIL ure_top_place: cells take 101.9% of the rows" $(PLACE_CASE)/unlisted.txt
	grep -qx floorplan $(PLACE_CASE)/state
	python3 flow/stage_gate.py --level ure_top --stages synth floorplan place --status 2 --build $(PLACE_CASE) --figure-command "$(STAGE_FIGURE)" \
	  --pending tests/cases/place_gate/pending --state $(PLACE_CASE)/state > $(PLACE_CASE)/listed.txt
	grep -q "pending ure_top_place: cells take 101.9% of the rows" $(PLACE_CASE)/listed.txt
	cp $(STAGE_FIGURE_CLEAN_CASE) $(PLACE_CASE)/place/place.log
	python3 flow/stage_gate.py --level ure_top --stages synth floorplan place --status 2 --build $(PLACE_CASE) --figure-command "$(STAGE_FIGURE)" \
	  --pending tests/cases/place_gate/pending --state $(PLACE_CASE)/state > $(PLACE_CASE)/no_figure.txt; test $$? -eq 2
	touch $(PLACE_CASE)/place/place.stamp
	cp tests/cases/place_gate/metrics.tcl $(PLACE_CASE)/place/metrics.tcl
	python3 flow/stage_gate.py --level ure_top --stages synth floorplan place --status 0 --build $(PLACE_CASE) --figure-command "$(STAGE_FIGURE)" \
	  --pending tests/cases/place_gate/pending --state $(PLACE_CASE)/state > $(PLACE_CASE)/placed.txt; test $$? -eq 1
	grep -q "FAIL stale row ure_top_place" $(PLACE_CASE)/placed.txt
	grep -q "FAIL ure_top_place_setup: setup slack -0.120 ns" $(PLACE_CASE)/placed.txt
	grep -qx place $(PLACE_CASE)/state
	mkdir -p $(PLACE_CASE)/cts $(PLACE_CASE)/grt $(PLACE_CASE)/route
	touch $(PLACE_CASE)/cts/cts.stamp $(PLACE_CASE)/grt/grt.stamp
	cp $(STAGE_FIGURE_ROUTE_CASE) $(PLACE_CASE)/route/route.log
	python3 flow/stage_gate.py --level ure_partition --stages cts grt route eco final abstract --status 2 \
	  --build $(PLACE_CASE) --figure-command "$(STAGE_FIGURE)" --pending tests/cases/place_gate/pending \
	  > $(PLACE_CASE)/route.txt; test $$? -eq 1
	grep -q "FAIL ure_partition_route: stopped in detail_route.tcl line 9: the global routes overflow by 3 tracks" \
	  $(PLACE_CASE)/route.txt

# the placed level against the floorplan and scan targets; a level whose
# placement is pending is judged on its floorplan for what that holds
PLACE_STATE := $(shell cat build/ci/$(LEVEL).place 2>/dev/null)
CHECK_DEF := $(if $(filter-out place,$(PLACE_STATE)),$(BUILD)/floorplan/floorplan.def --before-placement,$(BUILD)/place/placed.def)
.PHONY: check-floorplan
check-floorplan:
	python3 flow/check_floorplan.py $(LEVEL) --def $(CHECK_DEF) --lef $(SC_LEF) $(MACRO_LEFS) --pending tb/pending

# the checker must refuse a layout that breaks the targets, a stale pending
# row, an item left unjudged without a pending placement, and a layout that
# it can't read
.PHONY: check-floorplan-cases
check-floorplan-cases:
	mkdir -p $(BUILD)
	python3 flow/check_floorplan.py ure_partition --def tests/cases/floorplan/bad_partition.def \
	  --settings tests/cases/floorplan/bad_partition.mk --lef $(SC_LEF) $(MACRO_LEFS) > $(BUILD)/bad_partition.txt; \
	  test $$? -eq 1
	grep -q "FAIL macro ram_1 orientation: R90" $(BUILD)/bad_partition.txt
	grep -q "FAIL pin sides" $(BUILD)/bad_partition.txt
	grep -q "FAIL scan flops" $(BUILD)/bad_partition.txt
	grep -q "FAIL supply nets: VDD VSS, 3 supply pins on no routed net" $(BUILD)/bad_partition.txt
	python3 flow/check_floorplan.py ure_partition --def tests/cases/floorplan/bad_partition.def \
	  --settings tests/cases/floorplan/bad_partition.mk --lef $(SC_LEF) $(MACRO_LEFS) \
	  --pending tests/cases/floorplan/pending > $(BUILD)/bad_partition_pending.txt; test $$? -eq 1
	grep -q "pending scan flops: 1 scan flops, 1 plain" $(BUILD)/bad_partition_pending.txt
	grep -q "FAIL stale row floorplan_utilization_ure_partition" $(BUILD)/bad_partition_pending.txt
	grep -q "FAIL macro ram_1 orientation: R90" $(BUILD)/bad_partition_pending.txt
	python3 flow/check_floorplan.py ure_partition --def tests/cases/floorplan/bad_partition.def --before-placement \
	  --settings tests/cases/floorplan/bad_partition.mk --lef $(SC_LEF) $(MACRO_LEFS) \
	  --pending tests/cases/floorplan/pending > $(BUILD)/bad_partition_unplaced.txt; test $$? -eq 1
	grep -q "FAIL not judged cells outside macro halos" $(BUILD)/bad_partition_unplaced.txt
	python3 flow/check_floorplan.py ure_partition --def tests/cases/floorplan/truncated_partition.def \
	  --lef $(SC_LEF) $(MACRO_LEFS) > $(BUILD)/truncated_partition.txt; test $$? -eq 2
