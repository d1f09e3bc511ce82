# after the repairs of the global-route stage: slew, capacitance and fanout once more
# The stage's last detailed placement moves the cells that its timing repair put over a tile (grt_pre.tcl),
# and the stage does not repair the moved cells' wires again: after top-grt-3 a hold buffer's net had
# 810 ps of slew against the limit of 320 ps. One more repair_design, with the cells it puts over a tile
# moved off in the same way, and an incremental global route of the nets that changed. Last, cells that the
# stage's threshold-voltage moves put on a master off the approved list go back to an approved flavour. The
# swap comes after the repair: swapped ahead of it, repair_design stopped with EST-0104 (inconsistent
# parasitics state, top-grt-4).
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
source $::env(DMU_ROOT)/flow/common/approved.tcl
dmu_restore_approved
report_worst_slack -max -digits 1
