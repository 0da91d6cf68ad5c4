# ==============================================================================
# check_clock_tree.tcl: core clock insertion and skew over both levels
# ==============================================================================

set check         check_clock_tree
set corner        $::env(FLAT_CORNER)
set mode          $::env(FLAT_MODE)
set parasitics    $::env(FLAT_PARASITICS)
set max_insertion $::env(CLOCK_MAX_INSERTION)
set max_skew      $::env(CLOCK_MAX_SKEW)

source [file join [file dirname [info script]] flat_design.tcl]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The port budgets play no part in the tree, so they stay on the ideal clock
# and the clocks are propagated after the SDC.
set ::clock_tree_built 0
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# A clock-path slew limit is taken from the SDC text, since the timer keeps no
# separate value for it.
proc sdc_clock_slew_limit {file} {
    set limit ""
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach line [split $text "\n"] {
        if {[regexp {^\s*source\s+(\S+)} $line -> child] && [file exists $child]} {
            set found [sdc_clock_slew_limit $child]
            if {$found ne ""} {
                set limit $found
            }
        } elseif {[regexp {set_max_transition} $line] && [regexp {\-clock_path} $line]} {
            if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> limit]} {
                puts "$check: FAIL unreadable clock slew limit in $file: $line"
                exit 1
            }
        }
    }
    return $limit
}
set max_slew [sdc_clock_slew_limit $::env(FLAT_SDC)]

puts "$check: clk at $corner in $mode, $parasitics parasitics, lanes [join $lanes {, }] flat"
if {$::env(FLAT_CLOCK_TREE) ne "built"} {
    puts "$check: the clocks have no tree yet, so these figures only exercise the check"
}

set failures 0
set missing [missing_parasitics]
if {[llength $missing] > 0} {
    puts "$check: FAIL [llength $missing] loaded nets without parasitics, first [lrange $missing 0 9]"
    incr failures
}

# ------------------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------------------

# Arrivals need a timed graph
worst_slack -max

set sinks [all_registers -clock [get_clocks clk] -clock_pins]
set count {}
set low   {}
set high  {}
if {[llength $sinks] == 0} {
    puts "$check: FAIL no register or macro clock pin on clk"
    exit 1
}

# Late arrival of the rising edge, which carries the 5% derate
set latest   -1e9
set earliest 1e9
foreach pin $sinks {
    set name    [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        puts "$check: FAIL no clock arrival at $name"
        exit 1
    }
    if {[string match "sky130_sram_*" [get_property [get_cells -of_objects $pin] ref_name]]} {
        set group macros
    } elseif {![regexp {^(u_lane[0-9])/} $name -> group]} {
        set group top
    }
    dict incr count $group
    if {![dict exists $low $group] || $arrival < [dict get $low $group]} {
        dict set low $group $arrival
    }
    if {![dict exists $high $group] || $arrival > [dict get $high $group]} {
        dict set high $group $arrival
    }
    if {$arrival > $latest} {
        set latest     $arrival
        set latest_pin $name
    }
    if {$arrival < $earliest} {
        set earliest     $arrival
        set earliest_pin $name
    }
}
set skew [expr {$latest - $earliest}]

puts [format "%s: %-8s %6s %10s %10s" $check group pins "min (ns)" "max (ns)"]
foreach group [lsort [dict keys $count]] {
    puts [format "%s: %-8s %6d %10.3f %10.3f" $check $group [dict get $count $group] \
              [dict get $low $group] [dict get $high $group]]
}
puts [format "%s: insertion %.3f ns at %s, limit %.2f" $check $latest $latest_pin $max_insertion]
puts [format "%s: earliest  %.3f ns at %s" $check $earliest $earliest_pin]
puts [format "%s: skew      %.3f ns over %d pins, limit %.2f" $check $skew [llength $sinks] $max_skew]

if {$latest > $max_insertion} {
    puts "$check: FAIL insertion delay [format %.3f $latest] ns over $max_insertion"
    incr failures
}
if {$skew > $max_skew} {
    puts "$check: FAIL skew [format %.3f $skew] ns over $max_skew"
    incr failures
}

# ------------------------------------------------------------------------------
# Clock-path slew
# ------------------------------------------------------------------------------

if {$max_slew eq ""} {
    puts "$check: the SDC sets no clock-path slew limit, so the slews below are reported and not judged"
}
# Tree cells are the buffers, inverters, gates and muxes whose output is
# on a clock network. Their clock pins and every sink are read, but not
# the enable of a gate or the select of a mux.
set tree_pins $sinks
set tree_cells {}
foreach pattern {*__*buf* *__*inv* *__*dlclkp* *__mux*} {
    lappend tree_cells {*}[get_cells -hierarchical -quiet -filter "ref_name =~ $pattern" *]
}
# Only the core clock's network: the fabric clock's tree is outside the
# SDC's limit.
proc on_core_clock {pin} {
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] eq "clk"} {
            return 1
        }
    }
    return 0
}
foreach cell $tree_cells {
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] == 1 && [sta::is_clock $outputs] && [on_core_clock $outputs]} {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] in {input output} && [sta::is_clock $pin]} {
                lappend tree_pins $pin
            }
        }
    }
}

# Sinks and the tree's own pins are told apart: sign-off checks the
# clock pins at the typical corner, and the tree's inner pins carry the
# long trunk wires.
set sink_names {}
foreach pin $sinks {
    dict set sink_names [get_full_name $pin] 1
}
# A clock gate's clock pin is a sink of the tree above it
foreach cell $tree_cells {
    if {[string match *dlclkp* [get_property $cell ref_name]] && [on_core_clock [get_pins -of_objects $cell -filter "direction == output"]]} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[sta::is_clock $pin]} {
                dict set sink_names [get_full_name $pin] 1
            }
        }
    }
}
set over 0
foreach kind {sink tree} {
    set worst($kind) 0.0
    set worst_pin($kind) "-"
    set slew_count($kind) 0
}
foreach pin $tree_pins {
    set name [get_full_name $pin]
    set kind [expr {[dict exists $sink_names $name] ? "sink" : "tree"}]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        puts "$check: FAIL no slew at $name"
        exit 1
    }
    incr slew_count($kind)
    if {$slew > $worst($kind)} {
        set worst($kind) $slew
        set worst_pin($kind) $name
    }
    if {$max_slew ne "" && $slew > $max_slew} {
        incr over
        if {$over <= 10} {
            puts [format "%s: slew %.3f ns at %s" $check $slew $name]
        }
    }
}
foreach kind {sink tree} {
    puts [format "%s: %s slew %.3f ns at %s over %d pins, limit %s" \
              $check $kind $worst($kind) $worst_pin($kind) $slew_count($kind) \
              [expr {$max_slew eq "" ? "none" : [format %.3f $max_slew]}]]
}
if {$over > 0} {
    puts "$check: FAIL $over clock-tree pins over the slew limit"
    incr failures
}

# Register clock pins alone, memories and clock gates left out, as sign-off's
# clock slew figure reads them at the typical corner
set register_worst 0.0
set register_pin   "-"
set register_count 0
foreach pin $sinks {
    if {[string match "sky130_sram_*" [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        puts "$check: FAIL no slew at [get_full_name $pin]"
        exit 1
    }
    incr register_count
    if {$slew > $register_worst} {
        set register_worst $slew
        set register_pin   [get_full_name $pin]
    }
}
puts [format "%s: register slew %.3f ns at %s over %d pins (reported, not judged here)" \
          $check $register_worst $register_pin $register_count]

# ------------------------------------------------------------------------------
# Fabric clock
# ------------------------------------------------------------------------------

# The fabric clock's tree is reported beside the core clock's, and judged by
# sign-off alone.
set fabric_sinks [all_registers -clock [get_clocks hclk] -clock_pins]
set fabric_arrivals [lsort -real [lmap pin $fabric_sinks {get_property $pin arrival_max_rise}]]
set fabric_slews    [lsort -real [lmap pin $fabric_sinks {get_property $pin slew_max}]]
if {[llength $fabric_arrivals] == 0} {
    puts "$check: FAIL no register clock pin on hclk"
    exit 1
}
puts [format "%s: hclk insertion %.3f ns, skew %.3f ns, sink slew %.3f ns over %d pins (reported, not judged here)" \
          $check [lindex $fabric_arrivals end] [expr {[lindex $fabric_arrivals end] - [lindex $fabric_arrivals 0]}] \
          [lindex $fabric_slews end] [llength $fabric_sinks]]

if {$failures > 0} {
    puts "$check: FAIL $mode $corner"
    exit 1
}
puts "$check: pass $mode $corner"
