proc scan_port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 901 "Scan port $name is missing."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_is_buffer { inst } {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr { $cell != "" && [get_property [lindex $cell 0] is_buffer] }]
}

proc scan_buffer_pin { inst direction } {
  foreach iterm [$inst getITerms] {
    if { $direction == "in" && [$iterm isInputSignal] } {
      return $iterm
    }
    if { $direction == "out" && [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_swap_flops { enable_port } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_port_net $enable_port]
  set swapped 0

  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> drive flavor] } {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if { $scan_master == "NULL" } {
      utl::error FLW 902 "No scan twin for $name ([$inst getName])."
    }

    # swapMaster refuses masters with other pins, so the flop is made anew
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $nets {
      if { $net != "NULL" } {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }

  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { [string match "DFF*" $name] && ![string match "DFFASRHQN*" $name] } {
      utl::error FLW 903 "Flop [$inst getName] ($name) has no scan twin."
    }
  }
  utl::info FLW 904 "Swapped $swapped flops to scan flops, SE on $enable_port."
  return $swapped
}

proc scan_flops { } {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match "SDFH*" [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# bands of four rows, taken alternately west to east and east to west
proc scan_order_group { flops band } {
  set keyed {}
  foreach inst $flops {
    lassign [scan_center $inst] x y
    set row [expr { $y / $band }]
    lappend keyed [list $row [expr { $row % 2 ? -$x : $x }] $inst]
  }
  set order {}
  foreach point [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $point 2]
  }
  return $order
}

# Finds the two ends of a chain in place of the feedthrough that the
# netlist carries, keeping the port buffers, and removes what lay between.
proc scan_open_feedthrough { in_port out_port } {
  set block [ord::get_db_block]
  set in_net [scan_port_net $in_port]
  set out_bterm [$block findBTerm $out_port]
  set out_net [$out_bterm getNet]

  set tail $out_bterm
  if { $out_net != "NULL" } {
    set driver [scan_driver $out_net]
    if { $driver != "NULL" && [scan_is_buffer [$driver getInst]]
      && [llength [$out_net getITerms]] == 1 } {
      set tail [scan_buffer_pin [$driver getInst] in]
    }
  }

  set head $in_net
  set loads [$in_net getITerms]
  if { [llength $loads] == 1 } {
    set buffer [[lindex $loads 0] getInst]
    if { [scan_is_buffer $buffer] && $buffer != [$tail getInst] } {
      set head [[scan_buffer_pin $buffer out] getNet]
    }
  }

  set old [$tail getNet]
  if { $old != "NULL" } {
    $tail disconnect
    if { $old != $head } {
      scan_sweep $old $head
    }
  }
  return [list $head $tail]
}

proc scan_sweep { net keep } {
  if { $net == $keep || [$net getBTerms] != "" } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  set driver [scan_driver $net]
  if { $driver == "NULL" } {
    odb::dbNet_destroy $net
  } elseif { [scan_is_buffer [$driver getInst]] } {
    set buffer [$driver getInst]
    set input [[scan_buffer_pin $buffer in] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    if { $input != "NULL" } {
      scan_sweep $input $keep
    }
  }
}

# whether a net reaches an output port other than a scan port, through at most depth single-input cells
proc scan_reaches_port { net depth } {
  foreach bterm [$net getBTerms] {
    if { ![string match scan_* [$bterm getName]] } {
      return 1
    }
  }
  if { $depth == 0 } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set outputs {}
    set inputs 0
    foreach pin [[$iterm getInst] getITerms] {
      if { [$pin isOutputSignal] } {
        lappend outputs $pin
      } elseif { [$pin isInputSignal] } {
        incr inputs
      }
    }
    if { $inputs != 1 || [llength $outputs] != 1 } {
      continue
    }
    set next [[lindex $outputs 0] getNet]
    if { $next != "NULL" && [scan_reaches_port $next [expr { $depth - 1 }]] } {
      return 1
    }
  }
  return 0
}

# whether a net is driven from an input port other than a scan port, through at most depth single-input cells
proc scan_from_port { net depth } {
  foreach bterm [$net getBTerms] {
    if { ![string match scan_* [$bterm getName]] && [$bterm getIoType] == "INPUT" } {
      return 1
    }
  }
  set driver [scan_driver $net]
  if { $depth == 0 || $driver == "NULL" } {
    return 0
  }
  set inputs {}
  foreach pin [[$driver getInst] getITerms] {
    if { [$pin isInputSignal] } {
      lappend inputs $pin
    }
  }
  if { [llength $inputs] != 1 || [[lindex $inputs 0] getNet] == "NULL" } {
    return 0
  }
  return [scan_from_port [[lindex $inputs 0] getNet] [expr { $depth - 1 }]]
}

# A chain's last flop drives its scan output, which makes it a port register. Ending the chain at a
# flop that already captures from an input port or drives an output port adds none. tile-route-5
# ended chain 1 at a reply slot behind its own clock gate, clocked 71.5 ps ahead of the port
# registers (signoff-tile-4).
proc scan_end_at_port { order } {
  for { set index [expr { [llength $order] - 1 }] } { $index >= 0 } { incr index -1 } {
    set output [[[lindex $order $index] findITerm QN] getNet]
    set input [[[lindex $order $index] findITerm D] getNet]
    if { ($output != "NULL" && [scan_reaches_port $output 2]) || ($input != "NULL" && [scan_from_port $input 2]) } {
      set flop [lindex $order $index]
      return [concat [lreplace $order $index $index] [list $flop]]
    }
  }
  return $order
}

proc scan_json_string { text } {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Stitches flops into one chain per port pair and records each chain's
# order for the shift simulation. Flops behind one clock gate follow each
# other, so that consecutive flops share a branch of the clock tree: the
# skew between branches would otherwise take a hold buffer at every link.
proc scan_stitch { flops port_pairs record } {
  set chains [llength $port_pairs]
  set count [llength $flops]
  if { $count < $chains } {
    utl::error FLW 906 "$count flops cannot fill $chains chains."
  }

  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set keyed {}
  foreach group [dict values $groups] {
    set sum 0
    foreach inst $group {
      incr sum [lindex [scan_center $inst] 0]
    }
    lappend keyed [list [expr { $sum / [llength $group] }] $group]
  }
  set block [ord::get_db_block]
  set band [expr { 4 * [[[lindex [$block getRows] 0] getSite] getHeight] }]
  set all {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend all {*}[scan_order_group [lindex $entry 1] $band]
  }

  set start 0
  set entries {}
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set length [expr { $count / $chains + ($chain < $count % $chains ? 1 : 0) }]
    set order [scan_end_at_port [lrange $all $start [expr { $start + $length - 1 }]]]
    incr start $length

    lassign [lindex $port_pairs $chain] in_port out_port
    lassign [scan_open_feedthrough $in_port $out_port] head tail
    # An input port that had no load when the flow buffered the ports gets its own buffer, placed at
    # the port: tile-route-5 left scan_in[2] on a flop's SI with no buffer between (electrical).
    if { [$head getBTerms] != "" } {
      set in_bterm [$block findBTerm $in_port]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "[string map {[ _ ] {}} $in_port]_buffer"]
      set box [$in_bterm getBBox]
      set core [$block getCoreArea]
      set x [expr { max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$box xMin])) }]
      set y [expr { max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$box yMin])) }]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $head
      set head [odb::dbNet_create $block "[string map {[ _ ] {}} $in_port]_buffered"]
      [$buffer findITerm Y] connect $head
    }
    set previous $head
    set names {}
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
      lappend names [scan_json_string [$inst getName]]
    }
    # an output port that the flow has not buffered yet gets its own buffer, placed at the port
    if { [string match *dbBTerm* $tail] } {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "[string map {[ _ ] {}} $out_port]_buffer"]
      set box [$tail getBBox]
      set core [$block getCoreArea]
      set x [expr { max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$box xMin])) }]
      set y [expr { max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$box yMin])) }]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block "[string map {[ _ ] {}} $out_port]_buffered"]
      [$buffer findITerm Y] connect $previous
    }
    $tail connect $previous

    # every SDFH returns QN, so the chain inverts once per flop
    lappend entries "    {\"scan_in\": [scan_json_string $in_port], \"scan_out\": [scan_json_string $out_port],\
\"length\": $length, \"inversions\": $length,\n     \"flops\": \[[join $names {, }]\]}"
    utl::info FLW 907 "Chain $chain: $in_port to $out_port, $length flops, ending at [[lindex $order end] getName]."
  }

  global_connect

  set out [open $record w]
  puts $out "{\"chains\": \[\n[join $entries ",\n"]\n\]}"
  close $out
}
