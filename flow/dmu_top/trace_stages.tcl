# trace stages at the spine's ends
# The global placer left the regions of the two trace stages unused (top-place-5 put stage 1 at x = 245
# to 407 um), and with the regions as groups it diverged (GPL-0305). Each stage flop is therefore moved
# after global placement to its region, level with its own trace port, together with the inverters and
# buffers that stand between it and the port, and legalized with the rest.
proc trace_is_repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc trace_other_side { inst iterm } {
  foreach other [$inst getITerms] {
    if { $other ne $iterm && [$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL" } {
      return [$other getNet]
    }
  }
  return "NULL"
}

# the port of a stage flop's pin, directly or through a chain of repeaters: {port_y repeaters}
proc trace_port { iterm } {
  set net [$iterm getNet]
  set repeaters {}
  while { $net ne "NULL" && [llength $repeaters] < 6 } {
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      return [list [expr { ([$box yMin] + [$box yMax]) / 2 }] $repeaters]
    }
    set next "NULL"
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if { $other eq $iterm || $inst in $repeaters || ![trace_is_repeater $inst] } {
        continue
      }
      set far [trace_other_side $inst $other]
      if { $far ne "NULL" } {
        lappend repeaters $inst
        set iterm [lindex [lsearch -all -inline -not [$inst getITerms] $other] 0]
        set next $far
        break
      }
    }
    set net $next
  }
  return {}
}

set block [ord::get_db_block]
foreach region [$block getRegions] {
  if { ![string match trace_stage_* [$region getName]] } {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set moved 0
  set repeaters 0
  foreach inst [$region getRegionInsts] {
    set y [lindex [$inst getLocation] 1]
    set repeaters_found {}
    foreach name {D QN Q} {
      set iterm [$inst findITerm $name]
      if { $iterm eq "NULL" } {
        continue
      }
      set found [trace_port $iterm]
      if { $found ne {} } {
        lassign $found y repeaters_found
      }
    }
    set height [[$inst getMaster] getHeight]
    set y [expr { max([$box yMin], min([$box yMax] - $height, $y)) }]
    set x [expr { ([$box xMin] + [$box xMax] - [[$inst getMaster] getWidth]) / 2 }]
    $inst setLocation $x $y
    incr moved
    set offset $height
    foreach repeater $repeaters_found {
      set y_repeater [expr { $y + $offset <= [$box yMax] - $height ? $y + $offset : $y - $offset }]
      $repeater setLocation $x $y_repeater
      incr offset $height
      incr repeaters
    }
  }
  puts "dmu_top trace stages: [$region getName], $moved flops and $repeaters repeaters moved to x\
    [ord::dbu_to_microns [$box xMin]] to [ord::dbu_to_microns [$box xMax]] um"

  # the region has no further use once its flops have moved
  odb::dbRegion_destroy $region
}
