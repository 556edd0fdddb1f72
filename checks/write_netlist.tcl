# the netlist of a level's last database, without supply pins or physical cells
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(DATABASE)
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(NETLIST)
