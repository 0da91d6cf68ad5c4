# ==============================================================================
# vsu_lane_budgets.sdc: values of the lane's port budgets in the base variant
# ==============================================================================

# The lane's constraints by mode read these values, in ns from the mean clock
# arrival at the lane's registers. They follow from the base floorplan, where
# the broadcast reaches lane 3 over about 2.4 mm of spine (specification,
# section 5).
set lane_budget(operands_in)    5.5
set lane_budget(products_out)   9.5
set lane_budget(results_out)    9.0
set lane_budget(reset_in)       6.0
set lane_budget(scan_in)        5.5
set lane_budget(scan_out)       9.0
set lane_budget(test_in)        6.0
