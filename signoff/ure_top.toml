include = "signoff/ure_top.limits.toml"
design = "designs/ure_top.json"

[files]
synth = "build/ure_top/synth/synth.v"
def = "build/ure_top/final/final.def"
gds = "build/ure_top/final/final.gds"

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
scheme = "synchroniser"
from = ["rst_fabric_n", "rst_line_n"]
reason = "outside reset pins, released through two-stage synchronizers in their own domains"
modes = ["func"]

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
