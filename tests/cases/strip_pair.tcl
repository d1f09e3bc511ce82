# Check of dmu_top_strip_pair (flow/dmu_top/geometry.tcl) with the top's figures: tile middles at
# 53.055 and 239.085 um, M6 period 10.335 um. The strips of the floorplan (0.81 um from the die
# edge) hold the pairs centred at 1.380 and 290.760 um; strips that start 1.08 um from the edge do
# not, and the check must refuse them. Run: tclsh tests/cases/strip_pair.tcl
source [file join [file dirname [info script]] .. .. flow dmu_top geometry.tcl]
set failures 0
proc expect_pair {y0 y1 want} {
  set got [format %.3f [dmu_top_strip_pair $y0 $y1 53.055 10.335]]
  if { $got ne $want } {
    puts "FAIL strip $y0 to $y1: pair at $got, expected $want"
    incr ::failures
  } else {
    puts "ok   strip $y0 to $y1: pair at $got"
  }
}
proc expect_error {y0 y1} {
  if { [catch { dmu_top_strip_pair $y0 $y1 53.055 10.335 } message] } {
    puts "ok   strip $y0 to $y1 refused: $message"
  } else {
    puts "FAIL strip $y0 to $y1: accepted"
    incr ::failures
  }
}
expect_pair 0.81 5.13 1.380
expect_pair 287.01 291.33 290.760
expect_error 1.08 5.13
expect_error 287.01 291.06
if { $failures } {
  puts "STRIP PAIR CHECK FAIL: $failures"
  exit 1
}
puts "STRIP PAIR CHECK PASS"
