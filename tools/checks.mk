# commands of the simulator and the equivalence checker for checks/checks.mk

# four-state simulation of a file list: $(call SIM_RUN,TOP,LIST)
SIM_RUN = $(SIM) sim --seed 1 --top $(1) -f $(2)

# a netlist with the kit's cell models, their timing blocks left out
SIM_NETLIST_RUN = $(SIM) sim --seed 1 -nospecify --top $(1) -f $(2)

# a level's netlist against its RTL, through tools/equiv.py
EQUIV_CMD = python3 tools/equiv.py

# a synthesis with its inner stages, for the equivalence cases:
# $(call EQUIV_SYNTH,TOP,LIB,DIR,FILES) writes DIR/synth.v and DIR/stages
EQUIV_SYNTH = $(SYNTH) --top $(1) --lib $(2) --threads 2 --same-polarity --stages $(3)/stages -o $(3)/synth.v $(4)
