foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
read_spef $::env(ABSTRACT_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# write_timing_model would count the source latency into every arc
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
set corner $::env(ABSTRACT_CORNER)
write_timing_model -library_name ${design}_$corner $::env(ABSTRACT_DIR)/${design}_$corner.lib

# The tile's abstract is the one the top was placed with: M1 to M4 blocked whole, M5 apart from pins
# and straps. The top's hand-off abstract blocks every layer it routes on.
if { $design eq "dmu_tile" } {
  set ::env(TILE_LEF_FILE) $::env(ABSTRACT_DIR)/$design.lef
  source [file join [file dirname [info script]] tile_lef.tcl]
} else {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
}
