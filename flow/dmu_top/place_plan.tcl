# seed placement from the data flow
# The flops and clock gates of each unit are laid out in a box next to the pins or tile pins that
# they serve and held fixed through global placement, so that the logic between them settles
# around them. place_ports.tcl releases them after global placement.
source $::env(DMU_TOP_FLOW)/geometry.tcl

# the flow sources this file inside a procedure, and the procedures below read these
global block dbu site row_h core_x0 core_y0 spine_y0 spine_y1 edge_gap end_x0 end_x1 depths taken row_orient

set geometry [dmu_top_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
set spine_y0 [dict get $geometry spine_y0]
set spine_y1 [dict get $geometry spine_y1]
set tile_w [dict get $geometry tile_w]
set columns [dict get $geometry columns]
set columns_x [dict get $geometry columns_x]
set site 0.054
set row_h 0.27

# clear of the port buffers at the spine's edges and of the trace bands at its ends
set edge_gap $::env(DMU_PLAN_EDGE_GAP)
set end_x0 [expr {$core_x0 + $::env(DMU_TRACE_REGION) + 1.0}]
set end_x1 [expr {$core_x1 - $::env(DMU_TRACE_REGION) - 1.0}]

# flop share of each box, from the design's own ratio of flop area to logic area
set flop_area 0.0
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set logic_area [expr {$logic_area + $area}]
  if { [$inst findITerm CLK] ne "NULL" } {
    set flop_area [expr {$flop_area + $area}]
  }
}
set flop_density [expr {$::env(PLACE_DENSITY) * $flop_area / $logic_area}]
set pin_density [expr {$flop_density * $::env(DMU_PLAN_PIN_DENSITY)}]
puts [format "dmu_top plan: flops %.0f of %.0f um2 logic, flop share %.3f, %.3f where the pins drop in" \
  $flop_area $logic_area $flop_density $pin_density]

# sites taken so far, by row index and site index
array set taken {}

proc plan_row_index { y } {
  return [expr {int(round(($y - $::core_y0) / $::row_h))}]
}

proc plan_mark { inst } {
  set box [$inst getBBox]
  set r0 [plan_row_index [expr {[$box yMin] / double($::dbu)}]]
  set r1 [plan_row_index [expr {[$box yMax] / double($::dbu)}]]
  set s0 [expr {int(floor(([$box xMin] / double($::dbu) - $::core_x0) / $::site + 1e-6))}]
  set s1 [expr {int(ceil(([$box xMax] / double($::dbu) - $::core_x0) / $::site - 1e-6))}]
  for {set r $r0} {$r < $r1} {incr r} {
    for {set s $s0} {$s < $s1} {incr s} {
      set ::taken($r,$s) 1
    }
  }
}

proc plan_free { row first count } {
  for {set s $first} {$s < $first + $count} {incr s} {
    if { [info exists ::taken($row,$s)] } {
      return 0
    }
  }
  return 1
}

foreach inst [$block getInsts] {
  if { [$inst isPlaced] && ![[$inst getMaster] isBlock] } {
    plan_mark $inst
  }
}

set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_orient [plan_row_index [expr {[$box yMin] / double($dbu)}]] [$row getOrient]
}

# x span of the ports whose names match the patterns
proc plan_pins { patterns } {
  set xs {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        break
      }
    }
  }
  if { $xs eq {} } {
    error "dmu_top plan: no ports match $patterns"
  }
  set xs [lsort -real $xs]
  return [list [lindex $xs 0] [lindex $xs end]]
}

# flops and clock gates whose names match the pattern, not yet placed by the plan
# Patterns write the escaped brackets of the instance names as < and >.
proc plan_cells { pattern } {
  set pattern [string map {< {\\\[} > {\\\]}} $pattern]
  set cells {}
  foreach inst [$::block getInsts] {
    if { [$inst findITerm CLK] eq "NULL" || [$inst isFixed] } {
      continue
    }
    if { [regexp $pattern [$inst getName]] } {
      lappend cells $inst
    }
  }
  return $cells
}

# cells in bit order: a register bit at its fraction of the register's width
proc plan_order { cells } {
  set widths [dict create]
  foreach inst $cells {
    set name [$inst getName]
    if { [regexp {^(.*)\\\[(\d+)\\\][^\[]*$} $name -> base bit] } {
      if { ![dict exists $widths $base] || [dict get $widths $base] <= $bit } {
        dict set widths $base [expr {$bit + 1}]
      }
    }
  }
  set keyed {}
  foreach inst $cells {
    set name [$inst getName]
    set fraction 0.5
    if { [regexp {^(.*)\\\[(\d+)\\\][^\[]*$} $name -> base bit] } {
      set fraction [expr {($bit + 0.5) / [dict get $widths $base]}]
    }
    lappend keyed [list $fraction $name $inst]
  }
  return [lmap entry [lsort -index 0 -real [lsort -index 1 $keyed]] {lindex $entry 2}]
}

# Lays the cells out in columns across x0..x1 in bit order, from the start depth into the spine
# (side south or north) with a flop on every other row, deep enough for the given flop share.
# Returns the depth reached.
proc plan_box { name cells x0 x1 side start density } {
  if { [llength $cells] == 0 } {
    error "dmu_top plan: no cells for $name"
  }
  set cells [plan_order $cells]
  set area 0.0
  set widest 0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
    set widest [expr {max($widest, [$master getWidth])}]
  }
  set widest [expr {$widest / double($::dbu)}]
  set width [expr {$x1 - $x0}]
  set slots_up [expr {max(1, int(ceil($area / ($density * $width) / (2 * $::row_h))))}]
  set slot_columns [expr {int(ceil([llength $cells] / double($slots_up)))}]
  set pitch [expr {$width / $slot_columns}]
  if { $pitch < $widest } {
    set slot_columns [expr {int(floor($width / $widest))}]
    set slots_up [expr {int(ceil([llength $cells] / double($slot_columns)))}]
    set pitch [expr {$width / $slot_columns}]
  }

  set first_row [plan_row_index [expr {$side eq "south" ? $::spine_y0 + $start : $::spine_y1 - $start}]]
  set deepest 0
  set index 0
  foreach inst $cells {
    set column [expr {$index / $slots_up}]
    set level [expr {$index % $slots_up}]
    incr index
    set master [$inst getMaster]
    set sites [expr {int(ceil([$master getWidth] / double($::dbu) / $::site - 1e-6))}]
    set want [expr {int(round(($x0 + ($column + 0.5) * $pitch - $::core_x0) / $::site - $sites / 2.0))}]
    set row [expr {$side eq "south" ? $first_row + 2 * $level : $first_row - 1 - 2 * $level}]
    set found ""
    for {set tries 0} {$found eq "" && $tries < 40} {incr tries} {
      for {set shift 0} {$shift < 200} {incr shift} {
        foreach candidate [list [expr {$want + $shift}] [expr {$want - $shift}]] {
          if { [plan_free $row $candidate $sites] } {
            set found $candidate
            break
          }
        }
        if { $found ne "" } {
          break
        }
      }
      if { $found eq "" } {
        set row [expr {$side eq "south" ? $row + 1 : $row - 1}]
      }
    }
    if { $found eq "" } {
      error "dmu_top plan: no room for [$inst getName] in $name"
    }
    set x [expr {round(($::core_x0 + $found * $::site) * $::dbu)}]
    set y [expr {round(($::core_y0 + $row * $::row_h) * $::dbu)}]
    $inst setOrient [dict get $::row_orient $row]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    plan_mark $inst
    set depth [expr {$side eq "south" ? ($row + 1) * $::row_h + $::core_y0 - $::spine_y0 : $::spine_y1 - $row * $::row_h - $::core_y0}]
    set deepest [expr {max($deepest, $depth)}]
  }
  puts [format "dmu_top plan: %-28s %5d cells, x %6.1f to %6.1f, %s %5.1f to %5.1f um" \
    $name [llength $cells] $x0 $x1 $side $start $deepest]
  return $deepest
}

# depth already used on each side over an x span
set depths {south {} north {}}

proc plan_depth { side x0 x1 } {
  set depth $::edge_gap
  foreach entry [dict get $::depths $side] {
    lassign $entry a b used
    if { $a < $x1 && $b > $x0 } {
      set depth [expr {max($depth, $used + 0.54)}]
    }
  }
  return $depth
}

proc plan_place { name pattern x0 x1 side density } {
  set x0 [expr {max($x0, $::end_x0)}]
  set x1 [expr {min($x1, $::end_x1)}]
  set start [plan_depth $side $x0 $x1]
  set used [plan_box $name [plan_cells $pattern] $x0 $x1 $side $start $density]
  dict lappend ::depths $side [list $x0 $x1 $used]
}

# cluster ports and slot-write ports on the south edge, link ports on the north edge
foreach n {0 1 2 3} {
  lassign [plan_pins [list pc${n}_*]] x0 x1
  plan_place "port\[$n\]" "^port<$n>\\.port_in\\." $x0 $x1 south $pin_density
  lassign [plan_pins [list sw${n}_*]] x0 x1
  plan_place "slot port $n" "^rsp_xbar\\.(destination|slot_port)<$n>\\." $x0 $x1 south $pin_density
}
foreach n {0 1} {
  set source [expr {4 + $n}]
  lassign [plan_pins [list lrx${n}_req_*]] x0 x1
  plan_place "port\[$source\]" "^port<$source>\\.port_in\\." $x0 $x1 north $pin_density
  lassign [plan_pins [list lrx${n}_rsp_*]] x0 x1
  plan_place "link reply $n" "^rsp_xbar\\.link<$n>\\." $x0 $x1 north $pin_density
  lassign [plan_pins [list ltx${n}_req_* ltx${n}_up]] x0 x1
  plan_place "merge\[$n\]" "^merge<$n>\\.link_merge\\." $x0 $x1 north $pin_density
  lassign [plan_pins [list ltx${n}_rsp_*]] x0 x1
  set destination [expr {4 + $n}]
  plan_place "reply port $n" "^rsp_xbar\\.(destination<$destination>|reply_lane<$n>)\\." $x0 $x1 north $pin_density
}

# tile ends of the reply crossbar and the request lanes, at each tile's pins
set reply_half $::env(DMU_PLAN_REPLY_HALF)
set tiles [dmu_top_tiles]
foreach inst $tiles {
  set t [lsearch -exact $tiles $inst]
  set x [lindex $columns_x [expr {$t % $columns}]]
  set side [expr {$t < $columns ? "north" : "south"}]
  set reply_xs {}
  foreach iterm [$inst getITerms] {
    if { [string match rsp_data* [[$iterm getMTerm] getName]] } {
      lappend reply_xs [lindex [$iterm getAvgXY] 1]
    }
  }
  set reply_pin [expr {([tcl::mathfunc::min {*}$reply_xs] + [tcl::mathfunc::max {*}$reply_xs]) / 2.0 / $dbu}]
  plan_place "rsp_xbar.tile\[$t\]" "^rsp_xbar\\.(tile<$t>\\.|tile_credit<$t>)" \
    [expr {$reply_pin - $reply_half}] [expr {$reply_pin + $reply_half}] $side $flop_density
  # tile_valid and returned are flat vectors, tile t's bits from 6t to 6t + 5
  set bits [join [lmap j {0 1 2 3 4 5} {expr {6 * $t + $j}}] |]
  plan_place "req_lanes tile $t" "^(req_lanes\\.(source<\\d>\\.tile<$t>\\.|(tile_valid|returned)<($bits)>)|tile_reset_n<$t>)" \
    [expr {$x + 2.0}] [expr {$x + $tile_w - 2.0}] $side $flop_density
}

# bus interface below the bus pins, registers beside it
lassign [plan_pins {ahb_*}] x0 x1
plan_place "ahb_slave" {^ahb_slave\.} $x0 $x1 north $pin_density
plan_place "regs" {^regs\.} [expr {$x0 - 60.0}] $x1 north $flop_density

# lane registers, watermark and error replies at the middle, between the two sides
set middle_x [expr {($core_x0 + $core_x1) / 2}]
set half $::env(DMU_PLAN_MIDDLE_HALF)
foreach {name pattern side} {
  "lane registers 0-2" {^req_lanes\.source<[012]>\.} south
  "lane registers 3-5" {^req_lanes\.source<[345]>\.} north
  "watermark" {^watermark\.} south
  "err_rsp" {^err_rsp\.} north
} {
  plan_place $name $pattern [expr {$middle_x - $half}] [expr {$middle_x + $half}] $side $flop_density
}

# trace stages at the spine's ends, each flop level with its port (trace_stages.tcl moves them again)
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  foreach inst [$region getRegionInsts] {
    set y [lindex [$inst getLocation] 1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [llength [$net getBTerms]] > 0 } {
        set port [[lindex [$net getBTerms] 0] getBBox]
        set y [expr {([$port yMin] + [$port yMax]) / 2}]
      }
    }
    set row [plan_row_index [expr {$y / double($dbu)}]]
    $inst setOrient [dict get $row_orient $row]
    $inst setLocation [expr {([$box xMin] + [$box xMax] - [[$inst getMaster] getWidth]) / 2}] \
      [expr {round(($core_y0 + $row * $row_h) * $dbu)}]
    $inst setPlacementStatus FIRM
  }
}

set fixed 0
foreach inst [$block getInsts] {
  if { [$inst isFixed] && [[$inst getMaster] getType] eq "CORE" } {
    incr fixed
  }
}
puts "dmu_top plan: $fixed cells held for global placement"
