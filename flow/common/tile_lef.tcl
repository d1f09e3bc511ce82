proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc rect {box} {
  return "RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
}

# The tile routes M1 to M5, so its abstract blocks them whole, apart from its pins and
# its M5 supply straps. The gap left beside a strap is narrower than one M5 wire.
set block [ord::get_db_block]
set die [$block getDieArea]
set gap [ord::microns_to_dbu 0.04]
set lef [open $::env(TILE_LEF_FILE) w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO dmu_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;\n  SYMMETRY X Y ;"

set straps {}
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
      } elseif { [$box yMax] > $pin_top } {
        set pin_top [$box yMax]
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
set left [$die xMin]
foreach strap [lsort -integer -index 0 $straps] {
  lassign $strap strap_left strap_right
  if { $strap_left - $gap > $left } {
    puts $lef "      RECT [um $left] [um $pin_top] [um [expr {$strap_left - $gap}]] [um [$die yMax]] ;"
  }
  set left [expr {$strap_right + $gap}]
}
puts $lef "      RECT [um $left] [um $pin_top] [um [$die xMax]] [um [$die yMax]] ;"
puts $lef "  END\nEND dmu_tile\n\nEND LIBRARY"
close $lef
