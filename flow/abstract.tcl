# one corner a session, so that each view keeps its own clock-to-output,
# with the corner's own capacitance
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
read_db $::env(FINAL_DB)
read_spef [corner_spef $::env(FINAL_SPEF) $corner $::env(STAGE_DIR)]

# The views come from the functional constraints behind the tree, without
# the port drivers, which the top gives itself and which would otherwise be
# counted into every arc.
set ::clock_tree_built 1
set port_drivers 0
read_sdc $::env(SYNTH_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(DESIGN)_$corner $::env(STAGE_DIR)/$::env(DESIGN)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$::env(DESIGN).lef
}
