# Timing ECO on the routed database: repair with extracted parasitics, place the new cells
# without moving the old ones, and route again only the nets whose pins changed.
source $::env(SCRIPTS_DIR)/load.tcl

# The database is loaded without constraints. The input and output budgets count from the register
# nearest the mean clock arrival, which the constraints find when they are read, so they are read
# once, after the extracted wires.
set no_constraints 5_4_eco_none.sdc
close [open $::env(RESULTS_DIR)/$no_constraints w]
load_design 5_4_routed.odb $no_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

# Nets that the repair changes are estimated from their placement, the rest keep the wires that
# flow/common/eco_extract.tcl extracted. Without an estimate the repair timed its new nets by wire
# load models, and the global routes read back from the routed database do not reach every pin of
# some nets (RSZ-0074).
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}

# the project's constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# pin signature of every net, to find the ones that repair touches
proc net_signatures { block } {
  set signatures [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} layout
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]/$layout
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set block [ord::get_db_block]
remove_fillers
set before [net_signatures $block]
set masters [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}

# the approved cell list holds for every move of the repair
set_dont_use $::env(DONT_USE_CELLS)

# the block's own clock repairs, if any
# Its cells and nets are made outside the repair, so the estimates are made again for every net and the
# extracted wires read over them (EST-0104 otherwise); a moved buffer's wires keep their old values.
if { [env_var_exists_and_non_empty ECO_CLOCK_TCL] } {
  source $::env(ECO_CLOCK_TCL)
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
  }
  if { [info commands eco_clock_report] ne "" } {
    eco_clock_report
  }
}

# Every net whose pins changed or moved since the load keeps its placement estimate: the extracted
# wires are read again without those nets (scripts/spef_drop_nets.py), since a net read back from
# the old extraction kept its old wire after its cells had moved (a probe on top-route-4's database
# timed the moved link 0 reply gate path at -80.0 ps before and after). read_spef drops every
# parasitic it does not read, estimates included, so the changed nets' estimates go into the file in
# place of their extracted sections (runs/top_eco_post_1.rst: a net left out of the file was timed
# with no wire).
proc dmu_eco_estimate_changed { block before } {
  set now [net_signatures $block]
  set changed [open $::env(RESULTS_DIR)/5_4_eco_changed_nets.txt w]
  dict for {name pins} $now {
    if { [[$block findNet $name] isSpecial] } {
      continue
    }
    if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
      puts $changed $name
    }
  }
  close $changed
  estimate_parasitics -placement -spef_file $::env(RESULTS_DIR)/5_4_eco_estimate.spef
  foreach corner $::env(CORNERS) {
    exec python3 $::env(DMU_ROOT)/scripts/spef_drop_nets.py $::env(RESULTS_DIR)/5_4_eco_before.spef \
      $::env(RESULTS_DIR)/5_4_eco_changed_nets.txt $::env(RESULTS_DIR)/5_4_eco_kept_$corner.spef \
      --insert $::env(RESULTS_DIR)/5_4_eco_estimate_$corner.spef >@ stdout
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_kept_$corner.spef
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Hold buffers on failing setup paths that the fast corner's hold slack no longer needs. The repairs
# after the tree and at global route place hold buffers against estimated wires, and on the routed
# top some of them leave far more hold slack than the margin: in top-final-12 the link receive
# input lrx0_req_data[98] passed three shared hold buffers (121 ps at FF, 250 ps at SS) and still
# had 110.9 ps of hold slack at FF, while its setup missed by 117.7 ps at SS. A buffer goes only
# where the worst hold path through its output, less the buffer's own fast delay on that path,
# keeps the margin. The buffer is taken out in the database, its sinks moved to its input net,
# because remove_buffers refused every one of them (RSZ-0097). The caller estimates the changed
# nets again.
proc ::dmu_trim_hold_buffers { margin max_endpoints prefix } {
  set names {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count $max_endpoints \
                      -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] } {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      if { [string match "${prefix}*" $name] && [lsearch -exact $names $name] < 0 } {
        lappend names $name
      }
    }
  }

  set removed 0
  foreach name $names {
    set output [get_pins -quiet $name/Y]
    set input [get_pins -quiet $name/A]
    if { [llength $output] != 1 || [llength $input] != 1 } {
      continue
    }
    set paths [find_timing_paths -path_delay min -corner fast -through $output -group_path_count 1 \
                 -endpoint_path_count 1]
    if { [llength $paths] == 0 } {
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set before ""
    set after ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { $pin eq $input } {
        set before [get_property $point arrival]
      } elseif { $pin eq $output } {
        set after [get_property $point arrival]
      }
    }
    if { $before eq "" || $after eq "" } {
      continue
    }
    set delay [expr { $after - $before }]
    if { $slack - $delay < $margin } {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    set from [[$inst findITerm A] getNet]
    set to [[$inst findITerm Y] getNet]
    if { $from eq "NULL" || $to eq "NULL" || [llength [$to getBTerms]] > 0 || [$to isSpecial] } {
      continue
    }
    puts [format "hold trim: %s, hold slack %.1f ps at FF, delay %.1f ps" $name $slack $delay]
    foreach iterm [$to getITerms] {
      if { [$iterm getInst] ne $inst } {
        $iterm disconnect
        $iterm connect $from
      }
    }
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $to
    incr removed
  }
  puts "hold trim: $removed of [llength $names] hold buffers on failing setup paths removed"
  return $removed
}

# slew and capacitance first, from the extracted wires
repair_design -verbose

# hold buffers that the routed wires no longer need, with a margin for the estimates of their nets
if { [dmu_trim_hold_buffers 30.0 1000 hold] > 0 } {
  dmu_eco_estimate_changed $block $before
}

# Setup first, then hold with the setup slack kept. The setup repair may not take out buffers:
# those on the input paths are hold buffers, and without them the hold repair had 274 endpoints to fix.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp -skip_buffer_removal -verbose
# Paths that still fail are straightened (flow/common/eco_paths.tcl, ECO_STRAIGHTEN endpoints at most)
# and repaired once more, with the changed nets estimated again.
if { [env_var_exists_and_non_empty ECO_STRAIGHTEN] && $::env(ECO_STRAIGHTEN) > 0 } {
  source [file join [file dirname [info script]] eco_paths.tcl]
  if { [dmu_straighten_paths $::env(ECO_STRAIGHTEN) 10] > 0 } {
    dmu_eco_estimate_changed $block $before
    report_checks -path_delay max -group_path_count 3 -fields {cap slew fanout} -digits 1
    repair_design -verbose
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp -skip_buffer_removal -verbose
  }
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
# Delay cells at the hold endpoints that the stock repair leaves (hold_cells.tcl), within 10 ps of
# their setup slack. In top-eco-15 the stock repair gave up on 135 endpoints at -36.3 ps
# (RSZ-0064), mostly trace inputs, and sign-off of its route read hold -22.7 ps at FF on 42 of them
# (signoff-top-10).
source [file join [file dirname [info script]] hold_cells.tcl]
dmu_hold_cells $::env(ECO_HOLD_MARGIN) 10.0 eco_hold
source [file join [file dirname [info script]] approved.tcl]
dmu_restore_approved

# Only new, resized and moved cells may move: the rest stay where their wires are.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] } {
    if { [dict get $masters $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } elseif { [$inst getPlacementStatus] eq "UNPLACED" || [$inst getPlacementStatus] eq "NONE" } {
    $inst setPlacementStatus PLACED
  }
}

# the block's own placement rules, if any (the top moves cells off its tiles first)
if { [env_var_exists_and_non_empty ECO_PLACE_TCL] } {
  source $::env(ECO_PLACE_TCL)
}

# Where the new cells find no room between locked ones, their neighbours may move too; their
# nets then change signature below and are routed again.
if { [catch { detailed_placement } message] } {
  puts "eco: $message, placing again with every cell free"
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set held {}
  detailed_placement
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of the touched nets go, the rest stay
set after [net_signatures $block]
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] } {
    continue
  }
  if { ![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name] } {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"

# Guides for every net from a fresh global route. Incremental routing of the repaired nets failed on
# this database (GRT-0703, its routes read back do not reach every pin), and the detailed router
# keeps the wires of every net that still has them in its first passes.
# the placed repair, for a route that is started again
write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb

source $::env(FASTROUTE_TCL)
set passes [expr { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64 }]
if { [env_var_exists_and_non_empty ECO_REROUTE] && $::env(ECO_REROUTE) } {
  # Every signal wire goes and the block is routed again as the route stage routes it: access points,
  # global route and detailed route with the stage's arguments. The incremental route stopped with
  # DRT-1231 on an unchanged pin (top-eco-7 to -9); the first full route of the same cells had not.
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
  }
  set access_args ""
  append_env_var access_args dbProcessNode -db_process_node 1
  append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$access_args
  global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  set route_args ""
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter $passes \
    -drc_report_iter_step 5 -verbose 1 {*}$route_args
} else {
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion

# The route of the top stopped at 60% of its first pass with DRT-1231 on the scan enable pin of a
# flop whose cell, place, neighbours and net were all unchanged (top-eco-7 to -9), also with access
# points computed before the route and with padding around the new cells.
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter $passes -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
