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
