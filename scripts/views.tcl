set design $::env(VIEWS_DESIGN)
set out $::env(VIEWS_OUT)
set step $::env(VIEWS_STEP)

# netlists
# The physical netlist keeps every instance and the supply connections. The logical one drops the
# physical-only masters of the cell list (taps, fill, decap); tie cells drive logic and stay.
if {$step eq "netlist"} {
  read_db $::env(VIEWS_DB)
  set channel [open $::env(VIEWS_PHYSICAL)]
  set physical [read $channel]
  close $channel

  set dropped {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $physical} {
      dict incr dropped $master
    }
  }
  write_verilog -include_pwr_gnd $out/${design}_physical.v
  write_verilog -remove_cells [dict keys $dropped] $out/$design.v
  dict for {master count} $dropped {
    puts "dropped $master $count"
  }
  puts "VIEWS netlists of $design written"
  exit
}

# mode constraints
# The committed SDC of the mode is read as sign-off reads it, with the tree built and every corner
# loaded, so the port budgets name one reference register for all three corners. write_sdc then gives
# plain SDC that needs neither the sign-off helpers nor the project's files.
set corners {slow fast typical}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(VIEWS_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

# A second session reads the written file back, and its slacks must equal those of the committed SDC.
if {[info exists ::env(VIEWS_REREAD)] && $::env(VIEWS_REREAD)} {
  set source "written"
} else {
  set source "committed"
  write_sdc -no_timestamp $out/${design}_$step.sdc
}
foreach corner $corners {
  puts "VIEWS $step $corner setup [format %.1f [worst_slack -corner $corner -max]] hold [format %.1f [worst_slack -corner $corner -min]]"
}
puts "VIEWS $design $step from the $source SDC"
