# supply nets, SRAM and partition supplies included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails, TopMetal1 straps over the top region and TopMetal2 straps over
# the whole die, which are the supply pins. TopMetal2 straps are 6 um wide,
# so each pair keeps more than 5 um between VDD and VSS over their whole run.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 80.0 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 15.0
# The strip of rows west of the partitions gets a pair of narrow TopMetal1
# straps of its own, since the pitch of the others leaves it without any.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.0 -spacing 2.0 -pitch 1000.0 -offset 0.5 -number_of_straps 1 \
  -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their Metal4 supply pins, joined to TopMetal1
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Partitions: their TopMetal1 supply pins are joined to the TopMetal2 straps
# only. The grid's halo spans half a channel, so that no core strap is left
# in the channels between partitions, which have no rows, and stops short
# of the port strip's straps on the west.
set channel_half [expr {$::env(PARTITION_CHANNEL) / 2}]
define_pdn_grid -name partitions -macro -cells ure_partition \
  -halo [list $::env(MACRO_HALO_OTHER) $channel_half $::env(MACRO_HALO_PIN) $channel_half]
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
