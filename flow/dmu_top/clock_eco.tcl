# clock repairs on the routed top, before the timing repair
# Port registers must lie within 5% of the period of the mean clock arrival at every corner, and a
# register's clock pin may see at most 60 ps of slew at the typical corner. The routed top of
# top-final-2 broke both: the 206 skid and filled registers of port 4 came 44 to 55 ps early at SS,
# and 28 clock pins (link merge 1's output registers, two tile reset stages) saw up to 115 ps, from
# leaf buffers placed up to 40 um from the middle of their sinks. The wire there dominates, so the
# slew is much the same at every corner.
set clock_limit [expr { 0.05 * [[sta::find_clock core_clk] period] }]
set clock_early [expr { $clock_limit - 5e-12 }]
set clock_target [expr { $clock_limit - 12e-12 }]
set clock_step 22e-12
set clock_slew_limit 52.0
set clock_delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set block [ord::get_db_block]

# registers at the ends of paths from input ports and at the starts of paths to output ports
proc clock_eco_port_registers { } {
  set names [dict create]
  set pins {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_property $path startpoint]
  }
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if { [llength $cell] } {
      dict set names [[sta::sta_to_db_inst $cell] getName] 1
    }
  }
  return $names
}

# {register name {corner seconds}} of core_clk, and the mean at each corner, as the sign-off measures them
proc clock_eco_arrivals { } {
  set arrivals [dict create]
  set sums [dict create]
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $all core_clk] {
    dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] $corners
    dict for {corner time} $corners {
      dict incr counts $corner
      dict set sums $corner [expr { [dict exists $sums $corner] ? [dict get $sums $corner] + $time : $time }]
    }
  }
  set means [dict map {corner sum} $sums { expr { $sum / [dict get $counts $corner] } }]
  return [list $arrivals $means]
}

# registers under a clock net, through buffers, inverters and clock gates
proc clock_eco_registers_under { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match ICG* $master] && $pin eq "CLK" } {
      set out [[$inst findITerm GCLK] getNet]
    } elseif { [regexp {^(BUF|INV)} $master] && $pin eq "A" } {
      set out [[$inst findITerm Y] getNet]
    } elseif { $pin eq "CLK" } {
      lappend found [$inst getName]
      continue
    } else {
      continue
    }
    if { $out ne "NULL" } {
      lappend found {*}[clock_eco_registers_under $out]
    }
  }
  return $found
}

proc clock_eco_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_eco_output { inst } {
  set iterm [$inst findITerm Y]
  if { $iterm eq "NULL" } {
    set iterm [$inst findITerm GCLK]
  }
  return [$iterm getNet]
}

proc clock_eco_input { inst } {
  set iterm [$inst findITerm A]
  if { $iterm eq "NULL" } {
    set iterm [$inst findITerm CLK]
  }
  return $iterm
}

# early port registers
# From each early port register's clock pin the walk goes up the tree while every register under the
# next node is early too, and the delay goes in at the input of the highest such node.
set port_registers [clock_eco_port_registers]
lassign [clock_eco_arrivals] arrivals means
proc clock_eco_deviation { name side } {
  upvar #0 arrivals arrivals means means
  set values {}
  dict for {corner time} [dict get $arrivals $name] {
    lappend values [expr { $time - [dict get $means $corner] }]
  }
  return [tcl::mathfunc::$side {*}$values]
}
set early {}
dict for {name flag} $port_registers {
  if { [dict exists $arrivals $name] && [clock_eco_deviation $name min] < -$clock_early } {
    lappend early $name
  }
}
puts [format "clock eco: %d port registers, %d more than %.1f ps early" [dict size $port_registers] \
  [llength $early] [expr { $clock_early * 1e12 }]]

set handled [dict create]
set chains 0
foreach name $early {
  if { [dict exists $handled $name] } {
    continue
  }
  set net [[[$block findInst $name] findITerm CLK] getNet]
  set node [clock_eco_driver $net]
  if { $node eq "" } {
    continue
  }
  while { 1 } {
    set parent_net [[clock_eco_input $node] getNet]
    set parent [clock_eco_driver $parent_net]
    if { $parent eq "" || ![regexp {^(BUF|INV|ICG)} [[$parent getMaster] getName]] } {
      break
    }
    set all_early 1
    foreach register [clock_eco_registers_under $parent_net] {
      if { ![dict exists $arrivals $register] || [clock_eco_deviation $register min] > -$clock_early + 15e-12 } {
        set all_early 0
        break
      }
    }
    if { !$all_early } {
      break
    }
    set node $parent
  }
  set registers [clock_eco_registers_under [clock_eco_output $node]]
  set worst 0.0
  set latest -1.0
  foreach register $registers {
    set worst [expr { min($worst, [clock_eco_deviation $register min]) }]
    set latest [expr { max($latest, [clock_eco_deviation $register max]) }]
  }
  set stages [expr { int(ceil((-$clock_target - $worst) / $clock_step)) }]
  set stages [expr { max(1, min($stages, int(floor(($clock_target - $latest) / $clock_step)))) }]
  set input [clock_eco_input $node]
  lassign [$input getAvgXY] found x y
  set net [$input getNet]
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set buffer [odb::dbInst_create $block $clock_delay_master clock_eco_delay_${chains}_$stage]
    $buffer setLocation [expr { $x - [$clock_delay_master getWidth] / 2 }] [expr { $y - [$clock_delay_master getHeight] / 2 }]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_eco_delay_${chains}_${stage}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $input disconnect
  $input connect $net
  incr chains
  foreach register $registers {
    dict set handled $register 1
  }
  puts [format "clock eco: %d buffers before %s (%s), %d registers from %.1f to %.1f ps off the mean" \
    $stages [$node getName] [[$node getMaster] getName] [llength $registers] [expr { $worst * 1e12 }] \
    [expr { $latest * 1e12 }]]
}

# slow clock edges
# A leaf buffer whose far sinks see too slow an edge moves to the middle of its sinks.
set moved [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
  set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
  if { $slew <= $clock_slew_limit } {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [clock_eco_driver $net]
  if { $driver eq "" || [dict exists $moved [$driver getName]] || ![string match BUF* [[$driver getMaster] getName]] } {
    continue
  }
  # The tile H-tree's leaves drive one tile above and one below the spine from the middle between
  # them; the median of two sinks is one of the pins, and top-eco-12 moved tile_clock_1_0_0 onto
  # tile 2's pin for 53.9 ps there, which put tile 6's registers 42.6 ps after the top's
  # (flat-timing-5, the other tiles within 11 ps).
  if { [string match tile_clock_* [$driver getName]] } {
    continue
  }
  set xs {}
  set ys {}
  foreach sink [$net getITerms] {
    if { ![$sink isOutputSignal] } {
      lassign [$sink getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [lindex [lsort -integer $xs] [expr { [llength $xs] / 2 }]]
  set y [lindex [lsort -integer $ys] [expr { [llength $ys] / 2 }]]
  lassign [$driver getLocation] old_x old_y
  set master [$driver getMaster]
  $driver setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  dict set moved [$driver getName] 1
  puts [format "clock eco: %s moved from (%.1f, %.1f) to (%.1f, %.1f) for %s at %.1f ps" [$driver getName] \
    [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [get_full_name $pin] $slew]
}
puts [format "clock eco: %d delay chains, %d leaf buffers moved" $chains [dict size $moved]]

# tiles against the top's registers
# The clock tree stage balances the tiles' registers (tile pin plus the tile's own mean insertion) with
# the top's on placement estimates. On the extracted wires of top-final-3 the top's registers came
# 73 ps earlier than that estimate and the tile pins 33 ps earlier: the tiles' registers sat 37 to
# 41 ps after the top's mean at SS through the tile's view (529 to 533 ps at the pins of tiles 0, 1,
# 2, 4, 5, 6, 514 ps at tiles 3 and 7, plus 267.7 ps inside), and 32 to 52 ps in the flat check
# (flat-timing-4). Delay buffers go in at the root of the earlier branch, as in the tree stage, one
# for each step of its measured delay, until the mean offset is within half a step.
set tile_clock_mean [expr { [dict get [read [open $::env(DMU_TILE_CLOCK)]] mean] * 1e-12 }]
set tile_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == dmu_tile" *] -filter "name == core_clk"]
set tile_root [$block findInst tile_clock_0]
if { [llength $tile_clock_pins] == 0 || $tile_root eq "NULL" } {
  error "clock eco: no tile clock pins or no tile clock root (tile_clock_0) to balance"
}
proc clock_eco_tile_offset { } {
  upvar #0 tile_clock_pins pins tile_clock_mean inside
  lassign [clock_eco_arrivals] arrivals means
  set sum 0.0
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set sum [expr { $sum + [dict get $times core_clk slow] }]
  }
  set tile [expr { $sum / [llength $pins] + $inside }]
  return [list [expr { $tile - [dict get $means slow] }] [dict get $means slow] $tile]
}
lassign [clock_eco_tile_offset] tile_offset top_mean tile_mean
set root_input [$tile_root findITerm A]
if { $tile_offset > 0 } {
  set tile_branch {}
  foreach iterm [[$root_input getNet] getITerms] {
    if { ![$iterm isOutputSignal] && $iterm ne $root_input } {
      lappend tile_branch $iterm
    }
  }
  set branch_name "the top's registers"
} else {
  set tile_branch [list $root_input]
  set branch_name "the tiles"
}
# one BUFx4 stage on the extracted wires of top-final-3: 21.8 to 26.1 ps at SS
set tile_step 22e-12
set tile_stages [expr { int(round(abs($tile_offset) / $tile_step)) }]
lassign [$root_input getAvgXY] found tile_x tile_y
set tile_net [$root_input getNet]
for { set stage 0 } { $stage < $tile_stages } { incr stage } {
  set buffer [odb::dbInst_create $block $clock_delay_master clock_eco_tile_${stage}]
  $buffer setLocation [expr { $tile_x - [$clock_delay_master getWidth] / 2 }] [expr { $tile_y - [$clock_delay_master getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tile_net
  set tile_net [odb::dbNet_create $block clock_eco_tile_${stage}_net]
  $tile_net setSigType CLOCK
  [$buffer findITerm Y] connect $tile_net
}
if { $tile_stages > 0 } {
  foreach iterm $tile_branch {
    $iterm disconnect
    $iterm connect $tile_net
  }
}
puts [format "clock eco: tile registers %.1f ps, top registers %.1f ps at SS (%+.1f ps), %d delay buffers before %s" \
  [expr { $tile_mean * 1e12 }] [expr { $top_mean * 1e12 }] [expr { $tile_offset * 1e12 }] $tile_stages $branch_name]

# the balance once the wires of the new cells are estimated, for the log (flow/common/eco.tcl)
proc eco_clock_report { } {
  lassign [clock_eco_tile_offset] offset top tile
  puts [format "clock eco: after the clock repairs, tile registers %.1f ps, top registers %.1f ps at SS (%+.1f ps)" \
    [expr { $tile * 1e12 }] [expr { $top * 1e12 }] [expr { $offset * 1e12 }]]
}
