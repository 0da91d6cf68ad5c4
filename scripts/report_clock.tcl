# ==============================================================================
# report_clock.tcl: insertion, skew and slew at every clock-tree pin
# ==============================================================================

# Sourced by report_timing.tcl once the flat design is timed

set clock_out $::env(REPORT_CLOCK)

proc tree_kind {master} {
    switch -glob -- $master {
        *__clkinv* - *__inv*  { return inverter }
        *__clkbuf* - *__buf*  { return buffer }
        *dlclkp*              { return gate }
        *__mux*               { return mux }
        default               { return logic }
    }
}

proc sink_kind {master} {
    if {[string match "sky130_sram_*" $master]} {
        return macro
    }
    return flop
}

# Top, a lane or the memories, for the sinks by group
proc sink_group {name kind} {
    if {$kind eq "macro"} {
        return memories
    }
    if {[regexp {^(u_lane[0-9]+)/} $name -> lane]} {
        return $lane
    }
    return top
}

# Late and early arrival of the rising edge, and the larger slew
proc pin_times {pin} {
    set times {}
    foreach property {arrival_min_rise arrival_max_rise slew_max} {
        set value [get_property $pin $property]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            fail "no $property at [get_full_name $pin]"
        }
        lappend times $value
    }
    return $times
}

proc net_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
        set net [get_nets -quiet [get_full_name $pin]]
    }
    return $net
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Each clock is followed from its source through every cell with a clock
# output, so that every buffer, inverter and gate is found whatever its
# master. Loads that are neither tree cells nor register clock pins, such as
# antenna diodes, are listed as other loads.
set rows    {}
set summary {}
set groups  {}
foreach name [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set clock [get_clocks $name]
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set sinks [get_full_name $pin] 1
    }

    set kind   {}
    set cells  {}
    set depth  {}
    set parent {}
    set times  {}
    set order  {}
    set queue  {}
    foreach source [get_property $clock sources] {
        set pin_name [get_full_name $source]
        dict set kind   $pin_name source
        dict set depth  $pin_name 0
        dict set parent $pin_name ""
        dict set times  $pin_name [pin_times $source]
        lappend order $pin_name
        lappend queue [list $source 0]
    }

    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] driver level
        set queue [lrange $queue 1 end]
        set net [net_of $driver]
        if {$net in {"" NULL}} {
            continue
        }
        foreach load [sta::net_load_pins $net] {
            set load_name [get_full_name $load]
            if {[dict exists $kind $load_name]} {
                continue
            }
            set cell   [get_cells -of_objects $load]
            set master [get_property $cell ref_name]
            set clock_outputs {}
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                if {[sta::is_clock $output]} {
                    lappend clock_outputs $output
                }
            }
            if {[llength $clock_outputs] > 0 && [sta::is_clock $load]} {
                set load_kind [tree_kind $master]
                dict incr cells $load_kind
            } elseif {[dict exists $sinks $load_name]} {
                set load_kind [sink_kind $master]
            } else {
                set load_kind other
                set clock_outputs {}
            }
            dict set kind   $load_name $load_kind
            dict set depth  $load_name [expr {$level + 1}]
            dict set parent $load_name [get_full_name $driver]
            dict set times  $load_name [pin_times $load]
            lappend order $load_name
            if {$load_kind in {flop macro}} {
                continue
            }
            foreach output $clock_outputs {
                set output_name [get_full_name $output]
                dict set kind   $output_name $load_kind
                dict set depth  $output_name [expr {$level + 1}]
                dict set parent $output_name $load_name
                dict set times  $output_name [pin_times $output]
                lappend order $output_name
                lappend queue [list $output [expr {$level + 1}]]
            }
        }
    }

    set unreached {}
    foreach sink [dict keys $sinks] {
        if {![dict exists $kind $sink]} {
            lappend unreached $sink
        }
    }
    if {[llength $unreached] > 0} {
        fail "[llength $unreached] $name sinks not reached from the source, first [lrange $unreached 0 4]"
    }
    if {[dict size $sinks] == 0} {
        fail "no register or macro clock pin on $name"
    }

    # Sinks and skew below every pin, from the leaves up
    set below {}
    foreach pin [lreverse $order] {
        set pin_kind [dict get $kind $pin]
        if {$pin_kind in {flop macro}} {
            set late [lindex [dict get $times $pin] 1]
            dict set below $pin [list 1 $late $late]
        }
        if {![dict exists $below $pin]} {
            continue
        }
        set up [dict get $parent $pin]
        if {$up eq ""} {
            continue
        }
        lassign [dict get $below $pin] count low high
        if {[dict exists $below $up]} {
            lassign [dict get $below $up] up_count up_low up_high
            dict set below $up [list [expr {$up_count + $count}] [expr {min($up_low, $low)}] \
                                    [expr {max($up_high, $high)}]]
        } else {
            dict set below $up [list $count $low $high]
        }
    }

    # Figures of the clock
    set counts     {}
    set earliest   1e9
    set latest     -1e9
    set worst_slew -1.0
    foreach pin $order {
        set pin_kind [dict get $kind $pin]
        lassign [dict get $times $pin] early late slew
        dict incr counts $pin_kind
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set slew_pin   $pin
        }
        if {$pin_kind in {flop macro}} {
            if {$late < $earliest} {
                set earliest     $late
                set earliest_pin $pin
            }
            if {$late > $latest} {
                set latest     $late
                set latest_pin $pin
            }
            set group [sink_group $pin $pin_kind]
            if {[dict exists $groups $name $group]} {
                lassign [dict get $groups $name $group] count low high
                dict set groups $name $group [list [incr count] [expr {min($low, $late)}] [expr {max($high, $late)}]]
            } else {
                dict set groups $name $group [list 1 $late $late]
            }
        }
        if {[dict exists $below $pin]} {
            lassign [dict get $below $pin] count low high
            set skew [format %.3f [expr {$high - $low}]]
        } else {
            set count 0
            set skew  -
        }
        lappend rows [format "%-5s %-8s %5d %10.3f %10.3f %10.3f %6d %9s  %s" $name $pin_kind \
                          [dict get $depth $pin] $early $late $slew $count $skew $pin]
    }
    foreach pin_kind {buffer inverter gate mux logic flop macro other} {
        if {![dict exists $counts $pin_kind]} {
            dict set counts $pin_kind 0
        }
        if {![dict exists $cells $pin_kind]} {
            dict set cells $pin_kind 0
        }
    }
    dict set summary $name [list $counts $cells $earliest $earliest_pin $latest $latest_pin $worst_slew $slew_pin]
}

foreach required {clk hclk} {
    if {![dict exists $summary $required]} {
        fail "no clock $required in $sdc"
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $clock_out.part w]
puts $report "Clock trees of vsu and its lanes, flat, at $corner in $mode"
puts $report ""
puts $report [format "%-12s %s" Netlists [join $netlists ", "]]
puts $report [format "%-12s %s" Parasitics [join $parasitics ", "]]
puts $report [format "%-12s %s" Constraints $sdc]
puts $report ""
puts $report "Insertion is the arrival of the rising edge at a pin, early and late with the"
puts $report "derates, counted from the clock port. Skew is the spread of late insertion over"
puts $report "the sinks (flop and macro clock pins) in a pin's fan-out. Slew is the larger of"
puts $report "rise and fall. The summary counts tree cells by kind (buffers and inverters,"
puts $report "clock gates) and other loads on the tree (such as antenna diodes). The timer's"
puts $report "own skew pairs launch and capture pins, so it also counts the enable checks of"
puts $report "clock gates and the clock reconvergence pessimism."
puts $report ""

puts $report "Summary"
puts $report "======="
puts $report ""
puts $report [format "%-5s %6s %6s %8s %6s %6s %10s %10s %9s %10s" clock flops macros buffers gates \
                  other "min (ns)" "max (ns)" "skew (ns)" "slew (ns)"]
dict for {name figures} $summary {
    lassign $figures counts cells earliest - latest - worst_slew -
    puts $report [format "%-5s %6d %6d %8d %6d %6d %10.3f %10.3f %9.3f %10.3f" $name \
                      [dict get $counts flop] [dict get $counts macro] \
                      [expr {[dict get $cells buffer] + [dict get $cells inverter] + [dict get $cells mux] \
                                 + [dict get $cells logic]}] \
                      [dict get $cells gate] [dict get $counts other] \
                      $earliest $latest [expr {$latest - $earliest}] $worst_slew]
}
puts $report ""
dict for {name figures} $summary {
    lassign $figures - - earliest earliest_pin latest latest_pin worst_slew slew_pin
    puts $report [format "%-5s earliest sink %.3f ns at %s" $name $earliest $earliest_pin]
    puts $report [format "%-5s latest sink   %.3f ns at %s" $name $latest $latest_pin]
    puts $report [format "%-5s worst slew    %.3f ns at %s" $name $worst_slew $slew_pin]
    puts [format "%s: %s %s %s insertion %.3f to %.3f ns, skew %.3f ns, slew %.3f ns" \
              $check $name $corner $mode $earliest $latest [expr {$latest - $earliest}] $worst_slew]
}
puts $report ""

puts $report "Sinks by group"
puts $report "=============="
puts $report ""
puts $report [format "%-5s %-9s %6s %10s %10s %9s" clock group sinks "min (ns)" "max (ns)" "skew (ns)"]
dict for {name by_group} $groups {
    foreach group [lsort [dict keys $by_group]] {
        lassign [dict get $by_group $group] count low high
        puts $report [format "%-5s %-9s %6d %10.3f %10.3f %9.3f" $name $group $count $low $high \
                          [expr {$high - $low}]]
    }
}
puts $report ""

puts $report "Skew by the timer"
puts $report "================="
puts $report ""
with_output_to_variable text {report_clock_skew -setup -digits 3}
puts $report $text
with_output_to_variable text {report_clock_skew -hold -digits 3}
puts $report $text

puts $report "Pins"
puts $report "===="
puts $report ""
puts $report [format "%-5s %-8s %5s %10s %10s %10s %6s %9s  %s" clock kind depth "early (ns)" "late (ns)" \
                  "slew (ns)" sinks "skew (ns)" pin]
foreach row $rows {
    puts $report $row
}
close $report

file rename -force $clock_out.part $clock_out
puts "$check: written $clock_out"
