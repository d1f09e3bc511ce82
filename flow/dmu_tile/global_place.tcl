source [file join [file dirname [info script]] ../common/scan.tcl]

# The detailed placer treats the half-density bands beside the SRAMs as hard
# blockages, which would keep the hold buffers out, so they end here.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] < 100 } {
    odb::dbBlockage_destroy $blockage
  }
}

set port_pairs {}
for { set chain 0 } { $chain < $::env(SCAN_CHAINS) } { incr chain } {
  lappend port_pairs [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
scan_stitch [scan_flops] $port_pairs $::env(RESULTS_DIR)/scan_chains.json

# Input port buffers go back to their pins after global placement, so that the tile's timing view
# shows the top a buffer's pin capacitance at each pin. tile-route-5 left the rsp_credit buffer
# 63 um inside the tile, on wire that the top's timing saw only in flat timing.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [llength [$net getITerms]] != 1 } {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if { ![scan_is_buffer $buffer] } {
    continue
  }
  set box [$bterm getBBox]
  set master [$buffer getMaster]
  set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin])) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin])) }]
  $buffer setLocation $x $y
}
