# routing usage of the global route over the spine, hub and the rest apart, from the GUI's congestion map
set usage_file [file rootname $::env(DMU_TOP_PICTURE)]_usage.csv
gui::dump_heatmap Routing $usage_file

source $::env(DMU_TOP_FLOW)/geometry.tcl
set geometry [dmu_top_geometry]
set spine_y0 [dict get $geometry spine_y0]
set spine_y1 [dict get $geometry spine_y1]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
set end_x0 [expr {$core_x0 + $::env(DMU_TRACE_REGION)}]
set end_x1 [expr {$core_x1 - $::env(DMU_TRACE_REGION)}]
set hub_x0 250.0
set hub_x1 375.0

set values [dict create hub {} rest {}]
set in [open $usage_file r]
gets $in
while { [gets $in line] >= 0 } {
  lassign [split $line ,] x0 y0 x1 y1 value
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if { $y < $spine_y0 || $y > $spine_y1 || $x < $end_x0 || $x > $end_x1 } {
    continue
  }
  dict lappend values [expr {$x >= $hub_x0 && $x <= $hub_x1 ? "hub" : "rest"}] $value
}
close $in

set out [open $::env(REPORTS_DIR)/place_top.rpt a]
puts $out "\nrouting usage in the spine between the trace bands (%, per gcell of the congestion map)"
puts $out [format "%-34s %8s %8s %8s %8s" region gcells mean 95% max]
foreach region {hub rest} label [list "hub, x $hub_x0 to $hub_x1 um" "rest of the spine"] {
  set list [lsort -real [dict get $values $region]]
  if { [llength $list] == 0 } {
    error "dmu_top place report: no congestion map cells in the $region"
  }
  set sum 0.0
  foreach value $list {
    set sum [expr {$sum + $value}]
  }
  puts $out [format "%-34s %8d %8.1f %8.1f %8.1f" $label [llength $list] [expr {$sum / [llength $list]}] \
    [lindex $list [expr {int(0.95 * ([llength $list] - 1))}]] [lindex $list end]]
}
close $out
