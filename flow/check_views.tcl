# the hand-off views read back, the LEF abstract by OpenROAD and the rest by
# OpenSTA; flow/check_views.py reads the lines that start with "view:"
set views $::env(VIEWS_DIR)
set design $::env(DESIGN)
set corners {slow typ fast}

proc must_exist {path} {
  if {![file isfile $path]} {
    puts "view: missing $path"
    exit 2
  }
}

set check $::env(CHECK)

if {$check eq "lef"} {
  must_exist $views/$design.lef
  read_lef $::env(TECH_LEF)
  read_lef $views/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    puts "view: no macro $design"
    exit 1
  }
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  puts "view: macro $design [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]"
  foreach mterm [$master getMTerms] {
    set box [$mterm getBBox]
    puts "view: pin [$mterm getName] [$mterm getSigType] [expr {double([$box xMin]) / $units}]\
      [expr {double([$box yMin]) / $units}] [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]"
  }
}

if {$check eq "liberty"} {
  foreach corner $corners {
    must_exist $views/${design}_$corner.lib
    read_liberty $views/${design}_$corner.lib
    set cell [get_lib_cells ${design}_$corner/$design]
    if {$cell eq ""} {
      puts "view: no cell $design in ${design}_$corner"
      exit 1
    }
    puts "view: liberty $corner [llength [get_lib_pins -of_objects $cell]] pins"
  }
}

# one corner a session: its libraries, the netlist and the corner's SPEF.
# A driver without a load (an unused SRAM output, a cell that repair left
# behind) has no wire to extract and is counted apart.
if {$check eq "netlist"} {
  set corner $::env(CORNER)
  must_exist $views/$design.v
  foreach lib $::env([string toupper $corner]_LIBS) {
    must_exist $lib
    read_liberty $lib
  }
  read_verilog $views/$design.v
  link_design $design
  puts "view: ports [llength [get_ports *]]"

  must_exist $views/${design}_$corner.spef
  read_spef $views/${design}_$corner.spef
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  set unloaded {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? "NULL" : [$pin net]}]
    if {$pin ne "" && ($net eq "NULL" ||
        [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1)} {
      lappend unloaded $name
    } else {
      lappend unannotated $name
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    puts "view: missing annotation report"
    exit 2
  }
  puts "view: spef $corner unannotated [llength $unannotated] [lrange $unannotated 0 2]"
  puts "view: spef $corner unloaded [llength $unloaded] [lrange $unloaded 0 2]"

  must_exist $views/$design.$::env(MODE).sdc
  read_sdc $views/$design.$::env(MODE).sdc
  puts "view: clocks [llength [all_clocks]] in $::env(MODE)"
}

# the netlist with fill, linked and constrained by the other mode
if {$check eq "fill"} {
  must_exist $views/${design}_fill.v
  foreach lib $::env(SLOW_LIBS) {
    must_exist $lib
    read_liberty $lib
  }
  read_verilog $views/${design}_fill.v
  link_design $design
  puts "view: fill ports [llength [get_ports *]] cells [llength [get_cells *]]"
  must_exist $views/$design.$::env(MODE).sdc
  read_sdc $views/$design.$::env(MODE).sdc
  puts "view: clocks [llength [all_clocks]] in $::env(MODE)"
}
puts "view: done $check"
