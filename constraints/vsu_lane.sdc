# ==============================================================================
# vsu_lane.sdc: lane constraints for placement and routing
# ==============================================================================

source constraints/vsu_lane_budgets.sdc

# ------------------------------------------------------------------------------
# Scan controls
# ------------------------------------------------------------------------------

# Left free here, unlike in either mode, so that repair also sees the shift
# paths and fixes their hold. Both come from the corner pins as rst_n does.
set_input_delay {*}$core -max $lane_budget(test_in) [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]
