# clock wires are estimated on M5, not on the platform's 51 ohm/um average
set_wire_rc -clock -layer M5

# An ideal latency left on the tiles' clock pins from placement would override the propagated clock there.
unset_clock_latency [get_pins -of_objects [get_cells -filter "ref_name == dmu_tile" *] -filter "name == core_clk"]

# The tree builder would put the tiles on one tree with the clock gates and leave them far ahead of the
# top's registers. They come off the clock here and get a tree of their own after it (tile_clock.tcl).
set ::dmu_tile_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "dmu_tile" } {
    set iterm [$inst findITerm core_clk]
    lappend ::dmu_tile_clock_pins $iterm
    $iterm disconnect
  }
}
if { [llength $::dmu_tile_clock_pins] == 0 } {
  error "no dmu_tile clock pins found"
}

# A chain of buffers from input_net along the given points, with loads moved to its end.
proc ::clock_chain { name master input_net points loads } {
  set block [ord::get_db_block]
  set net $input_net
  set index 0
  foreach point $points {
    lassign $point x y
    set inst [odb::dbInst_create $block $master ${name}_$index]
    $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_${index}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    incr index
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $net
}

# clock trunk
# The port sits at the east end of the north edge, and the tree builder would leave the wire from it to
# its roots in the middle of the die unbuffered (about 200 ps). A BUFx12 every 60 um runs it to the middle.
set block [ord::get_db_block]
set port_net [$block findNet core_clk]
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set port_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]
set roots [lsearch -all -inline -not [lmap iterm [$port_net getITerms] {expr {[$iterm isOutputSignal] ? {} : $iterm}}] {}]
set core [$block getCoreArea]
set root_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set root_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
set step [ord::microns_to_dbu 60]
set rise [expr { abs($root_y - $port_y) }]
set length [expr { $rise + abs($root_x - $port_x) }]
set points {}
for { set travel $step } { $travel < $length } { incr travel $step } {
  if { $travel <= $rise } {
    lappend points [list $port_x [expr { $port_y + ($root_y > $port_y ? $travel : -$travel) }]]
  } else {
    lappend points [list [expr { $port_x + ($root_x > $port_x ? 1 : -1) * ($travel - $rise) }] $root_y]
  }
}
lappend points [list $root_x $root_y]
set trunk_net [clock_chain clock_trunk [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $port_net $points $roots]
set ::dmu_clock_trunk_end clock_trunk_[expr { [llength $points] - 1 }]

