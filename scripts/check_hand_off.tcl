# ==============================================================================
# check_hand_off.tcl: hand-off views and reports, and their summary
# ==============================================================================

set check   check_hand_off
set dir     $::env(HAND_OFF_DIR)
set levels  $::env(HAND_OFF_LEVELS)
set corners $::env(HAND_OFF_CORNERS)
set modes   $::env(HAND_OFF_MODES)
set reports $dir/reports

set faults {}
set report_count 0
proc fault {message} {
    lappend ::faults $message
    puts "$::check: FAIL $message"
}

proc read_text {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

# A negative offset counts from the end, and no further back than the start
proc read_bytes {file offset count} {
    set handle [open $file rb]
    if {$offset < 0} {
        seek $handle [expr {max($offset, -[file size $file])}] end
    } else {
        seek $handle $offset start
    }
    set bytes [read $handle $count]
    close $handle
    return $bytes
}

# Sections of a report: a title line ruled below with '=', up to the next title
proc sections {text} {
    set lines [split $text "\n"]
    set found {}
    set title ""
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        set next [lindex $lines [expr {$index + 1}]]
        if {$line ne "" && $next eq [string repeat "=" [string length $line]]} {
            set title $line
            dict set found $title {}
            incr index
            continue
        }
        if {$title ne "" && [string trim $line] ne ""} {
            dict lappend found $title $line
        }
    }
    return $found
}

# Every line of a section must match one of the patterns
proc parse_section {file found title patterns} {
    if {![dict exists $found $title]} {
        fault "$file: no section $title"
        return {}
    }
    set rows {}
    foreach line [dict get $found $title] {
        set matched 0
        foreach pattern $patterns {
            set fields [regexp -inline -- $pattern $line]
            if {[llength $fields] > 0} {
                if {[llength $fields] > 1} {
                    lappend rows [lrange $fields 1 end]
                }
                set matched 1
                break
            }
        }
        if {!$matched} {
            fault "$file: $title: unparsed line: $line"
        }
    }
    return $rows
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Each view is tested for the marks of a whole file of its kind that names the
# level and leans on no file of the build.
set view_rows {}
foreach level $levels {
    set views [list $level.gds gds $level.lef lef $level.v netlist ${level}_power.v power]
    foreach corner $corners {
        lappend views ${level}_$corner.lib liberty ${level}_$corner.spef spef
    }
    foreach mode $modes {
        lappend views ${level}_$mode.sdc sdc
    }
    foreach {name kind} $views {
        set file $dir/$level/$name
        if {![file exists $file] || [file size $file] == 0} {
            fault "$file: missing or empty"
            continue
        }
        set problems {}
        switch $kind {
            gds {
                binary scan [read_bytes $file 0 4] H8 head
                binary scan [read_bytes $file -4 4] H8 tail
                if {$head ne "00060002" || $tail ne "00040400"} {
                    lappend problems "no GDS header or end of library"
                }
            }
            lef {
                set text [read_text $file]
                if {![regexp "(?n)^MACRO $level\$" $text] || ![regexp "(?n)^END $level\$" $text]
                    || ![regexp {(?n)^END LIBRARY} $text]} {
                    lappend problems "no whole MACRO $level"
                }
            }
            netlist - power {
                set text [read_text $file]
                if {![regexp "(?n)^module $level \\(" $text] || ![regexp {(?n)^endmodule} $text]} {
                    lappend problems "no whole module $level"
                }
                set supplies [expr {[regexp {(?n)^\s*inout VDD;} $text] && [regexp {(?n)^\s*inout VSS;} $text]
                                    && [regexp {\.VPWR\(VDD\)} $text]}]
                if {$kind eq "power" && !$supplies} {
                    lappend problems "no supply ports VDD and VSS or no cell supply pins"
                }
                if {$kind eq "netlist" && [regexp {\.VPWR\(} $text]} {
                    lappend problems "cell supply pins in the netlist without supplies"
                }
            }
            liberty {
                set text [read_text $file]
                set library [file rootname $name]
                if {![regexp "library \\($library\\)" $text] || ![regexp "cell \\(\"?$level\"?\\)" $text]} {
                    lappend problems "no library $library with cell $level"
                }
            }
            spef {
                set head [read_bytes $file 0 4096]
                set tail [read_bytes $file -1048576 1048576]
                if {![regexp "\\*DESIGN \"$level\"" $head] || ![regexp {\*D_NET} $tail]
                    || ![regexp {\*END\s*$} $tail]} {
                    lappend problems "no design $level, nets or end"
                }
            }
            sdc {
                set text [read_text $file]
                if {![regexp "(?n)^current_design $level\$" $text] || ![regexp {(?n)^create_clock } $text]} {
                    lappend problems "no current_design $level or no clock"
                }
                if {[regexp {(?n)^\s*source\s} $text]} {
                    lappend problems "sources another file"
                }
            }
        }
        foreach problem $problems {
            fault "$file: $problem"
        }
        lappend view_rows [list $level $name [file size $file]]
    }
}

# ------------------------------------------------------------------------------
# Timing reports
# ------------------------------------------------------------------------------

set number {(-?[0-9]+\.[0-9]+)}
set timing_rows {}
foreach scope [concat $levels flat] {
    foreach corner $corners {
        foreach mode $modes {
            set file $reports/timing_${scope}_${corner}_$mode.rpt
            if {![file exists $file]} {
                fault "$file: missing"
                continue
            }
            incr report_count
            set found [sections [read_text $file]]
            set rows [parse_section $file $found Summary [list \
                {^check\s+WNS \(ns\)\s+TNS \(ns\)\s+violating endpoints$} \
                "^(setup|hold)\\s+$number\\s+$number\\s+(\[0-9\]+)\$" \
                {^Loaded nets without parasitics: ([0-9]+)$}]]
            set figures {}
            foreach row $rows {
                if {[lindex $row 0] in {setup hold}} {
                    dict set figures [lindex $row 0] [lrange $row 1 3]
                } elseif {[llength $row] == 1 && [lindex $row 0] ne ""} {
                    dict set figures unannotated [lindex $row 0]
                }
            }
            foreach key {setup hold unannotated} {
                if {![dict exists $figures $key]} {
                    fault "$file: Summary: no $key figure"
                }
            }
            foreach side {setup hold} {
                set title "Worst $side paths"
                if {![dict exists $found $title]} {
                    fault "$file: no section $title"
                } elseif {![regexp {slack \((MET|VIOLATED)\)} [join [dict get $found $title] "\n"]]} {
                    fault "$file: $title: no path"
                }
            }
            if {[dict exists $figures setup] && [dict exists $figures hold]} {
                lappend timing_rows [concat $scope $corner $mode [dict get $figures setup] [dict get $figures hold]]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Clock reports
# ------------------------------------------------------------------------------

set clock_rows {}
foreach corner $corners {
    foreach mode $modes {
        set file $reports/clock_${corner}_$mode.rpt
        if {![file exists $file]} {
            fault "$file: missing"
            continue
        }
        incr report_count
        set found [sections [read_text $file]]
        set rows [parse_section $file $found Summary [list \
            {^clock\s+flops\s+macros\s+buffers\s+gates\s+other\s+min \(ns\)\s+max \(ns\)\s+skew \(ns\)\s+slew \(ns\)$} \
            "^(\\S+)\\s+(\[0-9\]+)\\s+(\[0-9\]+)\\s+(\[0-9\]+)\\s+(\[0-9\]+)\\s+(\[0-9\]+)\\s+$number\\s+$number\\s+$number\\s+$number\$" \
            "^(\\S+)\\s+(earliest sink|latest sink|worst slew)\\s+$number ns at (\\S+)\$"]]
        set clocks {}
        foreach row $rows {
            if {[llength $row] == 10} {
                dict set clocks [lindex $row 0] [lrange $row 1 end]
            }
        }
        foreach clock {clk hclk} {
            if {![dict exists $clocks $clock]} {
                fault "$file: Summary: no clock $clock"
            }
        }
        parse_section $file $found "Sinks by group" [list \
            {^clock\s+group\s+sinks\s+min \(ns\)\s+max \(ns\)\s+skew \(ns\)$} \
            "^(\\S+)\\s+(\\S+)\\s+(\[0-9\]+)\\s+$number\\s+$number\\s+$number\$"]
        if {![dict exists $found "Skew by the timer"]
            || ![regexp {setup skew} [join [dict get $found "Skew by the timer"] "\n"]]
            || ![regexp {hold skew} [join [dict get $found "Skew by the timer"] "\n"]]} {
            fault "$file: no section Skew by the timer with setup and hold skew"
        }
        set pins [parse_section $file $found Pins [list \
            {^clock\s+kind\s+depth\s+early \(ns\)\s+late \(ns\)\s+slew \(ns\)\s+sinks\s+skew \(ns\)\s+pin$} \
            "^(\\S+)\\s+(source|buffer|inverter|gate|mux|logic|flop|macro|other)\\s+(\[0-9\]+)\\s+$number\\s+$number\\s+$number\\s+(\[0-9\]+)\\s+(-|$number)\\s+(\\S+)\$"]]

        # The pin table must hold every sink that the summary counts
        set sinks {}
        foreach pin $pins {
            if {[llength $pin] > 1 && [lindex $pin 1] in {flop macro}} {
                dict incr sinks [lindex $pin 0]
            }
        }
        dict for {clock figures} $clocks {
            set counted [expr {[lindex $figures 0] + [lindex $figures 1]}]
            set listed  [expr {[dict exists $sinks $clock] ? [dict get $sinks $clock] : 0}]
            if {$counted != $listed} {
                fault "$file: $clock has $counted sinks in the summary and $listed in the pin table"
            }
            lassign $figures flops macros buffers gates other low high skew slew
            lappend clock_rows [list $corner $mode $clock [expr {$flops + $macros}] $buffers $gates $low $high $skew $slew]
        }
    }
}

# ------------------------------------------------------------------------------
# Drop reports
# ------------------------------------------------------------------------------

set drop_rows {}
foreach level $levels {
    set file $reports/ir_$level.rpt
    if {![file exists $file]} {
        fault "$file: missing"
        continue
    }
    incr report_count
    set found [sections [read_text $file]]
    set rows [parse_section $file $found Power [list \
        "^(total|cells|macros)\\s+$number mW\$" \
        {^instance\s+master\s+power \(mW\)\s+from$} \
        "^(\\S+)\\s+(\\S+)\\s+$number\\s+(stated|own analysis)\$"]]
    set power ""
    foreach row $rows {
        if {[lindex $row 0] eq "total"} {
            set power [lindex $row 1]
        }
    }
    if {$power eq ""} {
        fault "$file: Power: no total"
    }
    set sources [parse_section $file $found Sources [list \
        {^net\s+shapes\s+layers\s+from$} \
        {^(VDD|VSS)\s+([0-9]+)\s+(\S+)\s+(.+)$}]]
    if {[llength [lsearch -all -index 0 $sources VDD]] != 1 || [llength [lsearch -all -index 0 $sources VSS]] != 1} {
        fault "$file: Sources: not one row for each of VDD and VSS"
    }
    set drops [parse_section $file $found Drop [list \
        {^net\s+worst \(mV\)\s+worst \(%\)\s+average \(mV\)\s+average \(%\)\s+limit \(%\)$} \
        "^(VDD|VSS)\\s+$number\\s+$number\\s+$number\\s+$number\\s+(-|\[0-9.\]+)\$"]]
    foreach net {VDD VSS} {
        set row [lsearch -inline -index 0 $drops $net]
        if {$row eq ""} {
            fault "$file: Drop: no $net"
        } else {
            lappend drop_rows [concat $level $power $row]
        }
    }
    parse_section $file $found "Worst instance pins" [list \
        {^net\s+drop \(mV\)\s+x \(um\)\s+y \(um\)\s+pin$} \
        "^(VDD|VSS)\\s+$number\\s+$number\\s+$number\\s+(\\S+)\$"]
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

# A summary is left only for a whole hand-off
if {[llength $faults] > 0} {
    file delete $reports/summary.rpt
    puts "$check: FAIL [llength $faults] faults in the hand-off"
    exit 1
}

set summary [open $reports/summary.rpt.part w]
puts $summary "Hand-off of [join $levels { and }]"
puts $summary ""
puts $summary "Views are in $dir/LEVEL and reports in $reports. Flat timing and the"
puts $summary "clock trees take the top with its four lanes' netlists and parasitics."
puts $summary ""

puts $summary "Views"
puts $summary "====="
puts $summary ""
puts $summary [format "%-9s %-32s %14s" level view "size (bytes)"]
foreach row $view_rows {
    puts $summary [format "%-9s %-32s %14d" {*}$row]
}
puts $summary ""

puts $summary "Timing"
puts $summary "======"
puts $summary ""
puts $summary [format "%-9s %-13s %-6s %10s %10s %6s %10s %10s %6s" scope corner mode "setup WNS" "setup TNS" \
                   count "hold WNS" "hold TNS" count]
foreach row $timing_rows {
    puts $summary [format "%-9s %-13s %-6s %10s %10s %6s %10s %10s %6s" {*}$row]
}
puts $summary ""

puts $summary "Clock trees"
puts $summary "==========="
puts $summary ""
puts $summary [format "%-13s %-6s %-5s %6s %8s %6s %8s %8s %8s %8s" corner mode clock sinks buffers gates \
                   "min" "max" skew slew]
foreach row $clock_rows {
    puts $summary [format "%-13s %-6s %-5s %6s %8s %6s %8s %8s %8s %8s" {*}$row]
}
puts $summary ""

puts $summary "Static drop"
puts $summary "==========="
puts $summary ""
puts $summary [format "%-9s %12s %-4s %11s %10s %13s %12s %10s" level "power (mW)" net "worst (mV)" "worst (%)" \
                   "average (mV)" "average (%)" "limit (%)"]
foreach row $drop_rows {
    puts $summary [format "%-9s %12s %-4s %11s %10s %13s %12s %10s" {*}$row]
}
close $summary
file rename -force $reports/summary.rpt.part $reports/summary.rpt
puts "$check: passed, [llength $view_rows] views and $report_count reports, summary in $reports/summary.rpt"
