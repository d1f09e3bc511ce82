add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# tile rows
set block [ord::get_db_block]
set core_y0 [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set middles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "dmu_tile" } {
    set box [$inst getBBox]
    lappend middles [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set middles [lsort -real -unique $middles]
if { [llength $middles] != 2 } {
  error "dmu_top pdn: expected two tile rows, found [llength $middles]"
}
lassign $middles middle_low middle_high

# The ir check draws a tile's current at the middle of each of its M5 pins. Every M6 and M8
# period is therefore laid from the middle row of both tile rows, with the pitch rounded down
# from 10.8 um so that a whole number of periods spans the two rows.
set periods [expr {int(ceil(($middle_high - $middle_low) / 10.8 - 1e-6))}]
set period [expr {round(($middle_high - $middle_low) / $periods * 1000) / 1000.0}]
set anchor [expr {fmod($middle_low - $core_y0, $period)}]
puts "dmu_top pdn: tile middles $middle_low and $middle_high um, M6 and M8 period $period um"

# The row strips at the north and south die edges (geometry.tcl) get their supply from one M6
# pair each, which must lie whole inside the strip.
source $::env(DMU_TOP_FLOW)/geometry.tcl
set geometry [dmu_top_geometry]
foreach strip {strip_south strip_north} {
  if { [dict get $geometry $strip] eq {} } {
    continue
  }
  lassign [dict get $geometry $strip] y0 y1
  set middle [dmu_top_strip_pair $y0 $y1 $middle_low $period]
  puts "dmu_top pdn: $strip $y0 to $y1 um holds the M6 pair centred at [format %.3f $middle] um"
}

proc offset_in {value period} {
  set value [expr {fmod($value, $period)}]
  if { $value < 0 } {
    set value [expr {$value + $period}]
  }
  return [format %.3f $value]
}

define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails and M5 straps where there are rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 and M8 pairs straddle the middle rows, VDD below and VSS above
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $period -starts_with POWER \
  -offset [offset_in [expr {$anchor - 0.192}] $period]

add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.2

set half [expr {$period / 2}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [format %.3f [expr {$half / 2 - 1.6}]] -pitch $half \
  -starts_with POWER -offset [offset_in [expr {$anchor - $half / 4}] $half]

add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 3.2

# V5 to V7 as arrays of small cuts, because the ir check counts a bar cut as one
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.072 0.078} -dont_use_vias M6_M5widePWR1p152
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078 -dont_use_vias M7_M6widePWR1p152
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tile supply pins (M5) to the M6 straps
define_pdn_grid -name tiles -macro -cells dmu_tile -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M5 M6} -cut_pitch {0.072 0.078} -dont_use_vias M6_M5widePWR1p152
