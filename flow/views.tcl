# one mode a session: its constraints as read on the final layout, with the
# reference pins of the port budgets resolved at the slow corner
source flow/common.tcl
read_views
read_db $::env(FINAL_DB)
read_spef $::env(FINAL_SPEF)

set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN).$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $::env(VIEWS_DIR)/$::env(DESIGN).$mode.sdc

# netlist with the fill cells, beside the flow's own without them
if {$mode eq "func"} {
  write_verilog $::env(VIEWS_DIR)/$::env(DESIGN)_fill.v
}
