# ==============================================================================
# clock_trunk.tcl: the core clock's planned trunk, built ahead of the tree
# ==============================================================================

# The plan's clock tree section gives the trunk: buffers at fixed places from
# the clock pin out to tap points, each lane's clock pin on a driver of its
# own, and every other sink of the clock on the nearest tap of its kind. The
# tree builder then works below the taps alone. clock_trunk(nodes) lists each
# buffer as name, cell, x and y in microns, the node that drives it (port for
# the clock pin) and its role: trunk, tap KIND, or the lane instance whose
# clock pin it drives.

proc trunk_die_point {x y} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    return [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}

proc trunk_inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc trunk_kind_of {inst} {
    global clock_trunk
    set master [[$inst getMaster] getName]
    foreach {kind patterns} $clock_trunk(sink_kinds) {
        foreach pattern $patterns {
            if {[string match $pattern $master]} {
                return $kind
            }
        }
    }
    return ""
}

# Clock gates go to the middle of the registers that they clock, so that the
# branch behind a gate is as compact as a free cluster of the same registers.
proc trunk_place_gates {net} {
    global clock_trunk
    set moved 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        set gated 0
        foreach pattern $clock_trunk(gates) {
            if {[string match $pattern [[$inst getMaster] getName]]} {
                set gated 1
            }
        }
        if {!$gated} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lassign [trunk_inst_center [$load getInst]] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
        }
        if {$count == 0} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {$sum_x / $count - ([$box xMax] - [$box xMin]) / 2}]
        set y [expr {$sum_y / $count - ([$box yMax] - [$box yMin]) / 2}]
        if {[info exists clock_trunk(gate_region)]} {
            lassign [lmap value $clock_trunk(gate_region) {expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}}] x0 y0 x1 y1
            set x [expr {min(max($x, $x0), $x1)}]
            set y [expr {min(max($y, $y0), $y1)}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    return $moved
}

proc trunk_build {} {
    global clock_trunk
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set net   [$block findNet $clock_trunk(net)]
    set port  [$block findBTerm $clock_trunk(net)]
    if {$net eq "NULL" || $port eq "NULL"} {
        error "clock_trunk: no clock net or pin $clock_trunk(net)"
    }

    set gates [trunk_place_gates $net]
    puts "clock_trunk: $gates clock gates moved to their registers"

    # The sinks leave the clock net
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    foreach iterm $sinks {
        $iterm disconnect
    }

    # Trunk buffers and their nets
    set taps {}
    set lane_nodes {}
    set prefixes {}
    foreach {name cell x y parent role} $clock_trunk(nodes) {
        set master [$db findMaster sky130_fd_sc_hd__$cell]
        if {$master eq "NULL"} {
            error "clock_trunk: no cell $cell"
        }
        set inst [odb::dbInst_create $block $master clk_trunk_$name]
        set out  [odb::dbNet_create $block clk_trunk_net_$name]
        $out setSigType CLOCK
        [$inst findITerm X] connect $out
        if {$x eq "at"} {
            # Beside the sink that it drives, which stands after the gates moved
            set target [$block findInst [lindex $role 1]]
            if {$target eq "NULL"} {
                error "clock_trunk: no instance [lindex $role 1] for $name"
            }
            lassign [trunk_inst_center $target] px py
            set py [expr {$py + $y * [$block getDbUnitsPerMicron]}]
        } else {
            lassign [trunk_die_point $x $y] px py
        }
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {$px - $width / 2}] $py
        $inst setPlacementStatus PLACED
        dict set clock_trunk_insts $name $inst
        if {$parent eq "port"} {
            [$inst findITerm A] connect $net
        } else {
            [$inst findITerm A] connect [$block findNet clk_trunk_net_$parent]
        }
        switch -glob -- $role {
            tap*  { lappend taps [list $name [lindex $role 1] $px $py] }
            trunk { }
            sink* {
                foreach sink [lrange $role 1 end] {
                    dict set lane_nodes $sink $name
                }
            }
            gates* {
                foreach prefix [lrange $role 1 end] {
                    lappend prefixes [list $prefix $name]
                }
            }
            default { error "clock_trunk: unknown role $role of $name" }
        }
    }

    # Each sink goes to its lane driver or the nearest tap of its kind
    set counts {}
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {[dict exists $lane_nodes [$inst getName]]} {
            $iterm connect [$block findNet clk_trunk_net_[dict get $lane_nodes [$inst getName]]]
            dict incr counts [dict get $lane_nodes [$inst getName]]
            continue
        }
        set found ""
        foreach pair $prefixes {
            lassign $pair prefix node
            if {[string equal -length [string length $prefix] $prefix [$inst getName]]
                && [trunk_is_gate $inst]} {
                set found $node
                break
            }
        }
        if {$found ne ""} {
            $iterm connect [$block findNet clk_trunk_net_$found]
            dict incr counts $found
            continue
        }
        set kind [trunk_kind_of $inst]
        lassign [trunk_inst_center $inst] x y
        set best ""
        set best_distance 0
        foreach tap $taps {
            lassign $tap name tap_kind tx ty
            if {$tap_kind ne $kind} {
                continue
            }
            set distance [expr {abs($tx - $x) + abs($ty - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "clock_trunk: no tap of kind '$kind' for [$inst getName]"
        }
        $iterm connect [$block findNet clk_trunk_net_$best]
        dict incr counts $best
    }
    foreach name [lsort [dict keys $counts]] {
        puts "clock_trunk: [format %-8s $name] [dict get $counts $name] sinks"
    }
    return [lmap tap $taps {string cat clk_trunk_net_[lindex $tap 0]}]
}

# The trunk stays where it was built, with its cells, for every later step
proc trunk_lock {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clk_trunk_* [$inst getName]] || [string match clk_gate_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            $inst setDoNotTouch 1
        }
    }
}

# Nets behind the clock gates on the taps
proc trunk_gated_nets {} {
    global clock_trunk
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $clock_trunk(gates) {
            if {[string match $pattern [[$inst getMaster] getName]]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend nets [[$iterm getNet] getName]
                    }
                }
            }
        }
    }
    return $nets
}

# ------------------------------------------------------------------------------
# Branches behind the clock gates
# ------------------------------------------------------------------------------

# Registers split in two at the median of the longer side of their box, until
# each group holds at most clock_trunk(leaf_sinks) and spans at most
# clock_trunk(leaf_span) microns.
proc trunk_split {items} {
    global clock_trunk
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {[llength $items] <= $clock_trunk(leaf_sinks) && $width + $height <= $clock_trunk(leaf_span)} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [trunk_split [lrange $sorted 0 [expr {$half - 1}]]] [trunk_split [lrange $sorted $half end]]]
}

proc trunk_leaf_cell {count wide} {
    global clock_trunk
    set cells [lmap {most cell} $clock_trunk(leaf_cells) {set cell}]
    set index [expr {[llength $cells] - 1}]
    set position 0
    foreach {most cell} $clock_trunk(leaf_cells) {
        if {$count <= $most} {
            set index $position
            break
        }
        incr position
    }
    if {$wide && $index < [llength $cells] - 1} {
        incr index
    }
    return [lindex $cells $index]
}

# Each gate drives one buffer beside it, which drives a leaf driver in the
# middle of each group of its registers: every gated register is two cells
# behind its gate, however far its group lies from the gate.
proc trunk_gate_branches {} {
    global clock_trunk
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set made 0
    set gates {}
    foreach inst [$block getInsts] {
        foreach pattern $clock_trunk(gates) {
            if {[string match $pattern [[$inst getMaster] getName]]} {
                lappend gates $inst
            }
        }
    }
    set number 0
    foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
        set output [$gate findITerm GCLK]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        set items {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [trunk_inst_center [$iterm getInst]] x y
                lappend items [list $iterm $x $y]
            }
        }
        if {[llength $items] == 0} {
            continue
        }
        set groups [trunk_split $items]
        foreach item $items {
            [lindex $item 0] disconnect
        }
        set name clk_gate_$number
        incr number
        # The gate's own buffer
        set driver_cell [lindex $clock_trunk(gate_driver) end]
        foreach {most cell} $clock_trunk(gate_driver) {
            if {[llength $groups] <= $most} {
                set driver_cell $cell
                break
            }
        }
        set driver [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$driver_cell] ${name}_d]
        [$driver findITerm A] connect $net
        set driven [odb::dbNet_create $block ${name}_d_net]
        $driven setSigType CLOCK
        [$driver findITerm X] connect $driven
        lassign [trunk_inst_center $gate] gx gy
        $driver setLocation $gx [expr {$gy + round(2.72 * [$block getDbUnitsPerMicron])}]
        $driver setPlacementStatus PLACED
        # A leaf driver for each group
        set index 0
        foreach group $groups {
            set xs [lmap item $group {lindex $item 1}]
            set ys [lmap item $group {lindex $item 2}]
            set cx [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
            set cy [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
            # A group spread wider than clock_trunk(leaf_wide) takes the next size
            set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                             + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
            set cell [trunk_leaf_cell [llength $group] [expr {$span > $clock_trunk(leaf_wide)}]]
            set leaf [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$cell] ${name}_leaf_$index]
            [$leaf findITerm A] connect $driven
            set leaf_net [odb::dbNet_create $block ${name}_leaf_${index}_net]
            $leaf_net setSigType CLOCK
            [$leaf findITerm X] connect $leaf_net
            foreach item $group {
                [lindex $item 0] connect $leaf_net
            }
            $leaf setLocation $cx $cy
            $leaf setPlacementStatus PLACED
            incr index
            incr made
        }
    }
    return $made
}

proc trunk_is_gate {inst} {
    global clock_trunk
    foreach pattern $clock_trunk(gates) {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Routing rules and report
# ------------------------------------------------------------------------------

# The trunk's nets keep to met4 and met5 with twice the width and spacing;
# the branches behind the gates take the wider spacing on the layers that the
# builder's nets use.
proc trunk_route_rules {} {
    global clock_trunk
    set block [ord::get_db_block]
    create_ndr -name clock_trunk -width $clock_trunk(ndr_width) -spacing $clock_trunk(ndr_spacing)
    set ::clock_trunk_nets {}
    foreach net [$block getNets] {
        if {[string match clk_trunk_net_* [$net getName]] || [string match clk_gate_*_d_net [$net getName]]} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            lappend ::clock_trunk_nets [$net getName]
        }
    }
    # The layout tool's own setting keeps these nets to the trunk's layers
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/clock_trunk.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/clock_trunk.tcl]
    }
    puts "clock_trunk: [llength $::clock_trunk_nets] trunk nets with the wider rule"
}

# Each trunk cell with its place and load, and the sinks that it drives
proc trunk_report {file} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set out [open $file w]
    puts $out [format "%-22s %-28s %9s %9s %6s %8s" cell master x y loads wire_um]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {![string match clk_trunk_* [$inst getName]] && ![string match clk_gate_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set box [$net getTermBBox]
        set wire [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($dbu)}]
        lassign [$inst getLocation] x y
        puts $out [format "%-22s %-28s %9.1f %9.1f %6d %8.0f" [$inst getName] [[$inst getMaster] getName] \
                       [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $loads $wire]
    }
    close $out
}
