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
# of PNR_HOOKS for the router's own commands. A level's effort
# (PNR_EFFORT_<level>) goes into the command, so that a change of it redoes
# the level's stages.
#
# The top's stages run at high effort. At the default, with the mends of
# release 1.5, the clock tree stage ended at -0.19 ns and the global routes
# at -0.69 ns (TNS -342 ns) on the engines' update paths, so detailed
# routing did not start; at high effort the same netlist reached global
# routing at -0.08 ns without overflow.
PNR_EFFORT_ure_top := high
PNR_CMD = $(if $(PNR_EFFORT_$(LEVEL)),env PNR_EFFORT=$(PNR_EFFORT_$(LEVEL)) )$(PNR) -exit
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
