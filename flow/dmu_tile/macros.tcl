set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SRAMs by master, in bank order
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x64" } {
    lappend srams [list [$inst getName] $inst]
  }
}
if { [llength $srams] != 4 } {
  utl::error FLW 910 "The tile needs four fakeram_256x64, the netlist has [llength $srams]."
}
set srams [lsort -dictionary -index 0 $srams]

# Two stacks of two in the north corners of the core, each as high as the
# M4 tracks allow so that the SRAM pins lie on them. The west stack is
# mirrored so that the pins of all four face the logic between the stacks.
set master [[lindex $srams 0 1] getMaster]
set height [$master getHeight]
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] == "SIGNAL" } {
    set pin [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_offset [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    break
  }
}
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] origin lines step
set phase [expr { ($origin - $pin_offset) % $step }]

# A gap of whole M4 tracks, about 1 um, keeps the wire to the top pin of the lower SRAM (read_data[0])
# clear of the upper one. Abutting, they left two M4 spacing markers (signoff-tile-2).
set gap [expr { int(ceil(1.0 * $dbu / $step)) * $step }]
set bottom [expr { ([$core yMax] - 2 * $height - $gap - $phase) / $step * $step + $phase }]

set width [expr { double([$master getWidth]) / $dbu }]
set west [expr { double([$core xMin]) / $dbu }]
set east [expr { double([$core xMax]) / $dbu - $width }]
set upper [expr { double($bottom + $height + $gap) / $dbu }]
set bottom [expr { double($bottom) / $dbu }]
set top [expr { $upper + double($height) / $dbu }]
set slots [list \
  [list $west $upper MY] \
  [list $west $bottom MY] \
  [list $east $upper R0] \
  [list $east $bottom R0]]

foreach sram $srams slot $slots {
  lassign $slot x y orientation
  place_macro -macro_name [lindex $sram 0] -location [list $x $y] -orientation $orientation -exact
}

# Each SRAM input needs about five hold buffers (50 ps at every corner), so
# the band in front of the pins is held at half density for them.
set band 3.0
set halo $::env(MACRO_ROWS_HALO_X)
create_blockage -region [list [expr { $west + $width + $halo }] [expr { $bottom - $halo }] \
  [expr { $west + $width + $halo + $band }] $top] -max_density 50
create_blockage -region [list [expr { $east - $halo - $band }] [expr { $bottom - $halo }] \
  [expr { $east - $halo }] $top] -max_density 50
