set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_verilog $::env(NETLIST)
link_design vt_ring

# placed and routed as one small block
initialize_floorplan -die_area {0 0 30 30} -core_area {2.16 2.16 27.84 27.84} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
foreach inst [[ord::get_db_block] getInsts] {
  $inst setLocation [ord::microns_to_dbu 3] [ord::microns_to_dbu 5]
  $inst setPlacementStatus PLACED
}
detailed_placement
source $platform/setRC.tcl
set_routing_layers -signal M2-M5
global_route
detailed_route -droute_end_iter 10 -verbose 0

# period that leaves the worst setup path exactly $::env(SLACK) ps on the extracted wires
proc constraints { period } {
  create_clock -name clk -period $period [get_ports clk]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports se]
  # si arrives late, so that no hold path starts at a port: the hold pass takes the cell of each
  # startpoint and stops on a port
  set_input_delay 60 -clock clk [get_ports si]
  set_output_delay 0 -clock clk [get_ports q]
}
constraints 1000
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/prep.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/prep.spef
}
set worst [expr { [sta::worst_slack_cmd max] * 1e12 }]
set period [format %.1f [expr { 1000 - $worst + $::env(SLACK) }]]
constraints $period
puts [format "prep: period %s ps, worst setup %.1f ps" $period [expr { [sta::worst_slack_cmd max] * 1e12 }]]
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
write_db $::env(RESULTS_DIR)/5_4_routed.odb
