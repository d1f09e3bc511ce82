# Setup is repaired once on legal positions, since the floorplan's repair saw no wires and the next one
# follows the tree. Legalizing moves the buffers of ports that sit above a tile into the channels between
# tiles (up to 70 um), so a repair before it is largely undone.
# The stage sets no dont-use list of its own, so the repair took SDFHx2_ASAP7_75t_SL for 2 registers
# of top-final-1 (flat-timing-2).
source $::env(DMU_ROOT)/flow/common/dont_use.tcl
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
detailed_placement
check_placement -verbose

source $::env(DMU_ROOT)/flow/common/approved.tcl
dmu_restore_approved
estimate_parasitics -placement
