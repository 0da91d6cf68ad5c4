# ==============================================================================
# vsu_lane_budgets.sdc: values of the lane's port budgets in the im512 variant
# ==============================================================================

# Release 3.1's values, as the lane and its ports are release 3.1's
set lane_budget(operands_in)    5.5
set lane_budget(products_out)   9.2
set lane_budget(results_out)    9.0
set lane_budget(reset_in)       6.0
set lane_budget(scan_in)        5.5
set lane_budget(scan_out)       9.0
set lane_budget(test_in)        6.0
