set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) eq "1"}]
set skew_limit 50.0
set coverage_limit 0.95
set failures {}

proc fail {item detail} {
    global failures
    puts "FAIL $item: $detail"
    lappend failures $item
}

proc need {path} {
    if {$path eq "" || ![file readable $path]} {
        puts "FAIL missing file: '$path'"
        exit 1
    }
}

proc ps {seconds} {
    format %.1f [sta::time_sta_ui $seconds]
}

# inputs
set constraints [file join [file dirname [file dirname [file normalize [info script]]]] constraints dmu_top_$mode.sdc]
set tile_spef [expr {[info exists ::env(FLAT_TILE_SPEF)] ? $::env(FLAT_TILE_SPEF) : ""}]
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
if {![llength $::env(FLAT_LIBS)]} {
    puts "FAIL missing file: no Liberty for the $corner corner"
    exit 1
}
foreach path [concat $::env(FLAT_LIBS) [list $::env(FLAT_TILE_NETLIST) $::env(FLAT_TOP_NETLIST) $constraints]] {
    need $path
}
if {!$estimate} {
    need $tile_spef
    need $top_spef
}
puts "flat timing, $corner corner, $mode mode, [expr {$estimate ? {estimate without parasitics} : {extracted parasitics}}]"

# design
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {link_design -no_black_boxes dmu_top} message]} {
    puts "FAIL link: $message"
    exit 1
}
set tiles [get_cells -filter "ref_name == dmu_tile" *]
if {![llength $tiles]} {
    puts "FAIL link: no dmu_tile instance in dmu_top"
    exit 1
}

# leaf cells and their drivers
set leaves 0
set unlinked {}
set drivers [llength [get_ports -filter "direction == input"]]
set instances [sta::leaf_instance_iterator]
while {[$instances has_next]} {
    set instance [$instances next]
    incr leaves
    if {[$instance liberty_cell] eq "NULL"} {
        lappend unlinked [get_full_name $instance]
        continue
    }
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_driver] && [$pin net] ne "NULL"} {
            incr drivers
        }
    }
    $pins finish
}
$instances finish
puts "[llength $tiles] tiles, $leaves leaf cells, $drivers drivers"
if {[llength $unlinked]} {
    fail "unlinked cells" "[llength $unlinked], first [lrange $unlinked 0 4]"
}

# constraints
# The SDC places its port budgets at the register nearest the mean clock arrival. The tiles' registers
# must not count, because the top's own flow and sign-off see the tiles through their views: with them the
# reference moved into a tile and every port budget 104 ps later. Their clock roots are cut while it is read.
set tile_clock_roots {}
foreach tile $tiles {
    set roots {}
    set net [string map {[ \\[ ] \\]} [get_full_name $tile]]/core_clk
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $net]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            lappend roots $pin
        }
    }
    if {![llength $roots]} {
        puts "FAIL link: no clock load inside [get_full_name $tile]"
        exit 1
    }
    lappend tile_clock_roots {*}$roots
}
set_disable_timing $tile_clock_roots
set ::clock_tree_built 1
read_sdc $constraints
unset_disable_timing $tile_clock_roots
foreach reference [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $reference ,] clock pin
    if {[string match "tile\\\[*" $pin]} {
        puts "FAIL constraints: the $clock port budgets are taken at $pin inside a tile"
        exit 1
    }
    puts "port budgets of $clock at $pin"
}
# A shorter core_clk period stands in for a broken layout in the check's own failure test.
if {[info exists ::env(FLAT_CORE_PERIOD)] && $::env(FLAT_CORE_PERIOD) ne ""} {
    create_clock -name core_clk -period $::env(FLAT_CORE_PERIOD) [get_ports core_clk]
    puts "core_clk period overridden to $::env(FLAT_CORE_PERIOD) ps"
}
set_propagated_clock [all_clocks]

# parasitics
if {!$estimate} {
    read_spef $top_spef
    foreach tile $tiles {
        read_spef -path [string map {[ \\[ ] \\]} [get_full_name $tile]] $tile_spef
    }
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    set missing 0
    foreach {match count} [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation] {
        incr missing $count
    }
    set coverage [expr {1.0 - double($missing) / $drivers}]
    set detail [format "%.1f%% of %d drivers annotated" [expr {100 * $coverage}] $drivers]
    if {$coverage < $coverage_limit} {
        fail "parasitics" $detail
    } else {
        puts "parasitics: $detail"
    }
}

# whole design
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
puts "setup WNS [ps $setup_wns] ps, TNS [ps $setup_tns] ps"
puts "hold WNS [ps $hold_wns] ps, TNS [ps $hold_tns] ps"
if {$setup_wns < 0} {
    fail "setup" "WNS [ps $setup_wns] ps"
}
if {$hold_wns < 0} {
    fail "hold" "WNS [ps $hold_wns] ps"
}

# register clock arrivals
# Skew is read without OCV, as the mean of the early and the late arrival at each register's clock pin.
# The tile figure is the mean over a tile's registers less the mean over the top's, the balance that the
# top's tree is built to.
array set latency {}
set top_latencies {}
set unclocked {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set instance [get_cells -of_objects $pin]
    set cell [get_property $instance ref_name]
    if {[string match ICG* $cell] || [string match fakeram* $cell]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set value [expr {($late + $early) / 2.0}]
    set name [get_full_name $instance]
    set latency($name) $value
    if {![regexp {^tile\[\d+\]\.tile/} $name]} {
        lappend top_latencies $value
    }
}
# With the kit's Liberty, whose clock gates carry conditional GCLK arcs, OpenSTA passed only the falling
# edge through the gates in shift mode (scan_en high), and the registers behind them got no rising edge.
# The sessions read copies of the sequential libraries without those arcs (scripts/flat_liberty.py);
# a register without a rising edge still fails.
if {[llength $unclocked]} {
    fail "clocks" "[llength $unclocked] core_clk registers get no rising clock edge, first [lrange $unclocked 0 2]"
}
if {![llength $top_latencies]} {
    fail "clocks" "no top register is clocked by core_clk"
    set top_mean 0.0
} else {
    set top_mean [expr {[tcl::mathop::+ {*}$top_latencies] / [llength $top_latencies]}]
    puts [format "top registers: %d, mean clock arrival %.1f ps" [llength $top_latencies] $top_mean]
}

# tile boundaries
# Every endpoint reached through a tile's pins is read on its worst path, at both sides. Skew counts
# register pairs only: a clock gate's enable check is timed at the gate, ahead of its own subtree.
# A hold buffer is an instance that repair_timing named hold<N>, in the top or in a tile.
set boundary {}
puts [format "%-14s %9s %9s %9s %9s %9s %9s %9s" tile "setup ps" "hold ps" endpoints "balance" "skew ps" "over" "padded"]
foreach tile $tiles {
    set name [get_full_name $tile]
    set pins {}
    foreach pin [get_pins -of_objects $tile] {
        if {[get_full_name $pin] ne "$name/core_clk"} {
            lappend pins $pin
        }
    }
    lappend boundary {*}$pins
    set tile_latencies {}
    foreach instance [array names latency "[string map {[ \\[ ] \\]} $name]/*"] {
        lappend tile_latencies $latency($instance)
    }
    set balance [expr {[llength $tile_latencies] ? [tcl::mathop::+ {*}$tile_latencies] / [llength $tile_latencies] - $top_mean : 0.0}]
    set worst(max) ""
    set worst(min) ""
    set skew 0.0
    set skew_path ""
    set over 0
    set padded 0
    set hold_paths 0
    set endpoints 0
    array unset paired
    foreach side {max min} {
        foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1000000 \
                         -endpoint_path_count 1 -sort_by_slack] {
            if {![$end is_check] && ![$end is_gated_clock]} continue
            incr endpoints
            set slack [$end slack]
            if {$worst($side) eq "" || $slack < $worst($side)} {
                set worst($side) $slack
            }
            set path_pins [[$end path] pins]
            if {$side eq "min"} {
                set top_hold 0
                set tile_hold 0
                foreach pin $path_pins {
                    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
                    set instance [get_full_name [get_cells -of_objects $pin]]
                    if {![regexp {(^|/)hold\d+$} $instance]} continue
                    if {[string first "$name/" $instance] == 0} {
                        incr tile_hold
                    } else {
                        incr top_hold
                    }
                }
                incr hold_paths
                if {$top_hold && $tile_hold} {
                    incr padded
                }
            }
            set start [[[$end path] start_path] pin]
            if {[$end is_gated_clock] || [$start is_top_level_port] || [[$end pin] is_top_level_port]} continue
            set launch [get_full_name [get_cells -of_objects $start]]
            set capture [get_full_name [get_cells -of_objects [$end pin]]]
            if {![info exists latency($launch)] || ![info exists latency($capture)] || [info exists paired($launch,$capture)]} continue
            set paired($launch,$capture) 1
            set value [expr {$latency($capture) - $latency($launch)}]
            if {abs($value) > $skew_limit} {
                incr over
            }
            if {abs($value) > abs($skew)} {
                set skew $value
                set skew_path "$launch to $capture"
            }
        }
    }
    set setup [expr {$worst(max) eq "" ? "-" : [ps $worst(max)]}]
    set hold [expr {$worst(min) eq "" ? "-" : [ps $worst(min)]}]
    puts [format "%-14s %9s %9s %9d %9.1f %9.1f %9d %9s" $name $setup $hold $endpoints $balance $skew $over "$padded/$hold_paths"]
    if {!$endpoints} {
        fail "boundary $name" "no constrained path crosses it"
    }
    if {!$hold_paths} {
        fail "boundary $name" "no hold path crosses it"
    }
    if {![array size paired]} {
        fail "skew $name" "no register pair crosses it"
    } elseif {abs($skew) > $skew_limit} {
        fail "skew $name" [format "%.1f ps over the %.0f ps limit, %s, %d register pairs over, tile registers %.1f ps after the top's" \
                               $skew $skew_limit $skew_path $over $balance]
    }
}

# worst crossings
report_checks -through $boundary -path_delay max -format end -group_path_count 10
report_checks -through $boundary -path_delay min -format end -group_path_count 10
report_checks -through $boundary -path_delay max -format full_clock_expanded -fields {slew cap input_pin} -digits 1
report_checks -through $boundary -path_delay min -format full_clock_expanded -fields {slew cap input_pin} -digits 1

# verdict
# An estimate has no parasitics and is never a pass, whatever its figures.
set label "$corner $mode"
if {[llength $failures]} {
    puts "FLAT TIMING FAIL $label: [join [lsort -unique $failures] {, }][expr {$estimate ? { (estimate without parasitics)} : {}}]"
    exit 1
}
if {$estimate} {
    puts "FLAT TIMING ESTIMATE $label: no failure, but the figures are estimates without parasitics"
    exit 0
}
puts "FLAT TIMING PASS $label"
exit 0
