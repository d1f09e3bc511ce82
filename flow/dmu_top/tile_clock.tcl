# tile clock tree
# The tiles come off the tree builder's trees (cts_pre.tcl) and get an H-tree of their own, fed with the
# top's trees from one buffered trunk. A delay chain on the faster branch then brings the tiles' registers
# to the mean arrival of the top's core_clk registers, so that paths across a tile boundary see only the
# spread on either side.
set block [ord::get_db_block]
set port_net [$block findNet core_clk]
set tile_mean [dict get [read [open $::env(DMU_TILE_CLOCK)]] mean]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# An H-tree of BUFx12 along the spine: one leaf buffer for each column of tiles between its two clock
# pins, and the columns paired upwards to the root at the middle.
set columns {}
foreach iterm $::dmu_tile_clock_pins {
  lassign [$iterm getAvgXY] found x y
  dict lappend columns $x [list $iterm $y]
}

set leaves {}
foreach x [lsort -integer [dict keys $columns]] {
  set pins [dict get $columns $x]
  set y 0
  foreach pin $pins {
    set y [expr { $y + [lindex $pin 1] }]
  }
  lappend leaves [list $x [expr { $y / [llength $pins] }] [lmap pin $pins { lindex $pin 0 }]]
}
if { [llength $leaves] & ([llength $leaves] - 1) } {
  error "tile clock: [llength $leaves] columns of tiles, the H-tree needs a power of two"
}

# from the leaves up, each node in the middle of its pair
set nodes $leaves
while { [llength $nodes] > 1 } {
  set parents {}
  foreach {left right} $nodes {
    lappend parents [list [expr { ([lindex $left 0] + [lindex $right 0]) / 2 }] \
      [expr { ([lindex $left 1] + [lindex $right 1]) / 2 }] [list $left $right]]
  }
  set nodes $parents
}

# A branch gets a repeater every 90 um on its way to the next node. With one buffer at each node, the
# routed branches from the root reached 5.7 and 4.0 kOhm and 449 ps of slew, and the two halves of
# the tiles were clocked 100 ps apart (flat-timing-2). At 60 um, as on the trunk, the tiles came
# 105 ps after the top's registers, which then took four delay buffers.
proc tile_clock_build { node master name input_net from } {
  lassign $node x y children
  lassign $from from_x from_y
  set step [ord::microns_to_dbu 90]
  set length [expr { abs($x - $from_x) + abs($y - $from_y) }]
  set points {}
  for { set travel $step } { $travel < $length } { incr travel $step } {
    set along [expr { min($travel, abs($x - $from_x)) }]
    set rise [expr { $travel - $along }]
    lappend points [list [expr { $from_x + ($x > $from_x ? $along : -$along) }] \
      [expr { $from_y + ($y > $from_y ? $rise : -$rise) }]]
  }
  lappend points [list $x $y]
  set net [clock_chain $name $master $input_net $points {}]
  set index 0
  foreach child $children {
    if { [llength $child] == 3 } {
      tile_clock_build $child $master ${name}_$index $net [list $x $y]
    } else {
      $child connect $net
    }
    incr index
  }
}
set trunk_end [$block findInst $::dmu_clock_trunk_end]
set trunk_net [[$trunk_end findITerm Y] getNet]
set roots [lsearch -all -inline -not [lmap iterm [$trunk_net getITerms] {expr {[$iterm isOutputSignal] ? {} : $iterm}}] {}]
lassign [[$trunk_end findITerm Y] getAvgXY] found trunk_x trunk_y
tile_clock_build [lindex $nodes 0] $buffer_master tile_clock $trunk_net [list $trunk_x $trunk_y]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_clock_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

set register_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if { ![string match ICG* $ref] && $ref ne "dmu_tile" } {
    lappend register_pins $pin
  }
}
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == dmu_tile" *] -filter "name == core_clk"]
set top_arrival [mean_clock_arrival $register_pins]
set tile_arrival [expr { [mean_clock_arrival $tile_pins] + $tile_mean }]
puts [format "tile clock: top registers %.1f ps, tile registers %.1f ps (%.1f inside the tile)" \
  $top_arrival $tile_arrival $tile_mean]

# delay chain at the root of the earlier branch, one buffer at a time
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
if { $tile_arrival < $top_arrival } {
  set branch [list [[$block findInst tile_clock_0] findITerm A]]
} else {
  set branch $roots
}
lassign [[lindex $branch 0] getAvgXY] found chain_x chain_y
set stages 0
while { abs($tile_arrival - $top_arrival) > 10.0 && $stages < 40 } {
  set before [expr { $tile_arrival - $top_arrival }]
  set input_net [[lindex $branch 0] getNet]
  clock_chain clock_delay_$stages $delay_master $input_net [list [list $chain_x $chain_y]] $branch
  estimate_parasitics -placement
  set top_arrival [mean_clock_arrival $register_pins]
  set tile_arrival [expr { [mean_clock_arrival $tile_pins] + $tile_mean }]

  # the buffer that overshoots by more than the offset before it comes out again
  if { abs($tile_arrival - $top_arrival) >= abs($before) } {
    set buffer [$block findInst clock_delay_${stages}_0]
    set output_net [[$buffer findITerm Y] getNet]
    foreach load $branch {
      $load disconnect
      $load connect $input_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    estimate_parasitics -placement
    set top_arrival [mean_clock_arrival $register_pins]
    set tile_arrival [expr { [mean_clock_arrival $tile_pins] + $tile_mean }]
    break
  }
  incr stages
}
puts [format "tile clock: %d delay buffers, top registers %.1f ps, tile registers %.1f ps" \
  $stages $top_arrival $tile_arrival]
