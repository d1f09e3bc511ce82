source [file join [file dirname [info script]] tile_clock.tcl]
source [file join [file dirname [info script]] gate_balance.tcl]

# port budgets follow the built tree, so the repair runs here with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(DMU_TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# A register far from its leaf buffer gets a clock chain of its own before the route, so that the
# detailed route carries it: top-final-6 read 256.3 ps of clock slew at tile_reset[4].stage, 166 um
# from its leaf, and only the second timing ECO, whose route has not run, gave such pins a chain.
set ::clock_post_prefix clock_cts
source [file join [file dirname [info script]] clock_post.tcl]
estimate_parasitics -placement
repair_timing_helper
# a chain buffer that the straight line put over a tile is moved off it first
source [file join [file dirname [info script]] grt_pre.tcl]
detailed_placement -max_displacement {2000 400}
check_placement -verbose

# the repair's threshold-voltage moves may leave cells off the approved list
source $::env(DMU_ROOT)/flow/common/approved.tcl
dmu_restore_approved
