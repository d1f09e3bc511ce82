# clock gates against the free branches
# The tree builder balances the registers behind a clock gate among themselves, not against the rest:
# in top-grt-5 the gate of link 0's reply input was clocked at 582 ps and its registers at 688 ps, against
# 820 ps at the register that the input's budget refers to, and the gate's enable, which comes from the
# lrx0_rsp_valid pin, missed setup by 99 ps.
# A gate whose registers come early gets a chain of delay buffers on its clock input, one buffer for
# each 25 ps, which moves the gate and its registers together.
proc gated_register_pins { net } {
  set pins {}
  if { $net eq "NULL" } {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match ICG* $master] && $pin eq "CLK" } {
      lappend pins {*}[gated_register_pins [[$inst findITerm GCLK] getNet]]
    } elseif { $pin eq "CLK" } {
      lappend pins [get_pins "[$inst getName]/CLK"]
    } elseif { [regexp {^(BUF|INV)} $master] && $pin eq "A" } {
      lappend pins {*}[gated_register_pins [[$inst findITerm Y] getNet]]
    }
  }
  return $pins
}

# the gate whose branch a clock gate hangs on, if any
proc gate_parent { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net ne "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return $driver
    }
    if { ![regexp {^(BUF|INV)} $master] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set gate_step 25.0
set gate_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set gate_chains {}
set gates {}
set nested {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL" } {
    if { [gate_parent $inst] eq "" } {
      lappend gates $inst
    } else {
      lappend nested $inst
    }
  }
}

# outer gates first, then the gates behind them on the new arrivals
foreach round [list $gates $nested] {
  foreach inst $round {
    set pins [gated_register_pins [[$inst findITerm GCLK] getNet]]
    if { [llength $pins] == 0 } {
      continue
    }
    set early [expr { $top_arrival - [mean_clock_arrival $pins] }]
    set stages [expr { int(round($early / $gate_step)) }]
    if { $stages < 1 } {
      continue
    }
    set clk [$inst findITerm CLK]
    lassign [$clk getAvgXY] found x y
    clock_chain gate_delay_[llength $gate_chains] $gate_master [$clk getNet] [lrepeat $stages [list $x $y]] [list $clk]
    lappend gate_chains [list [$inst getName] [llength $pins] $early $stages]
  }
  estimate_parasitics -placement
}
foreach chain $gate_chains {
  lassign $chain name count early stages
  set pins [gated_register_pins [[[$block findInst $name] findITerm GCLK] getNet]]
  puts [format "gate balance: %s, %d registers %.1f ps early, %d buffers, now %.1f ps" \
    $name $count $early $stages [expr { $top_arrival - [mean_clock_arrival $pins] }]]
}
puts [format "gate balance: %d of %d gates delayed, top registers %.1f ps" [llength $gate_chains] \
  [expr { [llength $gates] + [llength $nested] }] [mean_clock_arrival $register_pins]]
