create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name ahb_hclk -period 4000 [get_ports ahb_hclk]

# Functional mode holds the scan enable low, so every scan flop captures its D input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test_mode low, so each reset passes through its synchronizer.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [file normalize [info script]]] dmu_top_ports.tcl]

# Scan inputs in functional mode. scan_en is held at 0 above, so every scan flop takes its D input and no
# scan_in value is ever captured: make scan-in-proof shows on both final netlists that each scan_in port
# reaches only SI pins of scan flops whose SE is scan_en through buffers, inside the tiles too. The kit's
# Liberty times SI against CLK whatever SE is, and a false path would leave the tiles' scan_in pins without
# a check, so the core_clk scan inputs get a second cycle here. Shift mode times them in one 10 ns cycle.
set_multicycle_path 2 -setup -from [get_ports $core_scan_in]
set_multicycle_path 1 -hold -from [get_ports $core_scan_in]
