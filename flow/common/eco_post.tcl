# Second timing ECO, on the database that the first one routed again whole: repair on the wires
# extracted from that route, place the new cells without moving the old ones, and mark for routing only
# the nets whose pins changed or moved and the nets of the cells beside them
# (flow/common/eco_post_route.tcl routes them). The first ECO repairs on the wires of the route before it
# and then gives every net a new wire, so its repair did not carry over: top-eco-12 repaired setup to
# +0.3 ps on its estimates, and sign-off of its route read -58.2 ps, 96 slew pins and hold -21.4 ps
# (signoff-top-7).
source $::env(SCRIPTS_DIR)/load.tcl

set no_constraints 5_5_post_none.sdc
close [open $::env(RESULTS_DIR)/$no_constraints w]
load_design $::env(ECO_POST_DB) $no_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

# nets that the repair changes are estimated from their placement, the rest keep their extracted wires
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_post_before.spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
puts "eco post: before the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# pin signature of every net, to find the ones that the repair touches (as in flow/common/eco.tcl)
proc post_signatures { block } {
  set signatures [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} layout
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]/$layout
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set block [ord::get_db_block]
remove_fillers
set before [post_signatures $block]
set masters [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
set_dont_use $::env(DONT_USE_CELLS)

# Every net whose pins changed or moved since the load is timed on its placement estimate, the rest
# on the extracted wires: the estimates are written to a SPEF and put in place of those nets'
# extracted sections (scripts/spef_drop_nets.py --insert), and the result is read once. read_spef
# drops every parasitic it does not read, estimates included, so a net merely left out of the file
# has no wire at all: a trial that read the filtered extraction over the estimates
# (eco-post-test-3) timed a 54 um net at 0.00 fF of wire and read hold -65.3 ps where the repair
# had left none. A probe that read the whole extraction back instead timed the changed nets on their
# old wires (setup -91.0 ps, hold -31.4 ps, where the repair's own estimates had read -8.3 ps).
proc post_read_wires { block before tag } {
  set now [post_signatures $block]
  set path $::env(RESULTS_DIR)/5_5_post_changed_$tag.txt
  set changed [open $path w]
  set count 0
  dict for {name pins} $now {
    if { [[$block findNet $name] isSpecial] } {
      continue
    }
    if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
      puts $changed $name
      incr count
    }
  }
  close $changed
  set estimate $::env(RESULTS_DIR)/5_5_post_estimate.spef
  estimate_parasitics -placement -spef_file $estimate
  # the estimate is written once per corner, named after it
  foreach corner $::env(CORNERS) {
    set written [file rootname $estimate]_$corner[file extension $estimate]
    set kept $::env(RESULTS_DIR)/5_5_post_kept_$corner.spef
    exec python3 $::env(DMU_ROOT)/scripts/spef_drop_nets.py $::env(RESULTS_DIR)/5_5_post_before.spef \
      $path $kept --insert $written >@ stdout
    read_spef -corner $corner $kept
  }
  puts "eco post: $count changed nets timed on their placement estimates ($tag)"
}

if { [env_var_exists_and_non_empty ECO_CLOCK_TCL] } {
  source $::env(ECO_CLOCK_TCL)
  post_read_wires $block $before clock
}

# Slew with a margin: the new nets are timed from their placement until they are routed.
repair_design -slew_margin $::env(ECO_POST_SLEW_MARGIN) -cap_margin $::env(ECO_POST_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose

# delay cells at the hold endpoints that the repair leaves (hold_cells.tcl)
source [file join [file dirname [info script]] hold_cells.tcl]
dmu_hold_cells $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) post_hold

source [file join [file dirname [info script]] approved.tcl]
dmu_restore_approved

# the repair read again on the extracted wires, the changed nets estimated
post_read_wires $block $before repair
puts "eco post: after the repair, before placement"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Only new, resized and moved cells may move: the rest stay where their wires are.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] } {
    if { [dict get $masters $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } elseif { [$inst getPlacementStatus] eq "UNPLACED" || [$inst getPlacementStatus] eq "NONE" } {
    $inst setPlacementStatus PLACED
  }
}
if { [env_var_exists_and_non_empty ECO_PLACE_TCL] } {
  source $::env(ECO_PLACE_TCL)
}
if { [catch { detailed_placement } message] } {
  puts "eco post: $message, placing again with every cell free"
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set held {}
  detailed_placement
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again: those whose pins changed or moved, and those of every cell that stands within
# two sites and the same row of a changed cell. The incremental route of the first ECO stopped with
# DRT-1231 on an unchanged pin of a flop (top-eco-7 to -9); the closing notes of the kit's flow met the
# same and routed clean once the wires of the named nets went too.
set after [post_signatures $block]
set nets [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] } {
    continue
  }
  if { ![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name] } {
    dict set nets $name 1
  }
}
# moved and new cells by row, as {x_min x_max} spans
set moved_rows [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] isFiller] || [[$inst getMaster] isBlock] } {
    continue
  }
  if { ![dict exists $masters $name] || [dict get $masters $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    set box [$inst getBBox]
    dict lappend moved_rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set reach [expr { 2 * [[lindex [$block getRows] 0] getSpacing] }]
set near 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [[$inst getMaster] isFiller] } {
    continue
  }
  set box [$inst getBBox]
  if { ![dict exists $moved_rows [$box yMin]] } {
    continue
  }
  foreach span [dict get $moved_rows [$box yMin]] {
    lassign $span x0 x1
    if { [$box xMax] >= $x0 - $reach && [$box xMin] <= $x1 + $reach } {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] && ![dict exists $nets [$net getName]] } {
          dict set nets [$net getName] 1
          incr near
        }
      }
      break
    }
  }
}
set file [open $::env(RESULTS_DIR)/5_5_post_nets.txt w]
puts $file [join [dict keys $nets] "\n"]
close $file
puts "eco post: [dict size $nets] nets to route again ($near of them beside a changed cell)"
write_db $::env(RESULTS_DIR)/5_5_post_placed.odb
