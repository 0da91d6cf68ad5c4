# ==============================================================================
# route.tcl: global route, antennas, detailed route and fill
# ==============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup_corners.tcl]

set_routing_layers -signal $route(layers) -clock $route(clock_layers)
set_placement_padding -masters $padded_masters -left 1 -right 1

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# The layout tool's own settings, where its hook has any
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/route.tcl]} {
    source $::env(FLOW_HOOKS)/route.tcl
}

foreach {layer adjustment} $route(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router writes its congestion report only where it finds overflow.
file delete -force $reports/route_congestion.rpt $reports/route_congestion_repaired.rpt
global_route -congestion_report_file $reports/route_congestion.rpt -allow_congestion -verbose \
    -congestion_iterations $route(congestion_rounds)

# Detailed routing starts only from a global route without overflow, unless
# a first layout is wanted whatever its state. The gate is the route after
# repair, which detailed routing follows. The first route's overflow is only
# reported, as repair and the full route after it move the nets again.
proc overflow_edges {file} {
    set count 0
    if {[file exists $file]} {
        set in [open $file]
        foreach line [split [read $in] "\n"] {
            if {[string match "violation type:*" $line]} {
                incr count
            }
        }
        close $in
    }
    return $count
}
puts "route: global route overflows on [overflow_edges $reports/route_congestion.rpt] gcell edges"

# ------------------------------------------------------------------------------
# Antennas on global routes
# ------------------------------------------------------------------------------

# Antenna buffers come ahead of the repair, which then sizes their nets too.
# One such net broke the slew limit at sign-off when they came after it.
repair_antennas $route(diode) -ratio_margin $route(antenna_margin)

estimate_parasitics -global_routing
report_corners $reports/route_global_timing.rpt

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

repair_design -slew_margin $route(slew_margin) -cap_margin $route(cap_margin)
repair_timing -setup -setup_margin $route(setup_margin)
repair_timing -hold -hold_margin $route(hold_margin)

# A full route again, as the incremental one left the repair buffers' nets
# overflowing above the lanes where a full route cleared them
detailed_placement
global_route -congestion_report_file $reports/route_congestion_repaired.rpt -allow_congestion \
    -congestion_iterations $route(congestion_rounds)
set overflow [overflow_edges $reports/route_congestion_repaired.rpt]
puts "route: repaired global route overflows on $overflow gcell edges"
set allow_overflow [expr {[info exists ::env(FLOW_ALLOW_OVERFLOW)] && $::env(FLOW_ALLOW_OVERFLOW)}]
if {$overflow > 0 && !$allow_overflow} {
    error "route: global route overflows after repair"
}

check_antennas -report_file $reports/route_antenna_global.rpt

estimate_parasitics -global_routing
report_corners $reports/route_repaired_timing.rpt

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

proc route_in_detail {} {
    upvar #0 route route reports reports
    lassign [split $route(layers) -] bottom top
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom \
        -top_routing_layer $top -droute_end_iter $route(iterations) -verbose 1
}

route_in_detail

# A via into a memory pin breaks its ratio on the pin's small gate area, which
# no bridge of the router mends, so the remaining nets get diodes and a
# further pass of the router.
set antennas [check_antennas]
for {set round 1} {$antennas > 0 && $round <= $route(antenna_rounds)} {incr round} {
    repair_antennas $route(diode) -diode_only
    route_in_detail
    set antennas [check_antennas]
}
# The layout tool's repair on extracted wires, where its hook has any
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/routed.tcl]} {
    source $::env(FLOW_HOOKS)/routed.tcl
}

set antennas [check_antennas -report_file $reports/route_antenna.rpt]
puts "route: $antennas antenna violations after detailed routing"

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $route(fillers)
check_placement

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_design_area                                               > $reports/route_area.rpt
report_wire_length -summary                                     >> $reports/route_area.rpt

write_db $::env(FLOW_OUT)
