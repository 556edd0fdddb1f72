# picture of the estimated routing congestion (RUDY) of a placed level,
# drawn by OpenROAD from its DEF without a display
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options [list -resolution $::env(PICTURE_RESOLUTION)]
foreach kind {Signal Power Ground Clock Reset} {
  lappend options -display_option [list Nets/$kind false]
}
lappend options -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true]
save_image {*}$options $::env(PICTURE)
