# The views are written from the tile's clock tree with propagated clocks, so that every arc carries the
# tile's insertion delay. The SDC is read without driving cells, because write_timing_model counts the clock
# port's driver into every arc.
foreach lib $::env(DMU_TILE_LIBS) {
  read_liberty $lib
}
read_db $::env(DMU_TILE_ODB)
# a routed tile's own extraction where it has one, else the placement estimate
set spef [file rootname $::env(DMU_TILE_ODB)].spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $::env(DMU_TILE_SDC)
set model $::env(DMU_TILE_VIEWS)/dmu_tile.lib
write_timing_model -library_name dmu_tile -cell_name dmu_tile $model

# clock insertion: the registers' mean, and the model's shortest and longest clock tree paths
set channel [open $model]
set text [read $channel]
close $channel
set mean [mean_clock_arrival core_clk]
if { $mean <= 0 } {
  error "tile views: core_clk reaches the registers of $::env(DMU_TILE_ODB) without delay"
}
set clock [dict create mean [format %.1f $mean]]
foreach side {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $side]
  if { ![regexp $pattern $text -> delay] } {
    error "tile views: $model has no $side clock tree path"
  }
  dict set clock $side [format %.1f $delay]
}
set channel [open $::env(DMU_TILE_VIEWS)/dmu_tile_clock.txt w]
puts $channel $clock
close $channel

set ::env(TILE_LEF_FILE) $::env(DMU_TILE_VIEWS)/dmu_tile.lef
source [file join [file dirname [info script]] ../common/tile_lef.tcl]
