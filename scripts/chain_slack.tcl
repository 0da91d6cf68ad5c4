# ==============================================================================
# chain_slack.tcl: worst setup slack of each pipeline stage and chain
# ==============================================================================

set check      chain_slack
set corner     $::env(FLAT_CORNER)
set mode       $::env(FLAT_MODE)
set parasitics $::env(FLAT_PARASITICS)

source [file join [file dirname [info script]] flat_design.tcl]

set ::clock_tree_built [expr {$::env(FLAT_CLOCK_TREE) eq "built"}]
read_sdc $::env(FLAT_SDC)

# ------------------------------------------------------------------------------
# Registers of each edge
# ------------------------------------------------------------------------------

# Register names of the lane by the edge that loads them, and the top's
# registers of each stage. Lane names stand under every lane instance.
set lane_edge(3) {a3* b3* c3* code3* sat3* valid3* write3*}
set lane_edge(4) {a4* b4* c4* carry4* sum4* code4* exponent4* inf4* nan4* sat4* sign4* valid4* write4* zero4*}
set lane_edge(5) {prod* mul5* mad5* adder5* other5* pass5* sat5* write5* x5* y5*}
set lane_edge(6) {sum6* adder6* exponent6* inf6* nan6* other6* sat6* sign6* sticky6* write6* zero_sign6*}
set lane_edge(7) {res* res_wmask*}

# Registers are the cells with a clock pin
proc registers {patterns} {
    set cells {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            if {[llength [get_pins -quiet [get_full_name $cell]/CLK]] > 0} {
                lappend cells $cell
            }
        }
    }
    return $cells
}

proc lane_registers {edge} {
    set patterns {}
    foreach lane $::lanes {
        foreach pattern $::lane_edge($edge) {
            lappend patterns $lane/$pattern
        }
    }
    return [registers $patterns]
}

proc top_registers {patterns} {
    return [registers $patterns]
}

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# name, chain, from, to
set stages [list \
    [list operand_broadcast  operand  [top_registers {u_operand.op_*}]        [lane_registers 3]] \
    [list lane_operands      operand  [lane_registers 3]                      [lane_registers 4]] \
    [list lane_product       operand  [lane_registers 4]                      [lane_registers 5]] \
    [list dp_stage_a         product  [lane_registers 5]                      [top_registers {u_dptree.*_a*}]] \
    [list dp_stage_b         product  [top_registers {u_dptree.*_a*}]         [top_registers {u_dptree.*_b*}]] \
    [list lane_addend        lane_add [lane_registers 5]                      [lane_registers 6]] \
    [list lane_result        lane_add [lane_registers 6]                      [lane_registers 7]] \
    [list scalar_table       -        [all_registers -clock clk]              [top_registers {u_scalar.*}]] \
    [list input_gate         -        [get_ports in_valid]                    [top_registers {u_input_buffer.*}]] \
]

# Write-back into the register memories at edge 8
set writeback_pins [get_pins -quiet {u_rf*/din0* u_rf*/wmask0* u_rf*/web0 u_rf*/addr0*}]

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

puts "$check: $mode at $corner, [expr {$::clock_tree_built ? {propagated} : {ideal}}] clocks, $parasitics parasitics, clk period [get_property [get_clocks clk] period] ns"

proc worst {args} {
    set worst ""
    set where ""
    foreach path [find_timing_paths -path_delay max {*}$args -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set where "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        }
    }
    return [list $worst $where]
}

set failures 0
foreach stage $stages {
    lassign $stage name chain from to
    if {[llength $from] == 0 || [llength $to] == 0} {
        puts "$check: FAIL $name has no start or end registers"
        incr failures
        continue
    }
    lassign [worst -from $from -to $to] slack where
    if {$slack eq ""} {
        puts "$check: FAIL $name has no timed path"
        incr failures
        continue
    }
    set stage_slack($name) $slack
    puts [format "%s: stage %-18s %-8s %8.3f ns  %s" $check $name $chain $slack $where]
}
lassign [worst -to $writeback_pins] slack where
set stage_slack(writeback) $slack
puts [format "%s: stage %-18s %-8s %8.3f ns  %s" $check writeback product $slack $where]

foreach {chain names} {operand {operand_broadcast lane_operands lane_product} product {dp_stage_a dp_stage_b writeback}} {
    set sum 0.0
    foreach name $names {
        if {![info exists stage_slack($name)]} {
            set sum ""
            break
        }
        set sum [expr {$sum + $stage_slack($name)}]
    }
    if {$sum ne ""} {
        puts [format "%s: chain %-8s sum %8.3f ns over %s" $check $chain $sum [join $names {, }]]
    }
}

if {$failures > 0} {
    exit 1
}
