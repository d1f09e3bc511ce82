# timing repair at global route
# The hold repair legalizes its new buffers itself, with the detailed placer's default reach of
# 27 um and not through the top's detailed_placement. In the crowded spine beside the tile pins
# three hold buffers found no free site within that reach and the stage stopped with DPL-0036
# (top-grt-17). The repair is therefore caught on that error, the design legalized with the
# top's rules, and the repair run again on what it has left, at most three times.
source $::env(DMU_TOP_FLOW)/grt_pre.tcl

if { [info commands ::dmu_repair_timing_stock] eq "" } {
  rename ::repair_timing ::dmu_repair_timing_stock
}

proc ::repair_timing { args } {
  for { set attempt 1 } { 1 } { incr attempt } {
    if { ![catch { ::dmu_repair_timing_stock {*}$args } message options] } {
      return
    }
    if { ![string match "*DPL-0036*" $message] || $attempt == 3 } {
      return -options $options $message
    }
    puts "dmu_top: repair_timing stopped in its own legalization (attempt $attempt), legalizing and repairing again"
    ::detailed_placement
  }
}
