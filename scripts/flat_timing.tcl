# ==============================================================================
# flat_timing.tcl: setup and hold of top and lanes together
# ==============================================================================

set check      flat_timing
set corner     $::env(FLAT_CORNER)
set mode       $::env(FLAT_MODE)
set parasitics $::env(FLAT_PARASITICS)

source [file join [file dirname [info script]] flat_design.tcl]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Clocks are propagated once a tree exists and ideal before, as in the flow's
# own placement reports.
set ::clock_tree_built [expr {$::env(FLAT_CLOCK_TREE) eq "built"}]
read_sdc $::env(FLAT_SDC)

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

puts "$check: $mode at $corner, [expr {$::clock_tree_built ? {propagated} : {ideal}}] clocks, $parasitics parasitics"
puts "$check: netlists $::env(FLAT_TOP_NETLIST) and $::env(FLAT_LANE_NETLIST), lanes [join $lanes {, }] flat"
puts [format "%s: clk period %.3f ns, hclk period %.3f ns" $check \
    [get_property [get_clocks clk] period] [get_property [get_clocks hclk] period]]
if {$parasitics ne "extracted"} {
    puts "$check: placement estimate, not a sign-off figure"
}

set failures 0
set missing [missing_parasitics]
if {[llength $missing] > 0} {
    puts "$check: FAIL [llength $missing] loaded nets without parasitics, first [lrange $missing 0 9]"
    incr failures
}

foreach {side name} {max setup min hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    puts [format "%s: %-5s WNS %8.3f ns  TNS %10.3f ns" $check $name $worst $total]
    if {$worst < 0} {
        incr failures
    }
}

# Each clock's worst setup and hold apart, and the fabric clock's port hold
# from the AHB inputs on a line of its own
proc worst_path_slack {args} {
    # One path for each group (the clock's own and the asynchronous checks),
    # of which the worst counts
    set worst ""
    set endpoint ""
    foreach path [find_timing_paths {*}$args -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set endpoint [get_full_name [get_property $path endpoint]]
        }
    }
    return [list $worst $endpoint]
}
foreach clock {clk hclk} {
    foreach {side name} {max setup min hold} {
        lassign [worst_path_slack -path_delay $side -to [get_clocks $clock]] slack endpoint
        if {$slack eq ""} {
            puts "$check: FAIL no $name path to $clock"
            incr failures
            continue
        }
        puts [format "%s: clock %-4s %-5s %8.3f ns at %s" $check $clock $name $slack $endpoint]
    }
}
lassign [worst_path_slack -path_delay min -from [get_ports ahb_*] -to [get_clocks hclk]] slack endpoint
if {$slack eq ""} {
    puts "$check: FAIL no hold path from the AHB inputs"
    incr failures
} else {
    puts [format "%s: hclk port hold %8.3f ns at %s" $check $slack $endpoint]
}

# Ports whose paths are listed on their own, such as those of a change
if {[info exists ::env(FLAT_PORTS)]} {
    foreach port $::env(FLAT_PORTS) {
        if {[llength [get_ports -quiet $port]] != 1} {
            puts "$check: FAIL no port $port"
            incr failures
            continue
        }
        foreach {side name} {max setup min hold} {
            lassign [worst_path_slack -path_delay $side -from [get_ports $port]] slack endpoint
            if {$slack eq ""} {
                puts "$check: FAIL no $name path from $port"
                incr failures
                continue
            }
            puts [format "%s: port %s %-5s %8.3f ns at %s" $check $port $name $slack $endpoint]
        }
        report_checks -path_delay min_max -from [get_ports $port] -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3
    }
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3

if {$failures > 0} {
    puts "$check: FAIL $mode $corner"
    exit 1
}
puts "$check: pass $mode $corner"
