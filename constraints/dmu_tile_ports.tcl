source /opt/signoff/sdc.tcl

# propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# drivers and loads
# Timing views are written with SDC_WITHOUT_DRIVERS=1, because write_timing_model counts the clock port's driver into every arc.
if {!([info exists ::env(SDC_WITHOUT_DRIVERS)] && $::env(SDC_WITHOUT_DRIVERS))} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its cell delays take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

proc port_budget {direction reference max ports} {
    set_${direction}_delay {*}$reference -max $max $ports
    set_${direction}_delay {*}$reference -min 0 $ports
}

# core_clk ports
# Every tile port is launched or captured by a register in the hub at the middle of the spine. The farthest tile pin
# is at most about 320 um of wire away (220 um along the spine, 35 um across it and half a 135 um pin edge). With the
# hub register's clock-to-output and the lane fanout to eight tiles, that is an estimated 300 ps at the slow corner.
# The top keeps 500 ps of the 909 ps cycle for it, and the tile has the other 382 ps after uncertainty.
set core [at_mean_arrival core_clk]
set outside 500

# lanes and watermark from the hub
port_budget input $core $outside [get_ports {lane_valid* lane_data* wm_step* wm_valid}]

# replies and credits to the hub
port_budget input $core $outside [get_ports rsp_credit]
port_budget output $core $outside [get_ports {rsp_valid rsp_data* lane_credit* tile_up}]

# least held step to the hub
port_budget output $core $outside [get_ports {held_step* held_valid}]

# core reset from the top's register stage
port_budget input $core $outside [get_ports core_rst_n]

# scan ports
port_budget input $core $outside [get_ports scan_in*]
port_budget output $core $outside [get_ports scan_out*]
