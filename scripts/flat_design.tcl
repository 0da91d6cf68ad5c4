# ==============================================================================
# flat_design.tcl: top and lane netlists linked with parasitics
# ==============================================================================

foreach name {FLAT_LIBERTY FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF FLAT_LANE_SPEF FLAT_SDC} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "$check: FAIL $name is not set"
        exit 1
    }
    foreach file $::env($name) {
        if {![file exists $file]} {
            puts "$check: FAIL $file: no such file"
            exit 1
        }
    }
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

foreach liberty $::env(FLAT_LIBERTY) {
    read_liberty $liberty
}

# The lanes are linked as their netlist, so no lane view is read
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design vsu

set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
foreach lane $lanes {
    if {[get_property [get_cells $lane] ref_name] ne "vsu_lane" || [llength [get_cells $lane/*]] == 0} {
        puts "$check: FAIL $lane is not linked to the lane's netlist"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

# Tie cells and ports or cells without loads have no wire to annotate
proc missing_parasitics {} {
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
