# ==============================================================================
# report_timing.tcl: slack summary and worst paths of one scope
# ==============================================================================

set check  report_timing
set scope  $::env(REPORT_SCOPE)
set corner $::env(REPORT_CORNER)
set mode   $::env(REPORT_MODE)
set out    $::env(REPORT_TIMING)
set paths  $::env(REPORT_PATHS)

proc fail {message} {
    puts "$::check: FAIL $message"
    exit 1
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# A level is read from its hand-off views alone. The flat design is the top
# with the four lanes' netlists and parasitics, as the project's checks read
# it, with the project's own constraints.
if {$scope eq "flat"} {
    source [file join [file dirname [info script]] flat_design.tcl]
    set libraries  $::env(FLAT_LIBERTY)
    set netlists   [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_LANE_NETLIST)]
    set parasitics [list $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF)]
    set sdc        $::env(FLAT_SDC)
} else {
    set libraries  $::env(REPORT_LIBERTY)
    set netlists   [list $::env(REPORT_NETLIST)]
    set parasitics [list $::env(REPORT_SPEF)]
    set sdc        $::env(REPORT_SDC)
    foreach file [concat $::env(REPORT_LIBERTY) $netlists $parasitics $sdc] {
        if {![file exists $file]} {
            fail "$file: no such file"
        }
    }
    foreach liberty $::env(REPORT_LIBERTY) {
        read_liberty $liberty
    }
    read_verilog $::env(REPORT_NETLIST)
    link_design $scope
    read_spef $::env(REPORT_SPEF)
}

# A warning while the constraints are read means that a name in them matches
# nothing in the netlist, so it fails the report.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
    fail "$sdc: $message"
}
if {[regexp -line {^.*(Warning|Error).*$} $text line]} {
    fail "$sdc: $line"
}

# ------------------------------------------------------------------------------
# Checks of the inputs
# ------------------------------------------------------------------------------

# Tie cells, whose nets the extraction leaves out, and drivers without loads
# need no parasitics.
proc unannotated_loads {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set missing {}
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set pins [get_pins -quiet $name]
        if {[llength $pins] > 0} {
            if {[string match "*__conb_*" [get_property [get_cells -of_objects $pins] ref_name]]} {
                continue
            }
            set net [get_nets -quiet -of_objects $pins]
        } else {
            set net [get_nets -quiet $name]
        }
        if {$net in {"" NULL}} {
            continue
        }
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            lappend missing $name
        }
    }
    return $missing
}

set clocks [all_clocks]
if {[llength $clocks] == 0} {
    fail "$sdc defines no clock"
}
foreach clock $clocks {
    if {![get_property $clock is_propagated]} {
        fail "clock [get_name $clock] is ideal in $sdc"
    }
}

set missing [unannotated_loads]
if {[llength $missing] > 0} {
    fail "[llength $missing] loaded nets without parasitics, first [lrange $missing 0 9]"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $out.part w]
if {$scope eq "flat"} {
    puts $report "Timing of vsu and its lanes, flat, at $corner in $mode"
} else {
    puts $report "Timing of $scope at $corner in $mode"
}
puts $report ""
puts $report [format "%-12s %s" Libraries [join [lmap file $libraries {file tail $file}] ", "]]
puts $report [format "%-12s %s" Netlists [join $netlists ", "]]
puts $report [format "%-12s %s" Parasitics [join $parasitics ", "]]
puts $report [format "%-12s %s" Constraints $sdc]
puts $report [format "%-12s %s, propagated" Clocks [join [lsort [lmap clock $clocks {get_name $clock}]] ", "]]
puts $report ""

puts $report "Summary"
puts $report "======="
puts $report ""
puts $report [format "%-6s %10s %12s %20s" check "WNS (ns)" "TNS (ns)" "violating endpoints"]
foreach {side name} {max setup min hold} {
    set worst [worst_slack -$side]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
        fail "no constrained $name path"
    }
    set total [total_negative_slack -$side]
    set count [sta::endpoint_violation_count $side]
    puts $report [format "%-6s %10.3f %12.3f %20d" $name $worst $total $count]
    puts [format "%s: %s %s %s %-5s WNS %8.3f ns  TNS %10.3f ns  %d violating" \
              $check $scope $corner $mode $name $worst $total $count]
}
puts $report ""
puts $report "Loaded nets without parasitics: [llength $missing]"
puts $report ""

foreach {side name} {max setup min hold} {
    set title "Worst $name paths"
    puts $report $title
    puts $report [string repeat "=" [string length $title]]
    puts $report ""

    # The capture runs its command in a scope of its own, which sees no local
    # variable, so the command is built as a list.
    with_output_to_variable text [list report_checks -path_delay $side -group_path_count $paths \
        -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3]
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        fail "no $name path reported"
    }
    puts $report $text
}
close $report
file rename -force $out.part $out
puts "$check: written $out"

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

if {[info exists ::env(REPORT_CLOCK)] && $::env(REPORT_CLOCK) ne ""} {
    source [file join [file dirname [info script]] report_clock.tcl]
}
