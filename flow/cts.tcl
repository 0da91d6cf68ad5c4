# ==============================================================================
# cts.tcl: clock tree, port budgets and timing repair
# ==============================================================================

source [file join [file dirname [info script]] setup_corners.tcl]


set_routing_layers -signal $place(layers) -clock $place(clock_layers)
set_placement_padding -masters $padded_masters -left 1 -right 1

# ------------------------------------------------------------------------------
# Antenna values of hardened blocks
# ------------------------------------------------------------------------------

# The lanes were placed from the placed lane's abstract, which has no antenna
# values. Those of the routed lane's abstract go onto the lane's pins here, so
# that antenna repair protects the gates behind them. Without them ten nets
# into the lanes broke the ratios on met4 and via4.
proc copy_antenna_data {lef} {
    set db   [ord::get_db]
    set tech [ord::get_db_tech]
    set in [open $lef]
    set lines [split [read $in] "\n"]
    close $in
    set master "NULL"
    set mterm  "NULL"
    set model  "NULL"
    set count  0
    foreach line $lines {
        set words [string map {";" ""} [string trim $line]]
        set key   [lindex $words 0]
        if {$key eq "MACRO"} {
            set master [$db findMaster [lindex $words 1]]
            continue
        }
        if {$master eq "NULL"} {
            continue
        }
        if {$key eq "PIN"} {
            set mterm [$master findMTerm [lindex $words 1]]
            set model "NULL"
            continue
        }
        if {$mterm eq "NULL" || ![string match ANTENNA* $key]} {
            continue
        }
        set value [lindex $words 1]
        set layer [expr {[lindex $words 2] eq "LAYER" ? [$tech findLayer [lindex $words 3]] : "NULL"}]
        switch $key {
            ANTENNAMODEL                { set model [$mterm createDefaultAntennaModel] }
            ANTENNAPARTIALMETALAREA     { $mterm addPartialMetalAreaEntry $value $layer }
            ANTENNAPARTIALMETALSIDEAREA { $mterm addPartialMetalSideAreaEntry $value $layer }
            ANTENNAPARTIALCUTAREA       { $mterm addPartialCutAreaEntry $value $layer }
            ANTENNADIFFAREA             { $mterm addDiffAreaEntry $value $layer }
            ANTENNAGATEAREA             { $model addGateAreaEntry $value $layer; incr count }
            ANTENNAMAXAREACAR           { $model addMaxAreaCAREntry $value $layer }
            ANTENNAMAXSIDEAREACAR       { $model addMaxSideAreaCAREntry $value $layer }
            ANTENNAMAXCUTCAR            { $model addMaxCutCAREntry $value $layer }
        }
    }
    return $count
}

if {$::env(FLOW_PARTITION_LEF) ne ""} {
    set pins [copy_antenna_data $::env(FLOW_PARTITION_LEF)]
    puts "cts: antenna values on $pins block pins"
}

# Sign-off's antenna check counts a block pin's gate area on the pin's own
# layer, where the abstract may give it on a higher one that the block reaches
# inside. With cts(block_gate_on_pin_layer), such a pin gets the same gate area
# on its own layer too, so that repair sees the top's wire into the pin as
# sign-off does.
if {[info exists cts(block_gate_on_pin_layer)] && $cts(block_gate_on_pin_layer)} {
    set tech  [ord::get_db_tech]
    set added 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [info exists gate_layers_done([$master getName])]} {
            continue
        }
        set gate_layers_done([$master getName]) 1
        foreach mterm [$master getMTerms] {
            set model [$mterm getDefaultAntennaModel]
            if {[$mterm getIoType] ne "INPUT" || $model eq "NULL"} {
                continue
            }
            set pin_layers {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend pin_layers [[$box getTechLayer] getName]
                }
            }
            set pin_layer [lindex [lsort -unique $pin_layers] 0]
            foreach entry [$model getGateArea] {
                lassign $entry value layer
                if {$layer ne "NULL" && [$layer getName] ne $pin_layer} {
                    $model addGateAreaEntry $value [$tech findLayer $pin_layer]
                    incr added
                }
            }
        }
    }
    puts "cts: gate area added on the pin layer of $added block pins"
}

# The kit's LEF gives the antenna diode a gate area beside its diffusion, so
# every diode counted as a gate and repair stopped short of what sign-off's
# check asks. The diode keeps its diffusion alone.
set diode [[[ord::get_db] findMaster $route(diode)] findMTerm DIODE]
$diode createDefaultAntennaModel

estimate_parasitics -placement

# Buffers and drivers beside memory pins may be locked where placement left
# them, so that the legalization of this stage and later ones cannot carry
# them away from their pins.
if {[info exists cts(lock_pin_buffers)] && $cts(lock_pin_buffers)} {
    set locked 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^pin_(drive|feed)[0-9]+$} [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            incr locked
        }
    }
    puts "cts: $locked buffers and drivers beside memory pins locked"
}

# The clock gates beside memory clock pins are locked too.
if {[info exists place(pin_clock_gates)] && $place(pin_clock_gates)} {
    source [file join [file dirname [info script]] pins.tcl]
    set locked 0
    foreach entry [memory_clock_gates $place(pin_buffer_masters) $place(clock_pins) $place(clock_gate_cells)] {
        [lindex $entry 0] setPlacementStatus LOCKED
        incr locked
    }
    puts "cts: $locked clock gates beside memory clock pins locked"
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The core clock's trunk, taps and gated branches come from the plan (see
# clock_trunk.tcl); the builder then works below the taps alone, and builds
# the fabric clock's tree whole.
if {[info exists clock_trunk(nodes)]} {
    source [file join [file dirname [info script]] clock_trunk.tcl]
    set tap_nets [trunk_build]
    puts "cts: [trunk_gate_branches] leaf drivers behind the clock gates"
    detailed_placement
    trunk_lock
    trunk_route_rules
    estimate_parasitics -placement
    clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
        -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter) \
        -max_skew $cts(max_skew) -apply_ndr $cts(ndr) -clk_nets $tap_nets
    foreach net $cts(other_clock_nets) {
        clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
            -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter) \
            -max_skew $cts(max_skew) -apply_ndr $cts(ndr) -clk_nets $net
    }
    trunk_report $reports/cts_trunk.rpt
} else {
    clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
        -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter) \
        -max_skew $cts(max_skew) -apply_ndr $cts(ndr)
}

# Leaf buffers
if {[info exists cts(leaf_buffer)]} {
    set leaf_master [[ord::get_db] findMaster $cts(leaf_buffer)]
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "clkbuf_leaf_*" [$inst getName]] && [[$inst getMaster] getName] ne $cts(leaf_buffer)} {
            $inst swapMaster $leaf_master
            incr resized
        }
    }
    puts "cts: $resized leaf buffers resized to $cts(leaf_buffer)"
}

# Each leaf driver may instead take the weakest of cts(leaf_sizes) whose
# sinks see at most cts(leaf_max_slew) at the slow corner, which spends less
# clock power than the strongest size everywhere.
if {[info exists cts(leaf_sizes)]} {
    estimate_parasitics -placement
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "clkbuf_leaf_*" [$inst getName]]} {
            continue
        }
        set cell  [get_cells [$inst getName]]
        set sinks [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
                       -filter "direction == input"]
        foreach size $cts(leaf_sizes) {
            replace_cell $cell $size
            set slew [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin slew_max}]]
            if {$slew <= $cts(leaf_max_slew)} {
                break
            }
        }
        dict incr counts $size
    }
    puts "cts: leaf drivers sized by slew: $counts"
}

# ------------------------------------------------------------------------------
# Port budgets after the tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
setup_hook
estimate_parasitics -placement

report_clock_tree $reports/cts_tree_unrepaired.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin)

detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

estimate_parasitics -placement

report_design_area                                               > $reports/cts_area.rpt
report_cell_usage                                                > $reports/cts_cells.rpt
report_corners                                                     $reports/cts_timing.rpt
report_clock_tree                                                  $reports/cts_tree.rpt
report_insertion $reports/cts_insertion.rpt $::env(FLOW_PARTITION_INSERTION)
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 \
                                                                 > $reports/cts_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 \
                                                                 > $reports/cts_hold_paths.rpt

write_db $::env(FLOW_OUT)
