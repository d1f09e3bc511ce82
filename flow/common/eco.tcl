# Timing ECO on the routed database: repair with extracted parasitics, place the new cells
# without moving the old ones, and route again only the nets whose pins changed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_routed.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# the project's constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# parasitics of the routed wires, given to each corner
proc eco_extract { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
eco_extract $::env(RESULTS_DIR)/5_4_eco_before.spef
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
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set block [ord::get_db_block]
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set before [net_signatures $block]
set placed {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    lappend placed $inst
  }
}

# setup first, then hold with the setup slack kept
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose

# Only new and resized cells may move: the rest stay where their wires are.
foreach inst $placed {
  if { ![catch { $inst getName }] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $placed {
  if { ![catch { $inst getName }] && [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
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

global_route -end_incremental
set passes [expr { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64 }]
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter $passes -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

eco_extract $::env(RESULTS_DIR)/5_4_eco_after.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
