# Threshold-voltage swaps on the routed database. The three flavours of a cell share one layout,
# so a swap changes no wire and needs no new route, only a new GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VT_SOURCE) 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# parasitics of the routed wires, given to each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_vt.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_vt.spef
}

# find_timing_paths -slack_max takes ps, the library's unit, while a path's slack reads in seconds
set hold_margin [expr { $::env(VT_HOLD_MARGIN) * 1e-12 }]
set setup_margin [expr { $::env(VT_SETUP_MARGIN) * 1e-12 }]

# flavours from slowest to fastest, the approved cells only
set flavours {R L SL}

proc flavour_step { master step } {
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour] } {
    return ""
  }
  set index [expr { [lsearch $::flavours $flavour] + $step }]
  if { $index < 0 || $index >= [llength $::flavours] } {
    return ""
  }
  set name ${stem}[lindex $::flavours $index]
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return ""
    }
  }
  set cell [get_lib_cells -quiet */$name]
  if { [llength $cell] == 0 } {
    return ""
  }
  return [lindex $cell 0]
}

proc worst_slack { delay args } {
  set worst 1.0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    set worst [expr { min($worst, [$path slack]) }]
  }
  return $worst
}

proc summary { label } {
  puts "vt_swap $label: setup [format %.1f [expr { [worst_slack max] * 1e12 }]] ps,\
    hold [format %.1f [expr { [worst_slack min] * 1e12 }]] ps"
}
summary before

set swaps [dict create]

# hold: a slower flavour on the launching cell, as long as its own setup paths keep the margin
set pairs {}
foreach path [find_timing_paths -path_delay min -slack_max $::env(VT_HOLD_MARGIN) -group_path_count 1000 -endpoint_path_count 1] {
  lappend pairs [list [get_full_name [get_cells -of_objects [get_property $path startpoint]]] [get_full_name [get_property $path endpoint]]]
}
set swapped 0
set done {}
foreach pair $pairs {
  lassign $pair name endpoint
  if { $name in $done } {
    continue
  }
  lappend done $name
  set inst [get_cells $name]
  while { [worst_slack min -to [get_pins $endpoint]] < $hold_margin } {
    set master [get_name [get_lib_cells -of_objects $inst]]
    set slower [flavour_step $master -1]
    if { $slower eq "" } {
      puts "vt_swap hold: $name ($master) has no slower flavour"
      break
    }
    replace_cell $inst $slower
    dict set ::swaps [[sta::sta_to_db_inst $inst] getName] [get_name $slower]
    set setup [worst_slack max -through [get_pins -of_objects $inst -filter "direction == output"]]
    if { $setup < $setup_margin } {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      dict set ::swaps [[sta::sta_to_db_inst $inst] getName] $master
      puts "vt_swap hold: $name stays $master, setup would drop to [format %.1f [expr { $setup * 1e12 }]] ps"
      break
    }
    puts "vt_swap hold: $name $master -> [get_name $slower]"
    incr swapped
  }
}

# setup: a faster flavour on the cells of each path under the margin, worst path first, as long as
# the hold paths through the cell keep theirs. The paths are read into names first, because a swap
# frees the timer's path objects.
set failing {}
foreach path [find_timing_paths -path_delay max -slack_max $::env(VT_SETUP_MARGIN) -group_path_count 200 -endpoint_path_count 1] {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] eq "output" && ![catch { get_cells -of_objects $pin } inst] && [llength $inst] } {
      lappend cells [get_full_name $inst]
    }
  }
  lappend failing [list [get_full_name [get_property $path endpoint]] $cells]
}
foreach entry $failing {
  lassign $entry endpoint cells
  foreach name $cells {
    if { [worst_slack max -to [get_pins $endpoint]] >= $setup_margin } {
      break
    }
    set inst [get_cells $name]
    set master [get_name [get_lib_cells -of_objects $inst]]
    set faster [flavour_step $master 1]
    if { $faster eq "" } {
      continue
    }
    replace_cell $inst $faster
    if { [worst_slack min -through [get_pins -of_objects $inst -filter "direction == output"]] < $hold_margin } {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      continue
    }
    dict set ::swaps [[sta::sta_to_db_inst $inst] getName] [get_name $faster]
    puts "vt_swap setup: $name $master -> [get_name $faster]"
    incr swapped
  }
}

# port registers clocked early: the clock buffers on the way from the register up to its clock
# gate or the root go to the slower flavour. The flops at either end of a scan chain count as port
# registers too: tile-route-6 clocked pipe.access_payload[42], the first flop of chain 2 behind
# the access clock gate, 48.8 ps ahead of the port registers' mean at SS (limit 45.45 ps).
if { [info exists ::env(VT_PORT_SKEW)] } {
  set skew_target $::env(VT_PORT_SKEW)
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if { $name ni {scan_en test_mode} } {
      lappend inputs $name
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    lappend outputs [get_full_name $port]
  }
  set port_registers {}
  foreach path [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if { ![catch { get_cells -of_objects $pin } cell] && [llength $cell] } {
      lappend port_registers [get_full_name $cell]
    }
  }
  foreach path [find_timing_paths -to [get_ports $outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 10000 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if { ![catch { get_cells -of_objects $pin } cell] && [llength $cell] } {
      lappend port_registers [get_full_name $cell]
    }
  }
  set port_registers [lsort -unique $port_registers]
  set clock_pins {}
  foreach name $port_registers {
    set pin [get_pins -quiet $name/CLK]
    if { [llength $pin] && ![string match ICG* [get_name [get_lib_cells -of_objects [get_cells $name]]]] } {
      lappend clock_pins $pin
    }
  }
  proc clock_mean { pins } {
    set sum 0.0
    foreach pin $pins {
      set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    }
    return [expr { $sum / [llength $pins] }]
  }
  set mean [clock_mean $clock_pins]
  puts [format "vt_swap skew: %d port registers, mean clock arrival %.1f ps" [llength $clock_pins] $mean]
  foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival >= $mean - $skew_target } {
      continue
    }
    set net [get_nets -of_objects $pin]
    while { [get_property $pin arrival_max_rise] < $mean - $skew_target } {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if { [llength $driver] == 0 } {
        break
      }
      set inst [get_cells -of_objects $driver]
      set master [get_name [get_lib_cells -of_objects $inst]]
      if { ![string match BUF* $master] } {
        break
      }
      set slower [flavour_step $master -1]
      if { $slower ne "" } {
        replace_cell $inst $slower
        if { [worst_slack max] < $setup_margin || [worst_slack min] < $hold_margin } {
          replace_cell $inst [lindex [get_lib_cells */$master] 0]
          break
        }
        dict set ::swaps [[sta::sta_to_db_inst $inst] getName] [get_name $slower]
        puts "vt_swap skew: [get_full_name $inst] $master -> [get_name $slower]"
        incr swapped
      }
      set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
    }
    puts [format "vt_swap skew: %s at %.1f ps, was %.1f ps" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] $arrival]
  }
}

# slew: a faster flavour on the driver of each pin over its limit
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set drivers {}
foreach line [split $report "\n"] {
  if { [regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin] } {
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      if { $name ni $drivers } {
        lappend drivers $name
      }
    }
  }
}
foreach name $drivers {
  set inst [get_cells $name]
  set master [get_name [get_lib_cells -of_objects $inst]]
  set faster [flavour_step $master 1]
  if { $faster eq "" } {
    puts "vt_swap slew: $name ($master) has no faster flavour"
    continue
  }
  replace_cell $inst $faster
  dict set ::swaps [[sta::sta_to_db_inst $inst] getName] [get_name $faster]
  puts "vt_swap slew: $name $master -> [get_name $faster]"
  incr swapped
}

puts "vt_swap: $swapped swaps"
summary after
report_check_types -max_slew -max_capacitance -violators
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# Extraction reorders the routed wires, and the GDS writer then dropped segments of a few nets
# (sign-off's lvs gds/wires). The swaps therefore go into a fresh copy of the routed database.
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/$::env(VT_SOURCE)
set routed_block [[$routed getChip] getBlock]
dict for {name master} $swaps {
  set inst [$routed_block findInst $name]
  set new_master [$routed findMaster $master]
  if { $inst eq "NULL" || $new_master eq "NULL" } {
    error "vt_swap: cannot swap $name to $master in the routed database"
  }
  if { [[$inst getMaster] getName] ne $master } {
    $inst swapMaster $new_master
  }
}
odb::write_db $routed $::env(RESULTS_DIR)/5_route.odb
