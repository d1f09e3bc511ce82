proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc rect {box} {
  return "RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
}

# The tile routes M1 to M5, so its abstract blocks them whole, apart from its pins and
# its M5 supply straps. The gap left beside a strap or pin is narrower than one M5 wire.
set block [ord::get_db_block]
set die [$block getDieArea]
set gap [ord::microns_to_dbu 0.04]
set lef [open $::env(TILE_LEF_FILE) w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO dmu_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;\n  SYMMETRY X Y ;"

set straps {}
set pins {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  set use [expr {$type in {CLOCK POWER GROUND} ? $type : "SIGNAL"}]
  set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT FEEDTHRU INOUT} [$bterm getIoType]]
  puts $lef "  PIN [$bterm getName]\n    DIRECTION $direction ;\n    USE $use ;\n    PORT"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      puts $lef "      LAYER $layer ;\n        [rect $box]"
      if { $type in {POWER GROUND} } {
        if { $layer eq "M5" } {
          lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      } else {
        if { $layer eq "M5" } {
          lappend pins [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  puts $lef "    END\n  END [$bterm getName]"
}
if { $straps eq {} } {
  error "tile views: the tile has no M5 supply straps"
}

puts $lef "  OBS"
foreach layer {M1 M2 M3 M4} {
  puts $lef "    LAYER $layer ;\n      [rect $die]"
}
puts $lef "    LAYER M5 ;"
# M5 stays open only where a pin or a supply strap of the tile lies, over that shape's own height,
# widened by the gap: the straps end short of the die edges, and the tile routes its own M5 wires
# through the ends of their columns. The die is cut at every shape's bottom and top edge, and each
# slice is blocked apart from the columns of the shapes that cover the whole slice.
proc m5_obs {lef columns gap bottom top} {
  set left [[ord::get_db_block] getDieArea]
  set right [$left xMax]
  set left [$left xMin]
  foreach column [lsort -integer -index 0 $columns] {
    lassign $column column_left column_right
    if { $column_left - $gap > $left } {
      puts $lef "      RECT [um $left] [um $bottom] [um [expr {$column_left - $gap}]] [um $top] ;"
    }
    set left [expr {max($left, $column_right + $gap)}]
  }
  if { $left < $right } {
    puts $lef "      RECT [um $left] [um $bottom] [um $right] [um $top] ;"
  }
}

set open_shapes [concat $straps $pins]
set cuts [list [$die yMin] [$die yMax]]
foreach shape $open_shapes {
  lappend cuts [lindex $shape 2] [lindex $shape 3]
}
set cuts [lsort -integer -unique $cuts]
for {set i 0} {$i < [llength $cuts] - 1} {incr i} {
  set bottom [lindex $cuts $i]
  set top [lindex $cuts [expr {$i + 1}]]
  set columns {}
  foreach shape $open_shapes {
    lassign $shape shape_left shape_right shape_bottom shape_top
    if { $shape_bottom <= $bottom && $shape_top >= $top } {
      lappend columns [list $shape_left $shape_right]
    }
  }
  m5_obs $lef $columns $gap $bottom $top
}

# Tile wires of other nets can still reach into an open column (a wire beside a pin, in the gap), so
# every M5 shape of a signal net that meets an open column is blocked too, apart from its overlap
# with the net's own pin.
proc boxes_minus {box holes} {
  set pieces [list $box]
  foreach hole $holes {
    lassign $hole hl hb hr ht
    set next {}
    foreach piece $pieces {
      lassign $piece l b r t
      if { $hl >= $r || $hr <= $l || $hb >= $t || $ht <= $b } {
        lappend next $piece
        continue
      }
      if { $hl > $l } { lappend next [list $l $b $hl $t] }
      if { $hr < $r } { lappend next [list $hr $b $r $t] }
      set ml [expr {max($l, $hl)}]
      set mr [expr {min($r, $hr)}]
      if { $hb > $b } { lappend next [list $ml $b $mr $hb] }
      if { $ht < $t } { lappend next [list $ml $ht $mr $t] }
    }
    set pieces $next
  }
  return $pieces
}

proc meets_open {box open_shapes gap} {
  lassign $box l b r t
  foreach shape $open_shapes {
    lassign $shape sl sr sb st
    if { $l < $sr + $gap && $r > $sl - $gap && $b < $st && $t > $sb } {
      return 1
    }
  }
  return 0
}

set m5 [[ord::get_db_tech] findLayer M5]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if { [$net isSpecial] || [set wire [$net getWire]] eq "NULL" } {
    continue
  }
  set own {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [$box getTechLayer] eq $m5 } {
          lappend own [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          error "tile views: a block via on net [$net getName], which the abstract cannot read"
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          if { [$box getTechLayer] eq $m5 } {
            lappend shapes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } elseif { [$shape getTechLayer] eq $m5 } {
        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach shape $shapes {
    lassign $shape l b r t
    if { ![meets_open [list $l $b $r $t] $open_shapes $gap] } {
      continue
    }
    foreach piece [boxes_minus $shape $own] {
      lassign $piece l b r t
      puts $lef "      RECT [um $l] [um $b] [um $r] [um $t] ;"
    }
  }
}
puts $lef "  END\nEND dmu_tile\n\nEND LIBRARY"
close $lef
