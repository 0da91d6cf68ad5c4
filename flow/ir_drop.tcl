# ==============================================================================
# ir_drop.tcl: static drop of both supply nets on the final database
# ==============================================================================

set_thread_count $::env(FLOW_THREADS)

set level   $::env(FLOW_LEVEL)
set corner  $::env(IR_CORNER)
set voltage $::env(IR_VOLTAGE)
set out     $::env(IR_REPORT)
set work    $::env(IR_WORK)
file mkdir $work

proc fail {message} {
    puts "ir_drop: FAIL $message"
    exit 1
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_db $::env(FLOW_IN)
read_liberty $::env(KIT_LIBERTY)
foreach liberty $::env(FLOW_MACRO_LIBERTY) {
    read_liberty $liberty
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(IR_SPEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Macro power
# ------------------------------------------------------------------------------

# The memories draw their stated power (master and mW) in place of their
# Liberty's. A hardened block draws the total power of its own analysis, from
# its report, as its timing view has no power.
set macro_power {}
foreach {master power} $::env(IR_MACRO_POWER) {
    dict set macro_power $master [list [expr {$power / 1000.0}] stated]
}
foreach report $::env(IR_BLOCK_REPORTS) {
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {![regexp {(?n)^Drop of (\S+) at} $text -> block_level]
        || ![regexp {(?n)^total\s+([0-9.]+) mW$} $text -> power]} {
        fail "$report gives no level and total power"
    }
    dict set macro_power $block_level [list [expr {$power / 1000.0}] "own analysis"]
}

# Every macro needs a given power, so that the total below is exact.
set powered {}
set macro_total 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        lassign [dict get $macro_power $master] power source
        set_pdnsim_inst_power -inst [$inst getName] -power $power
        lappend powered [list [$inst getName] $master $power $source]
        set macro_total [expr {$macro_total + $power}]
    } elseif {[[$inst getMaster] isBlock]} {
        fail "no power given for [$inst getName] ($master)"
    }
}
foreach master [dict keys $macro_power] {
    if {[lsearch -index 1 $powered $master] < 0} {
        fail "no instance of $master, whose power is given"
    }
}

# Cells' power from the timer, without the macros' own
with_output_to_variable text {report_power -digits 6}
if {![regexp {(?n)^Total\s+\S+\s+\S+\s+\S+\s+([-+0-9.eE]+)} $text -> design_total]
    || ![regexp {(?n)^Macro\s+\S+\s+\S+\s+\S+\s+([-+0-9.eE]+)} $text -> liberty_macros]} {
    puts $text
    fail "report_power gave no total"
}
set cells_total [expr {$design_total - $liberty_macros}]
set total [expr {$cells_total + $macro_total}]

# ------------------------------------------------------------------------------
# Voltage sources
# ------------------------------------------------------------------------------

# pins: every shape of the net's supply pins feeds it, as the lane's met4
# straps are fed where the top's met5 straps cross them. The analysis takes
# the pin shapes as its sources when it is given no source file. ends: only
# the pin shapes at the west and east die edges feed it, as the top is fed at
# the ends of its met5 straps. The whole strap is part of the pin too, so it
# is left out and the ends go to the analysis in a source file.
set sources $::env(IR_SOURCES)
proc source_shapes {net} {
    global block die dbu sources
    set shapes {}
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$sources eq "ends"} {
                    if {[$box dx] >= [$die dx]} {
                        continue
                    }
                    if {[$box xMin] != [$die xMin] && [$box xMax] != [$die xMax]} {
                        continue
                    }
                }
                lappend shapes [list $layer \
                    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                    [expr {min([$box dx], [$box dy]) / double($dbu)}]]
            }
        }
    }
    return $shapes
}

if {$sources ni {pins ends}} {
    fail "IR_SOURCES is pins or ends, not $sources"
}

# ------------------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------------------

set nets [list VDD $voltage VSS 0.0]
set drops {}
foreach {net supply} $nets {
    set shapes [source_shapes $net]
    if {[llength $shapes] == 0} {
        fail "no $sources source shapes on $net"
    }
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    set options {}
    if {$sources eq "ends"} {
        set file $work/${level}_$net.vsrc
        set handle [open $file w]
        foreach shape $shapes {
            lassign $shape - x y size
            puts $handle [format "%.3f, %.3f, %.3f, %s" $x $y $size $supply]
        }
        close $handle
        set options [list -vsrc $file]
    }

    set_pdnsim_net_voltage -net $net -voltage $supply
    set voltages $work/${level}_$net.csv
    with_output_to_variable text [concat analyze_power_grid -net $net \
                                      -voltage_file $voltages $options]
    foreach {field name} {analysed {Total power} average {Average IR drop} worst {Worstcase IR drop}} {
        if {![regexp "(?n)^$name\\s*:\\s*(\[-+0-9.eE\]+)\\s*(W|V)\\s*$" $text -> value]} {
            puts $text
            fail "analyze_power_grid gave no $name for $net"
        }
        set $field $value
    }

    # The analysis prints three digits of its power, which must agree with the
    # cells and the macros' given power.
    if {abs($analysed - $total) > 0.01 * $total} {
        fail [format "analysed power %.4g W of $net is not the %.4g W given" $analysed $total]
    }

    # Worst pins of cells that draw current, from the node voltages
    set handle [open $voltages]
    gets $handle header
    set pins {}
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] inst term layer x y node
        if {![string is double -strict $node]} {
            fail "unreadable line in $voltages: $line"
        }
        set master [[$block findInst $inst] getMaster]
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL}} {
            continue
        }
        lappend pins [list $inst $term $x $y [expr {abs($supply - $node)}]]
    }
    close $handle
    if {[llength $pins] == 0} {
        fail "no instance pin on $net in $voltages"
    }
    set pins [lrange [lsort -real -decreasing -index 4 $pins] 0 9]

    file delete $voltages
    dict set drops $net [list $worst $average [llength $shapes] $layers $pins]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set limit ""
if {[info exists ::env(IR_LIMITS)] && [file exists $::env(IR_LIMITS)]} {
    set handle [open $::env(IR_LIMITS)]
    regexp {(?n)^\s*ir_drop_pct\s*=\s*([0-9.]+)} [read $handle] -> limit
    close $handle
}

set report [open $out.part w]
puts $report "Drop of $level at $corner, $voltage V"
puts $report ""
puts $report [format "%-12s %s" Database $::env(FLOW_IN)]
puts $report [format "%-12s %s" Parasitics $::env(IR_SPEF)]
puts $report [format "%-12s %s" Constraints $::env(FLOW_SDC)]
puts $report ""
puts $report "The cells' power is the timer's, at the SDC's clocks and the timer's default"
puts $report "switching activity, with the parasitics above. The drop of VDD is the supply"
puts $report "less the node voltage, and that of VSS the node voltage itself."
puts $report ""

puts $report "Power"
puts $report "====="
puts $report ""
puts $report [format "total %10.3f mW" [expr {$total * 1000.0}]]
puts $report [format "cells %10.3f mW" [expr {$cells_total * 1000.0}]]
puts $report [format "macros %9.3f mW" [expr {$macro_total * 1000.0}]]
puts $report ""
if {[llength $powered] > 0} {
    puts $report [format "%-20s %-36s %10s  %s" instance master "power (mW)" from]
    foreach entry [lsort -index 0 $powered] {
        lassign $entry name master power source
        puts $report [format "%-20s %-36s %10.3f  %s" $name $master [expr {$power * 1000.0}] $source]
    }
    puts $report ""
}

puts $report "Sources"
puts $report "======="
puts $report ""
puts $report [format "%-4s %7s %-8s %s" net shapes layers from]
dict for {net figures} $drops {
    lassign $figures - - count layers
    set from [expr {$sources eq "ends" ? "west and east ends of the supply pins" : "every supply pin shape"}]
    puts $report [format "%-4s %7d %-8s %s" $net $count [join $layers ,] $from]
}
puts $report ""

puts $report "Drop"
puts $report "===="
puts $report ""
puts $report [format "%-4s %11s %10s %13s %12s %10s" net "worst (mV)" "worst (%)" "average (mV)" \
                  "average (%)" "limit (%)"]
dict for {net figures} $drops {
    lassign $figures worst average
    set worst_pct   [expr {100.0 * $worst / $voltage}]
    set average_pct [expr {100.0 * $average / $voltage}]
    puts $report [format "%-4s %11.3f %10.3f %13.3f %12.3f %10s" $net [expr {$worst * 1000.0}] $worst_pct \
                      [expr {$average * 1000.0}] $average_pct [expr {$limit eq "" ? "-" : $limit}]]
    puts [format "ir_drop: %s %s worst %.3f mV (%.3f%%), average %.3f mV" $level $net \
              [expr {$worst * 1000.0}] $worst_pct [expr {$average * 1000.0}]]
}
puts $report ""

puts $report "Worst instance pins"
puts $report "==================="
puts $report ""
puts $report [format "%-4s %10s %10s %10s  %s" net "drop (mV)" "x (um)" "y (um)" pin]
dict for {net figures} $drops {
    foreach pin [lindex $figures 4] {
        lassign $pin inst term x y drop
        puts $report [format "%-4s %10.3f %10.2f %10.2f  %s/%s" $net [expr {$drop * 1000.0}] $x $y $inst $term]
    }
}
close $report

file rename -force $out.part $out
puts "ir_drop: written $out"
