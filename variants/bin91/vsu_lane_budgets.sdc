# ==============================================================================
# vsu_lane_budgets.sdc: values of the lane's port budgets in the compact variant
# ==============================================================================

# The lane's constraints by mode read these values, in ns from the mean clock
# arrival at the lane's registers. The specification derives them from the
# compact floorplan, where the broadcast reaches the farthest lane pin over
# about 2.1 mm of spine, and they hold in every one of the four placements.
set lane_budget(operands_in)    5.5
set lane_budget(products_out)   9.5
set lane_budget(results_out)    9.0
set lane_budget(reset_in)       6.0
set lane_budget(scan_in)        5.5
set lane_budget(scan_out)       9.0
set lane_budget(test_in)        6.0
