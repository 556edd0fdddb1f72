# commands of the simulator and the equivalence checker for checks/checks.mk

# four-state simulation of a file list: $(call SIM_RUN,TOP,LIST)
SIM_RUN = $(SIM) sim --seed 1 --top $(1) -f $(2)

# a netlist with the kit's cell models, their timing blocks left out
SIM_NETLIST_RUN = $(SIM) sim --seed 1 -nospecify --top $(1) -f $(2)

# a level's netlist against its RTL, through tools/equiv.py
EQUIV_CMD = python3 tools/equiv.py
