# Route of the second timing ECO: the wires of the nets that flow/common/eco_post.tcl listed go (and
# those of the nets on any pin listed in 5_5_post_pins.txt, which the stage's recipe adds from a
# DRT-1231 stop), every other net keeps its wires, and the detailed router routes with the route
# stage's access and via arguments. The incremental route of the first ECO ran the router without them
# and stopped with DRT-1231 on an unchanged scan-enable pin (top-eco-7 to -9).
source $::env(SCRIPTS_DIR)/load.tcl
set no_constraints 5_5_post_none.sdc
close [open $::env(RESULTS_DIR)/$no_constraints w]
load_design 5_5_post_placed.odb $no_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set names {}
set file [open $::env(RESULTS_DIR)/5_5_post_nets.txt]
foreach line [split [read $file] "\n"] {
  if { $line ne "" } {
    lappend names $line
  }
}
close $file
set pins_file $::env(RESULTS_DIR)/5_5_post_pins.txt
if { [file exists $pins_file] } {
  set file [open $pins_file]
  foreach line [split [read $file] "\n"] {
    if { $line eq "" } {
      continue
    }
    set slash [string last / $line]
    set inst_name [string range $line 0 [expr { $slash - 1 }]]
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if { $inst eq "NULL" } {
      error "eco post route: no instance for pin $line"
    }
    set iterm [$inst findITerm [string range $line [expr { $slash + 1 }] end]]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      error "eco post route: no net on pin $line"
    }
    lappend names [[$iterm getNet] getName]
    puts "eco post route: the wires of [[$iterm getNet] getName] go too, for pin $line"
  }
  close $file
}
set cleared 0
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "eco post route: no net $name"
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco post route: [llength [lsort -unique $names]] nets to route, $cleared of them had wires"

source $::env(FASTROUTE_TCL)
set access_args ""
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args
global_route -congestion_report_file $::env(REPORTS_DIR)/5_5_post_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set passes [expr { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64 }]
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_post_drc.rpt -droute_end_iter $passes \
  -drc_report_iter_step 5 -verbose 1 {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# the constraints with the built tree, for the final stage
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
