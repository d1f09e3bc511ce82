source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(DMU_TOP_FLOW)/geometry.tcl

set report $::env(REPORTS_DIR)/place_top.rpt
set out [open $report w]
set block [ord::get_db_block]

# cells of the top's own, apart from tiles, taps and fill
set counts [dict create logic 0 physical 0 tiles 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] eq "dmu_tile" } {
    dict incr counts tiles
  } elseif { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    dict incr counts physical
  } else {
    dict incr counts logic
  }
}
puts $out "cells: [dict get $counts logic] logic, [dict get $counts physical] tap and fill, [dict get $counts tiles] tiles"

# cells over a tile or in a channel between tiles
set geometry [dmu_top_geometry]
set tile_boxes {}
foreach inst [dmu_top_tiles] {
  lappend tile_boxes [$inst getBBox]
}
set channels {}
set columns_x [dict get $geometry columns_x]
set tile_w [dict get $geometry tile_w]
for {set column 0} {$column < [llength $columns_x] - 1} {incr column} {
  set x0 [ord::microns_to_dbu [expr {[lindex $columns_x $column] + $tile_w}]]
  set x1 [ord::microns_to_dbu [lindex $columns_x [expr {$column + 1}]]]
  foreach y0 [list [dict get $geometry bottom_y] [dict get $geometry top_y]] {
    lappend channels [list $x0 [ord::microns_to_dbu $y0] $x1 [ord::microns_to_dbu [expr {$y0 + [dict get $geometry tile_h]}]]]
  }
}
set over_tile 0
set in_channel 0
set registers_in_channel {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  set box [$inst getBBox]
  foreach tile $tile_boxes {
    if { [$box xMax] > [$tile xMin] && [$box xMin] < [$tile xMax] && [$box yMax] > [$tile yMin] && [$box yMin] < [$tile yMax] } {
      incr over_tile
    }
  }
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
      incr in_channel
      if { [$inst findITerm CLK] ne "NULL" } {
        lappend registers_in_channel [$inst getName]
      }
    }
  }
}
puts $out "cells over a tile: $over_tile"
puts $out "cells in a channel: $in_channel, of them registers: [llength $registers_in_channel]"
foreach name [lrange $registers_in_channel 0 19] {
  puts $out "  $name"
}

# flops and clock gates of each unit: count, x and y at 5, 50 and 95 percent
set units [dict create]
foreach inst [$block getInsts] {
  if { [$inst findITerm CLK] eq "NULL" } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if { ![regexp {^(port\[\d\]|merge\[\d\]|req_lanes|rsp_xbar\.(tile|link|destination|slot_port)\[\d\]|rsp_xbar|watermark|err_rsp|regs|ahb_slave|trace_pipe)} $name unit] } {
    set unit other
  }
  lassign [$inst getLocation] x y
  dict lappend units $unit [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts $out [format "\n%-26s %6s %23s %23s" unit cells "x 5/50/95% (um)" "y 5/50/95% (um)"]
foreach unit [lsort -dictionary [dict keys $units]] {
  set points [dict get $units $unit]
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set last [expr {[llength $xs] - 1}]
  set at {}
  foreach values [list $xs $ys] {
    foreach share {0.05 0.5 0.95} {
      lappend at [lindex $values [expr {int($share * $last)}]]
    }
  }
  puts $out [format "%-26s %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $unit [llength $xs] {*}$at]
}

# setup at the slow corner, 5% derate from the SDC
estimate_parasitics -placement
close $out
sta::redirect_file_append_begin $report
report_worst_slack -max -digits 1
report_tns -max -digits 1
sta::redirect_file_end
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 >> $report

# global-route congestion, and wires across vertical cuts of the spine
source $::env(FASTROUTE_TCL)
global_route -guide_file $::env(RESULTS_DIR)/place_top.guide -congestion_iterations 10 \
  -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt -allow_congestion -verbose

set spine_y0 [ord::microns_to_dbu [dict get $geometry spine_y0]]
set spine_y1 [ord::microns_to_dbu [dict get $geometry spine_y1]]
lassign [dict get $geometry die] die_x0 die_y0 die_x1 die_y1
set cuts {}
for {set x 20.0} {$x < $die_x1} {set x [expr {$x + 20.0}]} {
  lappend cuts $x
}

# guide file: net name, then "x0 y0 x1 y1 layer" lines between parentheses
set spine [dict create]
set over_tiles [dict create]
set guides [open $::env(RESULTS_DIR)/place_top.guide r]
set net ""
set crossed {}
while { [gets $guides line] >= 0 } {
  set fields [split [string trim $line]]
  if { [llength $fields] == 1 && $fields ne "(" && $fields ne ")" } {
    set net $fields
    set crossed [dict create]
  } elseif { [llength $fields] == 5 } {
    lassign $fields x0 y0 x1 y1 layer
    if { $layer ni {M2 M4 M6} } {
      continue
    }
    foreach cut $cuts {
      set cut_dbu [ord::microns_to_dbu $cut]
      if { $x0 < $cut_dbu && $x1 > $cut_dbu && ![dict exists $crossed $cut] } {
        dict set crossed $cut 1
        if { $y1 > $spine_y0 && $y0 < $spine_y1 } {
          dict incr spine $cut
        } else {
          dict incr over_tiles $cut
        }
      }
    }
  }
}
close $guides

set out [open $report a]
puts $out "\nnets crossing vertical cuts (horizontal guides on M2, M4, M6)"
puts $out [format "%8s %8s %10s" x_um spine over_tiles]
foreach cut $cuts {
  set in_spine [expr {[dict exists $spine $cut] ? [dict get $spine $cut] : 0}]
  set over [expr {[dict exists $over_tiles $cut] ? [dict get $over_tiles $cut] : 0}]
  puts $out [format "%8.1f %8d %10d" $cut $in_spine $over]
}
close $out
puts "dmu_top place report: $report"

gui::show "source $::env(DMU_TOP_FLOW)/place_usage.tcl; source $::env(DMU_TOP_FLOW)/place_picture.tcl" false
