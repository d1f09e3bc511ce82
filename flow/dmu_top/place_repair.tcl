# Setup is repaired once on legal positions, since the floorplan's repair saw no wires and the next one
# follows the tree. Legalizing moves the buffers of ports that sit above a tile into the channels between
# tiles (up to 70 um), so a repair before it is largely undone.
# The stage sets no dont-use list of its own, so the repair took SDFHx2_ASAP7_75t_SL for 2 registers
# of top-final-1 (flat-timing-2).
source $::env(DMU_ROOT)/flow/common/dont_use.tcl
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
detailed_placement

# Registers that legalizing left in a channel between tiles go to the spine's edge beside it. In
# top-final-1 such registers (link merge outputs that drive the north pins) got clocks of 204 ps slew
# from the channel, and the port wire costs them no more from the spine.
source $::env(DMU_TOP_FLOW)/geometry.tcl
set geometry [dmu_top_geometry]
set tile_w [dict get $geometry tile_w]
set tile_h [dict get $geometry tile_h]
set columns_x [dict get $geometry columns_x]
set row_h [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
set channels {}
for {set column 0} {$column < [llength $columns_x] - 1} {incr column} {
  set x0 [ord::microns_to_dbu [expr {[lindex $columns_x $column] + $tile_w}]]
  set x1 [ord::microns_to_dbu [lindex $columns_x [expr {$column + 1}]]]
  foreach y0 [list [dict get $geometry bottom_y] [dict get $geometry top_y]] {
    lappend channels [list $x0 [ord::microns_to_dbu $y0] $x1 [ord::microns_to_dbu [expr {$y0 + $tile_h}]]]
  }
}
set spine_y0 [ord::microns_to_dbu [dict get $geometry spine_y0]]
set spine_y1 [ord::microns_to_dbu [dict get $geometry spine_y1]]

# the legalizer stacks them in one column at the channel's mouth, so each round starts deeper
for {set round 1} {$round <= 4} {incr round} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst findITerm CLK] eq "NULL" || [[$inst getMaster] getType] ne "CORE" } {
      continue
    }
    set box [$inst getBBox]
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
        if { $y1 <= $spine_y0 } {
          $inst setLocation [$box xMin] [expr {$spine_y0 + 4 * $round * $row_h}]
        } else {
          $inst setLocation [$box xMin] [expr {$spine_y1 - (4 * $round + 1) * $row_h}]
        }
        incr moved
      }
    }
  }
  puts "dmu_top: round $round, $moved registers moved from the channels into the spine"
  if { $moved == 0 } {
    break
  }
  detailed_placement
}
check_placement -verbose

source $::env(DMU_ROOT)/flow/common/approved.tcl
dmu_restore_approved
estimate_parasitics -placement
