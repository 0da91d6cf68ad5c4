# ==============================================================================
# gate_hazards.tcl: timing of the memory port clock gates
# ==============================================================================

set check      gate_hazards
set corner     $::env(FLAT_CORNER)
set mode       $::env(FLAT_MODE)
set parasitics $::env(FLAT_PARASITICS)

source [file join [file dirname [info script]] flat_design.tcl]

set ::clock_tree_built [expr {$::env(FLAT_CLOCK_TREE) eq "built"}]
read_sdc $::env(FLAT_SDC)

puts "$check: $mode at $corner, $parasitics parasitics, clk period [get_property [get_clocks clk] period] ns"

# Worst slack of the paths that the options select, and where
proc worst {delay args} {
    set worst ""
    set where ""
    foreach path [find_timing_paths -path_delay $delay {*}$args -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set where [get_full_name [get_property $path endpoint]]
        }
    }
    return [list $worst $where]
}

# ------------------------------------------------------------------------------
# Each port
# ------------------------------------------------------------------------------

# The select's setup at the gate and at the memory, the half-cycle read from
# the memory, hold at the gate and at the memory's inputs, and the clock
# arrival at the memory's pin through its gate
set memories {u_rf0 u_rf1 u_rf2 u_rf3 u_imem_lo u_imem_hi}
set columns  {gate_setup csb_setup read_setup gate_hold input_hold arrival}
set failures 0

puts [format "%s: %-10s %4s %10s %10s %10s %10s %10s %10s" $check memory port {*}$columns]
foreach memory $memories {
    foreach port {0 1} {
        set gate   [get_pins -quiet $memory.u_gate$port.u_cell/GATE]
        set csb    [get_pins -quiet $memory.u_macro/csb$port]
        set dout   [get_pins -quiet $memory.u_macro/dout$port*]
        set inputs [get_pins -quiet [list $memory.u_macro/csb$port $memory.u_macro/addr$port* \
                        $memory.u_macro/web$port $memory.u_macro/din$port* $memory.u_macro/wmask$port*]]
        set clock  [get_pins -quiet $memory.u_macro/clk$port]
        if {[llength $gate] == 0 || [llength $csb] == 0 || [llength $dout] == 0 || [llength $clock] == 0} {
            puts "$check: FAIL $memory port $port has no gate, select, read data or clock pin"
            incr failures
            continue
        }
        set row {}
        foreach {name delay pins direction} [list \
                gate_setup max $gate -to csb_setup max $csb -to read_setup max $dout -from \
                gate_hold min $gate -to input_hold min $inputs -to] {
            lassign [worst $delay $direction $pins] slack where
            if {$slack eq ""} {
                puts "$check: FAIL $memory port $port: no $name path"
                incr failures
                set slack nan
            }
            dict set row $name $slack
            lappend all($name) $slack
        }
        set arrival [get_property $clock arrival_max_rise]
        dict set row arrival $arrival
        lappend all(arrival) $arrival
        puts [format "%s: %-10s %4d %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f" $check $memory $port \
            {*}[lmap name $columns {dict get $row $name}]]
    }
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

foreach name {gate_setup csb_setup read_setup gate_hold input_hold} {
    if {[info exists all($name)] && "nan" ni $all($name)} {
        puts [format "%s: worst %-10s %8.3f ns" $check $name [tcl::mathfunc::min {*}$all($name)]]
    }
}
if {[info exists all(arrival)]} {
    puts [format "%s: memory clock pins %.3f to %.3f ns" $check \
        [tcl::mathfunc::min {*}$all(arrival)] [tcl::mathfunc::max {*}$all(arrival)]]
}

if {$failures > 0} {
    exit 1
}
puts "$check: pass $mode $corner"
