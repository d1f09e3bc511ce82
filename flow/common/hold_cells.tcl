# Delay cells at the hold endpoints that a repair_timing -hold leaves (RSZ-0064), used by the top's
# global-route stage (flow/dmu_top/grt_post.tcl) and by both timing ECOs (eco.tcl, eco_post.tcl).
# Of up to 3 long and 4 short cells, the mix whose fast delay covers need at the lowest slow delay,
# as {cells slow_delay}; empty where none covers it.
proc ::dmu_hold_mix { need fast slow long short } {
  set best ""
  for { set longs 0 } { $longs <= 3 } { incr longs } {
    for { set shorts 0 } { $shorts <= 4 } { incr shorts } {
      set delay [expr { $longs * [dict get $fast $long] + $shorts * [dict get $fast $short] }]
      if { $delay < $need } {
        continue
      }
      set cost [expr { $longs * [dict get $slow $long] + $shorts * [dict get $slow $short] }]
      if { $best eq "" || $cost < [lindex $best 1] } {
        set best [list [concat [lrepeat $longs $long] [lrepeat $shorts $short]] $cost]
      }
    }
  }
  return $best
}

# Hold endpoints that the repair leaves get delay cells at their own pin. top-eco-12's hold repair left
# 146 endpoints at the trace inputs (RSZ-0064; trace_pipe.first[10] at -17.5 ps through 280 iterations
# and 11 buffers). A probe with sign-off's constraints and parasitics of signoff-top-7 read 130 trace
# endpoints failing hold at FF, each with a setup slack at SS at least 2.5 times its hold deficit,
# so there is room. The kit's hold buffers (HBnxp67) are off the approved list, so the cells are BUFx4
# and BUFx3 in SLVT, whose slow-to-fast delay ratio is the lowest of the three flavours (BUFx4 1.67,
# BUFx3 1.72 at 15 ps and 1.5 fF, against 2.05 and 1.95 in RVT). Each cell's delay is taken as its
# fast-corner delay with the early derate (14.5 and 10.0 ps), and it goes in only where the
# slow-corner delay with the late derate (26.8 and 19.0 ps) leaves the endpoint's setup slack above
# setup_margin. The largest mix covers 83.5 ps.
proc ::dmu_hold_cells { margin setup_margin prefix } {
  set long BUFx4_ASAP7_75t_SL
  set short BUFx3_ASAP7_75t_SL
  set fast [dict create $long 14.5 $short 10.0]
  set slow [dict create $long 26.8 $short 19.0]
  set paths [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin]
  # a later search frees the path ends of this one, so their pins and slacks are read first
  set ends {}
  foreach path $paths {
    lappend ends [list [get_property $path endpoint] [expr { [$path slack] * 1e12 }]]
  }
  set plans {}
  foreach end $ends {
    lassign $end pin hold
    # the worst of the setup paths to the pin: the search can return more than one (strip-grt-5
    # stopped on a pin with two)
    set setup 1e6
    foreach setup_path [find_timing_paths -path_delay max -corner slow -to $pin] {
      set setup [expr { min($setup, [$setup_path slack] * 1e12) }]
    }
    # the cheapest mix at the slow corner that meets the hold margin, or failing setup, hold itself
    set choice {}
    foreach target [list $margin 0.0] {
      set choice [::dmu_hold_mix [expr { $target - $hold }] $fast $slow $long $short]
      if { $choice ne "" && $setup - [lindex $choice 1] >= $setup_margin } {
        break
      }
    }
    lappend plans [list $pin $hold $setup {*}$choice]
  }
  set index 0
  set fixed 0
  set left 0
  foreach plan $plans {
    lassign $plan pin hold setup cells cost
    set name [get_full_name $pin]
    if { $cost eq "" } {
      puts [format "hold cells: %s left at %.1f ps: no mix of three long and four short cells covers it" $name $hold]
      incr left
      continue
    }
    if { $setup - $cost < $setup_margin } {
      puts [format "hold cells: %s left at %.1f ps: %s would take %.1f ps of its %.1f ps setup slack" \
        $name $hold $cells $cost $setup]
      incr left
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    foreach cell $cells {
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name ${prefix}_$index \
        -net_name ${prefix}_${index}_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr index
    }
    puts [format "hold cells: %s at %.1f ps (setup %.1f ps): %s" $name $hold $setup $cells]
    incr fixed
  }
  puts "hold cells: $fixed endpoints given $index delay cells, $left left"
}
