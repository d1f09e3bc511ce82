proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc dmu_top_geometry {} {
  set master [[ord::get_db] findMaster dmu_tile]
  if { $master eq "NULL" } {
    error "dmu_top: no dmu_tile master is loaded"
  }
  set tile_w [ord::dbu_to_microns [$master getWidth]]
  set tile_h [ord::dbu_to_microns [$master getHeight]]

  set tiles [llength [dmu_top_tiles]]
  if { $tiles != 6 && $tiles != 8 } {
    error "dmu_top: found $tiles dmu_tile instances, expected 6 or 8"
  }
  set columns [expr {$tiles / 2}]

  set site 0.054
  set row 0.27
  # tile corners sit on both the site grid and the M5 track pitch, so tile pins land on tracks
  set tile_grid 0.432
  set core_inset 1.08
  # gap between the die edge and the outermost row of the north and south strips: at 0.81 um,
  # each strip holds 16 rows and one whole M6 strap pair of the grid
  set edge_gap 0.81

  set margin_x [snap_up $::env(DMU_EDGE_MARGIN) $tile_grid]
  set margin_y [snap_up $::env(DMU_EDGE_MARGIN) $row]
  set pitch [snap_up [expr {$tile_w + $::env(DMU_CHANNEL)}] $tile_grid]
  set channel [expr {$pitch - $tile_w}]
  if { $channel > $::env(DMU_CHANNEL_MAX) } {
    error "dmu_top: channel of $channel um exceeds $::env(DMU_CHANNEL_MAX) um"
  }

  # With DMU_EDGE_STRIPS=1 the rows go on past the tiles' outer edges into a strip along the north
  # and south die edges, where the port buffers of those edges stand at their pins
  # (edge_buffers.tcl); each strip holds a whole number of rows and one M6 strap pair of the grid
  # (pdn.tcl checks it). Without it the rows stop at the tiles' outer edges. Where the variable is
  # not set, a floorplanned block tells by its core.
  set bottom_y $margin_y
  set top_y [expr {$bottom_y + [snap_up [expr {$tile_h + $::env(DMU_SPINE)}] $row]}]
  set die_w [snap_up [expr {2 * $margin_x + ($columns - 1) * $pitch + $tile_w}] $site]
  set die_h [snap_up [expr {$top_y + $tile_h + $margin_y}] $row]

  set core_x1 [expr {$core_inset + [snap_down [expr {$die_w - 2 * $core_inset}] $site]}]
  if { [info exists ::env(DMU_EDGE_STRIPS)] } {
    set strips [expr {$::env(DMU_EDGE_STRIPS) eq "1"}]
  } else {
    set block [ord::get_db_block]
    set strips [expr {$block ne "NULL" && [[$block getCoreArea] dy] > 0
      && [ord::dbu_to_microns [[$block getCoreArea] yMin]] < $bottom_y - 1e-3}]
  }
  if { $strips } {
    set core_y0 [expr {$bottom_y - [snap_down [expr {$bottom_y - $edge_gap}] $row]}]
    set core_y1 [expr {$top_y + $tile_h + [snap_down [expr {$die_h - $top_y - $tile_h - $edge_gap}] $row]}]
    set strip_south [list $core_y0 $bottom_y]
    set strip_north [list [expr {$top_y + $tile_h}] $core_y1]
  } else {
    set core_y0 $bottom_y
    set core_y1 [expr {$top_y + $tile_h}]
    set strip_south {}
    set strip_north {}
  }

  set columns_x {}
  for {set column 0} {$column < $columns} {incr column} {
    lappend columns_x [expr {$margin_x + $column * $pitch}]
  }
  set middle_first [expr {($columns - 1) / 2}]
  set middle_last [expr {$columns / 2}]

  return [dict create \
    tile_w $tile_w tile_h $tile_h columns $columns pitch $pitch channel $channel \
    margin_x $margin_x margin_y $margin_y columns_x $columns_x \
    bottom_y $bottom_y top_y $top_y \
    spine_y0 [expr {$bottom_y + $tile_h}] spine_y1 $top_y \
    middle_x0 [lindex $columns_x $middle_first] \
    middle_x1 [expr {[lindex $columns_x $middle_last] + $tile_w}] \
    east_x0 [lindex $columns_x end] \
    strip_south $strip_south strip_north $strip_north \
    die [list 0 0 $die_w $die_h] \
    core [list $core_inset $core_y0 $core_x1 $core_y1]]
}

# Centre of the M6 strap pair of the grid (flow/dmu_top/pdn.tcl: pairs centred every period from
# the lower tile row's middle, VDD's strap centred 0.192 um below a pair's centre and VSS's above,
# each 0.288 um wide) that lies whole inside a row strip from y0 to y1; an error if none does, since
# the strip's rails would then reach no strap. tests/cases/strip_pair.tcl checks it.
proc dmu_top_strip_pair {y0 y1 middle_low period} {
  set half 0.336
  set k [expr {int(ceil(($y0 + $half - $middle_low) / $period - 1e-6))}]
  set middle [expr {$middle_low + $k * $period}]
  if { $middle - $half < $y0 - 1e-6 || $middle + $half > $y1 + 1e-6 } {
    error "dmu_top pdn: no whole M6 pair in the strip from $y0 to $y1 um; the nearest is centred at [format %.3f $middle] um"
  }
  return $middle
}

# dmu_tile instances in index order (the number in the instance name)
proc dmu_top_tiles {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq "dmu_tile" } {
      regexp {(\d+)\D*$} [$inst getName] -> index
      lappend tiles [list $index $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $tiles] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}
