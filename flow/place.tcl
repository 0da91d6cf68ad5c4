# ==============================================================================
# place.tcl: placement, scan stitch, repair and stage checks
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $place(layers) -clock $place(clock_layers)

# Tie cells beside some cells break the poly rule npc.2
set_placement_padding -masters $kit(tie_master) -left 1 -right 1

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# A variant may hold a block's cells in a region of the core, given as a name,
# an instance name pattern and a box in um.
if {[info exists place(regions)]} {
    foreach {name pattern box} $place(regions) {
        set region [odb::dbRegion_create $block $name]
        lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
        odb::dbBox_create $region $x1 $y1 $x2 $y2
        set members 0
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]]} {
                $region addInst $inst
                incr members
            }
        }
        if {$members == 0} {
            error "place: no instance matches $pattern for region $name"
        }
        puts [format "place: region %s holds %d instances of %s in %s um" $name $members $pattern $box]
    }
}

global_placement -timing_driven -density $place(density)

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Net of a pin, made if the pin has none
proc pin_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net  [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_scan"]
        $bterm connect $net
    }
    return $net
}

# A net that nothing reads goes, with the cells that only drive it
proc remove_unread {net} {
    if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        set driving 0
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other isSpecial]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set driving 1
            }
            lappend inputs $other
        }
        if {!$driving} {
            odb::dbInst_destroy $inst
            foreach other $inputs {
                remove_unread $other
            }
        }
    }
}

# Flip-flops in rows of one band each, west to east and back
proc snake_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 == 0 ? $x : -$x}]
        lappend keyed [list $row $key $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 2}]
}

set band [expr {int($scan(band) * $dbu)}]

# Scan flip-flops by clock, through the clock gates
set flops_of {}
foreach {index clock} $scan(chains) {
    if {[dict exists $flops_of $clock]} {
        continue
    }
    set insts {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend insts $inst
        }
    }
    dict set flops_of $clock [snake_order $insts $band]
}

# Hardened partitions join chains 0, 1 and so on, in the order of their names
set partitions {}
if {[info exists scan(partition_master)]} {
    set partitions [instances_of $scan(partition_master)]
}
set partition_length 0
if {[info exists ::env(FLOW_PARTITION_SCAN)] && $::env(FLOW_PARTITION_SCAN) ne ""} {
    set partition_length [lindex [exec cat $::env(FLOW_PARTITION_SCAN)] end]
}

# Split each clock's flip-flops into runs of the snake order, so that every
# chain of that clock, its partition included, is about as long.
set chain_flops {}
dict for {clock flops} $flops_of {
    set chains {}
    foreach {index chain_clock} $scan(chains) {
        if {$chain_clock eq $clock} {
            lappend chains $index
        }
    }
    set inner 0
    foreach index $chains {
        if {$index < [llength $partitions]} {
            incr inner $partition_length
        }
    }
    set target [expr {double([llength $flops] + $inner) / [llength $chains]}]
    set start 0
    foreach index $chains {
        set own $target
        if {$index < [llength $partitions]} {
            set own [expr {max(0.0, $target - $partition_length)}]
        }
        set count [expr {$index == [lindex $chains end] ? [llength $flops] - $start : int(round($own))}]
        dict set chain_flops $index [lrange $flops $start [expr {$start + $count - 1}]]
        incr start $count
    }
}

set enable_net [port_net $block $scan(enable)]
set report [open $reports/scan_chains.rpt w]

foreach {index clock} $scan(chains) {
    set flops [dict get $chain_flops $index]

    # A chain never ends on the first stage of a synchronizer
    if {[llength $flops] > 1} {
        set last [lindex $flops end]
        foreach pattern $scan(no_last) {
            if {[string match $pattern [$last getName]]} {
                set flops [linsert [lrange $flops 0 end-1] 0 $last]
                break
            }
        }
    }

    set net [port_net $block [lindex $scan(inputs) $index]]
    set length 0

    # A lane's own chain comes first, so that its scan input keeps the port
    # that the RTL gives it and only the top's scan output is rewired.
    if {$index < [llength $partitions]} {
        set partition [lindex $partitions $index]
        set scan_in [$partition findITerm $scan(partition_input)]
        if {[$scan_in getNet] ne $net} {
            $scan_in disconnect
            $scan_in connect $net
        }
        set net [pin_net $block [$partition findITerm $scan(partition_output)]]
        incr length $partition_length
    }

    foreach inst $flops {
        [$inst findITerm SCD] connect $net
        [$inst findITerm SCE] connect $enable_net
        set net [pin_net $block [$inst findITerm Q]]
    }
    incr length [llength $flops]

    # The scan output port takes the last net, and the RTL's constant that
    # drove it goes.
    set bterm [$block findBTerm [lindex $scan(outputs) $index]]
    set old   [$bterm getNet]
    if {$old ne $net} {
        $bterm disconnect
        $bterm connect $net
        if {$old ne "NULL"} {
            # A net left with the port's name would be read as the port in the
            # written netlist, with two drivers.
            if {[$old getName] eq [$bterm getName]} {
                $old rename "scan_chain_${index}_link"
            }
            remove_unread $old
        }
    }
    puts $report "chain $index $clock [lindex $scan(inputs) $index] [lindex $scan(outputs) $index] $length"
}
close $report

# ------------------------------------------------------------------------------
# Buffers at memory pins
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] pins.tcl]

# Net driven by a tie cell
proc tied {net} {
    global kit
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $kit(tie_master)} {
            return 1
        }
    }
    return 0
}

# A memory's read data pin allows only 27.6 fF, so each one drives a buffer at
# the pin. Each address and mask pin has a limit of 0.10 ns in the run-time
# view, which only a strong driver beside it meets. Repair keeps these buffers
# and the short nets to the pins, because it would otherwise shrink or move
# them and leave long routes to the memory's own drive, which has a typical
# view only, or put slower cells in front of the pins. Tied mask pins never
# switch and get no driver.
set read_buffers 0
set pin_drivers  0
if {[info exists place(pin_buffer_masters)]} {
    set reach [expr {$floorplan(macro_halo) + 2.0}]
    foreach master $place(pin_buffer_masters) {
        foreach inst [instances_of $master] {
            foreach iterm [$inst getITerms] {
                set net  [$iterm getNet]
                set name [[$iterm getMTerm] getName]
                if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
                    continue
                }
                if {[$iterm isOutputSignal]} {
                    set buffer [insert_buffer -buffer_cell $place(pin_buffer) -net [$net getName] \
                                    -location [beside_pin $inst $iterm $reach] \
                                    -buffer_name pin_drive -net_name pin_drive]
                    incr read_buffers
                } elseif {[regexp $place(driven_pins) $name] && ![tied $net]} {
                    set buffer [insert_buffer -buffer_cell $place(pin_driver) \
                                    -load_pins [get_pins [$inst getName]/$name] \
                                    -location [beside_pin $inst $iterm $reach] \
                                    -buffer_name pin_feed -net_name pin_feed]
                    incr pin_drivers
                } else {
                    continue
                }
                [sta::sta_to_db_inst $buffer] setDoNotTouch 1
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}
puts "place: $read_buffers buffers at memory outputs, $pin_drivers drivers at address and mask pins"

# ------------------------------------------------------------------------------
# Clock gates at memory clock pins
# ------------------------------------------------------------------------------

# A gate that drives a memory's clock pin stands beside the pin and keeps its
# size, so that the gated net stays short and the gate's own clock pin comes
# only a gate delay ahead of the memory's.
set pin_gates 0
if {[info exists place(pin_clock_gates)] && $place(pin_clock_gates)} {
    set reach [expr {$floorplan(macro_halo) + 2.0}]
    foreach entry [memory_clock_gates $place(pin_buffer_masters) $place(clock_pins) $place(clock_gate_cells)] {
        lassign $entry gate inst iterm
        lassign [beside_pin $inst $iterm $reach] x y
        $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $gate setPlacementStatus PLACED
        $gate setDoNotTouch 1
        incr pin_gates
    }
}
puts "place: $pin_gates clock gates beside memory clock pins"

# A clock gate that the settings name moves to the median of the registers it
# clocks, so that its subtree does not start away from them.
if {[info exists place(gates_at_registers)]} {
    foreach pattern $place(gates_at_registers) {
        foreach gate [$block getInsts] {
            if {![string match $pattern [$gate getName]]} {
                continue
            }
            set xs {}
            set ys {}
            foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lassign [[$iterm getInst] getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $xs] == 0} {
                error "place: clock gate [$gate getName] clocks no register"
            }
            set middle [expr {[llength $xs] / 2}]
            set x [lindex [lsort -integer $xs] $middle]
            set y [lindex [lsort -integer $ys] $middle]
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
            puts [format "place: clock gate %s moved to the median of its %d registers, %.2f %.2f um" \
                      [$gate getName] [llength $xs] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The scan enable gets its buffer tree here, with every net over its limits.
estimate_parasitics -placement
buffer_ports -inputs -buffer_cell $kit(port_buffer)
buffer_ports -outputs -buffer_cell $place(output_buffer)

# Output buffers sized for a load that the SDC does not show stay as chosen
if {$place(keep_output_buffers)} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $place(output_buffer)} {
                [$iterm getInst] setDoNotTouch 1
            }
        }
    }
}

repair_design
detailed_placement

# Setup repair against the SDC, hold being left to the clock tree stage
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] spares.tcl]
check_placement

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

estimate_parasitics -placement

report_design_area                                             > $reports/place_area.rpt
report_cell_usage                                              > $reports/place_cells.rpt
report_worst_slack -max -digits 3                              > $reports/place_timing.rpt
report_tns -digits 3                                          >> $reports/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                              >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3             > $reports/place_paths.rpt
report_checks -path_delay max -format end -group_path_count 200 -sort_by_slack \
                                                               > $reports/place_ends.rpt

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_macros
check_supplies [list $pdn(power_net) $pdn(ground_net)]
check_timing_setup

write_db      $::env(FLOW_OUT)
write_def     [file rootname $::env(FLOW_OUT)].def
write_verilog -remove_cells [list $kit(tap_master)] [file rootname $::env(FLOW_OUT)].v
