# ==============================================================================
# vsu_func.sdc: top constraints in functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional operation keeps scan shift and the test mode off, so every scan
# flop takes its D input, every clock gate its own enable, and the core reset
# passes its synchronizer.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/vsu_budgets.sdc
