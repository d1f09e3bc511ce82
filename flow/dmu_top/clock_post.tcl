# clock repairs on the top that the first timing ECO routed
# signoff-top-7 read 252.7 ps of clock slew at TT (limit 60 ps) at tile_reset[4].stage.stage/CLK. A read
# of top-final-5's database showed why: that pin lies 166 um from its leaf buffer
# (clkbuf_leaf_22_clock_trunk_7_net_regs at (246.9, 149.9) um), whose five other sinks lie within
# 4 um of it; tile_reset[0] and [7] lie 72 and 57 um from theirs. The leaf's median stays among the
# near sinks, so the first ECO's step, which moves a slow leaf to the median of its sinks, cannot help.
# Such a pin gets a chain of its own from the leaf's output: a BUFx12 beside the leaf and one every
# 50 um along the straight line to the pin.
set post_slew_limit 52.0
set post_far [ord::microns_to_dbu 30]
set post_step [ord::microns_to_dbu 50]
set post_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set block [ord::get_db_block]
# the clock tree stage runs this step too (cts_post.tcl), under a prefix of its own
set post_prefix [expr { [info exists ::clock_post_prefix] ? $::clock_post_prefix : "clock_post" }]

proc clock_post_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

set chains 0
set index 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
  if { $slew <= $post_slew_limit } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [clock_post_driver $net]
  if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
    continue
  }
  # A tile's clock pin hangs on the tile H-tree, balanced against the top's registers by the first
  # ECO's clock step: a chain there would make the tile's registers late (a trial run of this step on
  # top-final-5's database gave tile 6's pin, 88.4 um from tile_clock_1_0_0, two buffers).
  if { [[[$iterm getInst] getMaster] isBlock] || [string match tile_clock_* [$driver getName]] } {
    continue
  }
  lassign [$iterm getAvgXY] found sink_x sink_y
  lassign [[$driver findITerm Y] getAvgXY] found from_x from_y
  set distance [expr { abs($sink_x - $from_x) + abs($sink_y - $from_y) }]
  if { $distance <= $post_far } {
    continue
  }
  set stages [expr { $distance / $post_step + 1 }]
  set input $net
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set fraction [expr { double($stage) * $post_step / $distance }]
    set x [expr { round($from_x + $fraction * ($sink_x - $from_x)) }]
    set y [expr { round($from_y + $fraction * ($sink_y - $from_y)) }]
    set name ${post_prefix}_${index}_$stage
    set inst [odb::dbInst_create $block $post_master $name]
    $inst setLocation [expr { $x - [$post_master getWidth] / 2 }] [expr { $y - [$post_master getHeight] / 2 }]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set input [odb::dbNet_create $block ${name}_net]
    $input setSigType CLOCK
    [$inst findITerm Y] connect $input
  }
  $iterm disconnect
  $iterm connect $input
  puts [format "clock post: %s, %.1f ps, %.1f um from %s: %d buffers" [get_full_name $pin] $slew \
    [ord::dbu_to_microns $distance] [$driver getName] $stages]
  incr chains
  incr index
}
puts "clock post: $chains clock pins given a chain of their own"
