# a picture of a level's layout, drawn from its DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# with PICTURE_NETS set to hidden, only the macros and the cells are drawn
set options [list -resolution $::env(PICTURE_RESOLUTION)]
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) eq "hidden"} {
  foreach kind {Signal Power Ground Clock Reset} {
    lappend options -display_option [list Nets/$kind false]
  }
}
save_image {*}$options $::env(PICTURE)
