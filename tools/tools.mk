# commands of the four tools, for flow/level.mk and the top Makefile
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# synthesis of one level; tools/synth.tcl reads the SYNTH_* variables
SYNTH_CMD = $(SYNTH) tools/synth.tcl $(SYNTH_EFFORT_$(LEVEL))

# The top is synthesized at high effort (synthesize -effort high), which
# builds at high and at the default effort and keeps the better. On the RTL
# of commit 27c9d53 it gave 85,750 cells, buffers and ties aside, and
# 7.025 mm2 with the macros, against 91,971 cells and 7.077 mm2 at the
# default, in three minutes at four threads: the specification's limit is
# 90,000 cells. The partition keeps the default effort.
SYNTH_EFFORT_ure_top := high

# one layout stage: $(PNR_CMD) SCRIPT; the stages' scripts call the procs
# of PNR_HOOKS for the router's own commands
PNR_CMD = $(PNR) -exit
export PNR_HOOKS := tools/pnr_hooks.tcl

# one simulation: $(SIM_RUN) FILES.f TOP, exit 1 on an error
export SIM_RUN := tools/simulate.sh

# tool versions, as tools/README.rst lists them
.PHONY: tool-versions
tool-versions:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do $$tool --version | head -1; done

# why a layout stage stopped, one line from its log, and log excerpts with
# and without a legalizer shortfall for the placement gate's cases
STAGE_FIGURE := python3 tools/stage_figure.py
STAGE_FIGURE_CASE := tools/cases/place_shortfall.log
STAGE_FIGURE_CLEAN_CASE := tools/cases/place_no_error.log
STAGE_FIGURE_ROUTE_CASE := tools/cases/route_overflow.log
