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

# The model's checks are scalars taken at the input slews of this session, which were zero: flat
# timing read setup into a tile up to 288 ps worse than the view (flat-timing-2). The tile's view is
# therefore taken at the slews that the top must keep at the tile's pins, 60 ps on the clock (its
# limit as a clock) and 150 ps on data, which each data input carries as its max_transition. The
# fast view, which the top's hold closes on, keeps zero data slew, the faster case for hold.
set pin_slew 150
if { $design eq "dmu_tile" } {
  set_input_transition 60 [get_ports core_clk]
  set_input_transition [expr { $corner eq "fast" ? 0 : $pin_slew }] [all_inputs -no_clocks]
}
set model $::env(ABSTRACT_DIR)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $model

if { $design eq "dmu_tile" } {
  set file [open $model]
  set lines [split [read $file] "\n"]
  close $file
  set limited {}
  set pin ""
  foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    lappend limited $line
    if { [regexp {^(\s*)direction : input;} $line -> indent] && $pin ni {core_clk VDD VSS} } {
      lappend limited "${indent}max_transition : $pin_slew;"
    }
  }
  set file [open $model w]
  puts -nonewline $file [join $limited "\n"]
  close $file
}

# The tile's abstract is the one the top was placed with: M1 to M4 blocked whole, M5 apart from pins
# and straps. The top's hand-off abstract blocks every layer it routes on.
if { $design eq "dmu_tile" } {
  set ::env(TILE_LEF_FILE) $::env(ABSTRACT_DIR)/$design.lef
  source [file join [file dirname [info script]] tile_lef.tcl]
} else {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
}
