# ==============================================================================
# vsu_lane_func.sdc: lane constraints in functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional operation keeps scan shift and the test mode off, so every scan
# flop takes its D input and every clock gate its own enable.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/vsu_lane_budgets.sdc
