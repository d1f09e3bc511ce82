# Gives the tile master in a routed database (DMU_TILE_OBS_DB, rewritten in place) the obstructions
# of the tile abstract that the timing ECO's whole reroute is to respect (DMU_TILE_ROUTE_LEF). The
# master was read from the abstract at synthesis. An abstract with the same size and pins that
# blocks at least as much is taken here, so that a corrected abstract reaches the route without the
# top being placed again; one that blocks less, or whose size or pins differ, stops the run, and the
# top must then be laid out again from synthesis. Adding obstructions is idempotent.
read_db $::env(DMU_TILE_OBS_DB)
set master [[ord::get_db] findMaster dmu_tile]
if { $master eq "NULL" } {
  error "tile obstructions: no master dmu_tile in the database"
}
set tech [ord::get_db_tech]

proc lef_dbu {value} {
  return [ord::microns_to_dbu $value]
}

set channel [open $::env(DMU_TILE_ROUTE_LEF)]
set section ""
set layer ""
set size {}
set lef_obs [dict create]
set lef_pins [dict create]
set pin ""
while { [gets $channel line] >= 0 } {
  set words [regexp -all -inline {\S+} [string map {";" " "} $line]]
  switch -- [lindex $words 0] {
    SIZE { set size [list [lef_dbu [lindex $words 1]] [lef_dbu [lindex $words 3]]] }
    PIN { set section pin; set pin [lindex $words 1] }
    OBS { set section obs }
    LAYER { set layer [lindex $words 1] }
    RECT {
      set box [list $layer {*}[lmap value [lrange $words 1 4] {lef_dbu $value}]]
      if { $section eq "obs" } {
        dict set lef_obs $box 1
      } elseif { $section eq "pin" } {
        dict lappend lef_pins $pin $box
      } else {
        close $channel
        error "tile obstructions: RECT outside a PIN or OBS in $::env(DMU_TILE_ROUTE_LEF): $line"
      }
    }
  }
}
close $channel
if { $size ne [list [$master getWidth] [$master getHeight]] } {
  error "tile obstructions: $::env(DMU_TILE_ROUTE_LEF) gives size $size, the database [$master getWidth] [$master getHeight]"
}
if { [dict size $lef_obs] == 0 } {
  error "tile obstructions: $::env(DMU_TILE_ROUTE_LEF) has no obstructions"
}
foreach mterm [$master getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set name [$mterm getName]
  if { ![dict exists $lef_pins $name] || [lsort $boxes] ne [lsort [dict get $lef_pins $name]] } {
    error "tile obstructions: pin $name differs between $::env(DMU_TILE_ROUTE_LEF) and the database"
  }
}

set held [dict create]
foreach box [$master getObstructions] {
  dict set held [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
}
# each obstruction that the database holds must lie within the abstract's obstructions on its layer
proc uncovered {box covers} {
  set pieces [list [lrange $box 1 4]]
  foreach cover $covers {
    lassign $cover cl cb cr ct
    set next {}
    foreach piece $pieces {
      lassign $piece l b r t
      if { $cl >= $r || $cr <= $l || $cb >= $t || $ct <= $b } {
        lappend next $piece
        continue
      }
      if { $cl > $l } { lappend next [list $l $b $cl $t] }
      if { $cr < $r } { lappend next [list $cr $b $r $t] }
      set ml [expr {max($l, $cl)}]
      set mr [expr {min($r, $cr)}]
      if { $cb > $b } { lappend next [list $ml $b $mr $cb] }
      if { $ct < $t } { lappend next [list $ml $ct $mr $t] }
    }
    set pieces $next
    if { $pieces eq {} } {
      break
    }
  }
  return $pieces
}
set by_layer [dict create]
foreach box [dict keys $lef_obs] {
  dict lappend by_layer [lindex $box 0] [lrange $box 1 4]
}
set dropped 0
foreach box [dict keys $held] {
  set covers [expr {[dict exists $by_layer [lindex $box 0]] ? [dict get $by_layer [lindex $box 0]] : {}}]
  if { [uncovered $box $covers] ne {} } {
    incr dropped
  }
}
if { $dropped } {
  error "tile obstructions: $dropped obstructions of the database are not covered by $::env(DMU_TILE_ROUTE_LEF)"
}
set added 0
foreach box [dict keys $lef_obs] {
  if { [dict exists $held $box] } {
    continue
  }
  lassign $box name x0 y0 x1 y1
  set layer [$tech findLayer $name]
  if { $layer eq "NULL" } {
    error "tile obstructions: no layer $name"
  }
  odb::dbBox_create $master $layer $x0 $y0 $x1 $y1
  incr added
}
puts "tile obstructions: $added added from $::env(DMU_TILE_ROUTE_LEF), [dict size $held] held"
write_db $::env(DMU_TILE_OBS_DB)
