# rows are cut back to the edges of each keep-out box of the plan
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach box $row_keepouts {
  lassign [lmap value $box {expr {round($value * $units)}}] left bottom right top
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] >= $top || [$bounds yMax] <= $bottom || [$bounds xMin] >= $right || [$bounds xMax] <= $left} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set pitch [$site getWidth]
    set row_left [$bounds xMin]
    set row_right [$bounds xMax]
    set y [$bounds yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $row_left) / $pitch}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_left $y $orient HORIZONTAL $west_sites $pitch
    }
    set east_start [expr {$row_left + int(ceil(double($right - $row_left) / $pitch)) * $pitch}]
    set east_sites [expr {($row_right - $east_start) / $pitch}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $pitch
    }
  }
}
