# the project's own sign-off checks, run on the final layouts after sign-off
include tools/checks.mk

CHECKS := build/checks
CHECK_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_1P := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_2P := RM_IHPSG13_2P_256x32_c2_bm_bist

CHECK_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/$(SRAM_1P).lef $(SRAM_KIT)/lef/$(SRAM_2P).lef
CHECK_SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_KIT)/lib/$(SRAM_1P)_slow_1p08V_125C.lib $(SRAM_KIT)/lib/$(SRAM_2P)_slow_1p08V_125C.lib

# the final layouts, as sign-off reads them
FINAL_DEF = build/$(1)/final/final.def
TOP_GDS := build/ure_top/final/final.gds
PARTITION_LEF := build/ure_partition/abstract/ure_partition.lef

# every level to GDS, both sign-off runs, then the checks below; a failing
# step does not stop the later ones, and any failure fails the target
.PHONY: signoff
signoff: final-partition abstract-partition final-top
	status=0; \
	signoff run signoff/ure_partition.toml -j $(CHECK_THREADS) || status=1; \
	signoff run signoff/ure_top.toml -j $(CHECK_THREADS) || status=1; \
	$(MAKE) --no-print-directory -k project-checks || status=1; \
	exit $$status

# every check runs, and its result is judged against tb/pending under its
# key: a listed miss is pending, an unlisted one fails, and a listed key
# whose check passes fails
PROJECT_CHECKS := flat_timing:check-flat-timing layout_targets:check-layout topmetal2_spacing:check-topmetal2 \
  reset_x:check-reset-x reset_x_netlist:check-reset-x-netlist \
  equivalence_partition:check-equiv-partition equivalence_top:check-equiv-top bench_runs:check-bench-runs \
  scan_shift_partition:scan-shift-partition scan_shift_top:scan-shift-top
.PHONY: project-checks
project-checks:
	mkdir -p $(CHECKS)/logs
	: > $(CHECKS)/results.txt
	for check in $(PROJECT_CHECKS); do key=$${check%%:*}; \
	  $(MAKE) --no-print-directory $${check#*:} > $(CHECKS)/logs/$$key.log 2>&1; status=$$?; \
	  tail -5 $(CHECKS)/logs/$$key.log; echo "$$key $$status $(CHECKS)/logs/$$key.log" >> $(CHECKS)/results.txt; done
	python3 flow/pending.py --pending tb/pending --results $(CHECKS)/results.txt

# Bench runs beyond sign-off's list of twelve, each judged against tb/pending
# under run_NAME: the workload run with further seeds, which vary the traffic
# (seeds 2, 6 and 8 once delivered an untagged frame from the leg that may
# not pass it), source_move, and the directed runs of both benches (testbench
# notes, Runs), which CI runs as well.
DIRECTED_RUNS := move_cut move_cut_twice third_cut lost_abort fabric_reset_access fabric_reset_write \
  short_untagged typeb_same_cycle restart_timeout age_bound seq_jump cut_decision late_fault mode_write \
  held_head cut_after_header window_move overload_open_frames overload_interleaved overload_stalls \
  typec_source_fault fault_between_fragments jump_abort_marks \
  typec_both_fault typec_fragment_fault \
  fault_while_disabled restart_fragmented fabric_reset_transfer age_closing_rounds \
  second_jump_abort age_abort_burst closing_abort_burst \
  second_closing_abort second_closing_abort_spaced third_jump_abort ninth_jump_abort \
  typec_short_fault fault_earlier_fragment fault_after_scrub stream_ends \
  typec_pairs_both_fault typec_joined_fault_word typec_joined_ahead
PARTITION_DIRECTED_RUNS := header_cut
TOP_BENCH_RUNS := $(foreach seed,2 3 4 5 6 7 8,workload,seed=$(seed)) source_move $(DIRECTED_RUNS)
PARTITION_BENCH = BENCH_TOP=ure_partition_tb BENCH_FILES=tb/ure_partition_tb.sv
.PHONY: check-bench-runs check-directed-runs
check-bench-runs:
	BENCH_OUT=$(CHECKS)/bench_runs BENCH_ARGS=+verilator+error+limit+100000 tb/run.sh $(TOP_BENCH_RUNS) \
	  > $(CHECKS)/bench_runs.txt || true
	$(PARTITION_BENCH) BENCH_OUT=$(CHECKS)/partition_runs BENCH_ARGS=+verilator+error+limit+100000 \
	  tb/run.sh $(PARTITION_DIRECTED_RUNS) >> $(CHECKS)/bench_runs.txt || true
	cat $(CHECKS)/bench_runs.txt
	python3 flow/bench_runs.py --results $(CHECKS)/bench_runs.txt --runs $(TOP_BENCH_RUNS) $(PARTITION_DIRECTED_RUNS) \
	  --prefix run_ --pending tb/pending
check-directed-runs:
	BENCH_OUT=build/ci/directed_runs BENCH_ARGS=+verilator+error+limit+100000 tb/run.sh $(DIRECTED_RUNS) \
	  > build/ci/directed_runs.txt || true
	$(PARTITION_BENCH) BENCH_OUT=build/ci/partition_runs BENCH_ARGS=+verilator+error+limit+100000 \
	  tb/run.sh $(PARTITION_DIRECTED_RUNS) >> build/ci/directed_runs.txt || true
	cat build/ci/directed_runs.txt
	python3 flow/bench_runs.py --results build/ci/directed_runs.txt --runs $(DIRECTED_RUNS) $(PARTITION_DIRECTED_RUNS) \
	  --prefix run_ --pending tb/pending

# the directed runs on the RTL of the previous release, a record only: on
# release 1.4's RTL (commit 19be2d4) the runs of the faults that release 1.5
# mends fail and the others pass. RELEASE_COMMIT=6d79d98 gives release 1.3's,
# RELEASE_COMMIT=8b75425 release 1.2's and RELEASE_COMMIT=be34331 release 1.1's
RELEASE_COMMIT ?= 19be2d4
.PHONY: directed-runs-release
directed-runs-release:
	rm -rf build/release_rtl && mkdir -p build/release_rtl
	git archive $(RELEASE_COMMIT) rtl | tar -x -C build/release_rtl
	BENCH_OUT=build/directed_release BENCH_RTL=build/release_rtl BENCH_ARGS=+verilator+error+limit+100000 \
	  tb/run.sh $(DIRECTED_RUNS) > build/directed_release.txt || true
	$(PARTITION_BENCH) BENCH_OUT=build/directed_release_partition BENCH_RTL=build/release_rtl \
	  BENCH_ARGS=+verilator+error+limit+100000 tb/run.sh $(PARTITION_DIRECTED_RUNS) >> build/directed_release.txt || true
	cat build/directed_release.txt

# flat timing of both levels from sign-off's netlists and parasitics
.PHONY: check-flat-timing
check-flat-timing:
	python3 checks/flat_timing.py --router "$(PNR_CMD)" --out $(CHECKS)/flat

# tables of the flat timing check's clock figures, for the run RUN at commit
# COMMIT whose final layouts it timed
.PHONY: clock-figures
clock-figures:
	$(if $(and $(RUN),$(COMMIT)),,$(error clock-figures: give RUN and COMMIT of the run that $(CHECKS)/flat timed))
	python3 checks/clock_figures.py --flat $(CHECKS)/flat --run $(RUN) --commit $(COMMIT) --out doc/clock_figures.rst

# utilization, hold buffers, die, aspect and channels
.PHONY: check-layout
check-layout:
	python3 checks/layout_targets.py --lef $(CHECK_LEFS) $(PARTITION_LEF) --pending tb/pending \
	  --level ure_partition $(call FINAL_DEF,ure_partition) flow/ure_partition.mk \
	  --level ure_top $(call FINAL_DEF,ure_top) flow/ure_top.mk

.PHONY: check-topmetal2
check-topmetal2:
	mkdir -p $(CHECKS)/topmetal2
	$(KLAYOUT_PYTHON) checks/topmetal2_spacing.py $(TOP_GDS) --markers $(CHECKS)/topmetal2/markers.gds

# no control output unknown after reset: the RTL, then the synthesized netlists
.PHONY: check-reset-x check-reset-x-netlist
check-reset-x:
	python3 checks/sim_files.py rtl --out $(CHECKS)/reset_x --testbench checks/reset_x_tb.sv
	$(call SIM_RUN,reset_x_tb,$(CHECKS)/reset_x/rtl.f) > $(CHECKS)/reset_x/rtl.log 2>&1; status=$$?; \
	  tail -3 $(CHECKS)/reset_x/rtl.log; exit $$status
check-reset-x-netlist:
	python3 checks/sim_files.py netlist --out $(CHECKS)/reset_x --testbench checks/reset_x_tb.sv \
	  --netlists build/ure_top/synth/synth.v build/ure_partition/synth/synth.v
	$(call SIM_NETLIST_RUN,reset_x_tb,$(CHECKS)/reset_x/netlist.f) > $(CHECKS)/reset_x/netlist.log 2>&1; status=$$?; \
	  tail -3 $(CHECKS)/reset_x/netlist.log; exit $$status

# Equivalence of each level's last netlist with its RTL: the final stage's
# netlist, or else one written from the last stage that has a database. The
# RTL is synthesized again into the check's own folder, the proof runs from
# the RTL to that synthesis and from there to the netlist, whose registers
# keep their names through layout. RTL_FILES_<level> proves other RTL.
EQUIV_STAGES := final eco route grt cts place floorplan
last_database = $(firstword $(foreach stage,$(EQUIV_STAGES),$(wildcard build/$(1)/$(stage)/*.odb)))
last_netlist = $(or $(wildcard build/$(1)/final/final.v),$(CHECKS)/equiv/$(1).v)
equiv_rtl = $(or $(RTL_FILES_$(1)),$(shell python3 flow/design_files.py designs/$(1).json))

.PHONY: check-equiv-partition check-equiv-top
check-equiv-partition: level = ure_partition
check-equiv-partition: level_lefs = $(PLATFORM_DIR)/lef/$(SRAM_1P).lef
check-equiv-partition: level_options = --libs $(wordlist 1,2,$(CHECK_SLOW_LIBS)) --clocks clk_line --resets rst_line_n=0
check-equiv-top: level = ure_top
check-equiv-top: level_lefs = $(PLATFORM_DIR)/lef/$(SRAM_1P).lef $(SRAM_KIT)/lef/$(SRAM_2P).lef $(PARTITION_LEF)
check-equiv-top: level_options = --libs $(CHECK_SLOW_LIBS) --blackboxes ure_partition \
  --clocks clk_line clk_fabric --resets rst_line_n=0 rst_fabric_n=0
check-equiv-partition check-equiv-top:
	mkdir -p $(CHECKS)/equiv
	test -f build/$(level)/final/final.v || test -n "$(call last_database,$(level))" || \
	  { echo "FAIL equivalence $(level): no netlist or layout database"; exit 2; }
	test -f build/$(level)/final/final.v || env TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef MACRO_LEFS="$(level_lefs)" \
	  DATABASE=$(call last_database,$(level)) NETLIST=$(CHECKS)/equiv/$(level).v \
	  $(PNR_CMD) checks/write_netlist.tcl > $(CHECKS)/equiv/$(level).write.log
	$(LEVEL_MAKE) LEVEL=$(level) BUILD=$(CHECKS)/equiv/$(level)_synth THREADS=$(CHECK_THREADS) \
	  RTL_FILES_$(level)="$(call equiv_rtl,$(level))" synth
	$(EQUIV_CMD) --top $(level) --netlist $(call last_netlist,$(level)) \
	  --rtl $(call equiv_rtl,$(level)) $(level_options) \
	  --constants scan_en=0 --remove-ports scan_out --synthesis $(CHECKS)/equiv/$(level)_synth/synth \
	  --work $(CHECKS)/equiv/$(level) --threads $(CHECK_THREADS) --wall 600

# the last netlists of the CI flow, a level placed or on to its final
# stage; both levels run, and either failing fails the target
.PHONY: ci-equiv
ci-equiv:
	status=0; \
	$(MAKE) --no-print-directory check-equiv-partition || status=1; \
	$(MAKE) --no-print-directory check-equiv-top || status=1; \
	exit $$status

# each check must refuse a bad input, and one that it can't read
.PHONY: check-cases
check-cases:
	mkdir -p $(CHECKS)/cases
	@echo "flat timing: a top flop clocked through a heavy wire"
	python3 tests/cases/flat_timing/make_spef.py $(CHECKS)/cases/top.spef
	python3 checks/flat_timing.py --router "$(PNR_CMD)" --modes func --corners slow \
	  --top-netlist tests/cases/flat_timing/top.v --partition-netlist tests/cases/flat_timing/partition.v \
	  --top-spef $(CHECKS)/cases/top.spef --partition-spef tests/cases/flat_timing/partition.spef \
	  --sdc-dir tests/cases/flat_timing --out $(CHECKS)/cases/flat > $(CHECKS)/cases/flat.txt; \
	  status=$$?; cat $(CHECKS)/cases/flat.txt; test $$status -eq 1
	grep -q "FAIL func/slow insertion delay clk_line" $(CHECKS)/cases/flat.txt
	grep -q "FAIL func/slow skew clk_line" $(CHECKS)/cases/flat.txt
	grep -q "FAIL func/slow hold, partition to top" $(CHECKS)/cases/flat.txt
	grep -q "FAIL func/slow clock slew" $(CHECKS)/cases/flat.txt
	grep -q "FAIL func/slow hold margin, partition to top" $(CHECKS)/cases/flat.txt
	@echo "flat timing: an output hold margin of 50 ns"
	python3 checks/flat_timing.py --router "$(PNR_CMD)" --modes func --corners slow \
	  --top-netlist tests/cases/flat_timing/top.v --partition-netlist tests/cases/flat_timing/partition.v \
	  --top-spef $(CHECKS)/cases/top.spef --partition-spef tests/cases/flat_timing/partition.spef \
	  --sdc-dir tests/cases/flat_timing --targets tests/cases/flat_timing/targets_margin.toml \
	  --out $(CHECKS)/cases/flat_margin > $(CHECKS)/cases/flat_margin.txt; \
	  status=$$?; cat $(CHECKS)/cases/flat_margin.txt; test $$status -eq 1
	grep -q "FAIL func/slow hold margin, outputs" $(CHECKS)/cases/flat_margin.txt
	python3 checks/flat_timing.py --router "$(PNR_CMD)" --modes func --corners slow \
	  --top build/checks/cases/absent --partition build/checks/cases/absent --out $(CHECKS)/cases/flat_absent; \
	  test $$? -eq 2
	@echo "layout targets: a die too large (listed), wide channels, hold buffers over the limit, an unreadable layout"
	python3 checks/layout_targets.py --lef $(CHECK_LEFS) tests/cases/layout/ure_partition.lef \
	  --pending tests/cases/layout/pending_die \
	  --level ure_top tests/cases/layout/bad_top.def flow/ure_top.mk > $(CHECKS)/cases/layout.txt; \
	  status=$$?; cat $(CHECKS)/cases/layout.txt; test $$status -eq 1
	grep -q "pending ure_top die area: .* (layout_die_area_ure_top)" $(CHECKS)/cases/layout.txt
	grep -q "FAIL ure_top aspect: .* (layout_aspect_ure_top)" $(CHECKS)/cases/layout.txt
	grep -q "FAIL ure_top channel .* (layout_channel_1_ure_top)" $(CHECKS)/cases/layout.txt
	grep -q "FAIL ure_top hold buffer area: .* (layout_hold_buffer_area_ure_top)" $(CHECKS)/cases/layout.txt
	grep -q "FAIL ure_top utilization: .* (layout_utilization_ure_top)" $(CHECKS)/cases/layout.txt
	python3 checks/layout_targets.py --lef $(CHECK_LEFS) tests/cases/layout/ure_partition.lef \
	  --pending tests/cases/layout/pending_input \
	  --level ure_top tests/cases/layout/truncated_top.def flow/ure_top.mk > $(CHECKS)/cases/layout_input.txt; \
	  status=$$?; cat $(CHECKS)/cases/layout_input.txt; test $$status -eq 2
	grep -q "FAIL not judged ure_top input: .* (layout_input_ure_top)" $(CHECKS)/cases/layout_input.txt
	@echo "TopMetal2: wide lines 3 um apart"
	$(KLAYOUT_PYTHON) tests/cases/topmetal2/make_cases.py $(CHECKS)/cases/topmetal2
	$(KLAYOUT_PYTHON) checks/topmetal2_spacing.py $(CHECKS)/cases/topmetal2/clear.gds
	$(KLAYOUT_PYTHON) checks/topmetal2_spacing.py $(CHECKS)/cases/topmetal2/close.gds > $(CHECKS)/cases/topmetal2.txt; \
	  status=$$?; cat $(CHECKS)/cases/topmetal2.txt; test $$status -eq 1
	grep -q "FAIL topmetal2 spacing: 2 places" $(CHECKS)/cases/topmetal2.txt
	$(KLAYOUT_PYTHON) checks/topmetal2_spacing.py $(CHECKS)/cases/topmetal2/truncated.gds; test $$? -eq 2
	@echo "reset: a valid flag that no reset clears"
	python3 checks/sim_files.py rtl --out $(CHECKS)/cases/reset_x --testbench checks/reset_x_tb.sv \
	  --top-rtl tests/cases/reset_x/ure_top_unreset.sv
	$(call SIM_RUN,reset_x_tb,$(CHECKS)/cases/reset_x/rtl.f) > $(CHECKS)/cases/reset_x.txt 2>&1; \
	  status=$$?; tail -3 $(CHECKS)/cases/reset_x.txt; test $$status -ne 0
	grep -q "unknown line control output: pbm_valid=x" $(CHECKS)/cases/reset_x.txt
	@echo "equivalence: a counter whose top bit takes an xor for an xnor"
	$(EQUIV_CMD) --top equiv_counter --netlist tests/cases/equiv/equiv_counter_bad.v \
	  --rtl tests/cases/equiv/equiv_counter.sv --libs $(firstword $(CHECK_SLOW_LIBS)) \
	  --clocks clk_line --resets rst_line_n=0 --constants scan_en=0 --remove-ports scan_out \
	  --work $(CHECKS)/cases/equiv --threads 2 --wall 300; test $$? -eq 1
	@echo "equivalence: the same counter against a synthesis of its RTL, then the synthesis itself"
	mkdir -p $(CHECKS)/cases/equiv_synth
	$(call EQUIV_SYNTH,equiv_counter,$(firstword $(CHECK_SLOW_LIBS)),$(CHECKS)/cases/equiv_synth,tests/cases/equiv/equiv_counter.sv) \
	  > $(CHECKS)/cases/equiv_synth.log 2>&1
	$(EQUIV_CMD) --top equiv_counter --netlist tests/cases/equiv/equiv_counter_bad.v \
	  --rtl tests/cases/equiv/equiv_counter.sv --libs $(firstword $(CHECK_SLOW_LIBS)) \
	  --clocks clk_line --resets rst_line_n=0 --constants scan_en=0 --remove-ports scan_out \
	  --synthesis $(CHECKS)/cases/equiv_synth --work $(CHECKS)/cases/equiv_chain --threads 2 --wall 300 \
	  > $(CHECKS)/cases/equiv_chain.txt; status=$$?; cat $(CHECKS)/cases/equiv_chain.txt; test $$status -eq 1
	grep -q "FAIL equivalence equiv_counter: .* exit 1, see .*/layout/run.log" $(CHECKS)/cases/equiv_chain.txt
	@echo "equivalence: a counter whose clock passes two xors that cancel"
	$(EQUIV_CMD) --top equiv_counter --netlist tests/cases/equiv/equiv_counter_clock.v \
	  --rtl tests/cases/equiv/equiv_counter.sv --libs $(firstword $(CHECK_SLOW_LIBS)) \
	  --clocks clk_line --resets rst_line_n=0 --constants scan_en=0 --remove-ports scan_out \
	  --synthesis $(CHECKS)/cases/equiv_synth --work $(CHECKS)/cases/equiv_clock --threads 2 --wall 300 \
	  > $(CHECKS)/cases/equiv_clock.txt; status=$$?; cat $(CHECKS)/cases/equiv_clock.txt; test $$status -eq 1
	grep -q "FAIL equivalence equiv_counter: .* exit 3, see .*/controls/run.log" $(CHECKS)/cases/equiv_clock.txt
	$(EQUIV_CMD) --top equiv_counter --netlist $(CHECKS)/cases/equiv_synth/synth.v \
	  --rtl tests/cases/equiv/equiv_counter.sv --libs $(firstword $(CHECK_SLOW_LIBS)) \
	  --clocks clk_line --resets rst_line_n=0 --constants scan_en=0 --remove-ports scan_out \
	  --synthesis $(CHECKS)/cases/equiv_synth --work $(CHECKS)/cases/equiv_good --threads 2 --wall 300
	@echo "pending list: a listed miss, an unlisted miss and a row under which nothing fails"
	python3 flow/pending.py --pending tests/cases/pending/pending --results tests/cases/pending/results.txt \
	  > $(CHECKS)/cases/pending.txt; status=$$?; cat $(CHECKS)/cases/pending.txt; test $$status -eq 1
	grep -q "pending flat_timing" $(CHECKS)/cases/pending.txt
	grep -q "FAIL equivalence_top" $(CHECKS)/cases/pending.txt
	grep -q "FAIL stale row layout_targets" $(CHECKS)/cases/pending.txt
	@echo "bench runs: a failing run, a listed miss, a run without a result and an unparsed line"
	python3 flow/bench_runs.py --results tests/cases/bench_runs/results.txt --runs workload move_cut third_cut lost_abort \
	  --prefix run_ --pending tests/cases/bench_runs/pending > $(CHECKS)/cases/bench_runs.txt; \
	  status=$$?; cat $(CHECKS)/cases/bench_runs.txt; test $$status -eq 1
	grep -q "FAIL run_move_cut" $(CHECKS)/cases/bench_runs.txt
	grep -q "pending run_third_cut" $(CHECKS)/cases/bench_runs.txt
	grep -q "FAIL not judged run_lost_abort" $(CHECKS)/cases/bench_runs.txt
	python3 flow/bench_runs.py --results tests/cases/bench_runs/unparsed.txt --runs workload move_cut \
	  --prefix run_ --pending tests/cases/bench_runs/pending > $(CHECKS)/cases/bench_runs_unparsed.txt; \
	  status=$$?; cat $(CHECKS)/cases/bench_runs_unparsed.txt; test $$status -eq 2
	$(MAKE) --no-print-directory check-clock-figures-cases
	@echo "check-cases: every check refused its bad inputs"

# the clock figures of a good case, by the netlists and by name, then each
# bad case, which must exit 1 with its message:
# $(call CLOCK_FIGURES_REFUSES,NAME,OPTIONS,MESSAGE)
CLOCK_CASES := $(CHECKS)/cases/clock_figures
CLOCK_FIGURES_CASE = python3 checks/clock_figures.py --run case --commit 0000000 --modes func --corners slow fast \
  --top-netlist tests/cases/clock_figures/top.v --partition-netlist tests/cases/clock_figures/partition.v
define CLOCK_FIGURES_REFUSES
$(CLOCK_FIGURES_CASE) $(2) --out $(CLOCK_CASES)/$(1).rst > $(CLOCK_CASES)/$(1).txt; \
  status=$$?; cat $(CLOCK_CASES)/$(1).txt; test $$status -eq 1
grep -q "$(3)" $(CLOCK_CASES)/$(1).txt
endef

.PHONY: check-clock-figures-cases
check-clock-figures-cases:
	@echo "clock figures: SRAM clock pins 0.21 to 0.50 ns ahead of their tree's flops"
	python3 tests/cases/clock_figures/make_cases.py $(CLOCK_CASES)
	$(CLOCK_FIGURES_CASE) --flat $(CLOCK_CASES)/good --out $(CLOCK_CASES)/good.rst
	$(CLOCK_FIGURES_CASE) --flat $(CLOCK_CASES)/good --names --out $(CLOCK_CASES)/names.rst
	sed -n '/^Insertion delay$$/,$$p' $(CLOCK_CASES)/good.rst > $(CLOCK_CASES)/good.tables
	sed -n '/^Insertion delay$$/,$$p' $(CLOCK_CASES)/names.rst > $(CLOCK_CASES)/names.tables
	test -s $(CLOCK_CASES)/good.tables && cmp $(CLOCK_CASES)/good.tables $(CLOCK_CASES)/names.tables
	grep -q "0.500 (over)" $(CLOCK_CASES)/good.rst
	grep -q "0.210 (under)" $(CLOCK_CASES)/good.rst
	test $$(grep -c "(over)\|(under)" $(CLOCK_CASES)/good.rst) -eq 3
	grep -q "^     - -0.012$$" $(CLOCK_CASES)/good.rst
	@echo "clock figures: a missing folder, a missing or malformed file, no SRAM pin, no fabric clock"
	$(call CLOCK_FIGURES_REFUSES,missing_folder,--flat $(CLOCK_CASES)/good --modes func shift,no folder .*/good/shift_slow)
	$(call CLOCK_FIGURES_REFUSES,missing_tsv,--flat $(CLOCK_CASES)/missing_tsv,cannot read .*/func_fast/clock_arrivals.tsv)
	$(call CLOCK_FIGURES_REFUSES,malformed,--flat $(CLOCK_CASES)/malformed,func_slow/clock_arrivals.tsv line 4: not four fields)
	$(call CLOCK_FIGURES_REFUSES,no_sram,--flat $(CLOCK_CASES)/no_sram,func_fast/clock_arrivals.tsv has no SRAM clock pin)
	$(call CLOCK_FIGURES_REFUSES,no_fabric,--flat $(CLOCK_CASES)/no_fabric,has no clock pin of clk_fabric)
	@echo "clock figures: results without the partition-to-top hold, another skew, a netlist with one SRAM more"
	$(call CLOCK_FIGURES_REFUSES,no_hold,--flat $(CLOCK_CASES)/no_hold,no line .hold. partition to top. for func/fast)
	$(call CLOCK_FIGURES_REFUSES,skew,--flat $(CLOCK_CASES)/skew,skew of clk_line 0.600 ns .* 0.800 ns (1.500 to 2.300 ns) in results.txt)
	$(call CLOCK_FIGURES_REFUSES,netlist,--flat $(CLOCK_CASES)/good --top-netlist $(CLOCK_CASES)/top_extra.v,1 SRAM clock pins of the netlists have no arrival)
	@echo "check-clock-figures-cases: the clock figures refused every bad input"
