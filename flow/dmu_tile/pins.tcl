source [file join [file dirname [info script]] ../common/pins.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc bus { name first last } {
  set bits {}
  for { set bit $first } { $bit <= $last } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc lane { source } {
  return [concat "lane_valid\[$source\]" [bus lane_data [expr { 102 * $source }] \
    [expr { 102 * $source + 101 }]] "lane_credit\[$source\]"]
}

# South edge, west to east: lanes 0 to 2, watermark, held step and replies, the clock
# at the middle, control and scan, lanes 3 to 5. The top mirrors bottom-row
# tiles (MX), so this edge always faces the spine.
set west [concat [lane 0] [lane 1] [lane 2] wm_valid [bus wm_step 0 11] \
  held_valid [bus held_step 0 11] rsp_credit rsp_valid [bus rsp_data 0 42]]
set east [concat [bus rsp_data 43 84] core_rst_n scan_en test_mode \
  [bus scan_in 0 3] [bus scan_out 0 3] tile_up [lane 3] [lane 4] [lane 5]]

foreach name [concat $west core_clk $east] {
  if { [$block findBTerm $name] == "NULL" } {
    utl::error FLW 912 "Pin $name is not a port of the tile."
  }
}
set listed [llength [concat $west core_clk $east]]
set ports 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "POWER" && [$bterm getSigType] != "GROUND" } {
    incr ports
  }
}
if { $ports != $listed } {
  utl::error FLW 913 "The pin order lists $listed pins, the tile has $ports."
}

# three M5 pitches between pins, none under a supply strap
set width [expr { round(0.024 * $dbu) }]
set length [expr { round(0.6 * $dbu) }]
set pitch [expr { round(0.048 * $dbu) }]
set tracks [pins_free_tracks M5 $width [expr { round(0.072 * $dbu) }]]
set middle [expr { ([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2 }]
set center 0
foreach x $tracks {
  if { abs($x - $middle) < abs([lindex $tracks $center] - $middle) } {
    set center [lsearch -exact $tracks $x]
  }
}

pins_place_south core_clk [list [lindex $tracks $center]] M5 $width $length
pins_place_south [lreverse $west] [pins_walk $tracks $center -1 [llength $west] 3 $pitch] \
  M5 $width $length
pins_place_south $east [pins_walk $tracks $center 1 [llength $east] 3 $pitch] M5 $width $length
