# ==============================================================================
# routed.tcl: layout tool hook after detailed routing
# ==============================================================================

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

# The router's own antenna repeaters and the wires that differ from their
# global routes broke slew and load limits that the repair on global routes
# had met. laypnr repairs them on extracted wires of the slow corner, routes
# the changes and takes back rounds that lose.
lassign [split $route(layers) -] bottom top
repair_routed_timing -setup_margin $route(setup_margin) -hold_margin $route(hold_margin) \
    -extract_args [list -ext_model_file $::env(RC_RULES).max.calibre] \
    -design_args [list -slew_margin $route(routed_slew_margin) -cap_margin $route(routed_slew_margin)] \
    -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
