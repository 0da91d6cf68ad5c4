# ==============================================================================
# eco.tcl: last timing and antenna fixes on the routed database
# ==============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup_corners.tcl]

set_routing_layers -signal $route(layers) -clock $route(clock_layers)
set_placement_padding -masters $padded_masters -left 1 -right 1

set block [ord::get_db_block]
set level $::env(FLOW_LEVEL)

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# The slow and fast extraction of the routed database, made in a session of
# its own, so that the fixes are judged on the wires that sign-off reads
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_ECO_SPEF)/${level}_$corner.spef
}

# ------------------------------------------------------------------------------
# Violations
# ------------------------------------------------------------------------------

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set before [dict create \
    setup       [expr {min([sta::time_sta_ui [sta::worst_slack_scene $slow max]], \
                           [sta::time_sta_ui [sta::worst_slack_scene $fast max]])}] \
    hold        [expr {min([sta::time_sta_ui [sta::worst_slack_scene $slow min]], \
                           [sta::time_sta_ui [sta::worst_slack_scene $fast min]])}] \
    slew        [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout      [sta::max_fanout_violation_count] \
    antenna     [check_antennas]]

set out [open $reports/eco.rpt w]
set summary [format "eco: setup %.3f, hold %.3f, slew %d, capacitance %d, fanout %d, antenna %d before" \
                 {*}[dict values $before]]
puts $out $summary
puts $summary

set needed [expr {[dict get $before setup] < 0 || [dict get $before hold] < 0 \
                  || [dict get $before slew] > 0 || [dict get $before capacitance] > 0 \
                  || [dict get $before fanout] > 0 || [dict get $before antenna] > 0}]

# ------------------------------------------------------------------------------
# Fixes
# ------------------------------------------------------------------------------

if {$needed} {
    # Cells as they stand, so that only new and resized ones move
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    remove_fillers
    global_route -start_incremental

    if {[dict get $before slew] > 0 || [dict get $before capacitance] > 0 || [dict get $before fanout] > 0} {
        repair_design -slew_margin $route(routed_slew_margin) -cap_margin $route(routed_slew_margin)
    }
    if {[dict get $before setup] < 0} {
        repair_timing -setup -setup_margin 0.0
    }
    if {[dict get $before hold] < 0} {
        repair_timing -hold -hold_margin 0.0
    }

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # New and resized cells may have moved, so their nets are routed again
    set changed_nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed_nets [$net getName] $net
            }
        }
    }
    dict for {name net} $changed_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }

    global_route -end_incremental

    lassign [split $route(layers) -] bottom top
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom \
        -top_routing_layer $top -droute_end_iter $route(iterations) -verbose 1

    set antennas [check_antennas]
    for {set round 1} {$antennas > 0 && $round <= $route(antenna_rounds)} {incr round} {
        repair_antennas $route(diode) -diode_only
        detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom \
            -top_routing_layer $top -droute_end_iter $route(iterations) -verbose 1
        set antennas [check_antennas]
    }

    filler_placement $route(fillers)
    check_placement

    # Changes by cell
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isFiller]} {
            continue
        }
        if {![dict exists $masters $name]} {
            puts $out "added    $name $master"
            incr added
        } elseif {[dict get $masters $name] ne $master} {
            puts $out "resized  $name [dict get $masters $name] -> $master"
            incr resized
        }
    }
    set removed 0
    dict for {name master} $masters {
        if {[$block findInst $name] eq "NULL" && ![string match *fill* $master]} {
            puts $out "removed  $name $master"
            incr removed
        }
    }

    puts $out "eco: $added cells added, $resized resized, $removed removed"
    puts "eco: $added cells added, $resized resized, $removed removed"
} else {
    puts $out "eco: no violation on the routed database, no change made"
    puts "eco: no violation on the routed database, no change made"
}
close $out

write_db $::env(FLOW_OUT)
