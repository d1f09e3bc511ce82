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

# Hold endpoints that the stage's repair left get delay cells at their own pin. top-grt-11's repair
# found 944 endpoints under the 15 ps margin and stopped at -32.3 ps on trace_pipe.first[93] with
# RSZ-0064; on the same database a hold repair allowed to break setup fixed every endpoint, so the
# stock repair keeps setup on other paths and gives up. The trace inputs have a narrow window: at
# global route trace_pipe.first[93] reads hold -32.3 ps at FF and setup +99.4 ps at SS, because the
# trace registers' clock arrives about 90 ps after the budgets' reference register at FF (late
# derate on the capture branch, early on the reference's) and earlier than it at SS. A cell's slow
# delay is about twice its fast delay, so the cells go in where the setup slack at SS stays above
# 10 ps, the second ECO's margin: with 30 ps (top-grt-12) 231 trace endpoints were left, with 10 ps
# the same plans leave 32.
estimate_parasitics -global_routing
global_route -start_incremental
source $::env(DMU_ROOT)/flow/common/hold_cells.tcl
dmu_hold_cells $::env(HOLD_SLACK_MARGIN) 10.0 grt_hold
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
