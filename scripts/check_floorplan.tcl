# ==============================================================================
# check_floorplan.tcl: placed design against floorplan and scan targets
# ==============================================================================

set level    $::env(CHECK_LEVEL)
set settings $::env(CHECK_SETTINGS)

read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(CHECK_MACRO_LEF) {
    read_lef $lef
}
read_liberty $::env(KIT_LIBERTY)
foreach liberty $::env(CHECK_MACRO_LIBERTY) {
    read_liberty $liberty
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)

source $settings

# The variant's targets: outlines, lane orientations, the lane's clock pin,
# channels and the corner pins' reach
source $::env(CHECK_TARGETS)
foreach name [list ${level}_die lane_orientations lane_clock_end lane_channel_max corner_reach utilization_points] {
    if {![info exists target($name)]} {
        error "check_floorplan: $::env(CHECK_TARGETS) sets no target($name)"
    }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set utilization_tolerance [expr {$target(utilization_points) / 100.0}]
set lane_channel_max      $target(lane_channel_max)
set lane_layers           met1-met4
set top_layers            met1-met5
set top_supply_layers     {met4 met5}
set lane_pin_layers       {met2 met4}
set corner_reach          $target(corner_reach)
set sram_grid             6.9
set sram_grid_offset      0.8

set failures 0

proc fail {item text} {
    global failures
    incr failures
    puts "check_floorplan: FAIL $item: $text"
}

proc pass {item text} {
    puts "check_floorplan: pass $item: $text"
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set die [$block getDieArea]
set die_llx [um [$die xMin]]
set die_lly [um [$die yMin]]
set die_urx [um [$die xMax]]
set die_ury [um [$die yMax]]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

lassign $target(${level}_die) wanted_width wanted_height
set die_width  [expr {$die_urx - $die_llx}]
set die_height [expr {$die_ury - $die_lly}]
if {abs($die_width - $wanted_width) > 0.005 || abs($die_height - $wanted_height) > 0.005} {
    fail outline [format "die %.2f x %.2f um, wanted %.2f x %.2f um" $die_width $die_height $wanted_width $wanted_height]
} else {
    pass outline [format "die %.2f x %.2f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set wanted [expr {$level eq "vsu_lane" ? $lane_layers : $top_layers}]
if {$place(layers) ne $wanted} {
    fail layers "signal layers $place(layers), wanted $wanted"
} else {
    pass layers "signal layers $place(layers)"
}

set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            # Via stacks leave small pads on the layers between
            if {![$box isVia] && max([$box getDX], [$box getDY]) > 5 * $dbu} {
                set layer [[$box getTechLayer] getName]
                if {[lsearch -exact $supply_layers $layer] < 0} {
                    lappend supply_layers $layer
                }
            }
        }
    }
}
set allowed [expr {$level eq "vsu_lane" ? [list $pdn(rail_layer) $pdn(strap_layer)] \
                       : [concat $pdn(rail_layer) $top_supply_layers]}]
set stray {}
foreach layer $supply_layers {
    if {[lsearch -exact $allowed $layer] < 0} {
        lappend stray $layer
    }
}
if {[llength $stray] > 0} {
    fail supply "supply wires on $stray"
} elseif {$level ne "vsu_lane" && [lsearch -exact $supply_layers met5] < 0} {
    fail supply "no met5 supply straps"
} else {
    pass supply "supply wires on [lsort $supply_layers]"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [[$box getTechLayer] getName] \
                        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    return {}
}

proc pin_edge {box} {
    global die_llx die_lly die_urx die_ury
    lassign $box layer llx lly urx ury
    if {abs($ury - $die_ury) < 0.01} { return top }
    if {abs($lly - $die_lly) < 0.01} { return bottom }
    if {abs($llx - $die_llx) < 0.01} { return left }
    if {abs($urx - $die_urx) < 0.01} { return right }
    return inside
}

set bad_pins {}
set signal_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box  [pin_box $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} {
        set wanted [expr {$level eq "vsu_lane" ? $pdn(strap_layer) : $pdn(top_layer)}]
        if {[lindex $box 0] ne $wanted} {
            lappend bad_pins "$name on [lindex $box 0]"
        }
        continue
    }
    if {$box eq {}} {
        lappend bad_pins "$name unplaced"
        continue
    }
    set edge [pin_edge $box]
    lappend signal_pins [list $name $edge {*}$box]

    if {$level eq "vsu_lane"} {
        if {$edge ne "top"} {
            lappend bad_pins "$name on the $edge edge"
        }
        if {[lindex $box 0] ni $lane_pin_layers} {
            lappend bad_pins "$name on [lindex $box 0]"
        }
        continue
    }

    if {[string match in_* $name] && $edge ne "left"} {
        lappend bad_pins "$name on the $edge edge"
    } elseif {[string match out_* $name] && $edge ne "right"} {
        lappend bad_pins "$name on the $edge edge"
    } elseif {[string match ahb_* $name] && $edge ne "bottom"} {
        lappend bad_pins "$name on the $edge edge"
    } elseif {[regexp {^(clk|hclk|rst_n|hresetn|scan_en|test_mode|scan_in|scan_out)} $name]} {
        lassign $box layer llx lly urx ury
        if {!(($edge eq "bottom" && $urx < $corner_reach) || ($edge eq "left" && $ury < $corner_reach))} {
            lappend bad_pins "$name at ($llx, $lly), outside the southwest corner"
        }
    }
}

if {$level eq "vsu_lane"} {
    set sorted [lsort -real -index 3 $signal_pins]
    set end [expr {$target(lane_clock_end) eq "west" ? [lindex $sorted 0] : [lindex $sorted end]}]
    if {[lindex $end 0] ne "clk"} {
        lappend bad_pins "the $target(lane_clock_end) end holds [lindex $end 0], not clk"
    }
}

if {[llength $bad_pins] > 0} {
    fail pins "[llength $bad_pins] misplaced: [lrange $bad_pins 0 9]"
} else {
    pass pins "[llength $signal_pins] signal pins on their edges"
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set cells_only  [expr {$cell_area / ($core_area - $macro_area)}]

if {$level eq "vsu_lane"} {
    set planned $floorplan(utilization)
    if {abs($utilization - $planned) > $utilization_tolerance} {
        fail utilization [format "%.1f%%, wanted %.0f%% +- %.0f" \
            [expr {100 * $utilization}] [expr {100 * $planned}] [expr {100 * $utilization_tolerance}]]
    } else {
        pass utilization [format "%.1f%% of %.0f um2" [expr {100 * $utilization}] $core_area]
    }
} else {
    pass utilization [format "%.1f%% with macros, %.1f%% of the area left to cells" \
        [expr {100 * $utilization}] [expr {100 * $cells_only}]]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

proc inst_box {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set bad_macros {}
foreach inst $macros {
    set orient [$inst getOrient]
    if {$orient ni {R0 R180 MX MY}} {
        lappend bad_macros "[$inst getName] turned to $orient"
    }
    if {![$inst isFixed]} {
        lappend bad_macros "[$inst getName] not fixed"
    }
}

# A variant whose memories share a master names each role's instances.
proc memory_role {inst} {
    global floorplan
    foreach role {register instruction} {
        if {[info exists floorplan(${role}_instances)]} {
            if {[$inst getName] in $floorplan(${role}_instances)} {
                return $role
            }
        } elseif {[[$inst getMaster] getName] eq $floorplan(${role}_macro)} {
            return $role
        }
    }
    return ""
}

if {[info exists floorplan(register_macro)]} {
    # Register macros: lower row N, upper row FS, top edges on the SRAM grid
    set rows {}
    set counts {register 0 instruction 0}
    foreach inst $macros {
        set role [memory_role $inst]
        if {$role eq ""} {
            continue
        }
        dict incr counts $role
        lassign [inst_box $inst] llx lly urx ury
        set offset [expr {fmod($ury - $sram_grid_offset, $sram_grid)}]
        if {$offset > 0.01 && $offset < $sram_grid - 0.01} {
            lappend bad_macros [format "%s top edge %.2f off the %.1f um grid" [$inst getName] $ury $sram_grid]
        }
        if {$role eq "register"} {
            lappend rows [list [$inst getName] $lly [$inst getOrient]]
        }
    }
    foreach {role wanted} {register 4 instruction 2} {
        if {[dict get $counts $role] != $wanted} {
            lappend bad_macros "[dict get $counts $role] $role memories, wanted $wanted"
        }
    }
    set lowest [lindex [lsort -real -index 1 $rows] 0 1]
    foreach row $rows {
        lassign $row name lly orient
        set wanted [expr {abs($lly - $lowest) < 1.0 ? "R0" : "MX"}]
        if {$orient ne $wanted} {
            lappend bad_macros "$name is $orient, its row wants $wanted"
        }
    }
}

if {[info exists floorplan(lane_master)]} {
    # Lanes in a row at the south edge, lane 0 in the west, narrow channels
    set lanes {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $floorplan(lane_master)} {
            lappend lanes [list [$inst getName] {*}[inst_box $inst] [$inst getOrient]]
        }
    }
    set lanes [lsort -real -index 1 $lanes]
    set names [lmap lane $lanes {lindex $lane 0}]
    if {$names ne [lsort -dictionary $names]} {
        lappend bad_macros "lanes from west to east are $names"
    }
    if {[llength $lanes] != [llength $target(lane_orientations)]} {
        lappend bad_macros "[llength $lanes] lanes, wanted [llength $target(lane_orientations)]"
    }
    for {set index 0} {$index < [llength $lanes]} {incr index} {
        lassign [lindex $lanes $index] name llx lly urx ury orient
        set wanted [lindex $target(lane_orientations) $index]
        if {$orient ne $wanted} {
            lappend bad_macros "$name is $orient, wanted $wanted"
        }
        lassign $target(vsu_lane_die) lane_width lane_height
        if {abs($urx - $llx - $lane_width) > 0.005 || abs($ury - $lly - $lane_height) > 0.005} {
            lappend bad_macros [format "%s is %.2f x %.2f um, wanted %.2f x %.2f" $name \
                [expr {$urx - $llx}] [expr {$ury - $lly}] $lane_width $lane_height]
        }
        if {$index > 0} {
            set channel [expr {$llx - [lindex $lanes [expr {$index - 1}] 3]}]
            if {$channel > $lane_channel_max} {
                lappend bad_macros [format "channel west of %s is %.1f um" $name $channel]
            }
            lappend channels $channel
        }
    }
    if {[info exists channels]} {
        puts [format "check_floorplan: lane channels %.1f um at most, limit %.1f" \
            [tcl::mathfunc::max {*}$channels] $lane_channel_max]
    }
}

# Keep-outs: no cell within the halo of a macro
set halo $floorplan(macro_halo)
set intruders 0
foreach inst $macros {
    lassign [inst_box $inst] llx lly urx ury
    set llx [expr {$llx - $halo}]
    set lly [expr {$lly - $halo}]
    set urx [expr {$urx + $halo}]
    set ury [expr {$ury + $halo}]
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} {
            continue
        }
        lassign [inst_box $other] cllx clly curx cury
        if {$cllx < $urx && $curx > $llx && $clly < $ury && $cury > $lly} {
            incr intruders
        }
    }
}
if {$intruders > 0} {
    lappend bad_macros "$intruders cells inside a macro halo of $halo um"
}

if {[llength $bad_macros] > 0} {
    fail macros "[llength $bad_macros] faults: [lrange $bad_macros 0 9]"
} else {
    pass macros "[llength $macros] macros legal, halos of $halo um clear"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# The kit's bufinv cells invert, although their names begin like a buffer's.
set buffer_pattern   {^sky130_fd_sc_hd__(buf_|bufbuf_|clkbuf_|dlygate|dlymetal)}
set inverter_pattern {^sky130_fd_sc_hd__(inv|clkinv|bufinv)_}

# The scan pins and ports that a net reaches, through buffers and pairs of
# inverters. One reached through an odd number of inverters is marked.
proc scan_loads {net} {
    global buffer_pattern inverter_pattern scan
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list [expr {$inverted ? "inverted" : "port"}] [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            set flip   [regexp $inverter_pattern $master]
            if {$pin eq "SCD"} {
                lappend found [list [expr {$inverted ? "inverted" : "flop"}] $inst]
            } elseif {[info exists scan(partition_master)] && $master eq $scan(partition_master) \
                          && $pin eq $scan(partition_input)} {
                lappend found [list [expr {$inverted ? "inverted" : "partition"}] $inst]
            } elseif {$flip || [regexp $buffer_pattern $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [list [$out getNet] [expr {$inverted ^ $flip}]]
                    }
                }
            }
        }
    }
    return $found
}

# Keyed by the database's instance names, which the tracing below reads. The
# timing names drop the DEF's escapes (op_c[37] against op_c\[37\]) and would
# leave every flip-flop of a bus without a clock.
set clock_of {}
foreach {index clock} $scan(chains) {
    foreach cell [all_registers -clock $clock -cells] {
        dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
}

set chain_faults {}
set scan_flops 0
foreach {index clock} $scan(chains) {
    set input  [lindex $scan(inputs) $index]
    set output [lindex $scan(outputs) $index]
    set net    [[$block findBTerm $input] getNet]
    set length 0
    set clocks {}
    set last   ""
    set ended  0
    set unnamed {}
    while {$length < 100000} {
        set loads [scan_loads $net]
        set steps [lsearch -all -inline -not -index 0 $loads port]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $steps] == 0} {
            if {[lsearch -exact [lmap port $ports {lindex $port 1}] $output] < 0} {
                lappend chain_faults "chain $index ends away from $output"
            }
            set ended 1
            break
        }
        if {[llength $steps] > 1} {
            lappend chain_faults "chain $index forks after $length"
            break
        }
        lassign [lindex $steps 0] kind inst
        if {$kind eq "inverted"} {
            lappend chain_faults "chain $index is inverted after $length"
            break
        }
        if {$kind eq "flop"} {
            incr length
            set last [$inst getName]
            if {[dict exists $clock_of $last]} {
                set flop_clock [dict get $clock_of $last]
                if {[lsearch -exact $clocks $flop_clock] < 0} {
                    lappend clocks $flop_clock
                }
            } else {
                lappend unnamed $last
            }
            set net [[$inst findITerm Q] getNet]
        } else {
            set last [$inst getName]
            if {[lsearch -exact $clocks $clock] < 0} {
                lappend clocks $clock
            }
            set net [[$inst findITerm $scan(partition_output)] getNet]
        }
        if {$net eq "NULL"} {
            lappend chain_faults "chain $index stops at $last"
            break
        }
    }
    incr scan_flops $length
    if {[llength $unnamed] > 0} {
        set text "chain $index has no clock that the check can name at [lindex $unnamed 0]"
        if {[llength $unnamed] > 1} {
            append text " and [expr {[llength $unnamed] - 1}] other flip-flops"
        }
        lappend chain_faults $text
    } elseif {$ended && [llength $clocks] == 0} {
        lappend chain_faults "chain $index has no clock that the check can name"
    }
    if {[llength $clocks] > 1} {
        lappend chain_faults "chain $index mixes $clocks"
    }
    foreach pattern $scan(no_last) {
        if {[string match $pattern $last]} {
            lappend chain_faults "chain $index ends on the synchronizer stage $last"
        }
    }
    if {$ended} {
        puts "check_floorplan: chain $index $clocks $input to $output, $length flip-flops, last $last"
    }
}

set unstitched 0
foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd ne "NULL" && [$scd getNet] eq "NULL"} {
        incr unstitched
    }
}
if {$unstitched > 0} {
    lappend chain_faults "$unstitched scan flip-flops outside every chain"
}

# Every scan enable pin reaches the port through buffers and pairs of
# inverters only
set enable_port [[$block findBTerm $scan(enable)] getNet]
set reached {}
set queue [list [list $enable_port 0]]
set widest 0
while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    set widest [expr {max($widest, [llength [$net getITerms]])}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set flip   [regexp $inverter_pattern $master]
        if {$flip || [regexp $buffer_pattern $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [list [$out getNet] [expr {$inverted ^ $flip}]]
                }
            }
        } elseif {!$inverted} {
            dict set reached [$inst getName] 1
        }
    }
}
# Spare flip-flops join no chain and hold their scan enable low through their
# group's tie cell, until an ECO uses them.
set cut_off 0
set spare_flops 0
foreach inst [$block getInsts] {
    set sce [$inst findITerm SCE]
    if {$sce eq "NULL" || [dict exists $reached [$inst getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]] && [$sce getNet] ne "NULL"} {
        set tied 0
        foreach driver [[$sce getNet] getITerms] {
            if {[$driver isOutputSignal] && [[$driver getMTerm] getName] eq "LO"
                    && [string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$tied} {
            incr spare_flops
            continue
        }
    }
    incr cut_off
}
if {$cut_off > 0} {
    lappend chain_faults "$cut_off scan enable pins not reached from $scan(enable) through buffers"
}

if {[llength $chain_faults] > 0} {
    fail scan "[llength $chain_faults] faults: [lrange $chain_faults 0 9]"
} else {
    pass scan "[expr {[llength $scan(chains)] / 2}] chains, $scan_flops flip-flops, enable tree up to $widest pins a net, $spare_flops spare flip-flops tied off"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures > 0} {
    puts "check_floorplan: $level FAILED, $failures checks"
    exit 1
}
puts "check_floorplan: $level passed"
