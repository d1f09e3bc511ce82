# before global route: cells that the stage's repairs put over a tile
# The repair at global route puts repeaters and hold buffers along the wires from the edge ports across
# a tile row to the spine. One that lands over a tile is more than the detailed placer's default reach
# (500 sites, 100 rows: 27 um either way) from a free row, and the stage stopped with DPL-0036 on nine
# of them (top-grt-2b, top-grt-2c). With a longer reach alone, the placer moved hold buffers from over a
# tile 70 um sideways into a channel, and their wires then broke the slew limit (810 ps, top-grt-3).
# Each detailed placement of the stage therefore first moves every cell that stands over a tile to
# just outside the tile edge that adds the least wire to its nets (usually the spine or the edge
# margin, for a wire that crosses the tile row), and then legalizes with a reach of 80 um across and
# 60 um up or down: from any point over a tile (137 x 97 um), a channel, the spine or the edge margin
# lies within 69 um across and 49 um up or down.
if { [info commands ::dmu_detailed_placement_stock] eq "" } {
  rename ::detailed_placement ::dmu_detailed_placement_stock
}

proc ::dmu_tile_boxes { block } {
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# wire of the nets of a cell, as the sum of their bounding boxes' half perimeters, with the cell at x y
proc ::dmu_wire_at { inst x y } {
  set total 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set xs [list $x]
    set ys [list $y]
    # pins, not instance centres: a tile's centre lies 50 um from its pins
    foreach other [$net getITerms] {
      if { [$other getInst] eq $inst } {
        continue
      }
      set box [$other getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    incr total [expr { [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] }]
  }
  return $total
}

# boxes of the fences (the edge strips of edge_buffers.tcl), each with its region
proc ::dmu_fence_boxes { block } {
  set boxes {}
  foreach region [$block getRegions] {
    if { [$region getRegionType] ne "EXCLUSIVE" } {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# moves each placed cell that stands over a tile off it; returns one line for each
# A point in a fence that the cell does not belong to is no choice: the legaliser would move the cell
# out again (the south edge of a bottom tile faces the south strip).
proc ::dmu_move_off_tiles { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes [::dmu_tile_boxes $block]
  set fences [::dmu_fence_boxes $block]
  set step [ord::microns_to_dbu 0.6]
  set moved {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    set box [$inst getBBox]
    set width [expr { [$box xMax] - [$box xMin] }]
    set height [expr { [$box yMax] - [$box yMin] }]
    set x [expr { [$box xMin] + $width / 2 }]
    set y [expr { [$box yMin] + $height / 2 }]
    set group [$inst getGroup]
    set own_region [expr { $group eq "NULL" ? "NULL" : [$group getRegion] }]
    foreach tile $boxes {
      lassign $tile x0 y0 x1 y1
      if { $x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1 } {
        continue
      }
      # centres just outside each edge, inside the core
      set best ""
      foreach point [list [list $x [expr { $y0 - $height / 2 - $step }]] [list $x [expr { $y1 + $height / 2 + $step }]] \
        [list [expr { $x0 - $width / 2 - $step }] $y] [list [expr { $x1 + $width / 2 + $step }] $y]] {
        lassign $point px py
        if { $px - $width / 2 < [$core xMin] || $px + $width / 2 > [$core xMax] \
          || $py - $height / 2 < [$core yMin] || $py + $height / 2 > [$core yMax] } {
          continue
        }
        set fenced 0
        foreach fence $fences {
          lassign $fence region fx0 fy0 fx1 fy1
          if { $region ne $own_region && $px + $width / 2 > $fx0 && $px - $width / 2 < $fx1 \
            && $py + $height / 2 > $fy0 && $py - $height / 2 < $fy1 } {
            set fenced 1
          }
        }
        if { $fenced } {
          continue
        }
        # the move itself counts, so that a repeater that a repair placed on its wire's path stays near
        # it: by wire alone, every point along the path ties (top-grt-5 moved 334 of 377 cells 20 um
        # or more, 74 of them sideways, and left 24 slew misses)
        set cost [expr { [::dmu_wire_at $inst $px $py] + abs($px - $x) + abs($py - $y) }]
        if { $best eq "" || $cost < [lindex $best 0] } {
          set best [list $cost $px $py]
        }
      }
      if { $best ne "" } {
        lassign $best cost px py
        $inst setLocation [expr { $px - $width / 2 }] [expr { $py - $height / 2 }]
        lappend moved [format "%s %s (%.2f, %.2f) -> (%.2f, %.2f)" [$inst getName] [$master getName] \
          [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]]
      }
      break
    }
  }
  return $moved
}

# A repair that buffers an edge input between its pin and its port buffer (the tree stage's hold
# repair did, strip-grt-3) adds cells that belong at the pin too: each repeater on that stretch
# joins the port buffers' fence group, in line with its pin, so that the pin's wire does not run
# across a tile to a channel and back (20 overflows over tile 2 in strip-grt-3). Returns the count.
proc ::dmu_edge_port_cells { } {
  set block [ord::get_db_block]
  set group [$block findGroup edge_strips]
  if { $group eq "NULL" } {
    return 0
  }
  set boxes [[$group getRegion] getBoundaries]
  set joined 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" } {
      continue
    }
    set pin [$bterm getBBox]
    set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    set strip ""
    foreach box $boxes {
      if { abs($pin_y - ([$box yMin] + [$box yMax]) / 2) < [ord::microns_to_dbu 5.0] } {
        set strip $box
      }
    }
    if { $strip eq "" } {
      continue
    }
    # the repeaters from the pin up to the port buffer, which is in the group already; a chain that
    # ends anywhere else is no port buffer's (a clock input's trunk buffers, strip-grt-6) and stays
    set net [$bterm getNet]
    set chain {}
    set reached 0
    for { set hops 0 } { $hops < 8 } { incr hops } {
      set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
      if { [llength $loads] != 1 } {
        break
      }
      set inst [[lindex $loads 0] getInst]
      if { [$inst getGroup] eq $group } {
        set reached 1
        break
      }
      if { [$inst getGroup] ne "NULL" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        break
      }
      lappend chain $inst
      set next "NULL"
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } {
          set next [$iterm getNet]
        }
      }
      if { $next eq "NULL" } {
        break
      }
      set net $next
    }
    if { !$reached } {
      continue
    }
    foreach inst $chain {
      $group addInst $inst
      set y [expr { [$strip yMin] + ([$strip yMax] - [$strip yMin]) / 2 }]
      $inst setLocation [expr { $pin_x - [[$inst getMaster] getWidth] / 2 }] $y
      incr joined
    }
  }
  return $joined
}

proc ::detailed_placement { args } {
  puts "dmu_top: [::dmu_edge_port_cells] repeaters between an edge pin and its port buffer joined the edge strips"
  set moved [::dmu_move_off_tiles]
  puts "dmu_top: [llength $moved] cells moved off a tile before detailed placement"
  foreach line $moved {
    puts "dmu_top:   $line"
  }
  if { [lsearch -exact $args -max_displacement] < 0 } {
    lappend args -max_displacement {80 60}
  }
  ::dmu_detailed_placement_stock {*}$args
}
