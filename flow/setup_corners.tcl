# ==============================================================================
# setup_corners.tcl: saved stage timed at slow and fast corners
# ==============================================================================

set_thread_count $::env(FLOW_THREADS)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# A variant with a cold and a hot corner names four scenes in FLOW_SCENES,
# slow and fast among them, each with its Liberty. The cold and hot scenes take
# the slow and fast extraction.
if {[info exists ::env(FLOW_SCENES)] && $::env(FLOW_SCENES) ne ""} {
    set ::flow_scenes [dict keys $::env(FLOW_SCENES)]
    define_corners {*}$::flow_scenes
    read_db $::env(FLOW_IN)
    dict for {scene libraries} $::env(FLOW_SCENES) {
        foreach liberty $libraries {
            read_liberty -corner $scene $liberty
        }
    }
} else {
    set ::flow_scenes {slow fast}
    define_corners slow fast

    read_db $::env(FLOW_IN)

    read_liberty -corner slow $::env(KIT_LIBERTY)
    foreach liberty $::env(FLOW_MACRO_LIBERTY) {
        read_liberty -corner slow $liberty
    }
    read_liberty -corner fast $::env(KIT_FAST_LIBERTY)
    foreach liberty $::env(FLOW_MACRO_FAST_LIBERTY) {
        read_liberty -corner fast $liberty
    }
}
set ::scene_extraction {slow slow fast fast cold slow hot fast}

# Stages after the tree read the SDC with propagated clocks, so that the port
# budgets count from the mean arrival at the registers.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
read_sdc $::env(FLOW_SDC)

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Memories of a role (register or instruction): the instances that the
# settings name, or else every instance of the role's master in name order
proc memories_of {role} {
    global floorplan
    if {![info exists floorplan(${role}_instances)]} {
        return [instances_of $floorplan(${role}_macro)]
    }
    set found {}
    foreach name $floorplan(${role}_instances) {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            error "memories_of: no instance $name among the $role memories"
        }
        lappend found $inst
    }
    return $found
}

source [file join [file dirname [info script]] kit.tcl]
source $::env(FLOW_SETTINGS)

# The tie cell and and2_0 break npc.2 against some neighbours that they abut,
# as every pair of the masters in use showed when laid side by side, so both
# keep a site free on each side.
set padded_masters [list $kit(tie_master) sky130_fd_sc_hd__and2_0]

# The layout tool's own settings after the views and each reading of the SDC
proc setup_hook {} {
    uplevel #0 {
        if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/setup.tcl]} {
            source $::env(FLOW_HOOKS)/setup.tcl
        }
    }
}
setup_hook

set reports $::env(FLOW_REPORTS)
file mkdir $reports

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Worst and total slack, setup and hold, at each corner
proc report_corners {file} {
    set out [open $file w]
    foreach corner $::flow_scenes {
        foreach side {max min} {
            set scene [sta::find_scene $corner]
            set worst [sta::worst_slack_scene $scene $side]
            set total [sta::total_negative_slack_scene_cmd $scene $side]
            puts $out [format "%-5s %-5s worst %8.3f  total %10.3f" $corner \
                           [expr {$side eq "max" ? "setup" : "hold"}] \
                           [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
        }
    }
    close $out
}

# Insertion and skew of every clock, at each corner
proc report_clock_tree {file} {
    set out [open $file w]
    foreach corner $::flow_scenes {
        puts $out "corner $corner"
        with_output_to_variable text {report_clock_latency -scenes $corner -digits 3}
        puts $out $text
        with_output_to_variable text {report_clock_skew -scenes $corner -digits 3}
        puts $out $text
        with_output_to_variable text {report_clock_skew -hold -scenes $corner -digits 3}
        puts $out $text
    }
    close $out
}

# Mean of the early and late arrival of a rising clock edge at a pin
proc clock_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc spread {values} {
    if {[llength $values] == 0} {
        return [list 0 "-" "-" "-"]
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Insertion delay of every clock at each corner, by kind of sink. A hardened
# block's pins get its own internal insertion, from the file that its own
# routed run wrote (master, corner, clock, least, mean and largest).
proc report_insertion {file {internal_file ""}} {
    set internal {}
    if {$internal_file ne ""} {
        set in [open $internal_file]
        foreach line [split [read $in] "\n"] {
            if {[lindex $line 0] eq "internal"} {
                lassign $line - master corner clock least mean largest
                dict set internal $master $corner [list $least $mean $largest]
            }
        }
        close $in
    }

    set out [open $file w]
    puts $out [format "%-6s %-5s %-10s %6s %8s %8s %8s" corner clock sinks count least mean largest]
    foreach clock_object [all_clocks] {
        set clock [get_name $clock_object]
        set port [lindex [get_ports -quiet $clock] 0]
        foreach corner $::flow_scenes {
            set flops {}
            set memories {}
            set blocks {}
            set block_low {}
            set block_high {}
            foreach pin [all_registers -clock $clock -clock_pins] {
                set cell [get_cells -of_objects $pin]
                set gate 0
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    if {[sta::is_clock $output]} {
                        set gate 1
                    }
                }
                if {$gate} {
                    continue
                }
                set time [clock_arrival $pin $clock $corner]
                if {$time eq ""} {
                    continue
                }
                set master [[sta::sta_to_db_inst $cell] getMaster]
                if {![$master isBlock]} {
                    lappend flops $time
                } elseif {[dict exists $internal [$master getName] $corner]} {
                    lassign [dict get $internal [$master getName] $corner] least mean largest
                    lappend blocks     [expr {$time + $mean}]
                    lappend block_low  [expr {$time + $least}]
                    lappend block_high [expr {$time + $largest}]
                } else {
                    lappend memories $time
                }
            }
            # Insertion counts from the clock port's loads, because the SDC's
            # driving cell on the port stands for the level above, which
            # times its own driver.
            set source 0.0
            if {$port ne ""} {
                foreach load [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
                    set time [clock_arrival $load $clock $corner]
                    if {$time ne "" && $time > $source} {
                        set source $time
                    }
                }
            }
            foreach {kind values} [list flops $flops memories $memories blocks $blocks] {
                lassign [spread $values] count least mean largest
                if {$count == 0} {
                    continue
                }
                if {$kind eq "blocks"} {
                    set least   [lindex [lsort -real $block_low] 0]
                    set largest [lindex [lsort -real $block_high] end]
                }
                puts $out [format "%-6s %-5s %-10s %6d %8.3f %8.3f %8.3f" $corner $clock $kind $count \
                               [expr {$least - $source}] [expr {$mean - $source}] [expr {$largest - $source}]]
            }
            set all [concat $flops $memories $block_low $block_high]
            lassign [spread $all] count least mean largest
            if {$count > 0} {
                puts $out [format "%-6s %-5s %-10s %6s %8.3f %8s %8.3f   skew %.3f" $corner $clock all "" \
                               [expr {$least - $source}] "" [expr {$largest - $source}] [expr {$largest - $least}]]
            }
            lassign [spread $flops] count least mean largest
            if {$count > 0} {
                puts $out [format "internal %s %s %s %.4f %.4f %.4f" $::env(FLOW_LEVEL) $corner $clock \
                               [expr {$least - $source}] [expr {$mean - $source}] [expr {$largest - $source}]]
            }
        }
    }
    close $out
}
