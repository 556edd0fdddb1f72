# supply nets, SRAM supplies included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails joined to TopMetal1 straps, which are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 80.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: Metal5 straps across their Metal4 supply pins, joined to TopMetal1
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
