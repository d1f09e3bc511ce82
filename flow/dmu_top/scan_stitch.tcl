source $::env(DMU_TOP_FLOW)/place_ports.tcl
source $::env(DMU_TOP_FLOW)/trace_stages.tcl
source $::env(DMU_ROOT)/flow/common/scan.tcl
source $::env(DMU_TOP_FLOW)/geometry.tcl

# three chains on core_clk and one on ahb_hclk, never mixed, numbered after the tiles' chains
set core_flops {}
set ahb_flops {}
foreach inst [scan_flops] {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  set names [lsort -unique [lmap clock $clocks {get_name $clock}]]
  switch $names {
    core_clk { lappend core_flops $inst }
    ahb_hclk { lappend ahb_flops $inst }
    default { utl::error FLW 920 "Scan flop [$inst getName] is clocked by '$names'." }
  }
}

set first [expr {4 * [llength [dmu_top_tiles]]}]
set core_ports {}
foreach chain {0 1 2} {
  set bit [expr {$first + $chain}]
  lappend core_ports [list "scan_in\[$bit\]" "scan_out\[$bit\]"]
}
set bit [expr {$first + 3}]
scan_stitch $core_flops $core_ports $::env(RESULTS_DIR)/scan_chains_core.json
scan_stitch $ahb_flops [list [list "scan_in\[$bit\]" "scan_out\[$bit\]"]] $::env(RESULTS_DIR)/scan_chains_ahb.json
