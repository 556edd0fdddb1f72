include = "signoff/ure_top.limits.toml"
name = "ure_top-eco"
design = "designs/ure_top_eco.json"

[files]
synth = "build/ure_top_eco/synth/synth.v"
def = "build/ure_top_eco/final/final.def"
gds = "build/ure_top_eco/final/final.gds"

# The functional ECO changes only the cones of its patch on the routed top of
# release 1.1. It runs at commit 1c2e31c, whose specification describes it
# (Functional ECO); the RTL since holds its change.
[frozen]
start = "build/ure_top/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# the ECO's own goals, from the plan of the patch (at commit 1c2e31c,
# specification, Functional ECO, Frozen items and goals)
[[goal]]
figure = "cells_added"
max = 11000

[[goal]]
figure = "cells_removed"
max = 7500

[[goal]]
figure = "nets_rerouted"
max = 12000

[[mode]]
name = "func"
sdc = ["constraints/ure_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ure_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "ure_partition"
lef = "build/ure_partition/abstract/ure_partition.lef"
gds = "build/ure_partition/final/final.gds"
lib = { slow = "build/ure_partition/abstract/ure_partition_slow.lib", typical = "build/ure_partition/abstract/ure_partition_typ.lib", fast = "build/ure_partition/abstract/ure_partition_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_line_n", "rst_fabric_n"]
reason = "outside reset pins, asserted at once and released through two-stage reset synchronizers in their own domains"
modes = ["func"]

# register access between the fabric and line clocks: a request and
# acknowledge handshake, each bit through a two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_regs.acknowledge", "u_regs.irq_line", "u_regs.line_ready"]
reason = "handshake, interrupt and ready levels, each held until the other side has seen it"
modes = ["func"]

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_address", "u_ahb.request_write", "u_ahb.request_data"]
reason = "request words held by the fabric side from before its request rises until the acknowledge returns; the line side takes them once its synchronized request is high"
modes = ["func"]

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_error"]
reason = "response words set before the acknowledge rises and held while it is high; the fabric side takes them in the cycle that its synchronized acknowledge shows"
modes = ["func"]

# register words are 32 bits wide at word addresses, and the widest field is
# 24 bits; ahb_htrans[1] alone tells a transfer from IDLE or BUSY
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
  "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave decodes ahb_haddr[11:2] only, no register field uses write data bits 31 to 24, and ahb_htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY (Interface, Register access)"

# Scan ports in both modes, timed like the framer and packet buffer ports, and
# the functional ports in shift mode with their functional budgets.
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.1, 2.9]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["framer_*"]
modes = ["shift"]
input_ns = [0.1, 2.9]

[[timing.port]]
name = ["pbm_*"]
modes = ["shift"]
input_ns = [0.1, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["shift"]
input_ns = [0.1, 5.0]
output_ns = [0.0, 5.0]

# scan chains are stitched in the layout; the RTL has the ports only
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# In shift mode the tester holds both resets still while it shifts and moves
# them only between shifts, so they are timed as inputs of their clocks at the
# 40 ns shift period, with the budgets of the ports beside them.
[[timing.port]]
name = ["rst_line_n"]
modes = ["shift"]
input_ns = [0.1, 3.2]

[[timing.port]]
name = ["rst_fabric_n"]
modes = ["shift"]
input_ns = [0.1, 5.0]
