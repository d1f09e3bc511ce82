# before global route: reach of the detailed placer in the stage's repairs
# The repair at global route puts repeaters along the wires from the edge ports across a tile row to
# the spine. One that lands over a tile is more than the detailed placer's default reach (500 sites,
# 100 rows: 27 um either way) from a free row, and the stage stopped with DPL-0036 on nine of them
# (top-grt-2b, top-grt-2c). A tile is 137 um wide and 97 um high, so from any point over it a
# channel, the spine or the edge margin lies within 69 um across and 49 um up or down. The stage's
# detailed placements therefore get a reach of 80 um across and 60 um up or down, and each call
# first lists the cells that stand over a tile.
if { [info commands ::dmu_detailed_placement_stock] eq "" } {
  rename ::detailed_placement ::dmu_detailed_placement_stock
}

proc ::dmu_cells_over_tiles { } {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend boxes [$inst getBBox]
    }
  }
  set over {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![$inst isPlaced] } {
      continue
    }
    set x [expr { ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2 }]
    set y [expr { ([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2 }]
    foreach box $boxes {
      if { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
        lappend over [format "%s %s (%.2f, %.2f)" [$inst getName] [$master getName] \
          [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        break
      }
    }
  }
  return $over
}

proc ::detailed_placement { args } {
  set over [::dmu_cells_over_tiles]
  puts "dmu_top: [llength $over] cells over a tile before detailed placement"
  foreach line $over {
    puts "dmu_top:   $line"
  }
  if { [lsearch -exact $args -max_displacement] < 0 } {
    lappend args -max_displacement {80 60}
  }
  ::dmu_detailed_placement_stock {*}$args
}
