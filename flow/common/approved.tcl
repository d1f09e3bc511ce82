# approved cells after a repair
# repair_timing's threshold-voltage moves put SDFHx2_ASAP7_75t_SL, a flop off the approved list, on
# 2 registers of the top in the clock-tree stage and on 3 more at global route (top-final-1: count-cells
# failed on 5 unapproved masters). Each cell on a master that DONT_USE_CELLS names goes back to the
# nearest flavour of the same layout that the list allows (L, then R: the repair chose the cell for
# speed); a swap keeps the footprint.
proc dmu_restore_approved { } {
  set db [ord::get_db]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    set banned 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $name] } {
        set banned 1
        break
      }
    }
    if { !$banned || ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour] } {
      continue
    }
    foreach other {L R} {
      set candidate ${stem}${other}
      set allowed 1
      foreach pattern $::env(DONT_USE_CELLS) {
        if { [string match $pattern $candidate] } {
          set allowed 0
          break
        }
      }
      set master [$db findMaster $candidate]
      if { $allowed && $master ne "NULL" } {
        puts "dmu_restore_approved: [$inst getName] $name -> $candidate"
        $inst swapMaster $master
        incr swapped
        break
      }
    }
  }
  puts "dmu_restore_approved: $swapped cells swapped to an approved flavour"
}
