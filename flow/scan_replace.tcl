# Plain flops become their scan twins: same function pins, plus SCD and SCE.
# The instance keeps its name, so register names still match the text.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net to join the scan enables to"
}

set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
  dict for {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  # until the chains are stitched after global placement, each flop shifts
  # in its own functional input
  [$flop findITerm SCD] connect [dict get $connections D]
  incr replaced
}

set left 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left} {
  error "$left flops were left without a scan twin"
}
puts "scan replace: $replaced flops now scan flops"
