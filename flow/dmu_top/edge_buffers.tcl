# After global placement: each port buffer of the north and south edges moves to the row strip
# at its die edge, in line with its pin, and joins the group of a fence (an exclusive region) over
# the two strips. The legaliser then keeps it there, and every other cell, later repair buffers
# too, out of the strips; it reads the fence through the group, and a region's own instance list
# kept no other cell out (strip-place-2). The nets from the strips to the spine cross the tile
# rows over the tiles. The blockages that kept the strips free during global placement
# (edge_blockages.tcl) go first.
source $::env(DMU_TOP_FLOW)/geometry.tcl

set block [ord::get_db_block]
set geometry [dmu_top_geometry]
set dbu [$block getDbUnitsPerMicron]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $geometry strip_south] south_y0 south_y1
lassign [dict get $geometry strip_north] north_y0 north_y1
set spine_y0 [expr {round([dict get $geometry spine_y0] * $dbu)}]
set spine_y1 [expr {round([dict get $geometry spine_y1] * $dbu)}]
set row [expr {round(0.27 * $dbu)}]
set site [expr {round(0.054 * $dbu)}]

set edge_boxes {}
foreach {y0 y1} [list $south_y0 $south_y1 $north_y0 $north_y1] {
  lappend edge_boxes [list [ord::microns_to_dbu $core_x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $core_x1] [ord::microns_to_dbu $y1]]
}
set edge_removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $edge_boxes } {
    odb::dbBlockage_destroy $blockage
    incr edge_removed
  }
}
if { $edge_removed != 2 } {
  error "dmu_top edge buffers: found $edge_removed of the two strip blockages"
}

set region [odb::dbRegion_create $block edge_strips]
$region setRegionType EXCLUSIVE
foreach box $edge_boxes {
  odb::dbBox_create $region {*}$box
}
set group [odb::dbGroup_create $region edge_strips]

# the three rows nearest the die edge, in pin order, so that neighbours do not share a row
set edge_moved(south) 0
set edge_moved(north) 0
set edge_unbuffered {}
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
  set edge [expr {$pin_y < $spine_y0 ? "south" : "north"}]
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      lappend buffers $inst
    }
  }
  if { [llength $buffers] != 1 || [llength [$net getITerms]] != 1 } {
    # an unread input, a tied output or a scan port wired straight to its flop has no port buffer
    lappend edge_unbuffered [$bterm getName]
    continue
  }
  set edge_inst [lindex $buffers 0]
  set level [expr {$edge_moved($edge) % 3}]
  if { $edge eq "south" } {
    set y [expr {[ord::microns_to_dbu $south_y0] + $level * $row}]
  } else {
    set y [expr {[ord::microns_to_dbu $north_y1] - ($level + 1) * $row}]
  }
  set x [expr {$pin_x - [[$edge_inst getMaster] getWidth] / 2}]
  set x [expr {[ord::microns_to_dbu $core_x0] + (($x - [ord::microns_to_dbu $core_x0]) / $site) * $site}]
  $edge_inst setLocation $x $y
  $group addInst $edge_inst
  incr edge_moved($edge)
}
# The placer pulls other cells of the edge ports' paths into the strips too, blockage or not (218
# inverters that drive output port buffers, strip-place-3). Each goes to the spine's edge in line
# with where it stood, next to the logic it comes from, and drives the wire across the tile row.
set edge_out 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED" \
    || [$inst getGroup] ne "NULL" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMax] > [ord::microns_to_dbu $south_y0] && [$box yMin] < [ord::microns_to_dbu $south_y1] } {
    $inst setLocation [$box xMin] $spine_y0
    incr edge_out
  } elseif { [$box yMax] > [ord::microns_to_dbu $north_y0] && [$box yMin] < [ord::microns_to_dbu $north_y1] } {
    $inst setLocation [$box xMin] [expr {$spine_y1 - ([$box yMax] - [$box yMin])}]
    incr edge_out
  }
}
puts "dmu_top edge buffers: $edge_out other cells moved from the strips to the spine's edges"

if { $edge_moved(south) == 0 || $edge_moved(north) == 0 } {
  error "dmu_top edge buffers: $edge_moved(south) south and $edge_moved(north) north port buffers found"
}
puts "dmu_top edge buffers: $edge_moved(south) south and $edge_moved(north) north port buffers in the strips;\
  [llength $edge_unbuffered] edge ports without a port buffer: [join $edge_unbuffered {, }]"

source $::env(DMU_TOP_FLOW)/scan_stitch.tcl
