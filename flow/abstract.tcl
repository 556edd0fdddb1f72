# one corner a session, so that each view keeps its own clock-to-output
source flow/common.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
set corner $::env(CORNER)
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED)

# the views come from the functional constraints without the port drivers,
# which the top gives itself
set port_drivers 0
read_sdc $::env(SYNTH_SDC)
source $::env(RC_SCRIPT)
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN)_$corner $::env(STAGE_DIR)/$::env(DESIGN)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$::env(DESIGN).lef
}
