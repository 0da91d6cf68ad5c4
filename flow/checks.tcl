# ==============================================================================
# checks.tcl: constraint, macro and supply checks that stop a stage
# ==============================================================================

# Each check prints one line and raises an error on a fault, so that the stage
# exits non-zero and make stops there.

proc check_report {name faults text} {
    if {[llength $faults] > 0} {
        foreach fault [lrange $faults 0 19] {
            puts "check: $name: $fault"
        }
        error "check: $name FAILED, [llength $faults] faults"
    }
    puts "check: $name passed, $text"
}

# Messages of one command, printed again and returned as a list of lines
proc captured_messages {command} {
    utl::redirectStringBegin
    set failed [catch {uplevel 1 $command} result]
    set text [utl::redirectStringEnd]
    puts -nonewline $text
    if {$failed} {
        error $result
    }
    return [lsearch -all -inline -regexp [split $text "\n"] {(?i)warning|error}]
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every warning of the SDC reader counts, because a name that matches nothing
# leaves a port or a path without its constraint.
proc read_constraints {sdc} {
    set faults [captured_messages [list read_sdc $sdc]]
    check_report constraints $faults "$sdc read without warnings"
}

# Unconstrained endpoints, unclocked registers, ports without delays, loops and
# clocks without a master. The port checks are named, as the timer leaves
# them out by default. Spare flip-flops have their clock pin tied low until an
# ECO uses them, so a list of unclocked pins that holds only theirs passes.
proc check_timing_setup {} {
    utl::redirectStringBegin
    check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock \
        -unconstrained_endpoints -loops -generated_clocks
    set text [utl::redirectStringEnd]
    puts -nonewline $text

    set faults {}
    set spare_pins 0
    set lines [split $text "\n"]
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {![regexp {(?i)warning|error} $line]} {
            continue
        }
        if {[regexp {unclocked register/latch pins} $line]} {
            set pins {}
            while {[regexp {^\s+(\S+)$} [lindex $lines [expr {$index + 1}]] -> pin]} {
                lappend pins $pin
                incr index
            }
            set others [lsearch -all -inline -not -glob $pins spare_*]
            incr spare_pins [expr {[llength $pins] - [llength $others]}]
            if {[llength $pins] > 0 && [llength $others] == 0} {
                continue
            }
        }
        lappend faults $line
    }
    check_report timing_setup $faults \
        "every endpoint constrained and every register clocked but $spare_pins spare clock pins"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Inside the core, on the manufacturing grid, unrotated (N, S, FN or FS) and
# clear of each other
proc check_macros {} {
    set block [ord::get_db_block]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set core  [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box  [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend faults "$name is not placed"
            continue
        }
        if {[$inst getOrient] ni {R0 R180 MX MY}} {
            lappend faults "$name is turned to [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name reaches outside the core"
        }
        foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            if {$value % $grid != 0} {
                lappend faults "$name has an edge off the $grid dbu grid"
                break
            }
        }
        foreach other $boxes {
            lassign $other other_name llx lly urx ury
            if {[$box xMin] < $urx && [$box xMax] > $llx && [$box yMin] < $ury && [$box yMax] > $lly} {
                lappend faults "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    check_report macros $faults "[llength $boxes] macros legal"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Cells added since the grid was built are joined first. Every supply pin must
# then sit on a supply net of its own kind, and each supply net must be one
# connected grid. Other arguments go to the grid check.
proc check_supplies {nets args} {
    global_connect
    set faults {}
    set pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            incr pins
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
            } elseif {![$net isSpecial] || [$net getSigType] ne $kind} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
            }
        }
    }
    foreach net $nets {
        set faults_file [file join $::reports grid_$net.rpt]
        if {[catch {check_power_grid -net $net -error_file $faults_file {*}$args} connected] || !$connected} {
            lappend faults "the grid of $net is not connected"
        }
    }
    check_report supplies $faults "$pins supply pins on [join $nets { and }], grids connected"
}
