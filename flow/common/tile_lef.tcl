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
set pin_top 0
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
          lappend straps [list [$box xMin] [$box xMax]]
        }
      } else {
        if { $layer eq "M5" } {
          lappend pins [list [$box xMin] [$box xMax]]
        }
        if { [$box yMax] > $pin_top } {
          set pin_top [$box yMax]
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
  puts $lef "      RECT [um $left] [um $bottom] [um $right] [um $top] ;"
}

# The band of the pins holds tile wires on M5 too (a jog beside a pin, signoff-top-5's short),
# so there only the pin and strap columns stay open.
m5_obs $lef [concat $straps $pins] $gap [$die yMin] $pin_top
m5_obs $lef $straps $gap $pin_top [$die yMax]
puts $lef "  END\nEND dmu_tile\n\nEND LIBRARY"
close $lef
