# The partitions' abstracts carry no antenna values, so a net that crosses a
# partition's edge can break the antenna rule in the merged GDS while the
# check on the top passes. A diode goes beside each partition input pin and
# beside each top cell input that a partition output drives. The framer
# pins' diodes land in the strip of rows west of the partitions.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set placed 0

proc place_diode {block master net x y} {
  upvar placed placed
  set diode [odb::dbInst_create $block $master "block_antenna_$placed"]
  # nets kept from repair (ports wired straight to a partition) take the diode too
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr placed
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(BLOCK_ANTENNA_MASTERS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      place_diode $block $diode_master $net [$box xMax] [$box yMin]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          set box [[$load getInst] getBBox]
          place_diode $block $diode_master $net [$box xMax] [$box yMin]
        }
      }
    }
  }
}
global_connect
detailed_placement
puts "block antennas: $placed diodes beside the partitions' pins and the cells they drive"
