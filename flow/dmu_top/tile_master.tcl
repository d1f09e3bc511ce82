# Where the route respected another tile abstract than synthesis read (DMU_TILE_ROUTE_LEF against
# DMU_TILE_LEF), the routed top is read back from DEF with that abstract, so that the database's tile
# master is exactly it. The timing ECO can only add the abstract's obstructions to the master of
# synthesis (flow/dmu_top/tile_obs.tcl), and odb cannot take a master's obstructions away. Run
# twice: DMU_TILE_MASTER_STEP=write writes the DEF, =read builds the new database from the kit's
# LEFs and that DEF. With equal abstracts both steps leave the database as it is.
set routed $::env(RESULTS_DIR)/5_route.odb
set def $::env(RESULTS_DIR)/5_route_tile_master.def

proc file_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

if { $::env(DMU_TILE_MASTER_STEP) eq "write" } {
  file delete $def $def.counts
  if { [file_text $::env(DMU_TILE_LEF)] eq [file_text $::env(DMU_TILE_ROUTE_LEF)] } {
    puts "tile master: the route's abstract is the one of synthesis"
    exit
  }
  read_db $routed
  set block [ord::get_db_block]
  set channel [open $def.counts w]
  puts $channel [list [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]]]
  close $channel
  write_def $def
  exit
}

if { ![file exists $def] } {
  exit
}
read_lef $::env(TECH_LEF)
set replaced 0
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  if { [file tail $lef] eq "dmu_tile.lef" } {
    set lef $::env(DMU_TILE_ROUTE_LEF)
    incr replaced
  }
  read_lef $lef
}
if { $replaced != 1 } {
  error "tile master: $replaced tile abstracts among the flow's LEFs"
}
read_def $def

# the read-back block must hold what the routed one held
set block [ord::get_db_block]
set expected [string trim [file_text $def.counts]]
set counts [list [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]]]
if { $counts ne $expected } {
  error "tile master: the block read back holds $counts instances, nets and pins, the routed one $expected"
}
write_db $routed
file delete $def $def.counts
