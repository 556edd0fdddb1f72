include = "signoff/ure_partition.limits.toml"
design = "designs/ure_partition.json"

[files]
synth = "build/ure_partition/synth/synth.v"
def = "build/ure_partition/final/final.def"
gds = "build/ure_partition/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ure_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ure_partition.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The partition's own port budgets, as its constraints derive them: the top's
# framer budget plus its wire to the partition, and an even split of the
# period less the channel wire where both ends are registered.
[[timing.port]]
name = ["framer_*"]
input_ns = [0.1, 3.0]

[[timing.port]]
name = ["rst_line_n", "frag_ready", "cfg_*", "scan_in*"]
input_ns = [0.1, 3.7]

[[timing.port]]
name = ["frag_valid", "frag_data*", "frag_desc*", "sweep_busy", "event_*", "scan_out*"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# scan chains are stitched in the layout; the RTL has the ports only
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# the top's bench reaches the partition as dut.u_partition_0 and reads replay data, which an extra bench
# cannot state, so it runs in the top's sign-off only
