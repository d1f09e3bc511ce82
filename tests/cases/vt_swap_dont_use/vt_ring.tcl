set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# corners as the top's flow reads them
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_verilog [file join [file dirname [info script]] $::env(NETLIST)]
link_design vt_ring

initialize_floorplan -die_area {0 0 30 30} -core_area {2.16 2.16 27.84 27.84} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
foreach inst [[ord::get_db_block] getInsts] {
  $inst setLocation [ord::microns_to_dbu 3] [ord::microns_to_dbu 5]
  $inst setPlacementStatus PLACED
}
detailed_placement
source $platform/setRC.tcl

create_clock -name clk -period $::env(PERIOD) [get_ports clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports se]
set_input_delay 0 -clock clk [get_ports si]
set_output_delay 0 -clock clk [get_ports q]

if {$::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
estimate_parasitics -placement
report_worst_slack -max -digits 1

# the repair as the top's stages call it
repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 100 -skip_buffer_removal -verbose

report_worst_slack -max -digits 1
foreach inst [get_cells *] {
  dict incr masters [get_property $inst ref_name]
}
dict for {master count} $masters {
  puts "master $master $count"
}
