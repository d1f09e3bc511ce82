# Timing ECO: straighten the paths that the repair leaves failing.
# A path whose cells the placer left off the line between its start and its end pays for the detour in
# wire, which resizing and buffering cannot take back: the top's link 0 reply gate enable ran from its
# pin 49 um sideways to an input buffer and a NAND, then 155 um back to the gate (top-eco-9, -78.6 ps).
# Each combinational cell on such a path moves to the place that gives its nets the least wire (the
# middle of the median range of its nets' other pins, per axis), in turn and for a few sweeps, so that
# a chain of cells spreads evenly along the line between its fixed ends. Registers, clock gates, tiles
# and fixed cells stay. The moved cells leave their old place, so the ECO's legalization places them
# and their nets are routed again; their wires are estimated from the placement from then on.

proc dmu_eco_sequential { master } {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]
}

# middle of the range of points that minimise the sum of the nets' half perimeters along one axis
proc dmu_eco_median { ends } {
  set ends [lsort -integer $ends]
  set count [llength $ends]
  set low [lindex $ends [expr { $count / 2 - 1 }]]
  set high [lindex $ends [expr { $count / 2 }]]
  return [expr { ($low + $high) / 2 }]
}

# bounding box ends of each signal net of the cell without the cell itself, per axis
proc dmu_eco_ends { inst } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set px {}
    set py {}
    foreach other [$net getITerms] {
      if { [$other getInst] eq $inst } {
        continue
      }
      set box [$other getBBox]
      lappend px [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend py [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend px [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend py [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    if { $px eq "" } {
      continue
    }
    set px [lsort -integer $px]
    set py [lsort -integer $py]
    lappend xs [lindex $px 0] [lindex $px end]
    lappend ys [lindex $py 0] [lindex $py end]
  }
  return [list $xs $ys]
}

# Moves the cells of the worst path to each failing setup endpoint, up to max_endpoints of them, and
# prints each move; returns the number of cells moved.
proc dmu_straighten_paths { max_endpoints sweeps } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set ends [find_timing_paths -path_delay max -group_path_count $max_endpoints -endpoint_path_count 1 -slack_max 0]
  set cells {}
  foreach path_end $ends {
    puts [format "eco: straighten path to %s, slack %.1f ps" [get_full_name [get_property $path_end endpoint]] \
      [get_property $path_end slack]]
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] } {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [$inst getMaster]
      if { [$master isBlock] || [dmu_eco_sequential $master] || [$inst getPlacementStatus] ne "PLACED" } {
        continue
      }
      if { [lsearch -exact $cells $inst] < 0 } {
        lappend cells $inst
      }
    }
  }
  set start [dict create]
  foreach inst $cells {
    dict set start [$inst getName] [$inst getLocation]
  }
  for { set sweep 0 } { $sweep < $sweeps } { incr sweep } {
    foreach inst $cells {
      lassign [dmu_eco_ends $inst] xs ys
      if { $xs eq "" } {
        continue
      }
      set box [$inst getBBox]
      set width [expr { [$box xMax] - [$box xMin] }]
      set height [expr { [$box yMax] - [$box yMin] }]
      set x [expr { [dmu_eco_median $xs] - $width / 2 }]
      set y [expr { [dmu_eco_median $ys] - $height / 2 }]
      set x [expr { max([$core xMin], min($x, [$core xMax] - $width)) }]
      set y [expr { max([$core yMin], min($y, [$core yMax] - $height)) }]
      $inst setLocation $x $y
    }
  }
  set moved 0
  foreach inst $cells {
    lassign [dict get $start [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    if { $x0 != $x1 || $y0 != $y1 } {
      incr moved
      puts [format "eco:   %s %s (%.2f, %.2f) -> (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
    }
  }
  puts "eco: $moved of [llength $cells] cells on [llength $ends] failing paths moved"
  return $moved
}
