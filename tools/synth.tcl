# run from the project root: gatesyn tools/synth.tcl ?EFFORT?, with the SYNTH_*
# variables below in the environment; EFFORT, where given, is synthesize's
# -effort (tools.mk, SYNTH_EFFORT_<level>), and the default effort otherwise

set top $::env(SYNTH_TOP)
set output $::env(SYNTH_OUTPUT)
set report_dir [file dirname $output]
set_thread_count $::env(SYNTH_THREADS)

# libraries: standard cells first, since they set the units, macros after
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)

# antenna, fill, decap and pad cells never come from synthesis, nor scan
# flops, which the floorplan stage puts in
set_dont_use -quiet {sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_IOPad* sg13g2_sdf* sg13g2_sighold sg13g2_dfrbp_2}

# keep every register of the text, so that the register names hold from the
# text to the layout
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
# parameter overrides of the top, for sizing trials only
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
  }
}
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# the inner stages guide the equivalence check and leave the netlist as it is
set effort_options {}
if {[llength $argv] > 0} {
  set effort_options [list -effort [lindex $argv 0]]
}
synthesize {*}$effort_options -stages [file join $report_dir stages]
write_netlist $output

report_cell_usage > [file join $report_dir synth_cells.rpt]
report_checks -path_count 20 > [file join $report_dir synth_timing.rpt]
