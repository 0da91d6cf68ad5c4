# ==============================================================================
# vsu_lane_budgets.sdc: values of the lane's port budgets in the wide83 variant
# ==============================================================================

# Release 2.0's values at 12.0 ns in the same outline and lane floorplan. The
# bin took 0.3 ns of the products' budget back for the lane at 11.0 ns, which
# 12.0 ns returns.
set lane_budget(operands_in)    5.5
set lane_budget(products_out)   9.5
set lane_budget(results_out)    9.0
set lane_budget(reset_in)       6.0
set lane_budget(scan_in)        5.5
set lane_budget(scan_out)       9.0
set lane_budget(test_in)        6.0
