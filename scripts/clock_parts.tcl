# ==============================================================================
# clock_parts.tcl: cell places, wires and early clock arrivals of a top
# ==============================================================================

# CLOCK_PARTS_STAGE=layout writes the places of the cells, the routed length of
# the nets and the memories' dout pins of the database in FLOW_IN. With
# CLOCK_PARTS_STAGE=timing it times the routed database as the ECO stage does,
# on that stage's own slow and fast extraction, and writes the clock arrival
# of every clk sink and the chain of clock cells in front of the latest and
# the earliest ones.

set stage $::env(CLOCK_PARTS_STAGE)
set out [open $::env(CLOCK_PARTS_OUT) w]

proc um {value} {
    return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.000
    }
    return [um [$wire getLength]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ------------------------------------------------------------------------------
# Places and wires
# ------------------------------------------------------------------------------

if {$stage eq "layout"} {
    read_db $::env(FLOW_IN)
    set block [ord::get_db_block]
    puts $out "design [$block getName] [um [[$block getDieArea] xMax]] [um [[$block getDieArea] yMax]]"
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [regexp {__(tapvpwrvgnd|decap|fill)_} [$master getName]]} {
            continue
        }
        puts $out "inst [$inst getName] [$master getName] [join [centre $inst]]"
        if {[string match sky130_sram_* [$master getName]]} {
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {![string match dout* $pin] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set box [$iterm getBBox]
                puts $out "pin [$inst getName] $pin [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        puts $out "net [$net getName] [wire_length $net]"
    }
    puts $out "end"
    close $out
    exit 0
}

# ------------------------------------------------------------------------------
# Clock arrivals before the skew step
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup_corners.tcl]
foreach scene $::flow_scenes {
    read_spef -corner $scene $::env(FLOW_ECO_SPEF)/$::env(FLOW_LEVEL)_[dict get $::scene_extraction $scene].spef
}
set block [ord::get_db_block]

# A lane's pin adds the lane's own least and largest insertion, as in the
# ECO stage.
set internal {}
set in [open $::env(FLOW_PARTITION_INSERTION)]
foreach line [split [read $in] "\n"] {
    if {[lindex $line 0] eq "internal" && [lindex $line 2] eq "slow" && [lindex $line 3] eq "clk"} {
        dict set internal [lindex $line 1] [list [lindex $line 4] [lindex $line 6]]
    }
}
close $in

set sinks {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set master  [get_property [get_cells -of_objects $pin] ref_name]
    lassign {0.0 0.0} least largest
    if {[dict exists $internal $master]} {
        lassign [dict get $internal $master] least largest
    }
    lappend sinks [list [get_full_name $pin] $master $arrival \
                       [expr {$arrival + $least}] [expr {$arrival + $largest}]]
    puts $out [format "sink %s %s %.4f %.4f %.4f" [get_full_name $pin] $master $arrival \
                   [expr {$arrival + $least}] [expr {$arrival + $largest}]]
}

# Chain of clock cells from the port to a sink pin, port first
proc chain {pin_name} {
    set links {}
    set pin [get_pins $pin_name]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -of_objects $pin]
        set db_net [sta::sta_to_db_net $net]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            set port [lindex [get_ports -quiet -of_objects $net] 0]
            set box [[[ord::get_db_block] findBTerm [get_full_name $port]] getBBox]
            lappend links [list port [get_full_name $port] - \
                               [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                               [um [expr {([$box yMin] + [$box yMax]) / 2}]] 0.0 [wire_length $db_net]]
            break
        }
        set cell [get_cells -of_objects $driver]
        set inst [sta::sta_to_db_inst $cell]
        lassign [centre $inst] x y
        lappend links [list cell [get_full_name $cell] [get_property $cell ref_name] $x $y \
                           [format %.4f [get_property $driver arrival_max_rise]] [wire_length $db_net]]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        set next ""
        foreach input $inputs {
            if {[sta::is_clock $input]} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            error "chain: no clock input on [get_full_name $cell]"
        }
        set pin $next
    }
    return [lreverse $links]
}

set late  [lrange [lsort -real -decreasing -index 4 $sinks] 0 9]
set early [lrange [lsort -real -increasing -index 3 $sinks] 0 9]
foreach {kind chosen} [list late $late early $early] {
    foreach item $chosen {
        lassign $item pin master arrival least largest
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
        lassign [centre $inst] x y
        puts $out [format "chosen %s %s %s %s %s %.4f %.4f %.4f" $kind $pin $master $x $y $arrival $least $largest]
        foreach link [chain $pin] {
            puts $out "link $pin [join $link]"
        }
    }
}
puts $out "end"
close $out
