create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name ahb_hclk -period 4000 [get_ports ahb_hclk]

# ORFS reads a copy of this file from its results folder. The shared settings are then found through
# CONSTRAINTS_DIR, or else under constraints/ of the working folder, which is the project's root.
set constraints [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints dmu_top_ports.tcl]]} {
    set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
}
source [file join $constraints dmu_top_ports.tcl]

# scan_en and test_mode stay free here, so that the flow also times and repairs the shift paths. They get a
# clock to start from, because the timer leaves a clock gate's enable unconstrained after an unclocked input.
set_input_delay -clock core_clk 0 [get_ports {scan_en test_mode}]
# Each is static in either sign-off mode, so its wire is only bounded to one 10 ns shift cycle.
set_max_delay -ignore_clock_latency -from [get_ports {scan_en test_mode}] 10000
# Static in either mode, so scan_en and test_mode have no hold check.
set_false_path -hold -from [get_ports {scan_en test_mode}]

# The core_clk scan inputs reach only SI pins of scan flops (make scan-in-proof). The functional mode
# gives them two cycles for setup and shift mode one 10 ns cycle, so two 909 ps cycles here are
# tighter than either mode, and the repairs no longer spend cells on them as one-cycle paths
# (top-final-6's worst flow path was tile 4's scan input, which sign-off passes).
set_multicycle_path 2 -setup -from [get_ports $core_scan_in]
set_multicycle_path 1 -hold -from [get_ports $core_scan_in]

# tile clock pins before the tree
# With an ideal clock the timer takes a tile view's own clock tree delay off each check at the tile, the shortest
# path at a capture and the longest at a launch. Against top registers that the tree will balance to the tiles'
# mean register latency, that is optimistic both ways, so until the tree is built each tile's clock pin is moved
# by the difference from the mean.
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set channel [open $::env(DMU_TILE_CLOCK)]
    set tile_clock [read $channel]
    close $channel
    set tile_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == dmu_tile" *] -filter "name == core_clk"]
    if {![llength $tile_clock_pins]} {
        error "no dmu_tile clock pins to place the tiles' insertion delay on"
    }
    set tile_mean [dict get $tile_clock mean]
    set_clock_latency -min [expr {[dict get $tile_clock min] - $tile_mean}] $tile_clock_pins
    set_clock_latency -max [expr {[dict get $tile_clock max] - $tile_mean}] $tile_clock_pins
}
