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
foreach scene $::flow_scenes {
    read_spef -corner $scene $::env(FLOW_ECO_SPEF)/${level}_[dict get $::scene_extraction $scene].spef
}

# ------------------------------------------------------------------------------
# Violations
# ------------------------------------------------------------------------------

# Worst slack of a side over every scene
proc worst_of_scenes {side} {
    set worst 1e30
    foreach scene $::flow_scenes {
        set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $scene] $side])}]
    }
    return $worst
}

set before [dict create \
    setup       [sta::time_sta_ui [worst_of_scenes max]] \
    hold        [sta::time_sta_ui [worst_of_scenes min]] \
    slew        [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout      [sta::max_fanout_violation_count] \
    antenna     [check_antennas]]

set out [open $reports/eco.rpt w]
set summary [format "eco: setup %.3f, hold %.3f, slew %d, capacitance %d, fanout %d, antenna %d before" \
                 {*}[dict values $before]]
puts $out $summary
puts $summary

# ------------------------------------------------------------------------------
# Clock skew
# ------------------------------------------------------------------------------

# Late arrivals at the slow corner at every register and macro clock pin of
# the core clock. A hardened block's pin adds the block's own insertion, from
# the file that its routed run wrote. Clock leaf nets whose pins come more
# than eco(skew_target) before the latest one are delayed below, as the tree
# builder's balance of gated and free branches moved apart once routed. With
# eco(skew_target_fast), a net whose pins come that much before the latest
# early arrival at the fast corner is delayed too, because the branches part
# by other amounts there.
proc clock_sink_arrivals {} {
    upvar #0 eco eco
    set internal {}
    set internal_fast {}
    if {$::env(FLOW_PARTITION_INSERTION) ne ""} {
        set in [open $::env(FLOW_PARTITION_INSERTION)]
        foreach line [split [read $in] "\n"] {
            if {[lindex $line 0] eq "internal" && [lindex $line 2] eq "slow" && [lindex $line 3] eq "clk"} {
                dict set internal [lindex $line 1] [list [lindex $line 4] [lindex $line 6]]
            }
            if {[lindex $line 0] eq "internal" && [lindex $line 2] eq "fast" && [lindex $line 3] eq "clk"} {
                dict set internal_fast [lindex $line 1] [list [lindex $line 4] [lindex $line 6]]
            }
        }
        close $in
    }

    set ::skew_internal $internal
    set ::skew_internal_fast $internal_fast
    set fast_target [info exists eco(skew_target_fast)]

    set arrivals {}
    set latest -1e9
    set latest_fast -1e9
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        set master  [get_property [get_cells -of_objects $pin] ref_name]
        set early   $arrival
        set late    $arrival
        if {[dict exists $internal $master]} {
            lassign [dict get $internal $master] least largest
            set early [expr {$arrival + $least}]
            set late  [expr {$arrival + $largest}]
        }
        set early_fast 0.0
        set late_fast  0.0
        if {$fast_target} {
            set arrival_fast [get_property $pin arrival_min_rise]
            set early_fast   $arrival_fast
            set late_fast    $arrival_fast
            if {[dict exists $internal_fast $master]} {
                lassign [dict get $internal_fast $master] least largest
                set early_fast [expr {$arrival_fast + $least}]
                set late_fast  [expr {$arrival_fast + $largest}]
            }
            set latest_fast [expr {max($latest_fast, $late_fast)}]
        }
        lappend arrivals [list $pin $early $early_fast $late $late_fast]
        set latest [expr {max($latest, $late)}]
    }
    return [list $arrivals $latest $latest_fast]
}

proc early_clock_nets {out} {
    upvar #0 eco eco skew_threshold threshold
    set fast_target [info exists eco(skew_target_fast)]
    lassign [clock_sink_arrivals] arrivals latest latest_fast

    set threshold [expr {$latest - $eco(skew_target)}]
    set threshold_fast [expr {$fast_target ? $latest_fast - $eco(skew_target_fast) : -1e9}]
    set nets {}
    set earliest $latest
    set earliest_fast $latest_fast
    foreach item $arrivals {
        lassign $item pin early early_fast
        set earliest [expr {min($earliest, $early)}]
        set earliest_fast [expr {min($earliest_fast, $early_fast)}]
        if {$early < $threshold || $early_fast < $threshold_fast} {
            dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    set summary [format "eco: clock arrivals %.3f to %.3f ns, %d leaf nets with pins before %.3f ns" \
                     $earliest $latest [dict size $nets] $threshold]
    if {$fast_target} {
        append summary [format ", or before %.3f ns of %.3f to %.3f ns early at the fast corner" \
                            $threshold_fast $earliest_fast $latest_fast]
    }
    puts $out $summary
    puts $summary
    return $nets
}

# Least internal insertion of a hardened block behind the pins, if any
proc early_offset {pins} {
    set master [get_property [get_cells -of_objects [lindex $pins 0]] ref_name]
    if {[dict exists $::skew_internal $master]} {
        return [lindex [dict get $::skew_internal $master] 0]
    }
    return 0.0
}

# Clock nets of the core clock whose register or macro pins see more than
# SLEW at the slow corner, driven by a buffer of the tree or of the skew step,
# or with INPUT CLK by a clock gate
proc slow_clock_nets {slew {input A}} {
    set worst {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set name [get_full_name $net]
        set pin_slew [get_property $pin slew_max]
        if {![dict exists $worst $name] || $pin_slew > [dict get $worst $name]} {
            dict set worst $name $pin_slew
        }
    }
    set nets {}
    dict for {name pin_slew} $worst {
        set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
        if {$pin_slew > $slew && [llength $driver] == 1
                && [llength [get_pins -quiet [get_full_name [get_cells -of_objects $driver]]/$input]] == 1} {
            lappend nets $name
        }
    }
    return $nets
}

# Pins in groups of at most COUNT, in order along the longer side of their
# box, each with its centre in um. Pins that fit one group keep their order.
proc pin_groups {pins count} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set placed {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
        lappend placed [list $pin $x $y]
    }
    if {[llength $placed] > $count} {
        set xs [lmap item $placed {lindex $item 1}]
        set ys [lmap item $placed {lindex $item 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set placed [lsort -integer -index $axis $placed]
    }
    set parts [expr {int(ceil([llength $placed] / double($count)))}]
    set size  [expr {int(ceil([llength $placed] / double($parts)))}]
    set groups {}
    for {set start 0} {$start < [llength $placed]} {incr start $size} {
        set group [lrange $placed $start [expr {$start + $size - 1}]]
        set x 0.0
        set y 0.0
        foreach item $group {
            set x [expr {$x + [lindex $item 1]}]
            set y [expr {$y + [lindex $item 2]}]
        }
        lappend groups [list [lmap item $group {lindex $item 0}] \
                            [expr {$x / [llength $group] / $dbu}] [expr {$y / [llength $group] / $dbu}]]
    }
    return $groups
}

# A copy of the net's driver, on the driver's input net, takes the second
# half of the sinks and stands at their centre. The old net's wires go, so
# that both halves are routed again.
proc split_clock_net {name index} {
    set net    [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set cell   [get_cells -of_objects $driver]
    set input  [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
    set output [lindex [split [get_full_name $driver] /] end]
    set groups [pin_groups [get_pins -of_objects $net -filter "direction == input"] \
                    [expr {int(ceil([llength [get_pins -of_objects $net -filter "direction == input"]] / 2.0))}]]
    lassign [lindex $groups end] moved x y
    set copy    clock_split_$index
    set copy_net clock_split_net_$index
    make_instance $copy [get_lib_cells */[get_property $cell ref_name]]
    make_net $copy_net
    connect_pin [get_full_name $input] $copy/A
    connect_pin $copy_net $copy/$output
    foreach pin $moved {
        disconnect_pin $name $pin
        connect_pin $copy_net $pin
    }
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set inst [sta::sta_to_db_inst [get_cells $copy]]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set wire [[sta::sta_to_db_net $net] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    return [llength $moved]
}

# The clock input of a tree cell: a buffer's or inverter's A, a clock
# gate's CLK, or NULL for any other cell
proc tree_cell_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return "NULL"
}

# The highest tree cell of each branch whose earliest sink comes early and
# whose latest comes eco(subtree_room) or more before the latest of all, at
# the slow and the fast corner, with the sinks below it. A hardened block's
# pin counts with its own insertion.
proc early_subtrees {} {
    upvar #0 eco eco
    set fast_target [info exists eco(skew_target_fast)]
    lassign [clock_sink_arrivals] arrivals latest latest_fast
    set threshold [expr {$latest - $eco(skew_target)}]
    set threshold_fast [expr {$fast_target ? $latest_fast - $eco(skew_target_fast) : -1e9}]

    # Each sink's chain of tree cells, leaf first
    set chains {}
    set bounds {}
    foreach item $arrivals {
        lassign $item pin early early_fast late late_fast
        set chain {}
        set net [[sta::sta_to_db_pin $pin] getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst  [$driver getInst]
            set input [tree_cell_input $inst]
            if {$input eq "NULL"} {
                break
            }
            set name [$inst getName]
            lappend chain $name
            if {[dict exists $bounds $name]} {
                lassign [dict get $bounds $name] least most least_fast most_fast
                dict set bounds $name [list [expr {min($least, $early)}] [expr {max($most, $late)}] \
                                           [expr {min($least_fast, $early_fast)}] [expr {max($most_fast, $late_fast)}]]
            } else {
                dict set bounds $name [list $early $late $early_fast $late_fast]
            }
            set net [$input getNet]
        }
        lappend chains $chain
    }

    # The highest cell of each chain that qualifies
    set chosen {}
    foreach chain $chains item $arrivals {
        foreach name [lreverse $chain] {
            lassign [dict get $bounds $name] least most least_fast most_fast
            if {$least >= $threshold && $least_fast >= $threshold_fast} {
                continue
            }
            if {$latest - $most < [lindex $eco(subtree_room) 0]} {
                continue
            }
            if {$fast_target && $latest_fast - $most_fast < [lindex $eco(subtree_room) 1]} {
                continue
            }
            dict lappend chosen $name [lindex $item 0]
            break
        }
    }
    return [list $chosen $threshold $latest $latest_fast]
}

# Earliest and latest arrival of the pins as timed now, at the slow corner and
# the fast one, a hardened block's pin with its own insertion
proc pin_bounds {pins} {
    set least 1e9
    set most -1e9
    set most_fast -1e9
    foreach pin $pins {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set early  [get_property $pin arrival_max_rise]
        set late   $early
        set fast   [get_property $pin arrival_min_rise]
        if {[dict exists $::skew_internal $master]} {
            lassign [dict get $::skew_internal $master] inner outer
            set late  [expr {$early + $outer}]
            set early [expr {$early + $inner}]
        }
        if {[dict exists $::skew_internal_fast $master]} {
            set fast [expr {$fast + [lindex [dict get $::skew_internal_fast $master] 1]}]
        }
        set least     [expr {min($least, $early)}]
        set most      [expr {max($most, $late)}]
        set most_fast [expr {max($most_fast, $fast)}]
    }
    return [list $least $most $most_fast]
}

set early_nets {}
set slow_nets {}
set clock_changes 0
if {[info exists eco(skew_target)]} {
    set early_nets [early_clock_nets $out]
}
if {[info exists eco(split_slew)]} {
    set slow_nets [slow_clock_nets $eco(split_slew)]
}
set gated_nets {}
if {[info exists eco(gated_slew_buffer)]} {
    set gated_nets [slow_clock_nets $eco(split_slew) CLK]
}

# Memory input pins named by eco(memory_feed_pins) that share their net with
# another memory's pin get a driver of their own beside the pin, as such a net
# runs far on met3 into a pin of little gate area.
source [file join [file dirname [info script]] pins.tcl]
set feed_pins {}
if {[info exists eco(memory_feed_pins)]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $route(memory_masters)} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] \
                    || ![regexp $eco(memory_feed_pins) [[$iterm getMTerm] getName]]} {
                continue
            }
            set memories 0
            foreach other [$net getITerms] {
                if {[[[$other getInst] getMaster] getName] in $route(memory_masters)} {
                    incr memories
                }
            }
            if {$memories > 1} {
                lappend feed_pins [list $inst $iterm]
            }
        }
    }
}

set needed [expr {[dict get $before setup] < 0 || [dict get $before hold] < 0 \
                  || [dict get $before slew] > 0 || [dict get $before capacitance] > 0 \
                  || [dict get $before fanout] > 0 || [dict get $before antenna] > 0 \
                  || [dict size $early_nets] > 0 || [llength $feed_pins] > 0 || [llength $slow_nets] > 0 \
                  || [llength $gated_nets] > 0}]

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

    foreach item $feed_pins {
        lassign $item inst iterm
        set name [[$iterm getMTerm] getName]
        set buffer [insert_buffer -buffer_cell $place(pin_driver) -load_pins [get_pins [$inst getName]/$name] \
                        -location [beside_pin $inst $iterm [expr {$floorplan(macro_halo) + 2.0}]] \
                        -buffer_name pin_feed -net_name pin_feed]
        [sta::sta_to_db_inst $buffer] setDoNotTouch 1
        puts $out "feed     [$inst getName]/$name"
    }

    # The strongest buffer alone missed the clock pins' slew on some nets,
    # which get a copy of their driver. The early nets are found again
    # after that.
    foreach name $slow_nets {
        set moved [split_clock_net $name $clock_changes]
        puts $out "split    $name, $moved pins to clock_split_$clock_changes"
        incr clock_changes
    }
    # A clock gate has no copy to share its pins, so with
    # eco(gated_slew_buffer) a gate's slow net takes a clock buffer at the
    # centre of its pins. The skew step's buffers mended such nets before
    # the early branches were delayed at their root.
    foreach name $gated_nets {
        set pins [get_pins -of_objects [get_nets $name] -filter "direction == input"]
        lassign [lindex [pin_groups $pins [llength $pins]] 0] - x y
        insert_buffer -buffer_cell $eco(gated_slew_buffer) -load_pins $pins -location [list $x $y] \
            -buffer_name gated_buffer -net_name gated_net
        puts $out "gated    $name, [llength $pins] pins buffered by $eco(gated_slew_buffer)"
        incr clock_changes
    }

    if {[llength $slow_nets] > 0 || [llength $gated_nets] > 0} {
        # The copies come without supply connections
        global_connect
        if {[info exists eco(skew_target)]} {
            set early_nets [early_clock_nets $out]
        }
    }

    # With eco(subtree_delays), the highest tree cell of a branch whose sinks
    # reach the threshold late enough first takes one delay cell at its clock
    # input: the first of the list, weakest first, that brings its sinks past
    # the threshold, or the last that keeps them before the latest sink at
    # both corners. A branch qualifies where its earliest sink is early and
    # its latest comes eco(subtree_room) before the latest of all (ss, ff),
    # the least delay that the list gives. One such cell serves every leaf
    # net below it, where the leaf nets took a strong buffer for each 24 pins.
    # The leaf nets that stay early are delayed below.
    if {[info exists eco(subtree_delays)] && [dict size $early_nets] > 0} {
        lassign [early_subtrees] subtrees threshold latest latest_fast
        set dbu [$block getDbUnitsPerMicron]
        dict for {name pins} $subtrees {
            set inst  [$block findInst $name]
            set input [tree_cell_input $inst]
            lassign [$input getAvgXY] - x y
            set cell  [lindex $eco(subtree_delays) 0]
            set delay [insert_buffer -buffer_cell $cell -load_pins [get_pins $name/[[$input getMTerm] getName]] \
                           -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                           -buffer_name subtree_delay -net_name subtree_net]
            foreach size [lrange $eco(subtree_delays) 1 end] {
                if {[lindex [pin_bounds $pins] 0] >= $threshold} {
                    break
                }
                replace_cell $delay $size
                lassign [pin_bounds $pins] least most most_fast
                if {$most > $latest || ([info exists eco(skew_target_fast)] && $most_fast > $latest_fast)} {
                    replace_cell $delay $cell
                    break
                }
                set cell $size
            }
            lassign [pin_bounds $pins] least most
            puts $out [format "subtree  %s, %d sinks, delayed by %s to %.3f to %.3f ns" \
                           $name [llength $pins] $cell $least $most]
            incr clock_changes
        }
        set line "eco: [dict size $subtrees] early subtrees delayed at their root"
        puts $out $line
        puts $line
        global_connect
        set early_nets [early_clock_nets $out]
    }

    # A lightly loaded early net first takes a weaker driver, the strongest
    # that brings its pins past the threshold within the slew limit. Other
    # nets, and those that no size brings there, get a buffer at the centre of
    # their early pins. The
    # rounds go on while nets stay early, as one buffer can fall short of the
    # delay that a net needs.
    set dbu [$block getDbUnitsPerMicron]
    for {set round 1} {[dict size $early_nets] > 0} {incr round} {
        dict for {net pins} $early_nets {
            set driver [lindex [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"] 0]
            set cell   [get_cells -quiet -of_objects $driver]
            set master [get_property $cell ref_name]
            if {[llength $pins] <= $eco(skew_resize_pins) && $master in $eco(skew_sizes)} {
                set resized 0
                foreach size [lrange $eco(skew_sizes) [expr {[lsearch -exact $eco(skew_sizes) $master] + 1}] end] {
                    replace_cell $cell $size
                    set earliest [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
                    set slew     [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
                    if {$slew > $eco(skew_max_slew)} {
                        break
                    }
                    if {$earliest + [early_offset $pins] >= $skew_threshold} {
                        set resized 1
                        break
                    }
                }
                if {$resized} {
                    puts $out "skew     round $round, $net, driver $master -> $size"
                    incr clock_changes
                    continue
                }
                replace_cell $cell $master
            }
            # With eco(skew_buffer_pins), each buffer takes at most that many
            # of the net's early pins, as one strongest buffer for 40 pins
            # missed the clock pins' slew once routed (trial P6).
            set group_size [expr {[info exists eco(skew_buffer_pins)] ? $eco(skew_buffer_pins) : [llength $pins]}]
            foreach group [pin_groups $pins $group_size] {
                lassign $group group_pins x y
                set buffer_cells [expr {[info exists eco(skew_buffers)] ? $eco(skew_buffers) : [list $eco(skew_buffer)]}]
                set buffer [insert_buffer -buffer_cell [lindex $buffer_cells 0] -load_pins $group_pins \
                                -location [list $x $y] -buffer_name skew_buffer -net_name skew_net]
                # With several sizes the buffer takes the weakest that keeps
                # its pins within the slew limit.
                set buffer_cell [lindex $buffer_cells 0]
                foreach size [lrange $buffer_cells 1 end] {
                    set slew [tcl::mathfunc::max {*}[lmap pin $group_pins {get_property $pin slew_max}]]
                    if {$slew <= $eco(skew_max_slew)} {
                        break
                    }
                    replace_cell $buffer $size
                    set buffer_cell $size
                }
                puts $out "skew     round $round, $net, [llength $group_pins] pins buffered by $buffer_cell"
            }
            incr clock_changes
        }
        if {$round == $eco(skew_rounds)} {
            break
        }
        set early_nets [early_clock_nets $out]
    }

    if {[dict get $before slew] > 0 || [dict get $before capacitance] > 0 || [dict get $before fanout] > 0} {
        repair_design -slew_margin $route(routed_slew_margin) -cap_margin $route(routed_slew_margin)
    }
    # Repair keeps the routing stage's margins, which allow for the
    # difference between this extraction and sign-off's.
    set setup_margin [sta::time_ui_sta $route(setup_margin)]
    set hold_margin  [sta::time_ui_sta $route(hold_margin)]
    if {[worst_of_scenes max] < $setup_margin} {
        repair_timing -setup -setup_margin $route(setup_margin)
    }
    if {[worst_of_scenes min] < $hold_margin} {
        repair_timing -hold -hold_margin $route(hold_margin)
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
# Whether the skew step touched the clock tree, on a line of its own
set line "eco: clock nets changed by the skew step: $clock_changes"
puts $out $line
puts $line
close $out

write_db $::env(FLOW_OUT)
