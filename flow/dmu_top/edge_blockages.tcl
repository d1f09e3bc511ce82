# Before global placement: the row strips along the north and south die edges are blocked, so that the
# placer puts no cell there. A soft blockage did not hold: 218 inverters of the edge ports' paths stood
# in the strips after global placement (strip-place-2). After global placement, edge_buffers.tcl takes
# the blockages away and fences the strips for the port buffers of those edges.
source $::env(DMU_TOP_FLOW)/geometry.tcl

set geometry [dmu_top_geometry]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
foreach strip {strip_south strip_north} {
  lassign [dict get $geometry $strip] y0 y1
  create_blockage -region [list $core_x0 $y0 $core_x1 $y1]
  puts "dmu_top edge strips: $strip ($y0 to $y1 um) blocked for global placement"
}
