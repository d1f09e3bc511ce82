source [file join [file dirname [info script]] tile_clock.tcl]
source [file join [file dirname [info script]] gate_balance.tcl]

# port budgets follow the built tree, so the repair runs here with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(DMU_TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement -max_displacement {2000 400}
check_placement -verbose

# the repair's threshold-voltage moves may leave cells off the approved list
source $::env(DMU_ROOT)/flow/common/approved.tcl
dmu_restore_approved
