# Proof behind the functional mode's multicycle paths from the scan inputs (constraints/dmu_top_func.sdc):
# every scan_in port of a netlist reaches, through buffers and inverters only, the SI pins of scan flops
# (SDFH, SDFL) or a block pin that the same proof covered inside the block, and the SE pin of each such
# flop (and the scan_en pin of each such block) is the scan_en port through buffers and an even number of
# inverters. With scan_en held at 0, each of those flops takes D (the kit's Liberty gives QN as
# !((SE & SI) | (!SE & D))), so no value on a scan input is ever captured in functional mode and any
# timing of those paths is safe there. Shift mode times them at 10 ns without the exception.
#
# openroad -no_init -exit scripts/scan_in_proof.tcl, with
#   PROOF_NETLIST  gate-level Verilog; PROOF_TOP  its top module; PROOF_LEFS  LEF files, technology first
#   PROOF_BLOCKS   "MASTER:PIN_PATTERN" pairs already proven inside the block (for the top: dmu_tile:scan_in*)
# Prints one line per port and SCAN-IN PROOF PASS or FAIL; exits 1 on any failure.

set failures 0
proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

foreach name { PROOF_NETLIST PROOF_TOP PROOF_LEFS } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL $name is not set"
    puts "SCAN-IN PROOF FAIL"
    exit 1
  }
}
foreach path [concat $::env(PROOF_LEFS) [list $::env(PROOF_NETLIST)]] {
  if { ![file readable $path] } {
    puts "FAIL missing file: $path"
    puts "SCAN-IN PROOF FAIL"
    exit 1
  }
}
set blocks [expr { [info exists ::env(PROOF_BLOCKS)] ? $::env(PROOF_BLOCKS) : "" }]

foreach lef $::env(PROOF_LEFS) {
  read_lef $lef
}
read_verilog $::env(PROOF_NETLIST)
link_design $::env(PROOF_TOP)
set block [ord::get_db_block]

proc master_of { iterm } {
  return [[[$iterm getInst] getMaster] getName]
}
# A buffer or inverter of the kit: one input A and one output Y.
proc repeater_kind { master } {
  if { [regexp {^(BUF|HB[0-9])} $master] } {
    return buffer
  }
  if { [regexp {^(INV|CKINV)} $master] } {
    return inverter
  }
  return ""
}
proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Is the net the scan_en port through buffers and an even number of inverters?
proc from_enable { net what } {
  set inverted 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net eq "NULL" } {
      fail "$what: no net"
      return 0
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq "scan_en" } {
        if { $inverted } {
          fail "$what: scan_en arrives inverted"
          return 0
        }
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      fail "$what: net [$net getName] has no driver and is not scan_en"
      return 0
    }
    set inst [$driver getInst]
    set kind [repeater_kind [master_of $driver]]
    if { $kind eq "" } {
      fail "$what: driven by [$inst getName] ([master_of $driver]), not by scan_en through buffers"
      return 0
    }
    if { $kind eq "inverter" } {
      set inverted [expr { !$inverted }]
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      fail "$what: [$inst getName] ([master_of $driver]) has no input A"
      return 0
    }
    set net [$input getNet]
  }
  fail "$what: more than 64 stages back to scan_en"
  return 0
}

set ports 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if { ![string match scan_in* $port] } {
    continue
  }
  incr ports
  set flops 0
  set block_pins 0
  set queue [list [$bterm getNet]]
  set seen [dict create]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { $net eq "NULL" } {
      fail "$port: an unconnected stage"
      continue
    }
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach other [$net getBTerms] {
      if { [$other getIoType] ne "INPUT" } {
        fail "$port reaches the port [$other getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [master_of $iterm]
      set pin [[$iterm getMTerm] getName]
      if { [repeater_kind $master] ne "" } {
        lappend queue [output_net $inst]
      } elseif { [regexp {^SDF[HL]} $master] && $pin eq "SI" } {
        incr flops
        from_enable [[$inst findITerm SE] getNet] "$port: SE of [$inst getName]"
      } else {
        set proven 0
        foreach pair $blocks {
          lassign [split $pair :] block_master pattern
          if { $master eq $block_master && [string match $pattern $pin] } {
            set proven 1
          }
        }
        if { $proven } {
          incr block_pins
          set enable [$inst findITerm scan_en]
          if { $enable eq "NULL" } {
            fail "$port: block [$inst getName] has no scan_en pin"
          } else {
            from_enable [$enable getNet] "$port: scan_en of [$inst getName]"
          }
        } else {
          fail "$port reaches [$inst getName]/$pin ($master), neither an SI pin nor a proven block pin"
        }
      }
    }
  }
  if { $flops + $block_pins == 0 } {
    fail "$port reaches no scan flop and no block pin"
  }
  puts "PROOF $port: $flops SI pins, $block_pins block pins"
}
if { $ports == 0 } {
  fail "no scan_in port in $::env(PROOF_TOP)"
}
if { $failures } {
  puts "SCAN-IN PROOF FAIL $::env(PROOF_TOP): $failures failures"
  exit 1
}
puts "SCAN-IN PROOF PASS $::env(PROOF_TOP): $ports ports"
