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

# The SRAMs sit inside the tiles and have a typical view only. Their 10% derate applies here only where their
# Liberty is loaded, as in a flat run, because the top's own flow sees the tiles through their views.
set sram [get_lib_cells -quiet */fakeram_256x64]
if {[llength $sram]} {
    set_timing_derate -early -cell_delay 0.90 $sram
    set_timing_derate -late -cell_delay 1.10 $sram
}

# tile reply error bit
# A tile ties rsp_data[82] low, because only the top's error responder answers with ERROR, so the tile's
# timing view has no arc from that pin. Holding it at 0 tells the timer why the registers behind it get no check.
set tile_error_bits [get_pins -of_objects [get_cells -filter "ref_name == dmu_tile" *] -filter "name == rsp_data\[82\]"]
if {[llength $tile_error_bits]} {
    set_case_analysis 0 $tile_error_bits
}

proc port_budget {direction reference max ports} {
    set_${direction}_delay {*}$reference -max $max $ports
    set_${direction}_delay {*}$reference -min 0 $ports
}

# core_clk ports
set core [at_mean_arrival core_clk]

# processor-cluster ports
port_budget input $core 320 [get_ports {pc*_valid pc*_data*}]
port_budget output $core 320 [get_ports pc*_ready]

# slot-write ports
port_budget output $core 360 [get_ports sw*]

# link ports
port_budget input $core 450 [get_ports {lrx*_valid lrx*_data* ltx*_credit}]
port_budget output $core 450 [get_ports {lrx*_ready ltx*_valid ltx*_data* ltx*_up}]

# trace bus
port_budget input $core 500 [get_ports trace_in*]
port_budget output $core 500 [get_ports trace_out*]

# ahb_hclk ports
set ahb [at_mean_arrival ahb_hclk]
port_budget input $ahb 1600 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
port_budget output $ahb 1600 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# scan ports
# The highest scan bit carries the ahb_hclk chain and the others core_clk chains. The tester takes a tenth of the
# bit's clock period, so the same budget serves shift at 10 ns and the functional clocks that the flow repairs against.
set ahb_bit [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < $ahb_bit} {incr bit} {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set core_scan [expr {0.1 * [get_property [get_clocks core_clk] period]}]
set ahb_scan [expr {0.1 * [get_property [get_clocks ahb_hclk] period]}]
port_budget input $core $core_scan [get_ports $core_scan_in]
port_budget output $core $core_scan [get_ports $core_scan_out]
port_budget input $ahb $ahb_scan [get_ports "scan_in\[$ahb_bit\]"]
port_budget output $ahb $ahb_scan [get_ports "scan_out\[$ahb_bit\]"]

# resets
# core_rst_n is asserted asynchronously and released through a two-flop synchronizer, so its wire is bounded to one core_clk cycle.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] [get_property [get_clocks core_clk] period]
# The synchronizer absorbs a release near the clock edge, so the core_rst_n paths have no hold or removal check.
set_false_path -hold -from [get_ports core_rst_n]
# ahb_hresetn is asserted asynchronously and released through a two-flop synchronizer, so its wire is bounded to one ahb_hclk cycle.
set_max_delay -ignore_clock_latency -from [get_ports ahb_hresetn] [get_property [get_clocks ahb_hclk] period]
# The synchronizer absorbs a release near the clock edge, so the ahb_hresetn paths have no hold or removal check.
set_false_path -hold -from [get_ports ahb_hresetn]

# crossings between core_clk and ahb_hclk
set crossing_delay 909
# Register requests cross to core_clk through two-flop synchronizers with the AHB data held still, so the paths
# are bounded to one core_clk cycle and the data settles before the synchronized request uses it.
set_max_delay -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk] $crossing_delay
# Acknowledges and read data return to ahb_hclk the same way, and take the same bound.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk] $crossing_delay
# The synchronizers absorb any phase between the clocks, so the crossing paths have no hold check.
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
# The synchronizers absorb any phase between the clocks, so the crossing paths have no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
