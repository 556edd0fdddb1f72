source flow/common.tcl
read_views
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SYNTH_SDC)
source $::env(PLAN_TCL)

# outline and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
source flow/tracks.tcl

# macros
source flow/place_macros.tcl

# scan flops replace plain ones while the grid is not yet built
source flow/scan_replace.tcl

# power grid, with no rows in the halos' narrow sides or between abutting macros
cut_rows -halo_width_x $halo_other -halo_width_y $halo_other
source flow/row_keepouts.tcl
source $::env(PDN_SCRIPT)
pdngen

# pins
source flow/place_pins.tcl

report_design_area
write_stage floorplan
