# functional ECO of a level's released layout: make -f flow/eco.mk LEVEL=ure_top eco-logic
include flow/level.mk

# The patch applies to a copy of rtl/, so that the release still builds from
# rtl/ as it stands. An absent or empty patch leaves the copy as it is.
ECO_PATCH ?= eco/rtl.patch
ECO_BUILD ?= build/$(LEVEL)_eco
RELEASE := build/$(LEVEL)
ECO_RTL := $(ECO_BUILD)/patch
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_RTL)/rtl/%,$(RTL_FILES))
ECO_PLAN := $(ECO_BUILD)/plan/plan.tcl
ECO_FINAL := $(ECO_BUILD)/final

.PHONY: eco-logic-patch eco-logic-synth eco-logic-cones eco-logic-plan eco-logic
eco-logic-patch:
	$(STAGE) --name patch --dir $(ECO_RTL) \
	  --inputs $(RTL_FILES) $(wildcard $(ECO_PATCH)) \
	  --outputs $(ECO_RTL_FILES) -- \
	  sh -c 'rm -rf $(ECO_RTL)/rtl && cp -r rtl $(ECO_RTL)/rtl && \
	    if [ -s "$(ECO_PATCH)" ]; then patch -p1 --no-backup-if-mismatch -d $(ECO_RTL) -i $(abspath $(ECO_PATCH)); \
	    else echo "no patch in $(ECO_PATCH)"; fi'

# the patched RTL with the release's synthesis settings
eco-logic-synth: eco-logic-patch
	$(MAKE) --no-print-directory -f flow/level.mk LEVEL=$(LEVEL) BUILD=$(ECO_BUILD) \
	  RTL_FILES_$(LEVEL)="$(ECO_RTL_FILES)" synth

# endpoints whose cones the patch changes, register by register
eco-logic-cones: eco-logic-synth
	$(STAGE) --name cones --dir $(ECO_BUILD)/cones \
	  --inputs $(RELEASE)/synth/synth.v $(ECO_BUILD)/synth/synth.v flow/eco_cones.py flow/eco_netlist.py $(SLOW_LIBS) \
	  --outputs $(ECO_BUILD)/cones/cones.json $(ECO_BUILD)/cones/cones.txt -- \
	  python3 flow/eco_cones.py --old $(RELEASE)/synth/synth.v --new $(ECO_BUILD)/synth/synth.v \
	    --libs $(SLOW_LIBS) --out $(ECO_BUILD)/cones/cones.json --report $(ECO_BUILD)/cones/cones.txt

# edits of the released layout that bring those cones in
eco-logic-plan: eco-logic-cones
	$(STAGE) --name plan --dir $(ECO_BUILD)/plan \
	  --inputs $(RELEASE)/synth/synth.v $(ECO_BUILD)/synth/synth.v $(RELEASE)/final/final.v \
	    $(RELEASE)/final/final.def $(ECO_BUILD)/cones/cones.json flow/eco_plan.py flow/eco_netlist.py $(SLOW_LIBS) \
	  --outputs $(ECO_PLAN) $(ECO_BUILD)/plan/plan.json -- \
	  python3 flow/eco_plan.py --old $(RELEASE)/synth/synth.v --new $(ECO_BUILD)/synth/synth.v \
	    --layout $(RELEASE)/final/final.v --def $(RELEASE)/final/final.def --cones $(ECO_BUILD)/cones/cones.json --libs $(SLOW_LIBS) \
	    --out $(ECO_PLAN) --summary $(ECO_BUILD)/plan/plan.json

# the edits on the released final layout, routed, repaired, filled, and
# written as the final stage writes them, with the merged GDS
eco-logic: eco-logic-plan
	$(STAGE) --name final --dir $(ECO_FINAL) \
	  --inputs $(RELEASE)/final/final.odb $(ECO_PLAN) $(LAYOUT_INPUTS) flow/clock_arrivals.tcl flow/route_figures.tcl \
	    flow/eco_logic.tcl flow/gds_merge.py $(GDS_LAYOUTS) $(LAYER_MAP) \
	  --outputs $(ECO_FINAL)/final.odb $(ECO_FINAL)/final.def $(ECO_FINAL)/final.gds $(ECO_FINAL)/final.v \
	    $(ECO_FINAL)/final.spef $(ECO_FINAL)/final.sdc -- \
	  sh -c 'env RELEASE_DB=$(RELEASE)/final/final.odb ECO_PLAN=$(ECO_PLAN) STAGE_DIR=$(ECO_FINAL) \
	    $(PNR_CMD) flow/eco_logic.tcl && \
	    klayout -zz -r flow/gds_merge.py -rd def=$(ECO_FINAL)/final.def -rd out=$(ECO_FINAL)/final.gds \
	      -rd map=$(LAYER_MAP) -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" -rd layouts="$(GDS_LAYOUTS)"'

# the ECO layout against the release: cells, nets, ports, outline, macros
# and the clock tree
.PHONY: eco-logic-compare
eco-logic-compare:
	python3 flow/eco_compare.py --release $(RELEASE)/final/final.def --eco $(ECO_FINAL)/final.def \
	  --out $(ECO_BUILD)/compare.txt

# The cone comparison must find nothing for an empty patch and, for the
# packer case, the new register of each of the 16 packers and changed cones
# in the packers alone.
ECO_CASES := build/$(LEVEL)_eco_cases
.PHONY: eco-logic-cases
eco-logic-cases:
	$(MAKE) --no-print-directory -f flow/eco.mk LEVEL=$(LEVEL) ECO_PATCH=eco/cases/empty.patch \
	  ECO_BUILD=$(ECO_CASES)/empty eco-logic-cones
	grep -qx "changed cones: 0" $(ECO_CASES)/empty/cones/cones.txt
	grep -qx "registers added: 0, removed: 0" $(ECO_CASES)/empty/cones/cones.txt
	$(MAKE) --no-print-directory -f flow/eco.mk LEVEL=$(LEVEL) ECO_PATCH=eco/cases/toy.patch \
	  ECO_BUILD=$(ECO_CASES)/toy eco-logic-cones
	grep -qx "registers added: 16, removed: 0" $(ECO_CASES)/toy/cones/cones.txt
	python3 -c 'import json, sys; cones = json.load(open(sys.argv[1])); \
	  assert cones["changed"] and all(".u_packer." in key for key in cones["changed"] + cones["added"]), "changes outside the packers"; \
	  assert all(name.endswith("u_packer.purge_last$$_DFF_PP0_") for name in cones["registers_added"]), "other registers added"' \
	  $(ECO_CASES)/toy/cones/cones.json
	@echo "eco-logic-cases: the empty patch changes nothing, the packer case only the packers"

# The bench patch adds the directed runs of the framing cases. It applies to
# a copy of tb/, which runs against the release's RTL and the patched copy.
ECO_BENCH_PATCH ?= eco/tb.patch
ECO_BENCH := $(ECO_BUILD)/bench
ECO_BENCH_FILES := $(ECO_BENCH)/tb/ure_tb_pkg.sv $(ECO_BENCH)/tb/ure_tb.sv
.PHONY: eco-bench-patch
eco-bench-patch:
	$(STAGE) --name bench --dir $(ECO_BENCH) \
	  --inputs tb/ure_tb_pkg.sv tb/ure_tb.sv tb/README.rst $(wildcard $(ECO_BENCH_PATCH)) \
	  --outputs $(ECO_BENCH_FILES) -- \
	  sh -c 'rm -rf $(ECO_BENCH)/tb && cp -r tb $(ECO_BENCH)/tb && \
	    if [ -s "$(ECO_BENCH_PATCH)" ]; then patch -p1 --no-backup-if-mismatch -d $(ECO_BENCH) -i $(abspath $(ECO_BENCH_PATCH)); \
	    else echo "no patch in $(ECO_BENCH_PATCH)"; fi'

# The directed runs of the framing cases on the release's RTL, where each
# reaches its fault, and every run of the patched bench on the patched RTL:
# sign-off's twelve, source_move, the framing cases and the workload with
# further seeds. On the release's RTL the framing runs are a record of the
# faults, while on the patched RTL each result is judged against tb/pending
# under the key eco_run_NAME.
ECO_CASE_RUNS := move_cut move_cut_twice third_cut lost_abort
ECO_RUNS := workload latency faults typeb heads errors backpressure age registers resets recovery replay \
  source_move $(ECO_CASE_RUNS) $(foreach seed,2 3 4 5 6 7 8,workload,seed=$(seed))
.PHONY: eco-runs-release eco-runs
eco-runs-release: eco-bench-patch
	BENCH_OUT=$(ECO_BUILD)/runs_release BENCH_FILES="$(ECO_BENCH_FILES)" tb/run.sh $(ECO_CASE_RUNS) \
	  > $(ECO_BUILD)/runs_release.txt; cat $(ECO_BUILD)/runs_release.txt
eco-runs: eco-logic-patch eco-bench-patch
	BENCH_OUT=$(ECO_BUILD)/runs BENCH_RTL=$(ECO_RTL) BENCH_FILES="$(ECO_BENCH_FILES)" tb/run.sh $(ECO_RUNS) \
	  > $(ECO_BUILD)/runs.txt; cat $(ECO_BUILD)/runs.txt
	python3 flow/bench_runs.py --results $(ECO_BUILD)/runs.txt --runs $(ECO_RUNS) --prefix eco_run_ --pending tb/pending
