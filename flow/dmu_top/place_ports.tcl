# after global placement: the plan's cells are released, and each port buffer of the north and
# south edges stands at the spine's edge in line with its pin
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if { [$inst isFixed] && [[$inst getMaster] getType] eq "CORE" } {
    $inst setPlacementStatus PLACED
    incr released
  }
}

source $::env(DMU_TOP_FLOW)/geometry.tcl
set geometry [dmu_top_geometry]
set dbu [$block getDbUnitsPerMicron]
set die_y1 [lindex [dict get $geometry die] 3]
set spine_y0 [expr {round([dict get $geometry spine_y0] * $dbu)}]
set spine_y1 [expr {round([dict get $geometry spine_y1] * $dbu)}]
set row [expr {round(0.27 * $dbu)}]

# the buffers of one edge are spread over the first three rows, in pin order
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if { $pin_y > $spine_y0 && $pin_y < $spine_y1 } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set level [expr {$moved % 3}]
    set y [expr {$pin_y < $spine_y0 ? $spine_y0 + $level * $row : $spine_y1 - ($level + 1) * $row}]
    $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $y
    incr moved
  }
}
puts "dmu_top ports: $released plan cells released, $moved port buffers at the spine's edges"
