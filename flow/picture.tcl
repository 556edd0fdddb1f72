# a picture of a level's final layout, drawn from its DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
